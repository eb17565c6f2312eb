Sign-off of top-28 against release 1.0 (runs part-full-8 and top-full-8)
========================================================================

Layout top-28 (hold margin of -1 ps before routing,
``runs/olivine_rm_buffer_attempts.rst``) is what the repository builds
since commit 7b055f9. This record gives its whole sign-off runs and its
figures against release 1.0 (top-24 with part-20; runs part-rel-1 and
top-rel-1, ``runs/release_1.0.rst``). It is not release 1.1: see the last
section.

What was run
------------

On 2026-12-22 the repository was cloned at commit 31070dc into a new
folder with an empty ``build/``, and there::

    make signoff SIGNOFF_FLAGS="--release --record"

The build of both levels, their views and the hand-off constraints with
their reload passed in 22 minutes. Both sign-off runs then stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``: sign-off refuses to write the record in a release
run. Without the new record a release run would fail its record check, since
the top's cell area (8,312.3 um2) lies 2.3 % under release 1.0's recorded
8,507.95 um2, against a bar of 2 %. On the same build, unchanged::

    signoff run signoff/rm_part.toml -j 14               # part-full-8
    signoff run signoff/olivine_rm.toml -j 14 --record   # top-full-8

and then the own checks of ``make signoff`` (``own-checks``,
``scan-shift-rm_part``, ``scan-shift-olivine_rm``, ``reset-x``,
``figures``) and ``make pictures``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Time
     - Result
   * - part-full-8, ``rm_part``
     - 5 min
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults; the record check passed (19 of 19 figures)
   * - top-full-8, ``olivine_rm``
     - 89 min
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, and record (``18 figures were written to runs/signoff.csv,
       not compared``)
   * - Own checks
     - 4 min
     - all pass

The clean build reproduced the layouts: the partition's figures equal
part-rel-1's, and the top holds 45,419 buffers and hold cells, as top-28
did in its work tree. ``runs/signoff.csv`` in the commit of this record is
the file that top-full-8 wrote; only the top's cell area, wire length,
power and setup and hold slack changed.

Figures before and after
------------------------

