Interface
=========

OLIVINE-RM keeps 1,024 descriptor rings for the 256 threads of the packet
engine. A thread puts entries on a ring or gets them from it with a command on
the command port of its cluster half, and receives exactly one response on the
matching response port. A thread whose get cannot be served parks on the ring
and later receives a wake-up. Software configures the rings through the
register port. This page gives everything that can be seen at the ports and
registers, and it is the reference for the testbench and the reference model.

Every time below is in cycles of the clock of the port concerned. A signal is
sampled on the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``cmda_valid``
     - in
     - ``clk``
     - a command is offered on port A
   * - ``cmda_ready``
     - out
     - ``clk``
     - port A takes a command; a register output
   * - ``cmda_ring[9:0]``
     - in
     - ``clk``
     - ring ID
   * - ``cmda_op[1:0]``
     - in
     - ``clk``
     - opcode
   * - ``cmda_count[3:0]``
     - in
     - ``clk``
     - number of entries, 1 to 8
   * - ``cmda_thread[7:0]``
     - in
     - ``clk``
     - thread ID; bit 7 is 0 for every thread of half A
   * - ``cmda_data[511:0]``
     - in
     - ``clk``
     - entries to put, entry ``i`` in bits ``[64i+63:64i]``
   * - ``rspa_valid``
     - out
     - ``clk``
     - a response is on port A, for one cycle
   * - ``rspa_thread[7:0]``
     - out
     - ``clk``
     - thread that issued the command
   * - ``rspa_status[2:0]``
     - out
     - ``clk``
     - status code
   * - ``rspa_data[511:0]``
     - out
     - ``clk``
     - entries returned by a get, entry ``i`` in bits ``[64i+63:64i]``
   * - ``wakea_valid``
     - out
     - ``clk``
     - a wake-up for a thread of half A, for one cycle
   * - ``wakea_thread[7:0]``
     - out
     - ``clk``
     - thread to wake
   * - ``cmdb_*``, ``rspb_*``, ``wakeb_*``
     - 
     - ``clk``
     - the same for half B, whose thread IDs have bit 7 set
   * - ``reg_clk``
     - in
     - 
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - byte address; bits 1 and 0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - access complete
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``tck``
     - in
     - 
     - test clock, up to 50 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - async
     - test reset, active low
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - ``tck``
     - changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - ``clk``
     - scan shift enable; 0 in functional use
   * - ``scan_in[13:0]``
     - in
     - ``clk``
     - scan chain inputs; 0 in functional use
   * - ``scan_out[13:0]``
     - out
     - ``clk``
     - scan chain outputs

Port A pins are on the north edge and port B pins on the south edge, each in
the bit order of its cluster half. The register port, the TAP, the clocks,
the resets and the scan pins are on the west edge.

Entries
-------

An entry is a 64-bit receive buffer descriptor in the RxBD layout of
"MPC8544E eTSEC driver development: RxBD descriptors and MII/GMII/RGMII
interface configuration", section 2.1. The 16-bit flags field is in bits
``[63:48]``, the 16-bit length in bits ``[47:32]`` and the 32-bit buffer
pointer in bits ``[31:0]``. The ring manager stores and returns entries
unchanged and never reads their fields, so any 64-bit value is carried.

Commands
--------

A command is transferred on a rising edge of ``clk`` at which ``cmdX_valid``
and ``cmdX_ready`` are both high. Once a cluster raises ``cmdX_valid`` it must
hold the valid signal and every command field until the transfer.
``cmdX_ready`` is a register output and never depends on ``cmdX_valid`` in the
same cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Opcode
     - Name
     - Outcome
   * - 0
     - ``PUT``
     - Appends ``count`` entries, taken from lanes 0 to ``count`` - 1, at the
       tail of the ring, lane 0 first. If fewer than ``count`` slots are free,
       the status is ``FULL`` and nothing is stored.
   * - 1
     - ``GET``
     - Removes ``count`` entries from the head of the ring and returns them in
       lanes 0 to ``count`` - 1, oldest first. If fewer than ``count`` entries
       are held, the status is ``PARKED``, nothing is removed, and the thread
       becomes a waiter of the ring.
   * - 2
     - ``GET_NOWAIT``
     - As ``GET``, but the status is ``EMPTY`` instead of ``PARKED`` and the
       thread does not wait.
   * - 3
     - reserved
     - status ``ERROR``

Commands are all or nothing. A command with any of the following faults is
answered with ``ERROR`` and changes nothing:

