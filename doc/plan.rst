Design plan
===========

OLIVINE-RM keeps 1,024 descriptor rings for the 256 threads of the packet
engine and moves up to 16 entries per cycle at 800 MHz. It is built in ASAP7
and closed at the SS corner (0.63 V, 100 C) with a clock period of 1.25 ns.
The block is hardened in two levels. The partition ``rm_part`` holds the
rings of one quarter of the ring IDs and is placed four times, as ``u_part0``
to ``u_part3``. The top ``olivine_rm`` holds the two command ports, the
crossbars between them and the partitions, the wait list, the register port
and the test access port.

You find what the clusters and software see at the ports and registers in the
Interface page. This page describes how the block produces it, and derives the
sizes and margins that the layout and the constraints rely on.
The level names, the instance names, the clock and mode names and the port
names are fixed, because the sign-off limits refer to them.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Level
     - Contents
     - Planned cells
     - Macros
   * - ``rm_part``
     - command pipeline, descriptor state, hazard scoreboard, entry banks
       with rotation, memory BIST, 8 scan chains
     - 19,436 placed
     - 2 ``fakeregfile_128x64`` (descriptors), 8 ``fakeram_256x64``
       (entries)
   * - ``olivine_rm``
     - command ports, request and response crossbars, wait list and
       walkers, register port, TAP, top BIST, reset controllers, 6 scan
       chains
     - 25,264 synthesized
     - 2 ``fakeregfile_128x64`` (wait list)

The sizes first planned were 24,000 and 16,000 cells. They were corrected at
RTL freeze to what the frozen RTL gives: 19,436 cells in the partition's
final layout (part-15), and 25,258 standard cells and 6 macros in the top's
synthesis, about 6,200 of them inverters beside flops that have an inverted
output only. The top's placed and routed count is larger again (88,680 in
top-19), because the long runs along the strip are buffered. The limits'
cell ceilings (48,000 and 32,000) stay at twice the first planned sizes and
bound only the size check.

Four partitions and the top hold 42 macros. The parameter
``LANES`` sets the number of 64-bit entry lanes of a partition. It is planned
at 8 and may be set from 4 to 8 after the first synthesis, to come nearest the
planned size. Note that the throughput target of 16 entries per cycle is only
reached with 8 lanes, because it is measured with back-to-back 8-entry
commands to one ring.

Rings and descriptor state
--------------------------

Ring ID bits [1:0] select the partition, so consecutive rings fall into
different partitions. Bits [9:2] are the local ring within the partition.

A partition keeps one 64-bit descriptor word per local ring. The 256 words
are split over two 1R1W register files of 128 words, and local ring bit 0
selects the file. The descriptor holds the fields listed in Interface,
Rings: base (8 bits), size (9), threshold (12), head (11), count (12), waiter
(8) and waiter valid (1). These take 61 of the 64 bits.

The 2,048 entries of a partition are 256 blocks of 8 entries, one block per
row of the eight banks. The entry at ring position ``p`` is in bank
``p mod 8``, at row ``(base + p div 8) mod 256``. Because base and size count
whole blocks, every ring starts in bank 0, and any 8 consecutive ring
positions fall into 8 different banks, across the wrap as well. A command therefore needs only two row addresses, the start row
and the next row (wrapped back to the base), and a rotation of the eight
lanes by ``p mod 8``.

The threshold limit ``8 x size - 7`` is applied only when size is nonzero.
Then ``8 x size`` is at least 8 and fits in 12 bits (at most 2,048), so the
limit is at least 1 and never wraps. Compute it from the 9-bit size in a 12-bit
result, and never apply it while size is 0. A threshold write stores the
smaller of the written value and the limit. A base and size write with a
nonzero size reduces a larger stored threshold to the new limit and keeps it
otherwise. A base and size write with size 0 keeps the threshold unchanged.

Partition pipeline
------------------

Both levels register every signal at their boundary. A partition retires one
command per cycle, also when consecutive commands go to the same ring.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Level
     - Work
   * - T_in
     - top
     - port register with a two-entry skid buffer, so that ``cmd*_ready``
       is a register output, and thread checks
   * - T_x
     - top
     - arbitration and select of port A, port B or register port for each
       partition, registered above that partition
   * - P_in
     - part
     - boundary register, command checks
   * - P_rd
     - part
     - descriptor read address, scoreboard compare against the two
       commands ahead, precomputed threshold and wrap limits
   * - P_upd
     - part
     - register file data, forward select, count compare, update (the
       descriptor loop)
   * - P_adr
     - part
     - descriptor write-back, bank rows and lane enables, rotation of put
       data
   * - P_bank
     - part
     - bank access, inverse rotation of get data
   * - P_out
     - part
     - boundary register for the response and the wait-list event
   * - T_rsp
     - top
     - response select for each port and the port's output register

Descriptor loop
~~~~~~~~~~~~~~~

The descriptor loop runs from the updated descriptor register in P_upd,
through the forward select and the count compare, back to that register in
one cycle. It contains only three things: a three-way select (register file
data, the previous update, or the update before it), the 12-bit add and
compare, and the decision whether the command succeeds. Everything else that
the update needs (threshold limit, capacity, wrap limit of the head, the
select lines) is computed in P_rd. The head update is an add and a compare
against the precomputed wrap limit, and must be no deeper than the count
path.

The scoreboard has two entries. The write-back of command k-2 lands on the
same clock edge as the register file read of command k, so command k takes
that descriptor from the second forward entry. The BIST multiplexers in front
of the register files sit on the read address, which is set up in P_rd, and
so stay out of the loop.