The top's own power is the block's power less four times the partition's,
as in the Integration notes: the same workload (``test=workload``), the same
method (sign-off's power check at the typical corner) and the same
partition figure (45.7745 mW in part-rel-1 and part-full-8).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (top-rel-1)
     - top-28 (top-full-8)
     - Change
   * - Cells at the top, placed and routed (flow)
     - 83,225
     - 80,269
     - -2,956 (-3.6 %)
   * - ``BUF`` cells, ``HB`` hold cells
     - 45,933 and 2,463
     - 41,552 and 3,867
     - -4,381 and +1,404
   * - Buffers and hold cells (flow's repair class)
     - 48,396
     - 45,419
     - -2,977 (-6.2 %)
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
   * - Setup and hold, worst over modes and corners (sign-off)
     - +64.9 ps, +11.4 ps
     - +63.0 ps, +11.6 ps
     - -1.9 ps, +0.2 ps
   * - DRC (deck on 249 of 1,245 windows)
     - 0
     - 0
     -
   * - Routing: opens, shorts, router violations
     - 0, 0, 0
     - 0, 0, 0
     -

Setup and hold of top-full-8 in each mode and corner (ps), from its
report; top-rel-1's report kept only the worst figures (above):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - ``func``
     - +63.0
     - +34.4
     - +251.6
     - +21.2
     - +356.0
     - +11.6
   * - ``shift``
     - +386.7
     - +34.4
     - +504.4
     - +21.2
     - +569.4
     - +11.6
   * - ``bist``
     - +63.0
     - +34.4
     - +251.6
     - +21.2
     - +356.0
     - +11.6

(Setup is the worse of the register and output checks, as sign-off's
figure is.) Flat timing across both levels,
the own check (ps; skew is the widest spread of port-path registers from
their mean):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Session
     - Setup, 1.0
     - Setup, top-28
     - Hold, 1.0
     - Hold, top-28
   * - func/slow
     - 67.3
     - 69.6
     - 30.5
     - 31.6
   * - func/fast
     - 368.1
     - 358.5
     - 8.6
     - 6.8
   * - shift/slow
     - 325.8
     - 320.2
     - 30.5
     - 31.6
   * - shift/fast
     - 555.8
     - 528.8
     - 8.6
     - 6.8
   * - bist/slow
     - 67.3
     - 69.6
     - 30.5
     - 31.6
   * - bist/fast
     - 368.1
     - 358.5
     - 8.6
     - 6.8

The port-path registers' spread from their mean grew from 24.9 to 33.7 ps
at the slow corner and from 21.1 to 24.8 ps at the fast one, and the levels'
means lie 18.3 to 23.7 ps apart against 16.6 to 22.2. The SLVT share at the
top is 4.6 % of 71,689 cells against 4.2 %. The partition's figures are
unchanged.

Timing is closed in every mode at every corner, the drop is within its
limit, and power did not rise. The top's buffer and hold cells fell by
2,977, not to the plan's 23,000 (``signoff/pending``). The top saved 4,381
``BUF`` cells but spent 1,404 more ``HB`` cells: the repair on the extracted
routes put in 1,131 hold cells where release 1.0's put in 657.

Excerpt of top-full-8
---------------------

Check lines as printed (``grep -v '^ '`` of the run's output)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 108 s
    PASS  coverage     6 of 6 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  gatesim      24 of 24 items passed, 252 s
    PASS  placement    4 of 4 items passed, 325 s
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  grid         7 of 7 items passed, 475 s
    PASS  drc          3 of 3 items passed, 1818 s
    PASS  macros       11 of 11 items passed, 2154 s
    PASS  parasitics   3 of 3 items passed, 2525 s
    PASS  electrical   19 of 19 items passed, 2525 s
    PASS  slack        63 of 63 items passed, 2526 s
    PASS  corners      14 of 14 items passed, 2526 s
    PASS  crossings    12 of 12 items passed, 2559 s
    PASS  lvs          7 of 7 items passed, 3705 s
    PASS  constrained  26 of 26 items passed, 4153 s
    PASS  clocks       33 of 33 items passed, 4153 s
    PASS  exceptions   3 of 3 items passed, 4154 s
    PASS  sdc          31 of 31 items passed, 4156 s
    PASS  power        5 of 5 items passed, 4353 s
    PASS  ir           2 of 2 items passed, 4934 s
    PASS  routing      6 of 6 items passed, 5358 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS olivine_rm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Selected items of its report::

    ir/drop/VDD: pass, 1.0957 % (at most 1.8), 7.67 mV at rebuffer12628 (237.249, 0.81)
    ir/drop/VSS: pass, 0.79814 % (at most 1.8), 5.59 mV at clkbuf_leaf_46__09219_ (623.808, 4.86)
    power/total: pass, 215.1 mW on the run test=workload, mode func, corner TT
    slack/setup/func/SS: pass, 0.062961 ns (at least 0), cmdb_valid to u_cmdb.u_spare.u_gate.u_cell/ENA
    slack/hold/func/FF: pass, 0.011646 ns (at least 0), cmda_data[186] to u_cmda.u_head.q[210]$_DFF_P_/D
    drc/deck: pass, ran 258 rules (note: the deck ran on 249 of the die's 1245 windows)
    routing/opens: pass, 0 of 75232 signal nets open
    coverage/lines: pass, 100 % (at least 90), 564 of 564 covered
    coverage/branches: pass, 100 % (at least 90), 320 of 320 covered
    mutants/all: pass, 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants/control: pass, 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    levels/rm_part: pass, build/signoff/rm_part/report.json says PASS
    goals/die_area_um2: pass, 1.2016e+05 (at most 1.289e+05)

The pictures in ``runs/pictures/`` (the top's cells, congestion, grid and
drop map) were drawn by ``make pictures`` from this build's sign-off
layout of the top; the partition's are those of part-20, unchanged.

What this is not
----------------

Release 1.1 is a run of ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of the commit that holds this record, whose
``runs/signoff.csv`` is top-full-8's. That run has not been made. top-full-8
is no release run: it ran under the normal bars, which differ from the
release bars in that an open item would not have failed it; no check
failed in it. An earlier whole run on top-28 was lost unfinished with its
machine and is not counted.