* ``count`` is 0 or above 8,
* the ring is not configured (its size is 0),
* the opcode is 3,
* the thread ID belongs to the other cluster half (``cmda_thread[7]`` is 1, or
  ``cmdb_thread[7]`` is 0),
* the command is a ``GET`` or ``GET_NOWAIT`` from a thread that already has a
  ``GET`` or ``GET_NOWAIT`` in flight, or is parked.

A get refused because its thread is busy or belongs to the other half is not
in flight. Any other ``GET`` or ``GET_NOWAIT`` is in flight from its transfer
until its response, and a get transferred in the cycle of that response is
taken. A thread is parked from a ``PARKED`` response until its wake-up. An
``ERROR`` never ends the flight or parking of an earlier get. ``PUT`` commands
are never refused for a busy thread.

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - the command was carried out
   * - 1
     - ``FULL``
     - a ``PUT`` found fewer free slots than ``count``
   * - 2
     - ``EMPTY``
     - a ``GET_NOWAIT`` found fewer entries than ``count``
   * - 3
     - ``PARKED``
     - a ``GET`` found fewer entries than ``count``; a wake-up follows
   * - 4
     - ``ERROR``
     - the command was refused
   * - 5 to 7
     - 
     - never sent

Responses
---------

Every transferred command gets exactly one response, on the response port of
the same half, carrying the command's thread ID. A response is valid for one
cycle. There is no back-pressure, and the cluster must take every response.

``rspX_data`` holds the entries of a get answered ``OK`` in lanes 0 to
``count`` - 1, oldest entry in lane 0. Every other lane, and all 512 bits of
every other response, are 0.

The response to a command transferred in cycle ``c`` is valid in cycle
``c + 9`` when the command finds its partition's issue slot free. This latency
does not depend on the opcode, the outcome or the ring. A build with fewer than
8 entry lanes (parameter ``LANES`` below 8) answers such a command in cycle
``c + 10``. A partition takes one command per cycle, so when port A, port B
and the register port reach one partition in the same cycle, all but one wait
in their port's skid buffer, and each cycle of waiting adds one cycle to the
latency. After the issue slot nothing stalls. Responses on one port therefore
come in the order of the commands, and one port never has two responses in one
cycle.

In a build with fewer than 8 lanes, a command whose count field is above
``LANES``, refused or not, moves in two beats and takes two consecutive cycles of its partition's issue
slot. Its port's ready output is low for one cycle after it is transferred, so
the port's next command is transferred at least two cycles later and issues no
earlier than the cycle after the second beat, and a command
of another source that reaches the same partition in the second cycle waits one
cycle more.

Rings
-----

Ring ``r`` is held by partition ``r mod 4``. Each partition stores 2,048
entries in 256 blocks of 8. A ring has a base block and a size in blocks, so
its capacity is ``8 x size`` entries, up to 2,048. Ring positions run from 0 to
``8 x size`` - 1 and wrap from the last back to 0. The entry at position ``p``
is kept in block ``(base + p div 8) mod 256`` of the ring's partition, at
offset ``p mod 8``.

Software must give the rings of one partition blocks that do not overlap.
Overlapping rings share the entries in their common blocks, as the mapping
above gives, but their counts stay separate.

A ring has the following state, all of it set to 0 by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Field
     - Bits
     - Meaning
   * - base
     - 8
     - first block
   * - size
     - 9
     - blocks, 0 to 256; 0 means the ring is not configured
   * - threshold
     - 12
     - wake level in entries
   * - head
     - 11
     - ring position of the oldest entry
   * - count
     - 12
     - entries held, 0 to 2,048
   * - waiter
     - 8
     - thread that parked last on the ring
   * - waiter valid
     - 1
     - the ring has at least one parked thread

A ``PUT`` of ``n`` entries that is answered ``OK`` writes positions
``(head + count + i) mod (8 x size)`` for ``i`` from 0 to ``n`` - 1 and adds
``n`` to the count. A ``GET`` of ``n`` entries that is answered ``OK`` reads
positions ``(head + i) mod (8 x size)``, moves the head by ``n`` (modulo the
capacity) and subtracts ``n`` from the count.

Commands to one ring take effect in the order in which they reach its
partition. Commands from one port reach the partitions in the order of their
transfer. When commands from port A, port B and the register port reach one
partition in the same cycle, the order between them is free. Back-to-back
commands to one ring, one per cycle, are carried out at full rate, each seeing
the effect of every command before it.