The longest path of the loop starts at the register file clock, because the
macro's data arrives 218 ps after the clock edge, where a flop's would arrive
after about 110 ps. The budget below was estimated with a gate-level model of
the count path (select, add, fit and threshold compare, update select),
mapped to the RVT cells of the SS library, placed, sized and timed with an
ideal clock. The register file has typical views only (0.7 V, 25 C), so its
218 ps and every figure in this table are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the path
     - ps (estimate)
   * - register file clock to data (typical view)
     - 218
   * - forward select, add, fit compare, success decision (10 cell levels)
     - 578
   * - fanout of the decision to the count bits (4 buffers)
     - 120
   * - update select at the register input (2 levels)
     - 41
   * - setup of the register
     - 27
   * - setup uncertainty
     - 40
   * - total, against 1,250
     - 1,024
   * - slack
     - 226

The path uses 0.82 of the period. From the updated descriptor register itself
the same logic arrives 58 ps earlier and has 284 ps of slack. The path would
still meet timing with the register file data arriving 444 ps after the clock,
about twice its typical figure, and SLVT cells (up to 32% of the cells) remain
in reserve. Sign-off timing of the real netlist replaces these figures.

Latency
~~~~~~~

A command transferred in cycle c is in T_in in cycle c+1 and in T_x in
cycle c+2. The partition answers six cycles after its command is presented
(P_in to P_out), in cycle c+8, and T_rsp puts the response on the port in
cycle c+9.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - ``LANES`` = 8
     - ``LANES`` < 8
   * - T_in
     - 1
     - 1
   * - T_x
     - 1
     - 1
   * - P_in to P_out
     - 6
     - 6
   * - second beat
     - 0
     - 1
   * - T_rsp
     - 1
     - 1
   * - cycles from transfer to response
     - 9
     - 10
   * - spare against the 12-cycle target
     - 3
     - 2

The spare cycles were kept for repeater flops on the crossbar runs. The wire
estimate under Crossbars shows that a run fits in one cycle, so no such stage
is planned.

Nothing stalls after T_x, and commands from one port reach every partition
with the same latency. One port therefore never gets two responses in one
cycle, and the wait list never gets two park events from one half in one
cycle. A partition takes one command per cycle, so a command that loses its
partition's issue slot in T_x to the register port or to the other port waits
in its port's skid buffer for the next slot. Its response comes one cycle
later for each cycle it waits, and so do the responses of every later command
of that port. The order of responses on a port never changes.

