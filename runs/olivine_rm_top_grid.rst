Top power grid for the drop limit
=================================

The first full pass's top (top-19) read a static drop of 15.3 % on VDD and
14.0 % on VSS in its whole sign-off run (top-full-5), against 1.6 % then and
1.8 % in the specification's limits now. runs/olivine_rm_top_ir.rst gives the
causes: each partition's current drawn at six points on its M6 pins, the
wait-list files fed through two narrow M5 straps, and a sparse mesh (one
1.6 um strap a net every 23 to 25 um on M8 and M9). This record covers the
grid that replaced it, in the final top top-24 against the partition
part-20.

What changed
------------

* Mesh. M8 and M9 carry no signals, so each net now takes a third of both
  layers: 2 um straps every 6 um a net, 1 um apart. The M8 straps are placed
  so that both edges of the partition row fall in gaps between straps: a
  strap across the row's lower edge drew the stacks of the south band's M3
  straps into the partitions, and detailed placement stopped on it (top-23).
* Partition pins. The partition keeps its M6 straps, and each is declared as
  5.4 um pin pieces, VSS's offset by half a piece (204 pieces a net). The
  top puts an M7 strap of each net, 0.544 um wide, over the middle of every
  piece, so each piece's 0.32 mA enters the top's grid through its own V6
  array. Pins on M7 (part-16 to part-18, top-20) spread the load as well,
  but broke the partition's locked top supply layer (M6).
* Wait-list files. Three M5 straps a net over each file, 0.2 and 0.4 um from
  the middle of its M4 supply pins, each joined to every M8 strap that
  crosses it. In top-20 the straps stood on the core's M3 straps at
  x = 45.7 um, and the two via stacks left 15 router faults; the straps now
  keep 0.8 um from them.
* The core's M7 straps are gone. The top's own cells reach the mesh from
  their M3 straps through a five-row via stack under every M8 strap of their
  net, every 6 um instead of every 23 um.
* The bump feed points follow the new M9 straps (``make bumps`` writes them
  into the sign-off configuration): 345 VDD and 340 VSS points under 51 bumps
  of 16 um, on the same 50 um checkerboard.

Estimates by layer
------------------

The flow's own drop analysis was run on the final layout of top-24 with the
bumps as sources, the partitions at 45.8 mW, the files at 4.43 mW and the
top's other cells sharing 21.7 mW by cell area (build/irexp, not part of
make). On top-19's grid with sign-off's instance powers the same analysis
read 122 mV where sign-off read 107 mV, so it reads somewhat high. Setting a
group of layers to almost no resistance shows its share of the worst drop.

.. list-table:: Worst drop on VDD and VSS, flow's analysis on top-24
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - all loads
     - 8.70 mV (1.24 %)
     - 7.21 mV (1.03 %)
   * - top's own cells only
     - 6.14 mV
     - 4.27 mV
   * - partitions and files only
     - 6.11 mV
     - 4.96 mV
   * - M8, M9 and V8 at zero
     - 5.95 mV
     - 3.97 mV
   * - M4 to M7 and V3 to V7 at zero
     - 4.02 mV
     - 2.65 mV
   * - M1 to M3, V1 and V2 at zero
     - 5.87 mV
     - 4.62 mV

The worst VDD point is a row at the south edge in the 8 um gap between
``u_part0`` and ``u_part1`` (244.4, 1.35), where port B's spare registers sit
close together. The via stacks and the layers between M3 and M8 carry the
largest share there (4.7 mV), the mesh 2.8 mV and the rails and M3 2.8 mV.
With the top's own cells at zero, the worst points are the south wait-list
file (6.1 mV) and the middle of ``u_part0`` (5.2 mV).

Sign-off
--------

The whole run top-full-6 on top-24 passed 28 checks, among them drc (the
2 um straps at 1 um spacing and the new via arrays), lvs, grid, routing,
slack (setup +64.9 ps, hold +11.4 ps) and goals. Its drop analysis read::

    Net              : VDD
    Worstcase IR drop: 8.16e-03 V
    Percentage drop  : 1.17 %
    Net              : VSS
    Worstcase IR drop: 6.02e-03 V
    Percentage drop  : 0.86 %

The worst VDD node is a cell in the south band at the east edge of
``u_part0`` (236.7, 0.8), the place the flow's analysis found. The ir check
still failed, on the two pending rows of the first pass::

    FAIL  ir           2 of 4 items passed, 10235 s
            fail pending/drop/VDD: nothing fails under the pending row olivine_rm:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row olivine_rm:ir:drop/VSS: remove the row

The rows were removed after the run, and a run of the ir check alone on the
same layout (top-ir-7, sign-off's ``--only``) passed with the same figures::

    PASS  ir           2 of 2 items passed, 2321 s

.. list-table:: Drop, before and after
   :header-rows: 1

   * - Figure
     - top-19 (top-full-5)
     - top-24 (top-full-6)
   * - VDD
     - 107 mV, 15.3 %
     - 8.16 mV, 1.17 %
   * - VSS
     - 97.6 mV, 14.0 %
     - 6.02 mV, 0.86 %
   * - worst VDD place
     - middle of ``u_part0``
     - south band beside ``u_part0``
   * - whole block power
     - 216.8 mW
     - 215.6 mW

Unchecked
---------

The bumps' own resistance and the package are outside the analysis. The
drop at 1.25 times the workload, which the 3 % budget of the plan is set
against, was not run; it scales to 1.46 % and 1.08 %.
