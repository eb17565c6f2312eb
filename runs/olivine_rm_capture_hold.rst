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
  hold repairs. Its sign-off failed (below).

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 15

   * - Figure, final layout
     - top-28
     - top-36
     - top-37
     - top-38
     - top-39
   * - Setup, slow corner
     - +56.6 ps
     - +6.4 ps
     - +10.1 ps
     - +14.2 ps
     - +35.6 ps
   * - Hold, worst corner
     - +11.9 ps
     - -25.0 ps
     - +12.8 ps
     - +12.9 ps
     - +12.7 ps
   * - Cells
     - 80,269
     - 78,658
     - 79,258
     - 78,023
     - 78,825
   * - Cell area
     - 8,562.5 um2
     - 8,407.6 um2
     - 8,443.5 um2
     - 8,375.3 um2
     - 8,418.5 um2

Sign-off of top-38 (top-full-9, with part-full-9) failed two checks, and
the run was stopped after them, so its later checks were not read. The
functional setup of the ``scan_in[13]`` path read 23 ps worse than the
layout's own timing, because its 84 ps of hold buffers stayed, and two
pins of one long net passed the slew limit by 0.8 %::

  fail setup/func/SS: -0.00786 ns (at least 0), scan_in[13] to u_reg.u_reg_reset.stage2$_DFF_P_/SI; 1 of 15953 endpoints miss
  fail slew/func/SS: 2 pins over; worst rebuffer12647/A 0.3226 ns (at most 0.32), rebuffer12648/Y 0.3215 ns (at most 0.32)

top-39
  The delay stops 140 ps short of ``clk``'s mean arrival, so that the
  ``scan_in[13]`` path holds without hold buffers, and the repair on the
  routed layout keeps slew and capacitance 2 % inside their limits. The
  path then keeps 86.5 ps of functional setup and 38.6 ps of shift hold at
  the fast corner in the layout's own timing, the worst slew is 237 ps, and
  sign-off passed (top-full-10, ``runs/olivine_rm_top39_signoff.rst``). This
  run was taken.

The figures are the layout's own final timing. top-28 had the release's RTL
and constraints. top-36 to top-39 carry the changed TAP and core control,
which moved the whole placement, so their cell counts differ from top-28's
for that reason as much as for the delay. Shift-mode timing of the routed layouts
was read with the router's timer; sign-off's figures of the taken layout
are in ``runs/signoff.csv``.