Fewer than eight lanes
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` below 8, a command of more than ``LANES`` entries is sent to its
partition as two beats in consecutive cycles. The descriptor is updated on the
first beat for the whole command, and the second beat only moves the remaining
entries. Such a command takes two issue slots, both for its port and for its
partition, and every command of such a build is answered after the two-beat
latency, so that the latency does not depend on the count. The top merges the
two partial responses and delays single-beat responses by one cycle.

Partition boundary
------------------

Every signal between the top and a partition is synchronous to ``clk`` and is
registered on both sides. The partition registers ``req_*`` and ``rst`` in
P_in and drives ``rsp_*`` and ``evt_*`` from P_out. The top drives ``req_*``
from its T_x registers and registers ``rsp_*`` and ``evt_*`` on arrival.

.. list-table::
   :header-rows: 1
   :widths: 24 6 70

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst``
     - in
     - synchronous reset, active high, from the top's core reset
       controller
   * - ``req_valid``
     - in
     - a command or register access is presented, at most one per cycle
   * - ``req_src[1:0]``
     - in
     - 0 port A, 1 port B, 2 register port
   * - ``req_op[1:0]``
     - in
     - opcode, or for the register port bit 0 = write
   * - ``req_ring[7:0]``
     - in
     - local ring (ring ID bits [9:2])
   * - ``req_count[3:0]``
     - in
     - entry count, or for the register port bits [1:0] = register
       (0 ``RING_CONFIG``, 1 ``RING_THRESHOLD``, 2 ``RING_STATE``,
       3 ``RING_WAITER``)
   * - ``req_thread[7:0]``
     - in
     - thread ID
   * - ``req_tag[1:0]``
     - in
     - returned unchanged in ``rsp_tag``
   * - ``req_error``
     - in
     - the top refused the command (wrong half, busy thread); answer
       ``ERROR`` and change nothing
   * - ``req_second``
     - in
     - second beat of a two-beat command; always 0 at ``LANES`` = 8
   * - ``req_data[64*LANES-1:0]``
     - in
     - entries of this beat, entry i in bits [64i+63:64i], or the register
       write data in bits [31:0]
   * - ``req_ready``
     - out
     - low during reset, the descriptor clear and BIST (a static level,
       not flow control)
   * - ``rsp_valid``
     - out
     - response, six cycles after the command was presented
   * - ``rsp_src[1:0]``, ``rsp_thread[7:0]``, ``rsp_tag[1:0]``
     - out
     - copied from the command
   * - ``rsp_status[2:0]``
     - out
     - status code of Interface, Status codes
   * - ``rsp_second``
     - out
     - response to a second beat
   * - ``rsp_data[64*LANES-1:0]``
     - out
     - entries of a get answered ``OK``, or the register read value in bits
       [31:0]; every other lane and response is 0
   * - ``evt_park_valid``, ``evt_park_thread[7:0]``
     - out
     - a ``GET`` was answered ``PARKED``
   * - ``evt_park_prev[7:0]``, ``evt_park_prev_valid``
     - out
     - the ring's waiter before this park, the link for the wait list
   * - ``evt_wake_valid``, ``evt_wake_head[7:0]``
     - out
     - a ring with a waiter was woken, with the head of its waiter list
   * - ``bist_run``
     - in
     - level; its rise starts a March C- run, its fall stops the engines
   * - ``bist_done``, ``bist_fail``
     - out
     - run finished (held) and any miscompare in the run (sticky)
   * - ``test_mode``, ``scan_en``
     - in
     - scan test mode (clock gate test enable), shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains, stitched after placement

The top never presents a command while ``req_ready`` is 0. The partition
itself answers ``ERROR`` for a count of 0 or above 8, opcode 3 and a ring of
size 0. Events are given in the cycle of the command's response, and one
command never gives both a park and a wake event. A register access is
answered with status ``OK``, and a write returns 0 data. While ``bist_run`` is
high the partition takes no command. When it falls, the partition clears its
256 descriptors again, with ``req_ready`` low until the clear is done.
``bist_done`` and ``bist_fail`` are cleared by ``rst`` and by the rise of
``bist_run``.

Top
---

Command ports and thread checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T_in registers each port's command. Its two-entry skid buffer takes the
command that arrives while the registered ready is still high after the port
has lost an issue slot. T_in also refuses commands that the top alone can
judge: a thread ID of the other half (bit 7 selects the half, and half A uses
port A), and a ``GET`` or ``GET_NOWAIT`` from a thread whose busy bit is set.
It passes them on with ``req_error`` set, so that every command is answered
at the same latency.

The top keeps one busy bit per thread. A get that is not refused sets it when
it is transferred. Its own response clears it unless the status is
``PARKED``, and the wake-up of a parked thread clears it. The top tells the
response of a refused get apart by the tag it sent with the command, so that
such a response never clears the bit of the earlier get.

Crossbars
~~~~~~~~~

Every partition has its own T_x register group in the channel above it. The
register port has priority at a partition's issue slot, and ports A and B
alternate when both want the same slot. The order between two commands that
meet in one cycle is free, as Interface, Rings states. The arbiter beside the
port heads decides the pops. Each T_x group repeats the choice between A and B
from the port heads with its own copy of the turn register, so that the select
of its 512 data muxes starts in the group and not at the arbiter.

The response select of each port is spread along the channel, so each port's
responses form one 512-bit bus at any point. With the two command buses, the
channel carries four 512-bit buses over the length of the strip.

A partition answers exactly seven cycles after T_x issues to it, so the top
knows in advance which partition answers each port in each cycle. The arbiter
records each port's issue (valid and partition number), and a line of six
registers per port delays the record to the cycle before the response
arrives. The last stage is the select itself, registered once for the status
fields and once for each 64-bit lane, and each copy is placed beside the output
registers that it drives. The partitions' ``rsp_valid`` and ``rsp_src``
therefore only serve the register port's responses, and no partition output
fans out along the edge in the cycle it arrives.

The longest run from a port register to a T_x register is about 850 um for
port A (a pin at the east end to the select group above ``u_part0``). Port B's
wires first cross the partitions on M7, which makes its longest run about
940 um. Each run was estimated as a flop, a repeated wire with the platform's
wire resistance and capacitance per layer, the three-way select of T_x and
the capturing flop, at SS with RVT cells. These are estimates without
coupling.

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 12 12

   * - Run
     - Layer
     - Repeaters
     - Arrival (ps)
     - Slack (ps)
   * - 850 um (port A)
     - M6
     - 3 ``BUFx12f``, 212 um apart
     - 653
     - 547
   * - 850 um (port A)
     - M6
     - 7 ``BUFx6f``, placed by repair
     - 689
     - 510
   * - 850 um (port A)
     - M4
     - 8 ``BUFx6f``, placed by repair
     - 808
     - 391
   * - 940 um (port B)
     - M6
     - 7 ``BUFx6f``, placed by repair
     - 760
     - 439
   * - 940 um (port B)
     - M4
     - 9 ``BUFx6f``, placed by repair
     - 870
     - 330

For the 850 um run on M6 with seven repeaters, the arrival is 111 ps of flop,
486 ps of repeated wire and 92 ps of select, and the capture takes 11 ps of
setup and 40 ps of uncertainty. Every run fits in one cycle with at least
330 ps to spare, so the crossbar needs no pipeline stage of its own. The
repeaters are not part of the top's planned 16,000 cells. At three per wire
the 2,048 bus wires need about 6,100 of them, and at seven about 14,300, so
the repair settings of the top decide much of its final cell count.

Wait list and walkers
~~~~~~~~~~~~~~~~~~~~~

The wait list has one entry per thread, in two ``fakeregfile_128x64``, one for
each half, indexed by the thread ID. When a ``GET`` parks, the partition makes
the thread the ring's waiter and sends a park event with the previous waiter.
The top writes that link into the thread's entry, so the waiters of a ring form
a linked list whose head is the ring's waiter. A wake event carries that head,
and the top sets the head's pending bit.

One walker per half picks a pending thread in one cycle, reads its entry in
the next and sends its wake-up in the cycle after, when the thread's busy bit
clears. The read address comes from the pick register, because the search of
128 pending bits and the macro's address setup do not fit in one cycle. The
macro's read data comes 218 ps after the clock (typical view), which leaves
the rest of the cycle to take the link read from either file straight into the
pick register of its half. A list therefore moves on by one thread every two
cycles, also across the halves. When both files return a link of one half in
the same cycle, the second link sets its thread's pending bit instead. A list
of all 256 threads is woken within about 2 x 256 = 512 cycles of its wake
event, inside the 600 cycles that Interface, Thresholds and wake-ups allows,
and other pending threads only fill the cycles between the steps of a list.
The wake-up port and the busy bits get their own copies of the wake-up
register, because the port pins and the busy bits lie far apart.

Park and wake events are registered twice. The arrival registers stand along
the strip, where the events come from all four partitions, and the write
register of the macro and the delay register of the wake events stand in the
west block beside the walkers. A walk must never read an entry before its park
write has landed, so both kinds of event take the same two stages, and a wake
event stays one cycle behind any park event from the same partition. A park
writes its link from the write register, and a woken head's entry is read in
the third cycle after its wake event arrives, two cycles later than the rule
needs. Every structure is bounded by the 256 threads, so
no event queue can overflow. The wait-list macros and the walkers sit in the
west block and take no tracks from the bus channel.

Register port
~~~~~~~~~~~~~

``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are registered in
``reg_clk``, in flops reset by the synchronized ``reg_rst_n``. The request
register crosses into ``clk`` through a two-flop synchronizer. Address and
data are sampled in ``clk`` once the synchronized request is seen, because the
requester holds them stable until the acknowledge. The acknowledge crosses
back through a two-flop synchronizer, and ``reg_rdata`` is a ``reg_clk``
register loaded when the synchronized acknowledge rises.

A ring register access becomes a register command to the ring's partition
(``req_src`` = 2) and is ordered with the commands of that partition like a
third port. The top answers ``BLOCK_ID`` and unused addresses itself. The
synchronized request is held, with no acknowledge, while the core is in
reset, while a partition clears its descriptors, while MBIST is loaded and
while the core is restored after a BIST run.

With the core idle an access takes about 7 ``reg_clk`` cycles of the 12
allowed. The input register takes 1. The crossing into ``clk`` (up to 3
``clk`` cycles) and about 12 ``clk`` cycles of issue, partition, response and
acknowledge registers take about 18 ns, or 2 cycles. The synchronizer back and
the read data register take 3, and ``reg_ack`` 1.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - core, all partitions
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - register port, asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP, asynchronous to ``clk``

Setup uncertainty is 40 ps and hold uncertainty 8 ps on every clock. The
three clocks are asynchronous groups. The only paths between them are
synchronizer inputs, test mode (static while it is used), and data that is
held stable until a synchronized qualifier has been seen (register address,
write data and read data, and the BIST fail bits).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Meaning
     - Set by
   * - ``func``
     - normal operation
     - ``scan_en`` = 0, TAP instruction not ``SCAN`` or ``MBIST``
   * - ``shift``
     - scan shift and capture with ``clk`` at 100 MHz
     - TAP instruction ``SCAN`` (test mode on), ``scan_en`` free
   * - ``bist``
     - memory BIST at speed on ``clk``
     - TAP instruction ``MBIST``, command and register ports closed

``tdi`` and ``tms`` are sampled on the rising edge of ``tck`` and ``tdo``
changes on the falling edge. The 10 ns output delay of ``tdo`` is therefore
referenced to the falling edge. Against the rising edge the data launched at
10 ns would be required by 20 - 10 - 0.04 = 9.96 ns, before it is launched.
Against the falling edge it is required by 30 - 10 - 0.04 = 19.96 ns, which
leaves 9.96 ns inside the block.

Resets
------

Each clock domain has its own reset controller. The logic behind every
controller uses synchronous reset, because the ASAP7 scan flops have no reset
pin, so a reset takes effect only while its clock runs. ``rst_n`` and
``reg_rst_n`` are synchronized to their clocks on both edges by two-flop
synchronizers, so no asynchronous path enters the core or the register port,
and every output to the clusters changes only at a ``clk`` edge. ``trst_n``
clears the TAP's registers asynchronously and is released on ``tck``.

Core reset
~~~~~~~~~~

When the synchronized ``rst_n`` is first seen low, the ready registers of both
command ports clear at the next edge. That is the third rising edge of
``clk`` after ``rst_n`` falls, or the fourth when the fall comes too close to
the first edge to be sampled there. The core then drains for a fixed number of
cycles, in which every command already transferred is answered at its normal
latency. After the drain the controller asserts ``rst`` to the partitions and
resets the top's busy bits, pending bits and walkers. Wake-ups not yet
sent are dropped, parked threads are forgotten, and a BIST run in progress
stops and reports neither done nor fail.

The drain must cover the last response. At most two commands in each port's
skid buffer and one register access can wait for the same partition when the
ready registers clear, and each is answered 7 cycles after it is issued from
T_x. At ``LANES`` = 8 that is 5 issue cycles and 7 more, 12 cycles, so a drain
of 16 cycles covers it. At ``LANES`` below 8 the two ports' commands can take
two beats each, which gives 9 issue cycles and 8 more, 17 cycles, so such a
build needs a drain of at least 17 cycles.

After ``rst_n`` rises, each partition clears its 256 descriptors, two words
per cycle over the two register files, in 128 cycles. The command ports open
once every partition shows ``req_ready``. That takes about 136 cycles (2 for
the synchronizer, 2 for the reset and ready registers at the boundary, 128
for the clear, 4 to bring ``req_ready`` back to the port through two
registers along the strip), inside the 200 cycles that Interface, Resets
allows.

Register port and TAP resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` resets only the ``reg_clk`` side of the register port.
``reg_ack`` falls and requests are ignored until the reset is released. A
request that had already crossed into ``clk`` is carried out in the core in
full, so a write is done entirely or not at all.

