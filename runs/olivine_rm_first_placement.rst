Top first placement
===================

The top was placed from its first synthesis (23,161 cells, 6,529 registers)
in an 882 by 146.1 um strip: the west block of 50 um with the two wait-list
macros at its east side, the four partitions in R0 at y = 8 um and about
8 um apart (the first gap snaps to 8.14 um), and a 76 um channel along the
north side. The partitions are read as the abstract and slow-corner timing
view of the placed partition. Each run went on to a first global route. The
cut figures count the nets whose route guides cross a vertical line through
the north channel over ``u_part1`` (x = 315 um), against the free tracks of
M2, M4 and M6 there.

With the synthesis SDC, which leaves ``scan_en`` and ``test_mode`` without
case analysis, ``scan_en`` is timed as a 1.25 ns input with 450 ps of input
delay into every scan enable of the top and into the partitions' ``scan_en``
pins across the strip. Repair spent about 45,000 buffers and the worst path
ended 767 ps late::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
    -766.93   slack (VIOLATED)

The same netlist placed with the functional constraints, in which
``scan_en`` is held at 0, shows the paths of the design itself (variant
``func``). Moving the command and response fields of each port from the
east end to the middle of its edge, between the second and third
partition, and the wake-up to the west end beside the walkers, brought the
worst slack from -324 to -274 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Placed TNS
     - Cells (buffers)
     - Cut over u_part1
   * - top-1
     - synthesis SDC
     - -766.9 ps
     - -2,044,919 ps
     - 77,983 (45,773)
     - 1,932 on 4,427
   * - top-2
     - functional SDC
     - -323.8 ps
     - -32,657 ps
     - 76,240 (44,030)
     - 1,972 on 4,427
   * - top-4
     - port fields in the middle
     - -273.7 ps
     - -18,355 ps
     - 77,275 (45,065)
     - 2,419 on 4,427
   * - top-5
     - regions for port B and the issue stages
     - -1,781.0 ps
     - -986,004 ps
     - 91,138 (58,922)
     - 2,407 on 4,427
   * - top-6
     - free placement, views of part-10
     - -238.6 ps
     - -12,070 ps
     - 78,040 (45,830)
     - 2,475 on 4,427
   * - top-7
     - as top-6, synthesis SDC
     - -647.9 ps
     - -923,136 ps
     - 77,680 (45,470)
     - 2,514 on 4,427

Top-5 fenced port B's registers into the south band, each partition's issue
registers and their input cones into the channel above it, and the
register port, TAP and wait list into the west block. The response selects,
which stay free, were then pushed into the upper channel, and the path from
``u_part3/rsp_src`` to the port B output registers grew to 1.8 ns. The
regions were taken out again.

In top-6 the cut over ``u_part1`` carries 965 nets on 1,571 M4 tracks
(61 %), 625 on 1,179 M6 tracks (53 %) and 885 on 1,677 M2 tracks (53 %).
The overflow is 356 tracks over the router's adjusted capacity, on 0.2 % of
the die, at the mouth of the gap between ``u_part1`` and ``u_part2``.

The remaining misses are set by the RTL rather than the placement:

* ``u_part*`` to ``u_rspa`` and ``u_rspb`` (-239 ps): the response select
  uses the partitions' ``rsp_valid`` and ``rsp_src`` in the cycle they
  arrive, and fans them out to 524 output registers spread along the whole
  edge. The top knows six cycles ahead which partition answers, so the
  select can come from its own issue record and be registered beside each
  group of output bits.
* ``u_walker.wake_index`` to ``wakeb_thread`` (-147 ps): the walker's index
  register drives the port and the wait-list macro's read address, so it
  sits between the macro and the pins. A register of its own at the port
  would leave the 600 ps budget to the wire.
* ``u_walker.pending`` to the wait-list macro's address (-145 ps): the pick
  of the next pending thread and the macro's setup share one cycle.

No hold was repaired, since the clocks are ideal before the tree.
