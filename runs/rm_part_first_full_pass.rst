Partition to GDS and sign-off
=============================

The partition went from its placed trial netlist to GDS in three runs
(part-12 to part-14) and three whole sign-off runs. The second,
part-full-2 on the layout of part-14, read SIGNOFF PASS. Its vias were then
renamed in the GDS (see below), and part-full-3 on that GDS passes again
with the same figures. Its check lines are in ``runs/signoff/rm_part.txt``
and its figures in ``runs/signoff.csv``.

First whole run
---------------

part-full-1 ran on the layout of part-12 and failed six checks::

    FAIL  structure    4 of 6 items passed
    FAIL  electrical   18 of 19 items passed
    FAIL  coverage     2 of 3 items passed
    FAIL  mutants      0 of 2 items passed
    FAIL  ir           0 of 2 items passed
    ERROR record       0 of 1 items passed

* Structure: the eight lockup latches that end the chains and the input
  ``req_second``, which only a build of fewer than 8 lanes reads, were not
  listed. Both are now listed with their reasons in ``signoff/rm_part.toml``.
* Electrical: the lockup latches drove ``scan_out`` with no port buffer,
  because the chains take their ports after the flow buffers the ports. The
  layout now buffers them just before repair.
* Coverage (branches 79.7 %) and mutants (30 % and 40 %): the partition's
  own bench ran only the workload. It now runs the top's reset, wake, BIST
  and failing-memory runs too, which gives 100 % of lines and branches, with
  three second-beat branches excluded at 8 lanes, and 29 of 30 and 19 of 20
  mutants.
* IR drop: 1.098 % against 0.8 %, at the register file ``u_store.u_file1``.
  That file drew its 8.5 mA through a single 0.12 um M5 strap, and about
  4.1 mV of its 7.65 mV fell in the M4 to M5 vias beside the three M6
  crossings. Each register file now has three 0.312 um M5 straps a net in a
  macro grid of its own. The banks keep the core's straps, and M6 and the
  middle cut are unchanged.
* Record: ``runs/signoff.csv`` did not exist yet. part-full-2 ran with
  ``--record``.

Stitching after global placement
--------------------------------

The first routed partition was stitched after the quick placement that
precedes the flow's own, which then placed every cell again with the
chains pulling on it. Moved to after the real global placement, the
chains keep 4.5 mm of wire in place of 9.1 mm, and the final setup slack
rose from +73.3 to +96.9 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-12
     - part-14 (sign-off)
   * - Setup slack, slow corner
     - +40.8 ps
     - +95.6 ps
   * - Hold slack, fast corner
     - +7.5 ps
     - +10.2 ps
   * - IR drop
     - 1.098 %
     - 0.358 %
   * - Clock skew, latency
     - 
     - 24.5 ps, 185 ps
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Cell area, utilization (own definition)
     - 2,587.5 um2, 42.8 %
     - 2,559.3 um2, 42.3 %
   * - Power (workload)
     - 45.9 mW
     - 45.8 mW

Via names in the GDS
--------------------

The top's first whole run failed lvs on ``rm_part is not drawn as in its
library``. The partition's GDS and the top's each hold a via cell named
``VIA_VIA45_1_2_58_58``, made by the grid generator with other enclosures
(0.184 um high in the partition, 0.384 um at the top), and the merge of the
top's GDS kept only the top's. The partition's own vias now carry the
prefix ``rm_part_`` in its GDS (``scripts/gds_unique.py``, 15 cells).

The partition's utilization stays under the planned 53 %, because it has
19,436 cells against the planned 24,000. Either a lower outline (about 204
rows, which overflowed at the bank cut in part-3 and part-8) or 6 um
channels in place of 9.9 um would reach 53 %, and neither was tried in
this pass. The LEF, the Liberty views and the scan chain definitions of
part-14 are the ones the top uses.
