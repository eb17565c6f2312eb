Release 1.0 (runs part-rel-1 and top-rel-1)
==========================================

Release 1.0 is commit c1914a0. Both levels read SIGNOFF
PASS under the release bars, and every own check passed, in one run of
``make signoff`` from a clean checkout of that commit.

What was run
------------

The repository was cloned at c1914a0 into a new folder whose ``build/`` was
empty, and there, on 2026-12-21 at 21:52::

    make signoff SIGNOFF_FLAGS=--release

This builds everything from the committed files: synthesis of both levels,
both layouts to GDS (the partition first, then the top against the
partition's views), the hand-off views with their reload check, then
``signoff run signoff/NAME.toml -j 14 --release`` on ``rm_part`` and then on
``olivine_rm``, and last the own checks (flat timing and skew in every mode
at both corners, SLVT share, final utilization and channels, scan shift
through every chain at both levels, the four-state reset check and the
throughput, latency and BIST figures). The target exits with an error if
any step fails; it exited 0 after 3 h 55 min.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Step
     - Time
     - Result
   * - Synthesis, both layouts, views and their reload
     - 22 min
     - every view reloads
   * - part-rel-1, ``rm_part``
     - 13 min
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - top-rel-1, ``olivine_rm``
     - 3 h 10 min
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
   * - Own checks
     - 4 min
     - all pass

The check lines of both sign-off runs and their main items are in
``runs/signoff/rm_part.txt`` and ``runs/signoff/olivine_rm.txt``, and the
own checks' summary lines in ``runs/signoff/own_checks.txt``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rm_part`` (part-rel-1)
     - ``olivine_rm`` (top-rel-1)
   * - Setup and hold slack
     - +32.9 ps, +8.6 ps
     - +64.9 ps, +11.4 ps
   * - Static IR drop, VDD and VSS
     - 0.365 %, 0.362 % (limit 0.6 %)
     - 1.166 %, 0.860 % (limit 1.8 %)
   * - Die area
     - 11,290 um2 (goal at most 11,300)
     - 120,157 um2 (goal at most 128,900)
   * - Coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Bench goals
     - (none at this level)
     - 16 entries per cycle, latency 9 cycles, BIST 3,040 cycles
   * - DRC
     - 0 violations on 36 of 133 windows
     - 0 violations on 249 of 1,245 windows

The record check compared 19 and 20 figures of the two runs with
``runs/signoff.csv`` and found all within 2 %. The release run did not
write that file.

Rebuild
-------

The clean build reproduced the final layouts part-20 and top-24: the
flow's final figures are equal at both levels (partition setup +40.8 ps,
hold +8.6 ps, 19,712 cells; top setup +60.0 ps, hold +11.4 ps, 83,225
cells). The hand-off views that ``make views`` listed in each level's
``SHA256SUMS`` have the same checksums as those in the working build, except
the two GDS files. A scratch comparison, not kept in the repository, found
that the GDS files have the same size and differ only inside the date
fields of their library and structure headers (1,056 bytes in the
partition's, 1,524 in the top's). The thread count of the layout steps was
pinned to 8 in the commit before the release (1c9234c), since the results
repeat only at one thread count.

CI (``.ci/run``) passed on a separate clean clone of c1914a0 with an empty
home folder: 12 steps passed, 0 failed, in about 20 minutes, while the
top's release run was in its first checks.

What the release does not cover
-------------------------------

* Sign-off's DRC runs the deck on a sample of windows. Eight more draws
  on the partition and one more at the top, on the layouts that the release
  rebuilt, were clean (``runs/drc_draws.rst``).
* The memory macros' views have a typical corner only, so their timing,
  power and drop figures are estimates.
* One SPEF serves every corner, because the kit has one set of RC rules.
* The own check of the partition's utilization at placement reads 47.6 %
  against its range of 50 to 56 %. The architecture's 53 % is measured at
  the final layout, where it reads 53.3 % (``signoff/pending``).