Thresholds and wake-ups
-----------------------

Each ring has a threshold in entries. The ring has a waiter whenever at least
one thread is parked on it. The ring is woken when it has a waiter and one of
these happens:

* a ``PUT`` answered ``OK`` leaves the count at or above the threshold,
* a write of the threshold register leaves the stored threshold at or below
  the count,
* a write of the ring's base and size register.

Every thread parked on the ring then receives exactly one wake-up, on the
wake-up port of its half, and the ring has no waiter afterwards. A wake-up is a
hint: the thread issues its ``GET`` again. The order of the wake-ups of one
ring, and their order against wake-ups of other rings, is free. Every wake-up
is sent within 600 cycles of the command or register write that caused it,
when no reset or BIST run comes between. Each wake-up port sends at most one
wake-up per cycle, and a thread is no longer parked from the cycle of its
wake-up.

The stored threshold is limited so that an 8-entry ``PUT`` always fits below
it, which makes every threshold reachable:

* A write of the threshold register stores the value written, reduced to
  ``8 x size - 7`` if the ring has a nonzero size and the value is larger.
* A write of the base and size register with a nonzero size reduces the
  stored threshold to ``8 x size - 7`` if it is larger. With a size of 0 the
  threshold is kept as it is.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``. The requester
sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds all four until ``reg_ack`` rises. The block carries out the access and
raises ``reg_ack``, with ``reg_rdata`` valid for a read. The requester then
lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may start
once ``reg_ack`` is low. ``reg_rdata`` is 0 after a write and whenever
``reg_ack`` is low.

An access takes effect in the core before ``reg_ack`` rises. With the core idle,
``reg_ack`` rises within 12 ``reg_clk`` cycles of ``reg_req``. A request is
held, with no acknowledge, while the core is in reset, while a partition clears
its descriptors, and while the TAP holds the ``MBIST`` instruction or the core
is being restored after a BIST run.

Ring ``r`` has four registers at byte address ``16 x r`` plus the offset
below (``reg_addr[15:14]`` = 0, ``reg_addr[13:4]`` = ``r``).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Register
     - Access
     - Fields
   * - 0x0
     - ``RING_CONFIG``
     - RW
     - ``[7:0]`` base, ``[24:16]`` size. A size above 256 is stored as 256.
       A write empties the ring (head and count 0), wakes its waiters and
       limits its threshold as above.
   * - 0x4
     - ``RING_THRESHOLD``
     - RW
     - ``[11:0]`` threshold. A write stores the limited value and wakes the
       waiters if the count has reached it.
   * - 0x8
     - ``RING_STATE``
     - RO
     - ``[10:0]`` head, ``[27:16]`` count
   * - 0xC
     - ``RING_WAITER``
     - RO
     - ``[7:0]`` waiter, ``[31]`` waiter valid

The block register follows the ring registers.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Register
     - Access
     - Fields
   * - 0x4000
     - ``BLOCK_ID``
     - RO
     - ``[31:16]`` 0x524D, ``[15:8]`` ``LANES``, ``[7:0]`` revision 0x01

Unused bits read as 0. A write to a read-only register or to an unused address
is acknowledged and changes nothing, and a read of an unused address returns 0.
A register access to a ring is ordered with the commands of the ring's
partition like a command from a third port.

Resets
------

Each clock domain has its own active-low reset. ``rst_n`` and ``reg_rst_n``
are sampled by a two-flop synchronizer on their own clock, so both their
assertion and their release take effect two clock edges later. ``trst_n``
clears the TAP at once and is released on ``tck``, so hold ``tms`` high while
it rises. Hold a reset low for at least 4 cycles of its clock, with the clock
running. At power-up, hold
``rst_n`` low for at least 24 ``clk`` cycles. The core reset follows the drain
of the command pipeline, so until it arrives the response and wake-up
outputs of a block that has just powered up are not defined and can pulse.
After a hold of 24 cycles every output is defined when ``rst_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - ``cmda_ready`` and ``cmdb_ready`` fall at the third or fourth rising
       edge of ``clk`` after ``rst_n`` falls, and only at a rising edge. Every command
       transferred before they fall still gets its response, at its normal
       latency. Then every ring,
       every get in flight and every parked thread is forgotten, and wake-ups
       not yet sent are dropped. After ``rst_n`` rises, each partition clears
       its descriptors, which takes 128 cycles, and the command ports open
       again within 200 cycles of the rise. A register request is held until
       then. A BIST run in progress is stopped and reports neither done nor
       fail, and the ports stay closed until the TAP leaves the ``MBIST``
       instruction.
   * - ``reg_rst_n``
     - ``reg_ack`` falls and ``reg_req`` is ignored until the reset is
       released. A write whose request falls with the reset is either carried
       out entirely or not at all. The core and the TAP are not affected.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with the ``IDCODE`` instruction and test
       mode off. A BIST run in progress is stopped and the core is restored as
       after a BIST run. The command and register ports are not otherwise
       affected.

