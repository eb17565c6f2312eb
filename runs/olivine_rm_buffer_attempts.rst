Attempts at fewer buffers on the top
====================================

The routed top of release 1.0 holds 45,933 ``BUF`` cells and 2,463 ``HB``
cells, against the Design plan's target of at most 23,000 buffers and hold
cells (section Long runs). ``runs/olivine_rm_buffers.rst`` accounts for them:
28,323 were put in by timing-driven placement while its cells still crowd
the middle of the strip, 11,149 by placement's slew repair, 14,482 are hold
cells, 7,127 of them on the scan chains, and the partitions' request and
response buses carry 18,737. Each attempt below follows one of those
findings. Each ran from the floorplan in a work tree of its own, on the
release netlist and partition views, at 8 threads, and was judged at global
route. The best was taken to a routed layout.

The buffer counts are the flow's ``BUF`` figure and, where the accounting
ran (``make buffer-account ACCOUNT_LAST=5_1_grt``), the hold cells of both
kinds. The power column is an estimate of the top's own cells at global
route (``scripts/stage_power.tcl``): the slow corner, an activity of 0.1 at
the inputs and 2 at the clock, with the partitions as timing models that
draw nothing. It compares layouts of one netlist with each other and is not
the workload power that sign-off reports.

.. list-table:: Global route
   :header-rows: 1
   :widths: 16 30 10 10 10 10 14

   * - Run
     - Change
     - ``BUF`` cells
     - Hold cells
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - top-24
     - release 1.0
     - 47,739
     - 13,825
     - -58.7
     - +10.2
     - 35.53
   * - top-25
     - no buffers kept from timing-driven placement, M4 and M5 wire values
     - stopped
     -
     - -596.9 before repair
     -
     -
   * - top-26
     - hold repaired on global routes only
     - 47,692
     - 13,652
     - -63.8
     - +10.1
     - 35.49
   * - top-27
     - T_x groups above their partitions, port B's registers in the south
       band
     - 64,373
     -
     - -552.9
     - +4.1
     - 46.12
   * - top-28
     - hold margin -1 ps before routing
     - 44,288
     - 10,385
     - -58.2
     - +4.0
     - 35.26
   * - top-29
     - M4 and M5 wire values, M2 and M3 kept for the cells, density 0.40
     - 51,679
     -
     - -317.2
     - -1.1
     - 38.74
   * - top-30
     - top-28, and only the second repair of timing-driven placement kept
     - 43,639
     - 10,162
     - -55.4
     - +2.7
     - 40.56