``trst_n`` puts the TAP into Test-Logic-Reset with ``IDCODE`` loaded and test
mode off. A BIST run in progress is aborted as described under Memory BIST.

Test
----

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions ``IDCODE``, ``SCAN``, ``MBIST`` and ``BYPASS``, coded as
Interface, Test access port gives. It has no boundary register, because the
block has no pads. The TAP registers are not on any scan chain, so the
instruction and test mode hold through a scan test.

Memory BIST
~~~~~~~~~~~

Every partition runs a March C- test of its 10 macros in parallel, and the top
tests its two wait-list macros. March C- makes 10 operations on every word
(one write in the first element, two operations in each of the next four
elements, one read in the last). An Update-IR that loads ``MBIST`` closes the
command and register ports, waits until the pipelines, event paths and
walkers are empty, and raises ``bist_run`` to all engines together.

Loading any other instruction with Update-IR, or a TAP reset, while a run is
going aborts it. The engines stop, the core is restored, and the ports open
once the restore is complete and ``MBIST`` is no longer loaded. This keeps the
engines' ownership of the macros until the functional logic can use them
again.

After a run or an abort the core is restored to its state after reset. The
partitions clear their descriptors. The top sends one wake-up to every thread
whose busy bit is set, because with the pipelines empty at the start these are
exactly the threads that were parked. Each half's busy bits are scanned one
per cycle beside the port heads, and every busy thread is handed to the
walker, which wakes it without following wait-list links, since these hold
March patterns by then. The wake-up clears the busy bit. The scan of the 128
threads of a half takes 128 cycles and the last wake-up follows a few cycles
later, about as long as the descriptor clear.

