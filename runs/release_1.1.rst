Release 1.1 (runs part-rel-2 and top-rel-2)
==========================================

Release 1.1 is commit d190985. Both levels read SIGNOFF PASS under the
release bars, and every own check passed, in one run of ``make signoff``
from a clean checkout of that commit. Against release 1.0 the top is layout
top-28 (``runs/olivine_rm_buffer_attempts.rst``), with 2,977 fewer buffers
and hold cells, and the hand-off constraints are written with every port
budget resolved, so that a timer reads them alone (Integration notes). The
partition is unchanged (layout part-20), and so is the RTL.

What was run
------------

The repository was cloned at d190985 into a new folder whose ``build/`` was
empty, and there, on 2026-12-22 at 17:39::

    make signoff SIGNOFF_FLAGS=--release

This builds everything from the committed files: synthesis of both levels,
both layouts to GDS (the partition first, then the top against the
partition's views), the hand-off views and constraints with their reload
check, then ``signoff run signoff/NAME.toml -j 14 --release`` on
``rm_part`` and then on ``olivine_rm``, and last the own checks (flat timing
and skew in every mode at both corners, SLVT share, final utilization and
channels, scan shift through every chain at both levels, the four-state
reset check and the throughput, latency and BIST figures). The target
exits with an error if any step fails; it exited 0 after 1 h 56 min.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Step
     - Time
     - Result
   * - Synthesis, both layouts, views, hand-off constraints and their reload
     - 19 min
     - every view reloads; the hand-off constraints of every level, mode
       and corner (18 sessions) read alone, with port
       slacks 0.000 ps from the level's own timing
   * - part-rel-2, ``rm_part``
     - 6 min
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; record 19 of 19
   * - top-rel-2, ``olivine_rm``
     - 87 min
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt,
       faults; record 20 of 20
   * - Own checks
     - 5 min
     - all pass

The check lines of both sign-off runs and their main items are in
``runs/signoff/rm_part.txt`` and ``runs/signoff/olivine_rm.txt``, and the
own checks' summary lines in ``runs/signoff/own_checks.txt``. The layout
steps are faster than in release 1.0 (22 min) because the machine is; the
thread count of the layout steps is pinned to 8, as it was then.

Figures before and after
------------------------

The top's own power is the block's power less four times the partition's
(45.7745 mW in part-rel-1 and part-rel-2), on the same workload
(``test=workload``) by the same method (sign-off's power check at the
typical corner), as in the Integration notes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (top-rel-1)
     - Release 1.1 (top-rel-2)
     - Change
   * - Cells at the top, placed and routed (flow)
     - 83,225
     - 80,269
     - -2,956 (-3.6 %)
   * - ``BUF`` cells, ``HB`` hold cells
     - 45,933 and 2,463
     - 41,552 and 3,867
     - -4,381 and +1,404
   * - Buffers and hold cells
     - 48,396
     - 45,419
     - -2,977 (-6.2 %); the plan's target is at most 23,000
   * - Cell area (sign-off, standard cells)
     - 8,507.95 um2
     - 8,312.34 um2
     - -2.3 %
   * - Wire length
     - 1,689,010 um
     - 1,683,659 um
     - -0.3 %
   * - Block power, peak workload
     - 215.573 mW
     - 215.134 mW
     - -0.439 mW (-0.2 %)
   * - Top's own power (block less four partitions)
     - 32.475 mW
     - 32.036 mW
     - -0.439 mW (-1.4 %)
   * - Static drop at the top, ``VDD`` and ``VSS`` (limit 1.8 %)
     - 1.166 %, 0.860 %
     - 1.096 %, 0.798 %
     - -0.07, -0.06 points
   * - Setup and hold at the top, worst over modes and corners
     - +64.9 ps, +11.4 ps
     - +63.0 ps, +11.6 ps
     - -1.9 ps, +0.2 ps
   * - Flat timing across both levels, setup and hold
     - +67.3 ps, +8.6 ps
     - +69.6 ps, +6.8 ps
     - +2.3 ps, -1.8 ps
   * - Port-path registers' widest spread from their mean (slow corner)
     - 24.9 ps
     - 33.7 ps
     - +8.8 ps (limit 62.5 ps)
   * - SLVT share at the top
     - 4.2 %
     - 4.6 %
     - +0.4 points (limit 32 %)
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

The setup and hold slack of every mode at every corner is in
``runs/olivine_rm_top28_signoff.rst`` (run top-full-8 on the same layout,
whose figures top-rel-2 equals). Timing is closed in every mode at both
corners, the drop is within its limit, and power did not rise.

The record check compared 19 and 20 figures of the two runs with
``runs/signoff.csv``, which the whole run top-full-8 wrote on this layout,
and found all within 2 %; every figure equals its recorded value. The
release run did not write that file.

Rebuild
-------

The clean build reproduced layouts part-20 and top-28: the flow's final
figures are equal at both levels (partition setup +40.8 ps, hold +8.6 ps,
19,712 cells; top setup +56.6 ps, hold +11.9 ps, 80,269 cells, 41,552
``BUF`` cells), and sign-off's figures equal those of part-full-8 and
top-full-8, which ran on a clean build of commit 31070dc. The layout and
constraint files did not change between that commit and d190985.

CI (``.ci/run``) passed on a separate clean clone of d190985 with an empty
home folder, after the release run: 12 steps passed, 0 failed, in 9 min
18 s.

What the release does not cover
-------------------------------

* The top holds 45,419 buffers and hold cells against the Design plan's
  target of at most 23,000 (Long runs). The miss is listed in
  ``signoff/pending``; eleven attempts are recorded in
  ``runs/olivine_rm_buffer_attempts.rst``, five of them with repeaters
  planned before the repairs.
* Sign-off's DRC runs the deck on a sample of windows. The extra draws in
  ``runs/drc_draws.rst`` were made on the layouts of release 1.0, and none
  was made on top-28.
* The memory macros' views have a typical corner only, so their timing,
  power and drop figures are estimates.
* One SPEF serves every corner, because the kit has one set of RC rules.