Setup at global route misses in every run on the same few scan paths
(``scan_in`` to the register port's address), which the repair on the
routed design closes, as it did in release 1.0.

top-25: placement keeps none of its own buffers
-----------------------------------------------

Timing-driven placement repairs the limits at an overflow of 0.3, when the
cells still crowd the middle of the strip and every run looks long, and
keeps what it puts in. With ``GPL_KEEP_OVERFLOW = 0`` it kept nothing, and
the signal wires took the values of M4 and M5 (``set_wire_rc -signal
-layers``) in place of the platform's mean, which is that of M2 and M3.
Placement's repair then put in 22,114 buffers, against 28,323 and 11,780
before. But without the area of those buffers the placement stayed compact:
its wire was 1.38 against 1.46 million um, and the first global route
overflowed by 695,093 tracks against 223,428. Setup read -596.9 ps before
the repair on global routes, and the repair's routes left an overflow of
224,105, where the flow stopped with an error. A variant with hold repaired
on global routes only was stopped at the same point.

top-26: hold repaired once, on global routes
--------------------------------------------

The hold cells of release 1.0 sat on paths with 38 ps of hold slack at the
median on global routes, against a margin of 10 ps. Hold repaired after the
clock tree on placement estimates was the first suspect, so the clock tree
step repaired setup only (``CTS_REPAIR_HOLD = 0``). The repair on global
routes then put in 13,511 hold cells, as many as both repairs had before:
the padding is made on the global routes themselves. Not taken.

top-27: placed by the data flow
-------------------------------

Each partition's T_x group was held in an inclusive region over the lower
30 um of the channel above its partition, and port B's 1,072 command
registers in a region over the south band. The regions moved the long run
from the T_x group's outputs to the port registers' inputs of the groups,
but the port registers, which feed all four groups, stayed in the middle,
and the groups' inputs then crossed the whole strip. Timing-driven placement
grew the cell area by 92 % against 62 %, the first global route overflowed
by 586,161 tracks, and setup read -552.9 ps with 64,373 buffers. Two earlier
forms failed sooner: regions over the channel's full height left the other
cells no room (GPL-0301), and port B's registers placed one by one at their
pins by a script stood on the grid's via stacks at 146 places, which
detailed placement refused. Not taken. Port B's registers stay where
placement puts them (Design plan, Floorplan).

The placed cells of top-27, against those of top-28, which places freely.
Both pictures were drawn from the placement database (``3_place.def``) by
``make pnr-olivine_rm-image``: top-27's in a rebuild of its work tree to
placement on 2026-12-22, top-28's from the clean build of release 1.1.
Partitions are blue, the wait-list macros green at the west edge.

.. image:: olivine_rm_placed_top27.png
   :alt: top-27: the T_x groups fill the lower part of the channel above
         each partition, and the rest of the logic gathers in the middle

.. image:: olivine_rm_placed_top28.png
   :alt: top-28: the logic gathers over the middle of the strip, above
         u_part1 and u_part2

In top-27 a band of cells fills the lowest 30 um of the channel along the
whole strip, where the four groups' regions lie, and the port registers and
the rest of the logic still form the mound over the middle. In top-28 the
mound covers the channel above ``u_part1`` and ``u_part2`` and thins out
towards both ends.

top-28: hold margin just under zero
-----------------------------------

The hold repair pads ends that meet the margin narrowly as well as those
that miss it. With ``HOLD_SLACK_MARGIN = -1`` at the clock tree and on global
routes, and the repair on the extracted routes keeping its 8 ps, the clock
tree step put in 7,038 hold cells against 7,488 and global route 3,347
against 6,337. Setup and the power estimate stayed level. A setting of the
router's price of area in timing repair, tried in the same run, changed no
count of any step and is not kept. Taken to a routed layout (below).

top-29: the long runs steered to M4 and above
---------------------------------------------

The signal wires took the values of M4 and M5 for their estimates, and the
router's capacity on M2 and M3 was cut (0.5 and 0.35 against 0.25) so that
the long runs would take the layers that the estimates assume. The
placement density went from 0.5 to 0.4. Placement's repair put in 6,569
buffers, but the setup repair after the clock tree put in 10,218 and the
hold repair 8,848, and global route ended at -317.2 ps with 51,679 buffers.
The file of layer adjustments also dropped the flow's range of routing
layers, so the global routes used M8 and M9, which the accounting refused
(wires outside M1 to M7). The run is void as a test of the layers, and was
not repeated.

top-30: only the second placement repair kept
---------------------------------------------

With ``GPL_KEEP_OVERFLOW = 0.2`` timing-driven placement keeps its repair
at an overflow of 0.18 only. That repair grew the area as much as the first
had (61 %), and placement's own repair added 9,405 buffers against 11,780.
Global route ended with 43,639 buffers and setup at -55.4 ps, the best of
the runs, but the power estimate rose by 14 %, mostly in switching. Power
must not rise, so the run was not taken further.

Routed layout
-------------

top-28 was routed with the release flow: detailed route, the clean-up of
router faults and the repair on extracted routes, which put in 1,131 hold
cells against 657.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-24 (release 1.0)
     - top-28
   * - cells
     - 83,225
     - 80,269
   * - ``BUF`` cells
     - 45,933
     - 41,552
   * - cell area
     - 8,758.1 um2
     - 8,562.5 um2
   * - setup, hold in the flow
     - +60.0 ps, +11.4 ps
     - +56.6 ps, +11.9 ps
   * - router violations
     - 0
     - 0

The target of 23,000 is missed by about 20,000. What limits it is the limit
repair of timing-driven placement, which accounts for 17,441 of the cells
left, and the slew repair after it (9,300). Three request runs of release 1.0
traced in the routed layout show how they repeat: ``BUFx2`` and ``BUFx3``
cells every 45 to 47 um, with input slews of 40 to 116 ps, a third of the
library's 320 ps, where the slew limit would allow 160 to 350 um by layer::

    == chain to u_part3/req_data[22]
    rebuffer30989      BUFx2_ASAP7_75t_L   x 611.3  in_slew  76 ps
    load_slew43507     BUFx2_ASAP7_75t_SL  x 564.7  in_slew 112 ps
    load_slew43506     BUFx2_ASAP7_75t_L   x 518.2  in_slew  85 ps
    load_slew43505     BUFx2_ASAP7_75t_L   x 471.5  in_slew  86 ps
    rebuffer15773      BUFx2_ASAP7_75t_L   x 425.4  in_slew 111 ps

The spacing is the repair's own choice and not a length limit: on the placed
top of release 1.0 with timing-driven placement's buffers taken out, the
limit repair put in 26,857 buffers with its default and 28,333 with
``-max_wire_length 250``. Neither a wire value nearer the upper layers nor
keeping fewer of placement's buffers made the runs take fewer repeaters
without crowding the channel. Repeaters placed by a script at the derived
spacing before the repairs are the next section.

Planned repeaters (top-31 to top-35)
------------------------------------

The scripts in ``flow/trials/`` give each long signal net of the top a
chain of ``BUFx6f_ASAP7_75t_L`` repeaters at a planned spacing, hold the
chain's cells and nets from the repairs (dont-touch), and give them back
later (the header of ``flow/trials/plan_repeaters.tcl`` says which nets
qualify). They are not part of the build. Each run below started from
top-28's floorplan (``3_2_place_iop``) of the clean build of release 1.1, in
a work tree of its own, at 8 threads, on 2026-12-22, with the make line::

    make pnr-olivine_rm-grt PNR_VARIANT_olivine_rm=NAME \
      PRE_GLOBAL_PLACE_TCL=$PWD/flow/trials/plan_place.tcl \
      POST_RESIZE_TCL=$PWD/flow/trials/plan_release.tcl \
      PLAN_REPEATER_SPACING=UM PLAN_REPEATER_CELL=BUFx6f_ASAP7_75t_L

top-31 also set ``PLAN_RELEASE="cells nets"``; top-32 and top-33 set
``POST_GLOBAL_ROUTE_TCL=$PWD/flow/trials/plan_route_repair.tcl``; top-34
and top-35 set that and ``PRE_RESIZE_TCL=$PWD/flow/trials/plan_resize.tcl``
in place of ``PRE_GLOBAL_PLACE_TCL``. The first runs used earlier copies
of these scripts in the work tree; top-34 run again from the committed
files gave the same figures at the clock tree and on global routes. The
spacings come from the Design plan
(Long runs): 200 um lies within the slew limit on M3 and above, 150 um
within the request runs' 0.7 ps/um on M4 and M5, and 100 um is about the
fastest spacing on M3 and M4.

.. list-table:: Planned repeaters, at the clock tree and on global routes
   :header-rows: 1
   :widths: 10 34 8 10 10 10 9 9

   * - Run
     - Planned
     - Planted
     - ``BUF`` cells, tree
     - ``BUF`` cells, routes
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - top-28
     - none
     -
     - 40,859
     - 44,288
     - -58.2
     - +4.0
     - 35.26
   * - top-31
     - before placement, 200 um; cells and nets given back after the limit
       repair
     - 8,847
     - 39,241
     - 44,832
     - -101.5
     - +6.7
     - 40.84
   * - top-32
     - as top-31; nets held until global route
     - 8,847
     - 40,022
     - 48,165
     - -211.3
     - +0.6
     - 41.99
   * - top-33
     - as top-32, 130 um
     - 14,902
     - 45,396
     - 53,298
     - -143.9
     - +7.4
     - 33.85
   * - top-34
     - after placement, placer's 28,323 repair buffers taken out, each
       repeater at its share of the run, 150 um; nets held until global
       route
     - 4,163
     - 32,736
     - 43,830
     - -266.0
     - +2.3
     - 38.01
   * - top-35
     - as top-34, 100 um
     - 7,418
     - 33,655
     - 47,052
     - -178.1
     - +2.0
     - 38.96

The power column is the same estimate as above, at global route. Hold
cells were not counted apart in these runs.

Planted before global placement (top-31 to top-33), the chains did not
spread between their ends: the placer drew them together at one end. In
top-33's placement, half of the 19,312 chain segments are under 5 um and one in
ten is over 79 um. Response chains of ``u_part3`` kept six repeaters
within 5 um of each other next to the register 320 um away from the
partition's pin, and chains planned on the first placement's distances
ended up where driver and sink stood side by side. Timing-driven placement
and the limit repair after it put in fewer buffers (4,906 against 11,780
in top-31), but the setup repair after the clock tree, once it could take
the repeaters out, took out 14,258 buffers and put in 11,341, and on the
global routes the held nets read 1,016 to 1,021 slew faults when they were
given back (top-32, top-33), which the repairs mended with more buffers.

Planted after global placement at fixed places (top-34, top-35), the
repeaters stayed spread, and the clock tree stage ended with 32,736 and
33,655 ``BUF`` cells against 40,859, the lowest of any run. The placement's
estimate already read 84 and 29 ps worse setup than top-28's, and the
global routes read -517 and -238 ps before repair, against -171 and -116 ps
on the estimate. Setup repair and the hold repair after it then put the
buffers back: top-35's hold repair on the global routes put in 11,680 hold
cells. top-34 ended with 43,830 ``BUF`` cells, 458 fewer than top-28, but
with setup 208 ps worse; top-35 with 47,052 and setup 120 ps worse.

None of the five is taken. The plan saves buffers up to the clock tree and
loses them on the global routes, where the planned runs read slower than
their estimate. The runs' layers were not counted in these trials; the
accounting of release 1.0 found about two thirds of the partitions'
request and response wire on M2 to M4 (``runs/olivine_rm_buffers.txt``),
where a spacing derived for M4 and above breaks the slew limit on M2 and
M3 and the request budget on M3 and M4. A plan would need the runs' layers
assigned with it to hold its count through routing, which the forced layer
ranges of top-21 and top-22 and the wire values of top-29 did not achieve.
