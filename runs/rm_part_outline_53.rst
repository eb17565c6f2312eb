Partition outline for 53 % and supply pin pieces
================================================

The specification's limits give ``rm_part`` a die of at most 11,300 um2,
which is 53 % utilization for the 2,559 um2 of standard cells of the RTL
freeze. The outline of part-15 (201.528 by 62.1 um, 12,515 um2) came out at
42.3 %. In the same pass the partition's supply pins changed, because the
top's drop analysis draws the whole partition current at the middle of each
pin shape, and six long M6 straps a net put it at six points. M7 pins were
tried first (part-16 to part-18) and dropped for pin pieces on M6 (part-20).

Supply pins
-----------

part-16 to part-18 made the pins M7 straps of 0.544 um at a 5.4 um pitch for
each net, VDD and VSS 2.7 um apart, over the M6 straps. Sign-off's routing
check read them against the locked ``top_supply_layer = "M6"`` (so-part-18)::

    FAIL  routing      5 of 6 items passed
            fail top_supply_layer: 2 nets above M6: VDD on M7 at 4.590 30.240 um, VSS on M7 at 1.890 30.240 um

That bar matches the plan (partitions route to M6 and keep their supply
there), so the pins went back to M6. In part-19 and part-20 the M6 straps are
unchanged, and each is declared as pin pieces of 5.4 um, VSS's offset by
half a piece, with the longer end pieces merged into their neighbours. The
abstract has 204 pieces a net. The top puts an M7 strap of each net over
every piece's middle. part-19's short end pieces had no strap over them, so
part-20 merged them.

Outline
-------

The macro row fixes the width at 150.48 um plus five pin channels, so within
11,300 um2 the outline trades channel width against height. Two outlines
were taken to a routed layout with the same flow.

* part-16 kept the planned 226 rows (62.1 um) and narrowed the channels to
  6.048 um, for a die of 181.818 by 62.1 um. The cut through bank 3 kept its
  1,774 tracks, but the channels were crowded at the banks' pin edges: the
  tightest spot at global route was the mouth of the channel beside bank 3,
  and repair after global route put in 753 setup buffers and 1,338 hold
  buffers. The layout routed with no violation, at 55.5 %.
* part-17 kept channels of 7.02 um and gave up six rows of the band, for a
  die of 186.678 by 60.48 um. The cut through bank 3 lost 95 tracks and rose
  from 82 % to 86 %, but the demand on the whole die fell by 13 % and repair
  after global route needed 52 setup and 634 hold buffers. It routed with no
  violation at 52.7 %, and became the base outline (part-18).

Cut through bank 3 at global route (part-16 against part-17)::

    cut bank3 x=71.2 all: 1450 nets on 1774 tracks (82 %)
    cut bank3 x=73.1 all: 1436 nets on 1679 tracks (86 %)

.. list-table::
   :header-rows: 1

   * - Figure
     - part-15
     - part-16 (narrow)
     - part-17 and part-18
   * - Die
     - 201.528 x 62.1 um, 12,515 um2
     - 181.818 x 62.1 um, 11,291 um2
     - 186.678 x 60.48 um, 11,290 um2
   * - Pin channels
     - 9.9 um
     - 6.048 um
     - 7.02 um
   * - Overflow at global route
     - 5,596
     - 12,853
     - 12,841
   * - Die above capacity at global route
     -
     - 39.5 %
     - 27.0 %
   * - Cut through bank 3 at global route
     -
     - 1,450 on 1,774 (82 %)
     - 1,436 on 1,679 (86 %)
   * - Setup and hold at global route
     - +80.8 ps
     - +32.9 ps, +8.6 ps
     - +21.2 ps, +10.7 ps
   * - Setup and hold, final
     - +96.9 ps, +10.2 ps
     - +108.6 ps, +6.2 ps
     - +83.6 ps, +9.3 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells, cell area
     - 19,436, 2,559.3 um2
     - 21,212, 2,691.2 um2
     - 19,700, 2,553.0 um2
   * - Utilization
     - 42.3 %
     - 55.5 %
     - 52.7 %

Sign-off of part-18
-------------------

``signoff run signoff/rm_part.toml --only timing,layout,ir,drc`` on part-18
passed every check but routing::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: die_area_um2=11290 core_area_um2=11025 cell_area_um2=2496.8 power_mw=45.703
             setup_slack_ns=0.086481 hold_slack_ns=0.008235

The drop is 0.512 % on VDD (at bank 7) and 0.564 % on VSS (at register file
1), against 0.6 % and against 0.358 % in part-15, so little margin is left.
The same run on part-16 failed on drop as well as on routing, with 0.910 %
and 0.835 % at a clock buffer at the top of the 5.9 um channel between the
register files. That channel's only M5 strap of each net stops at y = 34.9 um,
short of the M6 strap at 35.9 um, so the cells at its top are fed along
7.6 um of a 0.12 um strap from the M6 strap at 25.1 um. Fed from its M6
straps as before, that layout still dropped 0.89 %, so the channel and not
the M7 pins caused it. In part-18 the channel's M5 straps run the whole core
height.

part-20
-------

part-20 is part-17's outline with the M6 pin pieces, routed with no
violation: setup +40.8 ps and hold +8.6 ps in the flow's final report, 19,712
cells, 53.3 %. Its whole sign-off run is part-full-6 (runs/signoff/rm_part.txt).

Unchecked
---------

The dense outline of part-3 and part-8 (204 rows at 201.5 um) was not run
again. part-20's setup margin in the flow (+40.8 ps) is below part-18's
(+83.6 ps) with the same outline and netlist; the cause was not looked into.
