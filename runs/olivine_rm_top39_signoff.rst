Sign-off of top-39 (runs part-full-10, part-full-11 and top-full-10)
====================================================================

Layout top-39 carries the TAP that latches its instruction on the falling
edge of ``tck``, the BIST done bit that clears when ``MBIST`` arrives, the
shift constraints that time ``scan_en`` and the capture cycle, and the
``reg_clk`` delay at the top (``runs/olivine_rm_capture_hold.rst``). The
partition's layout is part-20, as in release 1.1.

What was run
------------

On 2026-12-23, in the work tree at commit b53be26 (its build of both levels
and their views)::

    signoff run signoff/rm_part.toml -j 14 --record               # part-full-10
    signoff run signoff/olivine_rm.toml -j 14 --record            # top-full-10
    signoff run signoff/rm_part.toml --release --out ...          # part-full-11

and then the own checks of ``make signoff`` (``own-checks``,
``scan-shift-rm_part``, ``scan-shift-olivine_rm``, ``reset-x``,
``figures``), ``make bist-gates``, ``make buffer-account`` and ``make
pictures``. No run of the top was made under the release bars, and none of
these runs was made from a clean checkout, so this is no release.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Time
     - Result
   * - part-full-10, ``rm_part``
     - 7 min
     - SIGNOFF PASS: 28 passed; the record was written
   * - part-full-11, ``rm_part``, ``--release``
     - 15 min
     - SIGNOFF PASS: 29 passed, the record check included
   * - top-full-10, ``olivine_rm``
     - 105 min
     - SIGNOFF PASS: 29 passed; the record was written
   * - Own checks
     - 4 min
     - all pass; flat timing +75.5 ps setup and +8.6 ps hold, 18,748 of
       18,748 scan enables timed from ``scan_en`` in shift

The partition's record changed only in its bench's BIST cycles (3,024
against 3,040), its timed endpoints (25,042 against 22,046, now that
``scan_en`` and the capture cycle are timed in shift) and its exceptions
(7 against 8).

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1 (top-rel-2)
     - top-39 (top-full-10)
   * - Cells at the top, placed and routed (flow)
     - 80,269
     - 78,825
   * - Buffers and hold cells, ``BUF`` and ``HB``
     - 45,419: 41,552 and 3,867
     - 43,438: 39,661 and 3,777
   * - Cells synthesized
     - 25,263
     - 25,868
   * - Cell area (sign-off, standard cells)
     - 8,312.34 um2
     - 8,168.3 um2
   * - Block power, peak workload
     - 215.13 mW
     - 215.02 mW
   * - Static drop at the top, ``VDD`` and ``VSS``
     - 1.10 %, 0.80 %
     - 0.80 %, 0.68 %
   * - Setup and hold, worst over modes and corners
     - +63.0 ps, +11.6 ps
     - +64.3 ps, +11.9 ps
   * - Timed endpoints, exceptions
     - 51,197, 50
     - 57,965, 45

Setup and hold of top-full-10 in each mode and corner (ps):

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
     - +64.3
     - +36.1
     - +244.3
     - +22.2
     - +343.5
     - +11.9
   * - ``shift``
     - +375.3
     - +36.1
     - +491.9
     - +22.2
     - +557.9
     - +11.9
   * - ``bist``
     - +64.3
     - +36.1
     - +244.3
     - +22.2
     - +343.5
     - +11.9

The drop at the top fell by 0.3 points on ``VDD`` with the power nearly
unchanged. The cause was not looked into.

The testbench runs ``test=mbist_status`` and ``test=tap_update`` sit in the
top's extra bench, since the design's list is full, and sign-off ran them
in its coverage and mutant checks but not in its gate-level simulation.
They were run by hand on sign-off's builds of the synthesized and the final
netlist, from all ones and from three random starts: 16 of 16 passed.
