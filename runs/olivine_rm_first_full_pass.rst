Top to GDS and sign-off
=======================

The top went from its placed trial netlist to GDS in four runs (top-15 to
top-18). Timing after global route is told in
``runs/olivine_rm_routed_timing.rst``. This record covers what the routed
runs and the first whole sign-off run found, and the final layout, top-18,
which the whole sign-off run top-full-2 judged.

Supply straps
-------------

With M8 straps at a 25 um pitch from an offset of 6 um, VSS's first M8
strap sat 6.5 um into the core and its last 131.5 um, and the M7 and M9
straps stop at their net's outermost M8 strap. The south band and the top
13 um of the core then reached VSS only through M3, and VSS had 489 M7 to
M8 vias against VDD's 566. The M8 straps now sit at a 23 um pitch from an
offset of 1.9 um, seven pairs from edge to edge, and both nets have
1,005 and 1,003 vias.

Scan paths
----------

* The top's own chains take their ``scan_out`` ports after global
  placement, so the ports had no buffer of their own. They are buffered just
  before repair, as in the partition.
* The layout constraints had bounded ``scan_in`` into ``reg_clk`` flops by
  the shift period, while sign-off's functional and BIST modes hold that
  path to the one-cycle crossing bound. On top-16 that path
  (``scan_in[13]`` into the first flop of chain 13) missed by 54 ps at the
  slow corner. The layout now times it as sign-off does.

Partition vias
--------------

The first whole run (top-full-1, stopped after its logic and function
checks) failed lvs::

    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 1 cells differ between the GDS and the database:
            rm_part is not drawn as in its library

Both levels' GDS hold a via cell ``VIA_VIA45_1_2_58_58`` with other
enclosures, and the merge of the top kept the top's. The partition's own
vias now carry its name as a prefix (``runs/rm_part_first_full_pass.rst``).
The same run found the two wake-up ports' bit 7 constant and
``reg_addr[1:0]`` unread, which the interface intends, and a static
crossing entry for the test mode that the case analysis leaves with no path;
the configuration now lists the first two with their reasons and drops the
third.

Router shorts
-------------

top-18 was synthesized again against the routed partition's views. Its
detailed route left three M2 shorts between pins of dense AO332 and OA332
cells in the west block, and extraction refuses a layout with shorts. The
common clean-up (size up the cell that a short's nets share, route again)
left the three. Routing the neighbours of each fault again with a site of
room around them left one, on the pins of ``_42811_`` (AO332x1). The fill
stage now first sizes up the cell on which a short's nets meet and gives
the cells of its nets two sites of room, and routes what moved; the third
round cleared it. Each round costs a detailed route of about five minutes.

.. list-table::
   :header-rows: 1

   * - Clean-up step
     - Faults left
   * - detailed route
     - 3
   * - common clean-up: 6 cells sized up, 50 nets routed again
     - 3
   * - neighbours routed again, three rounds
     - 1
   * - cell sized up, two sites of room, three rounds
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16
     - top-18
   * - Setup, slow corner (flow)
     - +10.4 ps
     - -9.0 ps
   * - Hold, fast corner (flow)
     - +14.0 ps
     - +11.6 ps
   * - Router faults
     - 0
     - 0
   * - Cells, cell area
     - 92,747, 9,869 um2
     - 90,494, 9,525 um2
   * - Scan chains of the top
     - 
     - 6 of 1,127 to 1,128 flops, one lockup latch; 8 through the
       partitions of 1,496 to 1,500 flops with 4 latches each
   * - SLVT share
     - 
     - 5.4 %

Whole sign-off run
------------------

top-full-2 ran on top-18 with 12 cores. Its check lines are in
``runs/signoff/olivine_rm.txt``. It was still running when this pass
ended: clocks, sdc, constrained, exceptions, power, ir, levels and record
had not reported, so the top's drop from the bumps is not measured. Setup slack is +94.0 ps at the slow
corner and hold slack +11.1 ps at the fast corner, every mode, and lvs
passes now that the partition's vias have names of their own. The DRC deck
breaks four rules at the top, which stock blocks do not::

    FAIL  drc          3 of 7 items passed
            fail rule/M4.W.2: 268 of 'Max. vertical width of M4 : 480nm'
            fail rule/M4.W.3: 174 of 'M4 vertical width may not be an even
                              integer multiple of its minimum width'
            fail rule/M6.W.2: 274 of 'Max. vertical width of M6 : 640nm'
            fail rule/V7.M7.EN.1: 77 of 'Min. enclosure of V7 by M7 on at
                              least two opposite sides : 11nm'

Every M4.W.2 marker is a shape 0.046 um wide and 1.528 um tall, most at
x = 45.7 to 45.9 um beside the wait-list macros and the rest over the
partitions. Their cause was not found in this pass; the partition's own
run has none of them. They stand in ``signoff/pending``.

