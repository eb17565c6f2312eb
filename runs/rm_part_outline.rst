Partition outline
=================

The first synthesis of the partition has 12,154 cells, half the 24,000 of
the plan. Sized for 53 % of the area beside the macros, with the 200.4 um
macro row fixing the width, the core shrinks from 226 to 204 rows and the
die from 62.1 to 56.2 um. The band above the banks then drops from 19.5 to
13.6 um, and with it the M2 and M4 tracks of the cut across the bank row.

Both outlines were placed and routed globally with the same settings (the
free placement of part-2 and part-3, then the channel regions of part-7 and
part-8). The dense outline overflows at the cut through bank 3 even before
the router's adjustment:

::

    cut bank3 x=79.0 M4: 327 nets on 295 tracks (111 %)
    cut bank3 x=79.0 M6: 727 nets on 822 tracks (88 %)

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Placed utilization
     - Placed WNS
     - Overflow (tracks)
     - Die over capacity
     - Cut through bank 3
   * - part-2
     - 62.1 um, free
     - 37.9 %
     - +68.8 ps
     - 9,688
     - 20.4 %
     - 1,444 on 1,774 (81 %)
   * - part-3
     - 56.2 um, free
     - 47.4 %
     - +160.2 ps
     - 35,274
     - 37.3 %
     - 1,484 on 1,436 (103 %)
   * - part-7
     - 62.1 um, channel regions
     - 38.3 %
     - +65.9 ps
     - 4,630
     - 13.5 %
     - 1,373 on 1,774 (77 %)
   * - part-8
     - 56.2 um, channel regions
     - 47.5 %
     - +131.5 ps
     - 26,152
     - 44.1 %
     - 1,296 on 1,436 (90 %)

The rotation needs about 1,024 wires across the row whatever the
placement, since four lanes of put data and four banks of get data must
cross each bank cut. The nets beside them (control, test, repair buffers)
bring the cut to 1,300 to 1,500. The flow therefore keeps the planned 62.1
um outline, and the variant ``dense`` keeps the 53 % outline for
comparison. At 62.1 um the placed utilization is 38.3 %, below the 53 %
target; clock tree, hold buffers and repair will add a few points. Reaching
53 % needs either more logic than this synthesis has or a shorter outline
that the bank cut cannot route.
