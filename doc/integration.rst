Integration notes
=================

OLIVINE-RM is the ring manager of the packet engine. It keeps 1,024 rings of
64-bit buffer descriptors for the 256 threads of the thread-cluster array and
serves their puts and gets on two command ports, one for each cluster half,
at up to 16 entries per cycle. You receive it as one hard block,
``olivine_rm``, which contains four placements of the hard partition
``rm_part`` (``u_part0`` to ``u_part3``). The block is a strip of 822.6 by
146.07 um that is placed between the two halves of the cluster array, with
port A on the north edge facing half A and port B on the south edge facing
half B. It is built in ASAP7 and closed at 800 MHz at the slow corner
(0.63 V, 100 C).

The ports and registers are specified in the Interface page, and the design
and its budgets in the Design plan. Both levels are signed off in release
1.0; the Known limits section gives what differs from the plan and the
layout that the repository builds now.

Hand-off views
--------------

``make views`` builds both levels from the repository to GDS and collects
their views in ``build/views/LEVEL/``, with a list of checksums
(``SHA256SUMS``). You need the top's views to place and time the block in the
chip, and the partition's views only for flat timing across the hierarchy.
Each file is copied from where the layout flow writes it, shown below for the
top. The partition's files have the same names with ``rm_part`` and come from
``build/pnr/rm_part/``. Its netlist and SPEF serve all four placements, and
its own vias carry the prefix ``rm_part_`` in every GDS.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File in ``build/views/olivine_rm/``
     - Written to
   * - GDS, with the four partitions merged in
     - ``olivine_rm.gds``
     - ``build/pnr/olivine_rm/results/asap7/olivine_rm/base/6_final.gds``
   * - LEF abstract (outline, pins, blockages up to M9; M6 for
       ``rm_part``)
     - ``olivine_rm.lef``
     - ``build/pnr/olivine_rm/views/``
   * - Liberty timing model, slow, typical and fast corner
     - ``olivine_rm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``build/pnr/olivine_rm/views/``
   * - Verilog netlist with the stitched scan chains, ``u_part0`` to
       ``u_part3`` as instances of ``rm_part``
     - ``olivine_rm.v``
     - ``.../base/6_final.v``
   * - SPEF of the level's own routing, for every corner
     - ``olivine_rm.spef``
     - ``.../base/6_final.spef``
   * - SDC of each mode and corner, and the layout's own
     - ``constraints/olivine_rm_func_slow.sdc`` and so on for the modes
       ``func``, ``shift`` and ``bist``, and ``olivine_rm.sdc``
     - written by ``make views`` from ``constraints/``, and
       ``.../base/6_final.sdc``
   * - scan chain definitions: JSON, DEF ``SCANCHAINS`` and a table
     - ``olivine_rm_scan_chains.json``, ``.def``, ``.rst``
     - ``build/scan/views/``

Each Liberty model is written in a layout session of its own, with only its
corner's libraries loaded, from constraints without the driving cells, so
that its clock-to-output is that corner's and holds no driver delay. The slow
session also writes the abstract. The sessions log to ``views_slow.log``,
``views_typical.log`` and ``views_fast.log`` in
``build/pnr/LEVEL/logs/asap7/LEVEL/base/``. The top's models are written
against its functional constraints, and the partition's against its layout
constraints, which the top's layout reads.

The top's model carries each port budget as arcs at the port registers:
setup and hold against ``clk``, ``reg_clk`` or ``tck`` at the inputs, and
clock to output at the outputs (from the falling edge of ``tck`` for
``tdo``). The values are the block's own delays measured from its clock pin,
clock insertion included, so your timer checks the budget split against the
real layout. The model's minimum and maximum clock tree path arcs give the
insertion delay to balance your tree against. Five pins have no arcs:
``scan_en``, which the functional constraints hold at 0, the unread
``reg_addr[1:0]``, and ``wakea_thread[7]`` and ``wakeb_thread[7]``, which are
constant.

The kit's extraction rules hold a single model, so the routing is extracted
once and the same SPEF serves the slow, typical and fast corners.

