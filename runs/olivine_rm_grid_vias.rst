Grid vias at the top
====================

The first whole sign-off run of the top (top-full-2, on top-18) failed the
DRC deck on four rules. All four came from vias that the grid generator
drew, and none from the router. The fix changed the grids of both levels,
so the partition was built again (part-15) and passed its whole run again
(part-full-4), and the top was built again from its floorplan (top-19).

Cause
-----

Each marker was read back in the top's GDS.

* The top's M3 straps meet the mesh only under the 1.6 um M8 straps, and
  the wait-list grid's M5 straps do the same. The generator filled each
  crossing with a stack of 20 rows of cuts from M3 (or M5) to M8, so the
  stack's M4 and M6 pads were 1.528 um tall. M4 may be at most 480 nm and
  M6 640 nm across (M4.W.2, M6.W.2).
* In the same stacks the V7 array had 21 rows in an M7 pad of exactly its
  length, so the last cut had no M7 beyond it (V7.M7.EN.1).
* The register files' M4 supply pins are 96 nm tall, and the generator
  sizes a via's pad to the pin, so every via onto them had a 96 nm M4 pad
  (M4.W.3), an even multiple of M4's 24 nm least width. The markers lay in
  the partitions. The partition's own run had no such marker, because the
  deck checks a sample of windows and none of its windows held these vias.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers, top-full-2
     - Where
   * - M4.W.2
     - 268
     - M3 to M8 and M5 to M8 stacks
   * - M4.W.3
     - 174
     - vias onto the register files' supply pins, in the partitions
   * - M6.W.2
     - 274
     - M3 to M8 and M5 to M8 stacks
   * - V7.M7.EN.1
     - 77
     - top row of the same stacks

Fix
---

The two stacks now keep to five rows of cuts (``-max_rows 5`` in the top's
grid script). Their pads are 0.358 um on M4 and 0.366 um on M6, within the
width limits and not an even multiple of the least width, and both M7 pads
of a stack enclose its cuts by 11 nm. A hook after the grid
(``flow/common/pdn_pads.tcl``) draws each supply via whose pad is an even
multiple of the least width again, one least width narrower, provided that
its cuts stay inside. The register files' vias now have 72 nm pads in both
levels (528 in each partition, 352 at the top).

The first version of the hook also narrowed the 0.336 um M4 pad of the
stack's V4 array, whose cuts fill it, so that the end cuts stood outside
it. Extraction then refused both supply nets (two faults) and the first
top-19 run stopped before its timing repair. Such a pad is now left as
drawn, since the stack's wider M4 pads from V3 cover it.

Results
-------

The partition's layout is otherwise unchanged: part-15 has the figures of
part-14. The top moved more. At each of its 852 stacks, the M4 and M6 pads
had closed 1.5 um of horizontal tracks to the router, and now close
0.37 um. This is the likely reason that global route and the final layout
came out better than top-18. Placement and repair also took other turns
than in top-18, and no run tells the two apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route setup
     - Final setup
     - Final hold
     - Cells
   * - top-18
     - -104.1 ps
     - -9.0 ps
     - +11.6 ps
     - 90,494
   * - top-19
     - -57.3 ps
     - +72.1 ps
     - +13.9 ps
     - 88,680

Figures are from the layout's own reports at the slow corner (setup) and
the fast corner (hold).

Sign-off runs
-------------

The partition's whole run part-full-4 on part-15 reads SIGNOFF PASS, with
the figures of part-full-3. The top's whole run top-full-3 on top-19 found
no marker of a judged rule in its 267 DRC windows. Its drc check still
failed, because the four rows of the old markers stood in the pending list
(``nothing fails under the pending row ... remove the row``). The rows were
removed and the run was stopped after its slack, electrical, power and
parasitics checks had passed, so that a whole run could start on the
corrected list (top-full-4).

Both levels were then built again from an empty build folder, at eight
threads, and came out with the figures of part-15 and top-19 to the last
digit (partition +96.9 ps setup, +10.2 ps hold, 19,436 cells; top +72.1 ps,
+13.9 ps, 88,680 cells). The top's whole run top-full-4 had ended without a
verdict when its machine stopped, so both whole runs were made again on
those layouts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold
     - Checks
   * - part-full-5
     - SIGNOFF PASS
     - +95.6 ps, +10.2 ps
     - 27 passed
   * - top-full-5
     - SIGNOFF FAIL
     - +112.3 ps, +13.5 ps
     - 28 passed, ir failed

top-full-5 passed drc (3 of 3 items) with the pending list as
corrected, so the via fix holds. Its ir check, which no earlier top run had
reached, reads 15.3 % on VDD and 14.0 % on VSS against 1.6 %
(``runs/olivine_rm_top_ir.rst``). The check lines of both runs are in
``runs/signoff/``.