The BIST status is 1 done bit and 5 fail bits (top, ``u_part0`` to
``u_part3``). Done is raised at least 32 ``clk`` cycles after the last fail bit
has its final value, and done and fail hold until the next run starts. Each
bit crosses into ``tck`` through its own two-flop synchronizer. A ``tck`` edge
at which the first stage of done takes the new value comes at least 40 ns
after the fail bits settled, far outside any setup window, so the first stages
of the fail bits take their final values at that edge or earlier. The second
stages follow one edge later for all six bits alike, so a capture with done set
always holds the final fail bits, whatever the ``tck`` frequency.

The worst case from the Update-IR to a done bit seen in ``tck``, and the
restore after it, is counted in ``clk`` cycles below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk`` cycles
   * - start crosses from ``tck`` (two-flop synchronizer)
     - 3
   * - ports close, commands drain, wake-ups already due are sent (bounded by
       the 600-cycle wake-up limit, 20 with no thread parked)
     - 600
   * - March C- on the 256-word banks, 10 x 256
     - 2,560
   * - done after the last fail bit
     - 32
   * - done crosses to ``tck`` and loads the status (three periods of 16
       ``clk`` cycles)
     - 48
   * - restore, descriptor clear and the busy scan with its wake-ups in
       parallel
     - 132
   * - total, counted one after another, against 20,000
     - 3,375

The register files take 10 x 128 = 1,280 cycles and finish inside the bank
run. With no thread parked the total is 2,795 cycles. Note that the ten macros
of a partition must be tested in parallel. One after another they would take
8 x 2,560 + 2 x 1,280 = 23,040 cycles, above the target.

Scan
~~~~

Each partition has 8 scan chains and the top has 6. Chain lengths at each
level are within 2% of each other, and chains are stitched in placement order
after global placement. Chain i of the four partitions is joined in series,
from ``u_part0`` to ``u_part3``, into chip chain i (0 to 7). Chains 8 to 13
run through the top. Scan inputs of a partition are on its west edge and scan
outputs on its east edge, so a chain passes straight into the next partition.
The outputs of ``u_part3`` return to the west edge along the channel.

Every partition chain ends in a lockup latch, to avoid hold failures in shift
between partitions whose clock trees are built separately. The top puts a
lockup latch wherever its chains pass between ``reg_clk`` and ``clk`` flops.
Test mode drives the test enable of every clock gate, so gated flops shift.
In a scan test the tester drives ``clk`` and ``reg_clk`` from one clock, so
the top delays ``reg_clk`` at its pin until the register port's flops are
clocked 140 ps before the mean arrival of ``clk``. The paths between the two
clocks then hold in the capture cycle with short repairs, and the chain that
starts at the port's reset synchronizer holds against the budget of
``scan_in``, which counts from ``clk``, without hold buffers, which its
functional bound across the two clocks would not leave room for.

Floorplan
---------

Strip
~~~~~

The block is a strip between the two halves of the thread-cluster array, with
port A on the north edge and port B on the south edge. Its height follows
from the partition and the two bands above and below it, and its length from
the row of partitions and the west block.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Size
   * - south band (cells at the south pins)
     - 8 um
   * - partition row
     - 60.48 um
   * - north channel (port A and B registers, T_x and T_rsp, buses)
     - 77.6 um
   * - height
     - 8 + 60.48 + 77.6 = 146.07 um, with the core margins
   * - west block (register port, TAP, top BIST, resets, wait list)
     - 50 um
   * - four partitions and three 8 um gaps
     - 4 x 186.678 + 3 x 8 = 770.7 um
   * - length, with 1.9 um at the east end
     - 50 + 770.7 + 1.9 = 822.6 um
   * - aspect
     - 822.6 / 146.07 = 5.6

The die is 120,158 um2, within the specification's 128,900 um2, which was set
for the 882 um strip of the first pass. The length follows the partition's
width in its abstract, and the height stayed at 146.07 um when the partition
became 1.62 um lower, so the north channel grew by that much.

The partitions sit in a row, all in R0, so one abstract serves all four. The
west block holds the register port, the TAP, the top BIST, the reset
controllers, and the wait-list macros with their walkers, next to the west
pins. Port A's registers stand along the north edge, and the T_x and response
select groups above each partition. Port B's registers were first planned
for the south band, with their wires crossing the partitions on M7 at their
pin positions. They are placed without a fence instead, where their loads
pull them. Every command bit feeds all four T_x groups, so the registers of
both ports settle in the middle of the strip whatever band they start in,
and a fence only moves the long run to the other side of the register. A
fence made setup worse by 1.5 ns at global route (top-5), and a region for
the registers in the south band with regions for the T_x groups above their
partitions by 0.5 ns, with a third more buffers (top-27,
``runs/olivine_rm_buffer_attempts.rst``). Placement puts 132 of port B's
1,072 command registers (``u_cmdb.u_head`` and ``u_cmdb.u_spare``) in the
south band and the rest in the north channel (top-39). North and south
pins follow the bit order of their cluster half and spread along the whole edge (1,071
pins per edge, one per 0.77 um). Gaps between macros and between partitions
are at most 10 um.