The mode constraints in ``constraints/`` place each port budget at the mean
clock arrival of the port registers through a procedure of the sign-off
command (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which your timer
does not have. The SDC files among the views are therefore written from them
with every budget resolved, so that you can read them alone. ``make views``
loads the routed level at one corner a session, with the clocks propagated,
reads the mode SDC as sign-off does and records the pin that each call
returns. It then writes the mode SDC again as text, without the ``source``
line and with each call replaced by its result, for example:

.. code-block:: tcl

   set core {-clock clk -reference_pin {u_rspa.g_direct.u_out.q[516]$_DFF_P_/CLK}}

The chosen pin is a different one at each corner, in every mode of both
levels, so there is one file a mode and corner, and each names its corner in
its header. Read the file of the corner that you time.

The pins are resolved in OpenROAD, the timer that sign-off runs, on each
level's own routed layout with the partitions as their Liberty models. The
layout's timer runs the procedure in a way of its own, which counts the
SRAMs' clock pins among the registers, and its pins moved the port slacks by
up to 25 ps in the partition and 49 ps at the top. Sign-off times the top
flat, with the partitions' registers among the top's, so its pins at the top
can differ from these too.

``make views`` checks what it collects. The top's GDS must hold the
partition's layout four times, drawn as in the partition's own GDS, and
``make views-reload`` reads each abstract and Liberty model into a fresh
timer session and fails if a file cannot be read, if the abstract and the
model disagree on the pins, or if the model has no arcs. It also reads each
written SDC into a fresh session in which the sign-off procedures are not
defined, with the level's database, its SPEF and the corner's libraries, and
holds the worst setup and hold slack at every port to those of the mode SDC
read with the procedures. They must agree within 1 ps. On the layouts of
``make views`` all 18 files agreed exactly, at 1,123 ports of ``rm_part`` and
2,263 of ``olivine_rm``. The chains are listed in the Scan chains page.

The SRAM macros have typical timing views only (0.7 V, 25 C). Every timing
figure through a macro, in the block's own sign-off and in the Liberty models
you receive, is therefore an estimate.

Pins
----

Every pin is on the north, south or west edge, and the east edge has none.
The pins of each edge are spread evenly along it and alternate between two
layers. The tables below give them in their order along each edge, and the
positions in the text are approximate. The exact position and layer of every
pin are in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 20 24 14 14 16

   * - Edge
     - Order
     - Span
     - Pitch
     - Layers
     - Pins
   * - North
     - west to east
     - x = 1.4 to 821.2 um
     - 0.77 um
     - M5, M7
     - 1,071
   * - South
     - west to east
     - x = 1.4 to 821.2 um
     - 0.77 um
     - M5, M7
     - 1,071
   * - West
     - south to north
     - y = 2.6 to 143.5 um
     - 1.17 um
     - M4, M6
     - 121
   * - East
     -
     -
     -
     -
     - none

The block routes signals up to M7, and M8 and M9 over it carry only its power
grid, so keep chip signal routing off the block. The budget column gives your
share of the period in the ``func`` and ``bist`` modes, and the Port budgets
section gives every mode.

North and south edges
~~~~~~~~~~~~~~~~~~~~~

The north edge carries port A. The south edge carries port B in the same
order, with ``cmdb_``, ``rspb_`` and ``wakeb_`` in place of ``cmda_``,
``rspa_`` and ``wakea_``. The wake-up pins take the first 8 um at the west
end, next to the walkers in the west block. Data bits 0 to 255 follow up to
about x = 399 um, with the command and the response bit of each index side by
side. The control fields of the port lie between about 400 and 430 um, near
the middle of the edge, and data bits 256 to 511 fill the edge from there to
the east end. Within a bus the bits rise from west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 12 10 16

   * - Order
     - Pins
     - Dir
     - Width
     - Clock
     - Budget
   * - 1
     - ``wakea_valid``
     - out
     - 1
     - ``clk``
     - 600 ps
   * - 2 to 9
     - ``wakea_thread[0]`` to ``wakea_thread[7]``
     - out
     - 8
     - ``clk``
     - 600 ps
   * - 10 to 521
     - ``cmda_data[i]`` and ``rspa_data[i]`` in turn, for i = 0 to 255
     - in, out
     - 2 x 256
     - ``clk``
     - 450 ps
   * - 522
     - ``cmda_valid``
     - in
     - 1
     - ``clk``
     - 450 ps
   * - 523
     - ``cmda_ready``
     - out
     - 1
     - ``clk``
     - 450 ps
   * - 524 to 533
     - ``cmda_ring[0]`` to ``cmda_ring[9]``
     - in
     - 10
     - ``clk``
     - 450 ps
   * - 534 to 535
     - ``cmda_op[0]``, ``cmda_op[1]``
     - in
     - 2
     - ``clk``
     - 450 ps
   * - 536 to 539
     - ``cmda_count[0]`` to ``cmda_count[3]``
     - in
     - 4
     - ``clk``
     - 450 ps
   * - 540 to 547
     - ``cmda_thread[0]`` to ``cmda_thread[7]``
     - in
     - 8
     - ``clk``
     - 450 ps
   * - 548
     - ``rspa_valid``
     - out
     - 1
     - ``clk``
     - 450 ps
   * - 549 to 556
     - ``rspa_thread[0]`` to ``rspa_thread[7]``
     - out
     - 8
     - ``clk``
     - 450 ps
   * - 557 to 559
     - ``rspa_status[0]`` to ``rspa_status[2]``
     - out
     - 3
     - ``clk``
     - 450 ps
   * - 560 to 1,071
     - ``cmda_data[i]`` and ``rspa_data[i]`` in turn, for i = 256 to 511
     - in, out
     - 2 x 256
     - ``clk``
     - 450 ps

Each wake-up port serves one cluster half, so ``wakea_thread[7]`` is always 0
and ``wakeb_thread[7]`` always 1.

West edge
~~~~~~~~~

The west edge carries the clocks, the resets, the scan pins, the register
port and the TAP.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 10 12 16

   * - Order
     - Pins
     - Dir
     - Width
     - Clock
     - Budget
   * - 1
     - ``clk``
     - in
     - 1
     -
     - clock
   * - 2
     - ``rst_n``
     - in
     - 1
     - none
     - 1.25 ns max delay
   * - 3
     - ``scan_en``
     - in
     - 1
     - ``clk``
     - 450 ps
   * - 4 to 17
     - ``scan_in[0]`` to ``scan_in[13]``
     - in
     - 14
     - ``clk``
     - 450 ps
   * - 18 to 31
     - ``scan_out[0]`` to ``scan_out[13]``
     - out
     - 14
     - ``clk``
     - hold only
   * - 32
     - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 4 ns
   * - 33 to 48
     - ``reg_addr[0]`` to ``reg_addr[15]``
     - in
     - 16
     - ``reg_clk``
     - 4 ns
   * - 49
     - ``reg_clk``
     - in
     - 1
     -
     - clock
   * - 50 to 81
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - out
     - 32
     - ``reg_clk``
     - 4 ns
   * - 82
     - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 4 ns
   * - 83
     - ``reg_rst_n``
     - in
     - 1
     - none
     - 1.25 ns max delay
   * - 84 to 115
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - in
     - 32
     - ``reg_clk``
     - 4 ns
   * - 116
     - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 4 ns
   * - 117
     - ``tck``
     - in
     - 1
     -
     - clock
   * - 118
     - ``trst_n``
     - in
     - 1
     - none
     - 1.25 ns max delay
   * - 119
     - ``tms``
     - in
     - 1
     - ``tck`` rising
     - 10 ns
   * - 120
     - ``tdi``
     - in
     - 1
     - ``tck`` rising
     - 10 ns
   * - 121
     - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - 10 ns

Clocks
------

The block has three clocks, each from its own pin on the west edge. The
constraints define no generated clock, and the block builds its own clock
trees from these pins.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Clock
     - Frequency
     - Period, ``func`` and ``bist``
     - Period, ``shift``
     - Source
   * - ``clk``
     - 800 MHz
     - 1.25 ns
     - 10 ns
     - your core clock, the clock of the cluster ports that face the block.
       It clocks the top and all four partitions.
   * - ``reg_clk``
     - 100 MHz
     - 10 ns
     - 10 ns
     - the clock of the register host, asynchronous to ``clk`` outside
       shift
   * - ``tck``
     - up to 50 MHz
     - 20 ns
     - 20 ns
     - the chip's test clock, asynchronous to ``clk``. ``tms`` and ``tdi``
       are sampled on its rising edge, and ``tdo`` changes on its falling
       edge.

Every clock has a setup uncertainty of 40 ps and a hold uncertainty of 8 ps
in every mode.

Port budgets count from the mean arrival of the clock at the block's port
registers, not from the clock pin. Balance your tree to the ``clk`` pin with
the insertion delay given in the Liberty model, so that the budgets hold at
the cluster flops. In the final layouts the port-path registers lie within
28.9 ps of their mean, and the mean arrivals of the top and the partitions
lie 16 to 31 ps apart (own flat-timing check of top-39 with part-20).

In shift mode, drive ``clk`` and ``reg_clk`` from one 10 ns clock, in phase.
The scan chains pass from ``reg_clk`` flops into ``clk`` flops through a
lockup latch, and the shift constraints time the two as one clock, with
setup and hold, for the shift and the capture cycle. The block delays ``reg_clk``
at its pin so that the register port's flops are clocked about 140 ps before
the mean arrival of ``clk``, and the Liberty model's insertion delay of
``reg_clk`` includes that delay.

Port budgets
------------

The block's constraints give each port an external delay, which is your share
of the period. The block keeps the rest, less the 40 ps setup uncertainty.
The minimum external delay of every port is 0, so the block meets hold with
inputs that change right at the clock edge, and your logic must meet hold
against outputs that change at the edge plus the block's minimum
clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 14 14 22

   * - Ports
     - Dir
     - Clock
     - Modes
     - Your share
     - Block's share
   * - ``cmd*_valid``, ``cmd*_ring``, ``cmd*_op``, ``cmd*_count``,
       ``cmd*_thread``, ``cmd*_data``
     - in
     - ``clk``
     - every mode
     - 450 ps
     - 760 ps, 9,510 ps in ``shift``
   * - ``cmd*_ready``, ``rsp*_*``
     - out
     - ``clk``
     - every mode
     - 450 ps
     - 760 ps, 9,510 ps in ``shift``
   * - ``wake*_*``
     - out
     - ``clk``
     - every mode
     - 600 ps
     - 610 ps, 9,360 ps in ``shift``
   * - ``scan_en``, ``scan_in*``
     - in
     - ``clk``
     - ``func``, ``bist``
     - 450 ps
     - 760 ps
   * - ``scan_en``, ``scan_in*``
     - in
     - ``clk``
     - ``shift``
     - 4 ns
     - 5,960 ps
   * - ``scan_out*``
     - out
     - ``clk``
     - ``shift``
     - 4 ns
     - 960 ps after the falling edge
   * - ``scan_out*``
     - out
     - ``clk``
     - ``func``, ``bist``
     - hold only
     - setup not checked
   * - ``reg_req``, ``reg_we``, ``reg_addr*``, ``reg_wdata*``
     - in
     - ``reg_clk``
     - every mode
     - 4 ns
     - 5,960 ps
   * - ``reg_ack``, ``reg_rdata*``
     - out
     - ``reg_clk``
     - every mode
     - 4 ns
     - 5,960 ps
   * - ``tms``, ``tdi``
     - in
     - ``tck`` rising
     - every mode
     - 10 ns
     - 9,960 ps
   * - ``tdo``
     - out
     - ``tck`` falling
     - every mode
     - 10 ns
     - 9,960 ps
   * - ``rst_n``, ``reg_rst_n``, ``trst_n``
     - in
     - none
     - every mode
     -
     - 1.25 ns to the first load, no hold check

Every scan chain ends in a lockup latch that is open while ``clk`` is low, so
``scan_out`` moves half a cycle after the rising edge. In ``shift`` its data
has the half period less your 4 ns. Outside ``shift`` nothing reads it, and
only its hold is checked. The output delay of ``tdo`` counts from the falling
edge of ``tck``.

The constraints drive every input, the clocks included, with a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF. If your drivers are
weaker or your loads larger, time the block from its Liberty models with your
own values.

The final layouts meet every budget in every mode at the slow and fast
corners, with these worst slacks.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Timing
     - Setup
     - Hold
     - Run
   * - ``rm_part`` alone
     - +32.9 ps
     - +8.6 ps
     - part-rel-3
   * - ``olivine_rm`` with the partitions' timing models
     - +64.3 ps
     - +11.9 ps
     - top-rel-3
   * - flat across both levels
     - +75.5 ps
     - +8.6 ps
     - own flat-timing check of top-39 with part-20

Resets and start-up
-------------------

Each clock domain has its own active-low reset, and you can release the three
in any order. ``rst_n`` and ``reg_rst_n`` are each sampled by a two-flop
synchronizer in their own clock, so you can drive them without regard to that
clock, and they act only while it runs. ``trst_n`` clears the TAP registers
directly, without a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 62

   * - Reset
     - Clock
     - Hold low
     - Effect
   * - ``rst_n``
     - ``clk``
     - 4 cycles, 24 at power-up
     - ``cmda_ready`` and ``cmdb_ready`` fall at the third or fourth rising
       edge of ``clk`` after ``rst_n`` falls. Every command already
       transferred is answered at its normal latency during a drain of 16
       cycles. Then every ring, every get in flight, every parked thread and
       every wake-up not yet sent is dropped, and a BIST run in progress
       stops without done or fail. After ``rst_n`` rises, each partition
       clears its descriptors in 128 cycles, and the command ports open
       within 200 cycles of the rise. A register request is held without
       acknowledge until then.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 cycles
     - ``reg_ack`` falls at the third or fourth rising edge of ``reg_clk``,
       and ``reg_req`` is ignored until the release. A write whose request
       falls with the reset is carried out entirely or not at all. The core
       and the TAP are not affected.
   * - ``trst_n``
     - ``tck``
     - 4 cycles
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` loaded and test mode
       off, as soon as ``trst_n`` falls. A BIST run in progress is aborted,
       and the core is restored as after a run. Hold ``tms`` high while
       ``trst_n`` rises.

Start the block in this order:

#. Run ``clk``, ``reg_clk`` and ``tck``, and hold ``rst_n`` low for at least
   24 ``clk`` cycles and ``reg_rst_n`` and ``trst_n`` for at least 4 cycles
   of their clocks. Ignore the response and wake-up outputs while ``rst_n``
   is low after power-up, because they are not defined until the core reset
   has passed the drain. The TAP reset is needed at power-up, because until
   then the TAP may hold any instruction, including ``SCAN`` (test mode) or
   ``MBIST``. Five ``tck`` cycles with ``tms`` high also reset the TAP.
#. Release the resets, with ``tms`` high.
#. Configure the rings through the register port. A register request is held
   without acknowledge until the core is ready, so software can start right
   after the reset and simply wait for ``reg_ack``.
#. Let the clusters issue commands once ``cmda_ready`` and ``cmdb_ready`` are
   high.

A request or command offered in the first cycle after its port's reset, clear
or restore has ended is taken. After a core reset alone, software must
configure the rings again.

What the block expects of the clusters
--------------------------------------

* Each half uses its own port, with thread IDs whose bit 7 is 0 on port A and
  1 on port B.
* A cluster holds ``cmd*_valid`` and every command field from the cycle it
  raises valid until the transfer.
* A cluster takes every response and every wake-up in the cycle it is valid.
  Neither has back-pressure.
* A thread has at most one ``GET`` or ``GET_NOWAIT`` in flight or parked. A
  second one is answered ``ERROR``.
* A thread that receives a wake-up issues its ``GET`` again. The wake-up is a
  hint and carries no data.
* A cluster tolerates ``cmd*_ready`` staying low for a long time, during a
  reset, a descriptor clear, and a BIST run with the restore after it.
* Software gives the rings of one partition (ring IDs equal modulo 4) blocks
  that do not overlap.
* ``scan_en`` and ``scan_in`` are held at 0 in functional use.

Bumps and supply
----------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal. It has no
pads, no other supply and no supply pins at its edges, and it takes both nets
from the chip's bumps directly on its M9 straps. Timing is closed at the
kit's slow corner (0.63 V, 100 C) and fast corner (0.77 V, 0 C). Power and
static drop are analysed at the typical corner (0.7 V, 25 C), so a drop in
percent is a share of 0.7 V.

The bumps lie on a 50 um grid over the whole strip, 17 columns by 3 rows,
26 on ``VDD`` and 25 on ``VSS``. They alternate between ``VDD`` and ``VSS`` along each row
and each column, in a checkerboard. The strip is only three bumps tall, and
the checkerboard gives each net a bump in every 50 um column along it, where
columns of one net would leave 100 um.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Row
     - y
     - Columns at x = 11.04 + 100 k um
     - Columns at x = 61.04 + 100 k um
   * - North
     - 123.035 um
     - ``VDD``
     - ``VSS``
   * - Middle
     - 73.035 um
     - ``VSS``
     - ``VDD``
   * - South
     - 23.035 um
     - ``VDD``
     - ``VSS``

Coordinates are from the block's lower-left corner, with k from 0 to 8 in
the first column and 0 to 7 in the second, as in the block's sign-off
configuration, which is unchanged since layout top-24. Each column lies
midway between a ``VDD`` and a ``VSS`` strap on M9, so the columns move
with those straps. Each bump lands on the M9 straps of its net under a
16 um pad, two or three of them, and the
block's sign-off feeds the net at five points along each (345 points on
``VDD`` and 340 on ``VSS``). The straps are in the LEF abstract and the GDS.

From the bumps, the top's grid is a mesh of 2 um straps on M9 (vertical) and
M8 (horizontal), each net taking one strap every 6 um on both layers. Over
each partition, M7 straps of 0.544 um, one of each net every 5.4 um, join
the mesh to the partition's M6 supply pins. The top's own cells reach the
mesh through M3 straps every 10.8 um a net, and each wait-list macro through
three M5 straps a net over its M4 pins. Each partition has its own grid of
M1 and M2 rails with M5 and M6 straps. The Design plan, section Power, gives
the drop budget of each part of the grid.

The block's static drop budget is 3% per rail at 1.25 times its peak
workload, within the block, from the bumps to the cells. Your package and
bump drop is outside it. At the workload's own power the budget is 2.4%,
shared as 1.8% at the top and 0.6% in a partition, because the drops of the
two levels add. The peak workload runs port A on one ring of ``u_part0`` and
port B on one ring of ``u_part1``, each with an 8-entry command every cycle,
alternating ``PUT`` and ``GET``. The measured drops are under Known limits.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Power in the peak workload
     - Measured
     - Run
   * - whole block
     - 215.0 mW
     - top-rel-3
   * - one partition (``u_part0``, at full rate)
     - 45.8 mW
     - part-rel-3
   * - the top's own cells and wait-list macros
     - 31.9 mW
     - top-rel-3, less four partitions

The top's run counts every partition at the power of ``u_part0``, although
the workload keeps only ``u_part0`` and ``u_part1`` busy, so 215.0 mW is an
upper figure for that workload. Every SRAM macro counts with 1.5 mW, the
specification's figure for an accessed macro, so these figures are
estimates.

Scan test
---------

The block has 14 scan chains. Chains 0 to 7 pass through ``u_part0`` to
``u_part3`` in series, and chains 8 to 13 run through the top. The Scan
chains page, which ``make scan-chains-doc`` writes from the final netlists,
gives the length, first and last flop, lockup latches, shift edges and
inversion of every chain, and ``olivine_rm_scan_chains.def`` among the views
gives their order in DEF.

#. Load the ``SCAN`` instruction (0b0100) through the TAP. It sets test mode,
   which enables every clock gate, and it stays loaded through the scan test
   because the TAP registers are not on the chains.
#. Shift with ``scan_en`` high and ``clk`` and ``reg_clk`` at up to 100 MHz
   (10 ns). The chains cross from ``reg_clk`` to ``clk`` flops and between
   partitions through lockup latches, and each partition's part of a chain
   ends in a latch that is open while ``clk`` is low.
#. Capture with ``scan_en`` low, at the shift frequency.
#. After the test, reset the TAP and assert ``rst_n`` and ``reg_rst_n``,
   because the scan test leaves the core in an arbitrary state.

The scan flops have an inverted output only, so a chain with an odd number of
inversions returns the bits shifted in inverted. The table marks those chains.

Memory BIST
-----------

The block tests its 42 macros with March C- at the speed of ``clk``. Each
partition has one engine for its ten macros, and the top has one for the two
wait-list files. You start a run and read its result through the TAP alone.
The clusters need not stop. The block closes the command and register ports
itself, answers the commands already transferred, and sends the wake-ups
already due before the engines start.

The TAP has a 4-bit instruction register, which captures 0b0001. Codes are
shifted in with bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Code
     - Instruction
     - Data register
     - Use in the BIST
   * - 0b1000
     - ``MBIST``
     - 6 bits
     - The Update-IR that loads it starts a run. Its data register reads the
       status.
   * - 0b0010
     - ``IDCODE``
     - 32 bits
     - Selected after a TAP reset, and reads 0x10001001. Loading it leaves
       ``MBIST`` and aborts a run that is still going.
   * - 0b1111
     - ``BYPASS``
     - 1 bit
     - Loading it, or any other code but ``MBIST``, acts as ``IDCODE`` does
       on a run.

The ``MBIST`` data register captures the status below and ignores what you
shift in.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - done
     - The run has finished and every fail bit is final.
   * - 1
     - fail, top
     - A miscompare in the two wait-list register files.
   * - 2 to 5
     - fail, partitions
     - A miscompare in ``u_part0`` to ``u_part3``, one bit each.

A fail bit names the group of macros that failed. It does not tell which
macro of the group.

Start a run once ``cmda_ready`` and ``cmdb_ready`` are high after reset, then:

#. Load the ``MBIST`` instruction. The Update-IR starts the run.
#. Read the 6-bit ``MBIST`` data register with Capture-DR and Shift-DR,
   without loading an instruction. Bit 0 (done) is shifted out first. Repeat
   until done is 1. The run ends within 20,000 ``clk`` cycles (25 us at
   800 MHz) of the Update-IR.
#. With done at 1, bits 1 to 5 are the final fail bits of the top's wait-list
   memories and of ``u_part0`` to ``u_part3``. A 0 in every fail bit is a
   pass.
#. Load another instruction (for example ``BYPASS``). The command and register
   ports open once the core has been restored, which clears every ring and
   sends one wake-up to every thread that was parked before the run.
#. Configure the rings again before use.

Take the fail bits from the same capture in which done is 1. Every status bit
crosses into ``tck`` through its own synchronizer, and the Interface (Memory
BIST) gives when done and fail change.

Measured run
~~~~~~~~~~~~

``make bist-gates`` runs this sequence in the simulator on the final netlists
of the top and of the partition, with the kit's cell models and the
project's macro models, and without timing. The core is idle during the run,
with no command in flight and no thread parked. The clocks are the
testbench's own: ``clk`` at 800 MHz, ``tck`` at 49.7 MHz and ``reg_clk`` at
99.3 MHz, drifting against each other. The target writes its summary lines
to ``runs/``, headed by the checksums of the two netlists that it ran. Its
figures count ``clk`` cycles from the rising edge of ``tck`` that enters the
Update-IR, half a ``tck`` period before the falling edge from which the
Interface (Memory BIST) counts.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event, after the Update-IR that loads ``MBIST``
     - ``clk`` cycles
     - Time at 800 MHz
   * - every partition's engine reports done
     - 2,577
     - 3.22 us
   * - the status capture that first holds done (17th poll)
     - 2,896
     - 3.62 us
   * - limit for the run
     - 20,000
     - 25 us

The command ports were open when the simulation first looked, one ``tck``
period (16 ``clk`` cycles) after the Update-IR that loaded ``IDCODE``. The
test time grows with the drain before the engines start,
which the wake-ups already due bound to 600 cycles (Design plan, Memory
BIST), so a run started in mid-traffic can take up to about 600 cycles more.

The same target also runs the test with a fault in the model of bank 5 of
``u_part2``, which flips bit 0 of the last read of the run. That run reads
done with fail bit 4 set (``u_part2``) and no other, which shows that a
miscompare at the very end of the run still reaches the status before done.

Abort and restore
~~~~~~~~~~~~~~~~~

Interface, Memory BIST and Interface, Resets give the rules below.

* Loading any other instruction, or a TAP reset (``trst_n`` low, or five
  ``tck`` cycles with ``tms`` high), while the run is going aborts it. The
  fail bits of an aborted run have no meaning.
* When the engines stop, after a complete run or an abort, the core is
  restored to its state after reset. Every ring is cleared, and every thread
  that was parked before the run receives exactly one wake-up.
* The command and register ports open again once the restore is complete
  and the TAP no longer holds ``MBIST``. Register requests are held without
  acknowledge until then.
* Load ``MBIST`` again only after the command ports have opened. A load
  during the restore starts no run, and its done bit never rises. Note that
  the restore after an abort starts only after the wake-ups that were due
  have been sent, so it can still be going when the TAP has already loaded
  the next instruction.
* A core reset (``rst_n``) during a run stops it, and neither done nor fail is
  reported. The command ports then stay closed until the TAP leaves
  ``MBIST``.

Aborts, a core reset during a run and a load during the restore are run in
the RTL testbench (``test=mbist_abort``), and a TAP reset during a run in
``test=reset_tap``. None of them was simulated on the netlists.

Known limits
------------

Release 1.2 (commit 9cb74ef, layouts top-39 and part-20) is signed off at
both levels: from a clean checkout, sign-off read SIGNOFF PASS under the
release bars on ``rm_part`` (part-rel-3) and on ``olivine_rm`` (top-rel-3),
with a static drop of 0.80 % on ``VDD`` and 0.68 % on ``VSS`` at the top
against 1.8 % (``runs/release_1.2.rst``). The table gives the figures that
differ from the plan, with the run that measured them.

.. list-table::
   :header-rows: 1
   :widths: 24 18 36 22

   * - Item
     - Plan
     - Measured
     - Run
   * - top cells
     - 16,000 first, 25,264 synthesized in the corrected plan
     - 25,868 synthesized, 78,825 placed and routed
     - top-39
   * - top buffers and hold cells
     - at most 23,000 (Design plan, Long runs)
     - 43,438 (39,661 ``BUF`` and 3,777 ``HB`` cells)
     - top-39
   * - partition cells
     - 24,000 first, 19,436 placed in the corrected plan
     - 11,984 synthesized, 19,712 placed and routed
     - part-rel-3, part-20
   * - port B's command registers
     - in the south band
     - 132 of 1,072 in the south band, the rest in the north channel
     - top-39, top-5
   * - DRC
     - the whole layout
     - the deck ran on 249 of the top's 1,245 windows and 36 of the
       partition's 133; more draws were clean, about 357 distinct
       windows at the top and 82 in the partition in all
     - top-rel-3, part-rel-3; the extra draws top-drc-s2 and
       part-drc-s2 to s9 on the layouts of release 1.0

The top's extra cells are mostly repeaters on the runs of up to 770 um along
the strip, and hold cells (``runs/olivine_rm_buffers.rst``). Fencing port B's
registers into the south band made setup worse (-1,781 ps at global route in
top-5, -552.9 ps with regions in top-27), so placement puts them where timing
is best. ``reg_addr[1:0]`` are byte-address bits that the block
never reads, with no wire beyond the port, so they have nothing to time, and
the flat-timing check reports them as unloaded inputs.

The drop analysis draws a partition's current at the middle of each of its
supply pin shapes. The partition's M6 straps are therefore declared as pin
pieces of 5.4 um, 204 a net, and the top reaches each with an M7 strap. If
your flow reads the partition's abstract, it finds these pieces as its
supply pins, and the metal under them is the partition's continuous M6
straps.

``LANES`` is 8, the largest value, and the ``BLOCK_ID`` register reports it.
Every timing figure through an SRAM macro is an estimate, because the macros
have typical views only.
