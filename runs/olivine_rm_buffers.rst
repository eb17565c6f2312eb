Buffers of the top
==================

The routed top holds 83,225 cells against the 25,269 that synthesis made.
45,933 of them are BUF cells by the flow's own count, which leaves out the
2,463 HB delay cells, most of them hold buffers. This record counts,
stage by stage, which step of the layout put each buffer and inverter in,
what for, and on which signal of the synthesized design it sits. The
figures come from the layout in ``build/pnr/olivine_rm`` that ``make views``
rebuilt on the release settings (final database sha1 22803f292cd06700). Its
cell and buffer counts are those of top-24. The tables in full are in
``runs/olivine_rm_buffers.txt``.

Counting
--------

``make buffer-account`` reads every stage database of the top once in the
place-and-route tool, from synthesis (``1_synth``) to ``6_final``, and
writes its cells, and for synthesis, global route and the final layout its
nets and their lengths by layer. A buffer is a BUF or HB cell and an
inverter an INV or CKINVDC cell. A clock repeater drives a clock net. A cell
counts as added at the first stage whose database holds its name, and as
removed at the first one that no longer does. A resized cell keeps its name
and is not counted again. Every stage's change must equal its adds less its
removals, and the counts of BUF cells must equal the flow's figures after
the clock tree, global route and the final report, or the target fails.

The cause of an added cell comes from its name and its stage:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Names
     - Stage
     - Cause
   * - ``inputN``, ``outputN``, ``output_bufferN``
     - placement
     - port buffers
   * - ``rebufferN``
     - global placement
     - limits met in timing-driven placement
   * - ``load_slewN``, ``max_lengthN``
     - placement and later
     - slew, long wire
   * - ``rebufferN``, ``remapN``
     - floorplan, clock tree and later
     - setup
   * - ``holdN``
     - any
     - hold
   * - ``clkbuf_*`` and any cell that drives a clock net
     - clock tree
     - clock tree

Each added cell is then traced back from its input, through other added
buffers and inverters, to the first driver that synthesis made, and the net
that this driver drove in the synthesized netlist names the signal. That net
is classed by its ports (``cmda_data`` is command A data, the other
``cmda_*`` ports are command A control, and so on), by the pins of
``u_partN`` that it reaches (``req_*`` requests, ``rsp_*`` responses,
``evt_*`` events, test and scan pins), and otherwise by the first named
register that drives it through synthesized inverters. The port registers
(``u_head`` and ``u_spare`` of ``u_cmda`` and ``u_cmdb``) hold their fields
in bits 23 to 0 and the data above them, and the response registers hold
the data in bits 511 to 0.
The T_x groups' internal nets form their own class (issue groups). A cell
whose loads are all scan inputs counts as scan, whatever its source. Every
net of the stage goes to the class of the added cell that drives it or, if
none does, of its synthesized net, so the lengths of the classes add up to
the whole layout. The routed lengths take each wire's width off its
rectangle and agree with the router's own report after the ECO to 0.1 % on
every layer.

You can account for a trial that ends at global route with ``make
buffer-account ACCOUNT_WORK=FOLDER ACCOUNT_LAST=5_1_grt``. Lengths at global
route come from the route guides, each taken from its first gcell's centre
to its last one's, and a net without guides would be measured by the half
perimeter of its pins (none was). On the release layout the guides give
1,703,880 um against 1,690,033 um routed. The target writes its report to
``build/account/FOLDER/``. The whole top takes under 30 s, four sessions of
the place-and-route tool side by side with one thread each.

Where they came from
--------------------

Each stage that changes the count is listed. The floorplan, port, tap, grid
and detail placement stages and the router add none.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 10 12 12 14

   * - Stage
     - Buffers
     - Inverters
     - Clock
     - Added
     - Removed
     - Resized
   * - Synthesis
     - 8
     - 7,006
     - 0
     -
     -
     -
   * - Floorplan (setup repair)
     - 34
     - 7,006
     - 0
     - 26
     - 0
     - 5,572
   * - Global placement (3_3)
     - 30,077
     - 7,006
     - 0
     - 30,077
     - 34
     - 3,755
   * - Placement repair (3_4)
     - 41,863
     - 7,006
     - 0
     - 11,786
     - 0
     - 2,143
   * - Clock tree and its repair
     - 41,309
     - 7,005
     - 838
     - 13,457
     - 13,174
     - 18,418
   * - Global route and its repair
     - 47,739
     - 7,023
     - 838
     - 6,448
     - 0
     - 6,810
   * - ECO before fill (final)
     - 48,396
     - 7,023
     - 838
     - 657
     - 0
     - 1,808