Channel cut
~~~~~~~~~~~

The busiest cut across the north channel lies between ``u_part0`` and
``u_part1``. The wires that cross it are counted below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires
     - Count
   * - command A and B (512 data, valid, ring, opcode, count, thread, error)
     - 2 x 538
   * - response A and B (512 data, valid, thread, status)
     - 2 x 524
   * - register request (valid, write, 10 ring, 2 register, 32 data) and
       read data (valid, 32 data)
     - 46 + 33
   * - events of ``u_part1`` to ``u_part3`` to the wait list
     - 3 x 27
   * - BIST run, done and fail, ready, reset, test mode and shift enable
       for ``u_part1`` to ``u_part3``
     - 13
   * - total
     - 2,297

The channel's horizontal signal layers are M4 (0.048 um pitch) and M6
(0.064 um), which give 76 / 0.048 + 76 / 0.064 = 1,583 + 1,187 = 2,770 tracks.
The cut is 83% full before M2, which the sparse logic of the channel leaves
mostly free. This cut is the first figure to read in the top's first global
route. Had the wait-list macros stood in the channel, their 33.6 um would have
blocked M1 to M4 and taken 700 M4 tracks, leaving 2,070 for the 2,297 wires.

With the final grid, whose M3 stacks under every M8 strap take short pieces
of M4 and M6, the first global route of the placement (top-24) reads 1,853
nets over ``u_part1`` and 2,121 over ``u_part2`` on 4,427 tracks of M2, M4
and M6 (42 % and 48 %), with no edge short of tracks.

A crossing of port B's 1,071 wires over the partitions would use 1,071 of
the 747 / 0.064 = 11,670 M7 tracks there, 9%. The M7 supply straps over the
partitions take 20% of them (0.544 um of every 2.7 um).

Long runs
~~~~~~~~~

The crossbar, response and event wires run up to 770 um along the strip, so
they are repeated. ``scripts/repeater_spacing.py`` finds the spacing of a
repeated run at the slow corner from the platform's resistance and
capacitance of each layer and the buffers' own tables. It chains one buffer
type along a wire, takes each stage's input slew from the one before, adds
the wire's Elmore delay, and keeps every stage within the library's slew
limit of 320 ps and the buffer's load limit. The figures below are for LVT
buffers, which the repairs use on long runs.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 22 20 22

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Fastest, ``BUFx6f``
     - Fastest, ``BUFx12f``
     - Widest within the slew limit
   * - M2
     - 46.2
     - 0.185
     - 60 um, 0.91 ps/um
     - 58 um, 0.89 ps/um
     - 160 um
   * - M3
     - 36.3
     - 0.154
     - 74 um, 0.74 ps/um
     - 72 um, 0.72 ps/um
     - 215 um
   * - M4
     - 20.3
     - 0.189
     - 92 um, 0.66 ps/um
     - 88 um, 0.60 ps/um
     - 260 um
   * - M5
     - 19.3
     - 0.172
     - 98 um, 0.61 ps/um
     - 96 um, 0.56 ps/um
     - 280 um
   * - M6
     - 11.9
     - 0.176
     - 128 um, 0.52 ps/um
     - 124 um, 0.46 ps/um
     - 350 um
   * - M7
     - 12.5
     - 0.147
     - 132 um, 0.47 ps/um
     - 128 um, 0.42 ps/um
     - 375 um

At the slow corner a buffer's own delay with realistic input slews is 50 to
80 ps, so the fastest spacing lies near 100 um and a repeated run costs 0.45
to 0.9 ps/um by layer. The wider spacings in the last column cost 10 to 30 %
more time a micron and a third to a quarter of the repeaters.