A request or command offered in the first cycle after its port's reset, clear
or restore has ended is taken.

Test access port
----------------

The TAP follows IEEE 1149.1. It has a 4-bit instruction register, which
captures 0b0001, and no boundary register, because the block has no pads.
``tdi`` and ``tms`` are sampled on the rising edge of ``tck``, and ``tdo``
changes on the falling edge. ``tdo`` is driven at all times and is 0 outside
the Shift-IR and Shift-DR states.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Code
     - Instruction
     - Data register
     - Effect
   * - 0b0010
     - ``IDCODE``
     - 32 bits
     - selected after Test-Logic-Reset; captures 0x10001001
   * - 0b0100
     - ``SCAN``
     - 1 bit (bypass)
     - sets test mode for the scan test
   * - 0b1000
     - ``MBIST``
     - 6 bits
     - starts a memory BIST run and reads its status
   * - 0b1111 and every other code
     - ``BYPASS``
     - 1 bit
     - captures 0

The ``MBIST`` data register captures the status below and ignores what is
shifted in. Bit 0 is shifted out first.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bit
     - Meaning
   * - 0
     - done: the run has finished; every fail bit is final
   * - 1
     - fail of the top's wait-list memories
   * - 2 to 5
     - fail of partitions ``u_part0`` to ``u_part3``

Memory BIST
-----------

An Update-IR that loads ``MBIST`` starts a run. The TAP makes the instruction
current on the falling edge of ``tck`` in Update-IR, and the times in this
section count rising edges of ``clk`` after that falling edge.
``cmda_ready`` and ``cmdb_ready`` fall at the fourth or fifth edge, and the
register port takes no request after the third or fourth. A command
transferred before then, or a register request taken, is carried out before
the run, and the restore after the run clears its effect. The block lets the
commands already transferred finish with their responses, sends the wake-ups
already due, and then runs a March C- test of all 42 memories at the speed of
``clk``. The run ends within 20,000 ``clk`` cycles of the Update-IR.

Done falls at the third or fourth edge, so every capture of the status after
that Update-IR reads done 0 until the run has ended. The fail bits are
cleared when the engines start, once those commands and wake-ups are done,
so they have a meaning only in a capture with done set. The done bit is set
at least 32 ``clk`` cycles after the last fail bit has its final value, so a
status read with done set always holds the final fail bits. Done and fail
keep their values until the next run starts or a core reset.

When the engines stop, because the run has ended or because it was aborted,
the core is restored to its state after reset: every ring is cleared, and
every thread that was parked before the run receives exactly one wake-up. Any
Update-IR that loads another instruction, and a TAP reset, abort a run that is
still going. The command and register ports open again once the restore is
complete and the TAP no longer holds the ``MBIST`` instruction. With the
restore complete, ``cmda_ready`` and ``cmdb_ready`` rise at the fifth or sixth
edge after the Update-IR that loads another instruction.

Load ``MBIST`` only once the command ports have opened after a core reset, at
the latest 200 ``clk`` cycles after ``rst_n`` rises. Load it again only after
the restore has ended, which the opening of the command ports shows. An
``MBIST`` instruction loaded while the core is still being restored starts no
run, and its done bit never rises. Note that the TAP can load the instruction
again before the restore ends, even with ``tck`` at 50 MHz or slower: when a
run is aborted while the wake-ups already due are still being sent, its
restore starts only after they have all been sent.

Scan
----

The scan test loads ``SCAN`` through the TAP, which sets test mode, and then
shifts with ``scan_en`` high and ``clk`` at up to 100 MHz. The block has 14
chains. Chains 0 to 7 run through the four partitions in series, from
``u_part0`` to ``u_part3``, and chains 8 to 13 run through the top. The TAP's
own registers are not on any chain, so the instruction and test mode survive
the scan test. Hold ``scan_en`` and ``scan_in`` at 0 in functional use.