.. list-table:: Added cells by cause, and those left in the final layout
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Cause
     - 3_3
     - 3_4
     - 4_1
     - 5_1 and ECO
     - Removed
     - Left
   * - Port buffers
     - 1,754
     - 6
     -
     -
     - 280
     - 1,480
   * - Limits in placement
     - 28,323
     -
     -
     -
     - 10,882
     - 17,441
   * - Slew
     -
     - 11,149
     -
     - 7
     - 1,853
     - 9,303
   * - Long wire
     -
     - 631
     -
     -
     - 156
     - 475
   * - Clock tree
     -
     -
     - 838
     -
     - 0
     - 838
   * - Setup (25 at the floorplan)
     -
     -
     - 5,131
     - 104
     - 25
     - 5,235
   * - Hold (1 at the floorplan)
     -
     -
     - 7,488
     - 6,337 and 657
     - 1
     - 14,482
   * - All
     - 30,077
     - 11,786
     - 13,457
     - 7,105
     - 13,197
     - 49,254

No cell was added for capacitance or fanout. 11 of the synthesized repeaters
were removed on the way, so the final layout holds 56,257 of them, 7,003
from synthesis and 49,254 added.

The timing-driven placement holds the largest share. Its own repair of the
slew, load and fanout limits put 28,323 buffers into ``3_3_place_gp`` and
grew the cell area by 61.7 %, and 17,441 of them are still there at the
end. The placement repair in ``3_4_place_resized`` added 11,780 more for
slew and long wires, against 1,476 slew violations and 3,413 long wires
that it found. The setup repair after the clock tree took 13,174 cells
out again, 10,882 of them from placement, and put 5,131 in. Hold takes
14,482 cells, half of them after the clock tree and most of the rest at
global route.

Where they stand, and why
-------------------------

.. list-table:: Added cells in the final layout by the signal they repeat
   :header-rows: 1
   :widths: 24 10 8 9 8 8 8 9 10 8

   * - Class
     - Cells
     - Ports
     - Limits
     - Setup
     - Hold
     - Clock
     - Nets
     - Routed (um)
     - um a net
   * - Partition responses
     - 10,291
     -
     - 8,484
     - 1,273
     - 534
     -
     - 2,120
     - 544,102
     - 257
   * - Partition requests
     - 8,446
     -
     - 7,834
     - 608
     - 4
     -
     - 2,165
     - 427,091
     - 197
   * - Scan
     - 8,072
     - 9
     - 867
     - 69
     - 7,127
     -
     - 2,843
     - 29,043
     - 10
   * - Command B data
     - 5,843
     - 483
     - 2,066
     - 628
     - 2,666
     -
     - 2,868
     - 127,618
     - 44
   * - Command A data
     - 4,993
     - 472
     - 1,610
     - 413
     - 2,498
     -
     - 2,868
     - 94,735
     - 33
   * - Response B data
     - 2,222
     - 119
     - 1,246
     - 448
     - 409
     -
     - 1,536
     - 79,655
     - 52
   * - Issue groups (T_x)
     - 1,900
     -
     - 539
     - 887
     - 474
     -
     - 4,332
     - 77,950
     - 18
   * - Response A data
     - 1,686
     - 267
     - 798
     - 223
     - 398
     -
     - 1,536
     - 64,335
     - 42
   * - Events and wake-ups
     - 1,414
     - 19
     - 1,121
     - 244
     - 30
     -
     - 2,055
     - 69,277
     - 34
   * - Command and response control, A and B
     - 1,513
     - 67
     - 933
     - 206
     - 307
     -
     - 632
     - 42,393
     - 67
   * - Register port and TAP
     - 432
     - 43
     - 291
     - 72
     - 26
     -
     - 660
     - 19,542
     - 30
   * - Resets and test
     - 227
     - 1
     - 189
     - 33
     - 4
     -
     - 148
     - 8,678
     - 59
   * - Clock
     - 838
     -
     -
     -
     -
     - 838
     - 19
     - 36,376
     - 1,915
   * - Other top logic and new cells
     - 1,377
     -
     - 1,241
     - 131
     - 5
     -
     - 7,947
     - 69,237
     - 9
   * - All
     - 49,254
     - 1,480
     - 27,219
     - 5,235
     - 14,482
     - 838
     - 31,729
     - 1,690,033
     - 53

Limits counts those of timing-driven placement and of the repairs after it
together. The partitions' request and response buses carry 18,737 of the
added cells, 38 %, and 87 % of those were put in for slew and long wires.
Their 4,285 nets run 197 and 257 um on average against 53 um for the whole
top, and hold 57 % of the top's wire. The T_x registers stand near the port
pins of their bit rather than above their partition. The port pins follow
the bit order of the cluster along the whole edge, while a partition's pins
span its own 187 um. The register of bit 22 of
``u_part3``'s group, for example, stands at x = 222 um over ``u_part0``,
and ``u_part3`` begins at 634 um. So the long run is the one from T_x to
the partition's pins. The responses run the same way: bit 2 of
``u_part3``'s response is selected at x = 67 um, beside the output
registers of bit 2. These places were read from the final layout in the
place-and-route tool.