Each class of run has its own budget, from the clock period of 1,250 ps,
40 ps of uncertainty, the launching register or the partition's output arc,
the select in the path and the capturing register's setup:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Longest
     - Time for the wire
     - Per micron
   * - port register to T_x group (command)
     - 850 um
     - about 1,040 ps
     - 1.2 ps/um
   * - T_x group to partition (request)
     - 850 um if the group is far from its partition, 60 um above it
     - about 600 ps (partition's 700 ps outside budget)
     - 0.7 ps/um, or none
   * - partition to port register (response)
     - 770 um
     - about 700 ps (the partition's output arc is about 410 ps)
     - 0.9 ps/um
   * - port pin to or from its register
     - 400 um
     - about 750 ps (450 ps port budgets)
     - 1.9 ps/um
   * - events, register port, scan
     - 770 um
     - 600 ps to 10 ns
     - 0.8 ps/um and more

Only a request run that starts far from its partition, or a response run on
M2, needs repeaters closer than the slew limit allows. Every other run is
repeated at the widest spacing of its layer. The routed top of release 1.0
has 1,690,033 um of signal wire, 415,026 um on M2, 231,082 on M3, 470,904 on
M4, 185,755 on M5, 284,298 on M6 and 102,968 on M7
(``runs/olivine_rm_buffers.txt``). At the widest spacings this wire needs
2,594 + 1,070 + 1,811 + 663 + 817 + 275 = 7,230 repeaters, of which the
partitions' request and response buses (971,193 um) need 4,200. A command
bit fans out to the four T_x groups, which adds about one buffer at each of
the 1,076 command bits. By class, against the cells that release 1.0 put on
each (hold cells included):

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Class of run
     - Routed length (um)
     - Repeaters needed
     - Cells in release 1.0
   * - command A and B, data and control
     - 248,537
     - 1,044
     - 11,790
   * - responses A and B, data and control
     - 160,199
     - 662
     - 4,467
   * - partition requests
     - 427,091
     - 1,860
     - 8,446
   * - partition responses
     - 544,102
     - 2,338
     - 10,291
   * - inside the T_x groups
     - 77,950
     - 336
     - 1,900
   * - events and wake-ups
     - 69,277
     - 306
     - 1,414
   * - scan
     - 29,043
     - 124
     - 8,072
   * - register port, TAP, resets, clock and other logic
     - 133,833
     - 560
     - 2,874
   * - all
     - 1,690,033
     - 7,230
     - 49,254

Hold cells are needed where a path is shorter than the hold check plus the
skew. A port input has a minimum delay of 0 at the mean clock arrival, and
its register may be clocked up to 62.5 ps from the mean (the sign-off limit
on port-path registers), so it needs up to that much delay besides the port
buffer's. With the registers near the mean that is about one hold cell for
each of the 1,076 command inputs. A scan hop between flops on different
leaves of the tree sees up to the tree's skew target of 30 ps. In release
1.0, 3,557 of the top's 6,764 chain hops cross leaves, and at a mean skew of
15 ps each needs about one hold cell, so the chains need about 3,560. The
partitions' request inputs need almost none (4 in release 1.0).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Buffers the budgets call for
     - Count
   * - repeaters on long runs, at the widest spacing of their layers
     - 7,230
   * - branches of the command bits to the four T_x groups
     - 1,080
   * - port buffers
     - 1,480
   * - clock tree
     - 840
   * - hold cells on port inputs
     - 1,080
   * - hold cells on the scan chains
     - 3,560
   * - total
     - 15,270

The target is that count with a margin of 50 % for runs that take lower
layers than their length needs, detours round crowded gcells and the
repairs' own slew margins: at most 23,000 buffers and hold cells at the top.
Release 1.0 holds 48,396 (45,933 ``BUF`` cells and 2,463 ``HB`` cells). The
repairs' own figures in ``runs/olivine_rm_buffers.rst`` show where the rest
come from: timing-driven placement repeats the runs on the platform's mean
wire values (32 ohm/um, nearer M2 and M3 than the layers that the long runs
take) while its cells still crowd the middle of the strip, and the hold
repair leaves the paths that it pads with 38 ps of hold slack at the median
on global routes, against a margin of 10 ps.

The layout top-39 of release 1.2 (sign-off run top-rel-3) holds 43,438
(39,661 ``BUF`` and 3,777 ``HB`` cells), with a hold margin of -1 ps before
routing; the target stays missed (``signoff/pending``). Repeaters planted by script at 100 to 200 um, held
from the repairs until global route, brought the count at the clock tree
down to 32,736 ``BUF`` cells (top-34), but its global routes read setup
517 ps short before repair, and the repairs put the buffers back (``runs/olivine_rm_buffer_attempts.rst``, top-31 to top-35).

Partition
~~~~~~~~~

A partition is 186.678 by 60.48 um. Its crossbar edge is the north edge, with
1,102 pins on M5 and M3, which offer 186.7 / 0.048 + 186.7 / 0.036 = 9,074
tracks.

The eight banks (16.72 by 42.0 um each) stand in a row along the south edge in
mirrored pairs, whose pin edges face a shared 7.02 um logic channel for the
lane selects, the BIST multiplexers and the hold buffers. The two register
files (8.36 by 33.6 um) sit in the middle of the row, with the command
pipeline and the scoreboard at their pin edges. The row is
8 x 16.72 + 2 x 8.36 + 5 x 7.02 = 185.6 um long, and the 17.4 um band above
the banks holds the rest of the logic.

The rotation is one 8:1 lane select beside each bank for put data and one 8:1
bank select under each lane's pins for get data. Each lane and each bank
output is then driven once along the row, so 8 x 64 + 8 x 64 = 1,024 wires
cross every cut through the bank row. They run on M2, M4 and M6 in the band
and on M6 over the banks, since the macros block M1 to M4. At global route
the cut through bank 3 carries 1,436 nets on 1,679 tracks (86%), about 400 of
them control, test and repair nets beside the rotation. Every M6 power strap
over the bank row takes tracks from this cut, so those straps are kept
sparse. This cut is the first figure to read in the partition's global route.

Partition area
~~~~~~~~~~~~~~

Utilization is the standard-cell area (taps, clock tree, scan and repair
buffers included, fill excluded) over the core area less the macro outlines,
53% at the final layout.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um²
   * - outline, 186.678 x 60.48
     - 11,290
   * - core, 185.598 x 59.4
     - 11,024
   * - banks, 8 x 16.72 x 42.0
     - 5,618
   * - register files, 2 x 8.36 x 33.6
     - 562
   * - area for standard cells
     - 4,845
   * - cell area at the final layout (part-20)
     - 2,580 (53.3%)

The clock tree, the hold buffers and the repair after global route add cells
after placement. In part-20 the standard cells grew from 2,306 um² placed
(47.6%) to 2,580 um² at the final layout (53.3%), a factor of 1.12. The
placed partition must therefore read 53% / 1.12 = 47.3%, and the final
check's range of 51 to 55% maps to 45.5 to 49.1% at placement, which is the
range that CI holds the placed partition to. The growth was measured on one
layout, so if a change of the flow moves it, measure it again and move the
range with it.

The outline is sized from the RTL freeze, whose first routed layout held
2,559 um² of standard cells. At 53% they need 2,559 / 0.53 = 4,829 um² beside
6,180 um² of macros, a core of 11,009 um², so the die may be at most
11,300 um² with its 0.54 um core margin. The macro row fixes the width at
150.48 um plus five channels, and the area then trades channel width against
height. At the planned 62.1 um the channels shrink to 6.048 um (181.818 um
wide). That layout routes, but its crowded channels took about 1,500 more hold
and repair cells and came out at 55.5%. The outline therefore keeps 7.02 um
channels and gives up six rows of the band (1.6 um), which the cut through
bank 3 can spare: it goes from 82% to 86% full at global route. If you resize
the outline, read that cut first, since at 204 rows (56.2 um) it overflowed.
The strip's length follows from the partition's width.

Power
-----

Bumps sit on a 50 um grid over the whole strip, alternating VDD and VSS, and
feed M9. The top's grid is a mesh of 2 um straps on M9 (vertical) and M8
(horizontal), each net taking 2 um of every 6 um on both layers, M3 straps for
the top's own cells, M7 straps over the partitions, and M5 straps over the
wait-list files. A partition has M1 and M2 rails, M5 straps, and M6 straps
that are its supply pins, with M5 over the macros' M4 supply pins. Signals
stop at M6 in a partition and at M7 at the top, so M8 and M9 carry only power.

Drop limits
~~~~~~~~~~~

Static drop must stay within 3% per rail at 1.25 times the peak workload.
Drop scales with current, so at the workload's own activity the limit is
3% / 1.25 = 2.4%. The drops of the two levels add on the way from a bump to a
cell, so the 2.4% is shared. The first split gave the top 1.6% and a
partition 0.8%. The first full pass measured 0.36% in the partition, so the
split moved 0.2% to the top, whose grid carries every partition's current:
the top takes 1.8% and a partition 0.6%. Sign-off judges the drop at its
power corner, the typical one (0.7 V), where 1.8% is 12.6 mV and 0.6% is
4.2 mV.

Top drop budget
~~~~~~~~~~~~~~~

The workload draws 217 mW, 310 mA a net: 65 mA in each partition
(45.8 mW), 33.6 mW in the top's own cells and 6.3 mA in each wait-list
file. The drop analysis feeds a net at its bumps and draws a macro's current
at the middle of each of its supply pin shapes, which is how the items below
are counted. Sheet resistance is 0.40 ohm a square on M7 to M9 and 0.38 on
M6, and a cut is 8.2 ohm on V6 and V7 and 6.3 ohm on V8.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - Derivation
     - Drop
   * - bump to mesh
     - 27 bumps a net, 11.5 mA each, fed along the M9 straps under a 16 um
       pad (two to three straps of the net, five points each)
     - under 0.5 mV
   * - M8 and M9 mesh
     - each net has a third of both layers, so 0.40 / 0.33 = 1.2 ohm a
       square each way. Spreading from a pad (radius about 8 um) over the
       4,770 um2 that a bump feeds (radius 39 um) gives
       I x R / 2 pi x (ln(39 / 8) - 0.5) = 11.5 mA x 1.2 / 2 pi x 1.1
     - 2.4 mV
   * - partition current to the bump rows
     - a partition's 65 mA enters along its width and reaches the bump rows
       above and below it over M9, 15 to 35 um away
     - about 3 mV
   * - partition pins
     - 204 pin pieces a net, 0.32 mA each, each under an M7 strap of its
       net at its middle, through 21 cuts of V6 (0.39 ohm)
     - 0.1 mV
   * - wait-list files
     - 6.3 mA over 45 M4 pins, each 0.2 or 0.4 um from an M5 strap of its
       net, three straps a net joined to every M8 strap that crosses them
     - about 1 mV
   * - top's own cells
     - M3 straps every 10.8 um a net, joined to M8 every 6 um through
       five-row stacks (about 11 ohm each), rails at most 5.4 um long
     - about 1 mV
   * - total
     - at one place the items do not all add
     - about 8 mV (1.1%)

The worst place is where a partition's current and the top's own dense cells
share the mesh, in the south band between two partitions. The flow's own drop
analysis, run on a placed layout with the workload's instance powers and the
bumps as sources, reads somewhat above sign-off: on the first full pass's
grid it gave 122 mV where sign-off read 107 mV. On the final layout (top-24)
sign-off read 8.16 mV (1.17 %) on VDD and 6.02 mV (0.86 %) on VSS, with the
worst cell in the south band beside ``u_part0`` (runs/olivine_rm_top_grid.rst).

Why the pins are pieces
~~~~~~~~~~~~~~~~~~~~~~~

A partition's six M6 straps a net, declared as six pin shapes, put its whole
current at six points, about 11 mA each, that the top's grid had to carry
through one via array and a few microns of 0.288 um M6. That gave the first
full pass 15% of drop. The partition's M6 straps are unchanged, and their
pins are declared as pieces of 5.4 um, VSS's offset by half a piece, so the
top reaches the middle of every piece with M7 straps of 0.544 um that
alternate between the nets every 2.7 um. Pins on M7, which would have spread
the load as well, are ruled out: partitions keep their supply at M6.

In the peak workload port A issues to one ring of ``u_part0`` and port B to
one ring of ``u_part1``, each an 8-entry command every cycle, alternating
``PUT`` and ``GET``. Each such command touches all eight banks and one
descriptor register file, so each of the two partitions draws
9 x 1.5 mW = 13.5 mW in its macros. No get parks, so the wait-list macros are
idle. The partitions' power is taken from ``u_part0``, which runs at full
rate. The workload also exercises the descriptor loop with back-to-back
commands to one ring, and it must report 16 entries per cycle.

RTL freeze
----------

The RTL is frozen at commit 1968073, the last commit that changed
``rtl/``. A change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit message.

Models
------

The Models page describes the protocol models of the block, what they check,
what they leave out, and the cases that became tests.
