Static IR drop at the top
=========================

The top's first whole sign-off run that reached its ir check (top-full-5,
on top-19) reads a static drop of 15.3 % on VDD and 14.0 % on VSS, against
the limit of 1.6 %. Every other check of that run that judges the layout
passed. This record gives the figures and their causes; the grid was not
changed in this pass, and the two items stand in ``signoff/pending``. A
run of the ir check alone on the same layout (top-ir-6, sign-off's
``--only``) then read the same figures and showed both items as open.

Figures
-------

Sign-off feeds each net at the 135 points of ``power.sources`` on M9 (five
points under each bump of its net, on a 50 um grid of alternating VDD and
VSS bumps) and loads it with the power of the workload, 217 mW on VDD. Each
partition counts with the 45.8 mW of its own run.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
   * - VDD
     - 107 mV (15.3 %)
     - ``u_part0``, at its centre (150.7, 38.6)
   * - VSS
     - 97.6 mV (14.0 %)
     - ``u_part3``, at its centre (779.4, 38.3)

From ``ir/VDD.voltage.csv`` of the same run:

* the four partitions read 0.593 to 0.606 V, each at its centre;
* the wait list's register file ``u_wait.g_half[0].u_file.u_macro`` reads
  0.640 V (60 mV);
* the worst standard cell reads 0.650 V (50 mV), in the south band under
  the centre of ``u_part0``.

The same analysis was run again by hand on VDD with the four partitions
at 0 W, to separate their share (a diagnostic, not a sign-off run). The
top's own 33.6 mW then drop 59.2 mV at the same register file, and
16.6 mV (2.37 %) at the worst standard cell, near (277.0, 105.6).

Causes
------

The analysis takes a macro's power as one current, drawn at the middle of
each of its supply pins. The partition's VDD pins are six M6 stripes of
0.288 um across its 201.5 um width, so each partition's 65 mA enters the
top's grid at six points on the partition's centre line, 4.7 um from the
nearest M7 strap of the net. ``ir/VDD.current.csv`` shows 4.3 to 7.0 mA in
each M6 segment between those points and the M7 straps. The partition's
own grid would spread that current over the whole width in the chip, but
the check does not see the partition's grid, so the top's grid must carry
the point loads as they are.

The register files of the wait list load their M4 pins in the same way.
Their current climbs to the M8 mesh through only the two M5 straps of the
net that cross an M8 strap near the macro: 4.2 mA in each, along 5 um of
0.12 um M5, which gives most of the file's 60 mV.

The top's own cells alone read 2.37 %. Their M3 straps reach the mesh only
under the M8 straps, which stand 23 um apart for each net.

What the next pass changes
--------------------------

The next pass built a new grid (runs/olivine_rm_top_grid.rst). The list
below is the plan as it stood after this run:

* M7 straps of each net at a finer pitch over the partitions, with a
  strap of each net over each partition's centre line;
* wider M5 straps over the wait list's register files, or M8 straps
  across each file;
* M3 to M7 connections between the M8 straps, where the bus channel's
  tracks allow.

Each grid change restarts the top at its floorplan, and the stacks must
keep the five-row bound of ``runs/olivine_rm_grid_vias.rst``.