Hold is the other large cause. 7,127 hold cells sit on the scan chains'
shift paths, and 5,164 on the command data, 2,821 of them on the nets from
the data ports and the rest behind the port registers.

88 % of the added cells stand in the north channel (43,239), 10 % in the
south band (4,954, 3,356 of them on port B's command data) and 1,061 in the
gaps between partitions. Along the strip 34,010 stand over ``u_part1`` and
``u_part2``, where every bus passes.

.. list-table:: Routed length by layer, um
   :header-rows: 1
   :widths: 24 12 12 12 12 12 12 14

   * - Class
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - All
   * - Partition responses
     - 149,552
     - 44,673
     - 165,736
     - 50,804
     - 109,020
     - 24,317
     - 544,102
   * - Partition requests
     - 117,230
     - 48,448
     - 126,631
     - 45,983
     - 71,051
     - 17,749
     - 427,091
   * - Whole top
     - 415,026
     - 231,082
     - 470,904
     - 185,755
     - 284,298
     - 102,968
     - 1,690,033

The buses run mostly on M2 and M4, 58 % of their length, and 19 % on M6,
which fits the repeater spacing for the lower layers that the Design plan
describes under Long runs.

Against the logs
----------------

Each count that a repair step prints matches the cells counted by name,
except where the step took out cells that it had put in itself.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - Log
     - Names in the databases
   * - Floorplan, setup repair
     - 25 in, 1 hold
     - 25, 1
   * - Global placement, buffer removal
     - 34 out
     - 34
   * - Global placement, port buffers
     - 2,244 in
     - 1,754 left at the end of the stage
   * - Global placement, timing-driven
     - area +61.7 %, no count
     - 28,323
   * - Placement repair, limits
     - 11,780 in, and 6 by the port hook
     - 11,149 slew, 631 long wire, 6
   * - Clock tree
     - 837
     - 838
   * - Clock tree, setup repair
     - 6,420 in, 14,459 out
     - 5,131 in, 13,174 out
   * - Clock tree, hold repair
     - 7,488
     - 7,488
   * - Global route, limits
     - 7
     - 7
   * - Global route, setup, then hold, then setup again
     - 104 and 85 hold, 6,252 hold, taken back
     - 104, 6,337 hold, 0
   * - ECO, hold and setup
     - 657 hold, none
     - 657, 0

490 of the port buffers were taken out again within global placement,
where the timing-driven placement and the scan stitching run after the
ports are buffered. The setup repair after the clock tree put in and took
out about 1,287 buffers within the step, which its log counts both ways, so
its net change agrees with the names to 4 cells. The clock tree's extra
cell is a copy of a synthesized inverter on a clock net, which takes the
original's place before the tree is built. The flow's figures and the names
agree exactly on the cells and the BUF cells at ``4_1_cts``, ``5_1_grt``
and ``6_final``.

``make buffer-account-selftest`` runs the target on bad inputs made from
the real ones, and each must fail:

.. code-block:: text

   FAIL  missing stage database build/account/selftest/no_database/results/asap7/olivine_rm/base/3_4_place_resized.odb
   FAIL  build/account/selftest/cut_log/logs/asap7/olivine_rm/base/5_1_grt.log: log ends before the stage finished
   FAIL  build/account/selftest/reworded_log/logs/asap7/olivine_rm/base/5_1_grt.log:281: line not understood
   FAIL  unknown master type RENAMEDOR2x2_ASAP7_75t_R
   FAIL  build/account/selftest/cut_dump/4_1_cts.cells: dump cut short or miscounted
   buffer account's bad inputs: all failed as they must

What it does not see
--------------------

* Cells put in and taken out within one step. Only the logs count them.
* The limit behind each of placement's 28,323 buffers. Timing-driven
  placement names them all alike and prints no count, so slew, load and
  fanout are not told apart there.
* The step, where two steps give the same names. At the partition, the
  setup repair names its slew buffers as the limits repair does, so the
  report compares both steps together with the logs.
* Buffers inside the partitions. Only the top's own cells are counted.
* Synthesized nets with no named register or port near them. Their 7,947
  nets go to other top logic, with the few cells behind new tie and logic
  cells.
* Vias. The lengths are those of the wires on each layer.
* A cell that serves a scan input and a functional load at once counts in
  the functional class.
