Release 1.2 (runs part-rel-3 and top-rel-3)
===========================================

Release 1.2 is commit 9cb74ef. Both levels read SIGNOFF PASS under the
release bars, and every own check passed, in one run of ``make signoff``
from a clean checkout of that commit. Its layouts are top-39 and part-20,
and its RTL is that of the freeze at commit 1968073.

What was run
------------

The repository was cloned at 9cb74ef into a new folder whose ``build/`` was
empty, and there, on 2026-12-23 at 12:59::

    make signoff SIGNOFF_FLAGS=--release

This builds everything from the committed files: synthesis of both levels,
both layouts to GDS (the partition first, then the top against the
partition's views), the hand-off views and constraints with their reload
check, then ``signoff run signoff/NAME.toml -j 14 --release`` on
``rm_part`` and then on ``olivine_rm``, and last the own checks (flat timing
and skew in every mode at both corners, SLVT share, final utilization and
channels, scan shift through every chain at both levels, the four-state
reset check and the throughput, latency and BIST figures). The target
exits with an error if any step fails; it exited 0 after 2 h 18 min.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Step
     - Time
     - Result
   * - Synthesis, both layouts, views, hand-off constraints and their reload
     - 23 min
     - every view reloads; the hand-off constraints of every level, mode
       and corner (18 sessions) read alone, with port slacks 0.000 ps from
       the level's own timing
   * - part-rel-3, ``rm_part``
     - 7 min
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; record 19 of 19
   * - top-rel-3, ``olivine_rm``
     - 98 min
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt,
       faults; record 20 of 20
   * - Own checks
     - 10 min
     - all pass; flat timing +75.5 ps setup and +8.6 ps hold

The check lines of both sign-off runs and their main items are in
``runs/signoff/rm_part.txt`` and ``runs/signoff/olivine_rm.txt``, and the
own checks' summary lines in ``runs/signoff/own_checks.txt``. The thread
count of the layout steps is pinned to 8.

After the release run, in the same folder, ``make pictures``, ``make
bist-gates`` and ``make buffer-account`` were run on the release build. The
pictures came out byte for byte equal to those in ``runs/pictures/``, which
were drawn from top-39 before. ``make bist-gates`` passed on the release's
final netlists (``runs/bist_gates.txt``): done after 2,896 cycles, and with
the fault at the last read of bank 5 of ``u_part2``, fail set for
``u_part2`` alone. ``make buffer-account`` wrote
``runs/olivine_rm_buffers.txt`` unchanged.

Rebuild
-------

The clean build reproduced layouts part-20 and top-39: the final netlists,
DEF and SPEF of both levels equal, line for line apart from their date
lines, those of the work tree at commit b53be26 on which part-full-10 and
top-full-10 ran. Every figure of part-rel-3 and top-rel-3 equals its value
in ``runs/signoff.csv``, which those two whole runs wrote, to the digits
recorded there; the record check compared 19 and 20 items and found all
within 2 %. The release runs did not write that file.

The top's clean-up stages after detailed routing
(``flow/olivine_rm/route_faults.tcl``) and after the routed repair
(``flow/olivine_rm/route_shorts.tcl``) act only on faults that the router
leaves. On this build the router left none at either point, so neither
changed the layout; both stay in the flow.

Figures against release 1.1
---------------------------

The top's own power is the block's power less four times the partition's
(45.7745 mW in part-rel-2 and part-rel-3), on the same workload
(``test=workload``) by the same method (sign-off's power check at the
typical corner), as in the Integration notes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (top-rel-2)
     - Release 1.2 (top-rel-3)
     - Change
   * - Cells at the top, synthesized
     - 25,263
     - 25,868
     - +605
   * - Cells at the top, placed and routed (flow)
     - 80,269
     - 78,825
     - -1,444 (-1.8 %)
   * - ``BUF`` cells, ``HB`` hold cells
     - 41,552 and 3,867
     - 39,661 and 3,777
     - -1,891 and -90
   * - Buffers and hold cells
     - 45,419
     - 43,438
     - -1,981 (-4.4 %); the plan's target is at most 23,000
   * - Cell area (sign-off, standard cells)
     - 8,312.34 um2
     - 8,168.31 um2
     - -1.7 %
   * - Wire length
     - 1,683,659 um
     - 1,682,564 um
     - -0.1 %
   * - Block power, peak workload
     - 215.134 mW
     - 215.022 mW
     - -0.112 mW
   * - Top's own power (block less four partitions)
     - 32.036 mW
     - 31.924 mW
     - -0.112 mW (-0.3 %)
   * - Static drop at the top, ``VDD`` and ``VSS`` (limit 1.8 %)
     - 1.096 %, 0.798 %
     - 0.799 %, 0.681 %
     - -0.30, -0.12 points
   * - Setup and hold at the top, worst over modes and corners
     - +63.0 ps, +11.6 ps
     - +64.3 ps, +11.9 ps
     - +1.3 ps, +0.3 ps
   * - Timed endpoints, timing exceptions at the top
     - 51,197, 50
     - 57,965, 45
     - +6,768, -5
   * - Flat timing across both levels, setup and hold
     - +69.6 ps, +6.8 ps
     - +75.5 ps, +8.6 ps
     - +5.9 ps, +1.8 ps
   * - Port-path registers' widest spread from their mean (slow corner)
     - 33.7 ps
     - 28.9 ps
     - -4.8 ps (limit 62.5 ps)
   * - SLVT share at the top
     - 4.6 %
     - 6.9 %
     - +2.3 points (limit 32 %)
   * - DRC (deck on 249 of 1,245 windows)
     - 0
     - 0
     -
   * - Routing: opens, shorts, router violations
     - 0, 0, 0
     - 0, 0, 0
     -
   * - ``rm_part``: setup, hold, drop, die
     - +32.9 ps, +8.6 ps, 0.365 %, 11,290 um2
     - the same
     -

The timed endpoints grew because the shift mode now times ``scan_en`` to
every scan enable and the capture cycle between ``reg_clk`` and ``clk``
(Integration notes, Scan test). The setup and hold slack of every mode at
every corner is in ``runs/olivine_rm_top39_signoff.rst`` (run top-full-10
on the same layout, whose figures top-rel-3 equals).

The worst ``VDD`` node of the top is in both releases a standard cell in
the bottom row of the south band: ``rebuffer12628`` at (237.2, 0.81) um in
release 1.1, 7.67 mV, and ``input954`` at (643.5, 0.81) um in release 1.2,
5.59 mV. Placement now puts 132 of port B's 1,072 command registers in the
south band, against 523 in release 1.1 (counted in the final DEF by their
y coordinate against the partition row, 8.016 to 68.496 um). The drop map
and the current of the cells around those nodes were not compared, so the
cause of the lower drop is not shown.

CI (``.ci/run``) passed on a separate clean clone of 9cb74ef with an empty
home folder, while the release build ran beside it: 12 steps passed, 0
failed, in 16 min of steps.

What the release does not cover
-------------------------------

* The top holds 43,438 buffers and hold cells against the Design plan's
  target of at most 23,000 (Long runs). The miss is listed in
  ``signoff/pending``; eleven attempts are recorded in
  ``runs/olivine_rm_buffer_attempts.rst``, five of them with repeaters
  planned before the repairs.
* Sign-off's DRC runs the deck on a sample of windows. The extra draws in
  ``runs/drc_draws.rst`` were made on the layouts of release 1.0, and none
  was made on top-39.
* The testbench runs ``test=mbist_status`` and ``test=tap_update`` are in
  the top's extra bench, because the design's list is full, so sign-off
  runs them in its coverage and mutant checks but not in its gate-level
  simulation. They were run by hand on sign-off's builds of the
  synthesized and final netlists of top-39 (16 of 16 passed,
  ``runs/olivine_rm_top39_signoff.rst``), not in this release run.
* The memory macros' views have a typical corner only, so their timing,
  power and drop figures are estimates.
* One SPEF serves every corner, because the kit has one set of RC rules.
