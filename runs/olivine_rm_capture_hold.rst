Capture-cycle hold between reg_clk and clk (top-36 to top-38)
=============================================================

The shift constraints now leave ``scan_en`` free and time the register
port's crossings between ``reg_clk`` and ``clk`` with setup and hold, since
the tester drives both from one 10 ns clock. The layout constraints repair
the same hold paths. The three runs below start from the same placement and
differ only after the clock tree.

On the release 1.1 layout (top-28), the new shift constraints read these hold
misses from the port's held request, address and data into ``clk`` at the
fast corner, because ``reg_clk``'s tree ends after about 63 ps there and
``clk``'s reaches the register port after about 363 ps::

  u_reg.u_access.q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  371.6  107.6 -264.0 (VIOLATED)
  u_reg.u_access.q[40]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  371.8  108.3 -263.6 (VIOLATED)

``scan_en`` itself had 4,579.7 ps to spare on its slowest path, into
``u_part2``.

top-36
  After the clock tree, buffers were put at the root of ``reg_clk`` until the
  mean arrival of its register port flops matched the mean arrival of
  ``clk`` over the top's registers (31 buffers, about 520 ps at the slow
  corner). The crossings then held without repair, but the chain that starts
  at the register port's reset synchronizer missed hold from ``scan_in[13]``
  in shift by 25.0 ps at the slow corner and 17.8 ps at the fast one. That
  path takes its budget against ``clk``, and in the functional mode its
  bound across the two clocks left it 5.6 ps, so no hold buffer fits::

    u_reg.u_reg_reset.stage2$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL) 1234.4 1228.9    5.6 (MET)

top-37
  Without the delay, hold repair put chains of up to 30 buffers on the
  port's 58 crossings into ``clk`` (1,216.6 ps of data path at the slow
  corner), which left them 10.1 ps inside the functional bound of 1,250 ps.
  Timing closed, but with the least margin of the three.

top-38
  The delay stops 60 ps short of ``clk``'s mean arrival (28 buffers). The
  chain from ``scan_in[13]`` keeps 18.0 ps of hold in shift at the fast
  corner and 15.1 ps of functional setup, and the crossings take short
  hold repairs. This run was taken.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure, final layout
     - top-28
     - top-36
     - top-37
     - top-38
   * - Setup, slow corner
     - +56.6 ps
     - +6.4 ps
     - +10.1 ps
     - +14.2 ps
   * - Hold, worst corner
     - +11.9 ps
     - -25.0 ps
     - +12.8 ps
     - +12.9 ps
   * - Cells
     - 80,269
     - 78,658
     - 79,258
     - 78,023
   * - Cell area
     - 8,562.5 um2
     - 8,407.6 um2
     - 8,443.5 um2
     - 8,375.3 um2

The figures are the layout's own final timing. top-28 had the release's RTL
and constraints. top-36 to top-38 carry the changed TAP and core control,
which moved the whole placement, so their cell counts differ from top-28's
for that reason as much as for the delay. Timing from the routed layouts in
shift mode was read with the router's timer, not with sign-off; the sign-off
figures of the taken layout are in ``runs/signoff.csv``.
