Design review
=============

The design review of the plan reported ten faults, each shown by a failing
case (R1 to R10), and a second review four more (S1 to S4). The plan was
changed for every finding, and the Design plan describes the fixed design.
Later changes to the architecture go through the same review.

Test names are runs of the testbench (``test=NAME``), a make target, or a run
record under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A register write in the first ``reg_clk`` cycle after a reset reaches
       a partition during its 128-cycle descriptor clear, is acknowledged,
       and is then wiped by the clear. A write during BIST goes into a macro
       under test.
     - The synchronized register request is held, without acknowledge, until
       every partition's clear is done and MBIST is off.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_tap``,
       ``test=mbist``, ``test=mbist_abort`` (write and read-back in the first
       cycle after each reset, after a BIST run, after an aborted run and
       after ``rst_n`` during a run)
   * - R2
     - high
     - At ``LANES`` = 4, a ``GET`` of 8 to one partition and a ``GET`` of 1
       to another in the next cycle reach port A in the same cycle, and one
       response is lost.
     - A command of more than ``LANES`` entries takes two issue slots for its
       port and its partition, and every command of such a build takes the
       two-beat latency. ``LANES`` is planned at 8.
     - make target ``lanes4`` (the whole testbench at ``LANES`` = 4, with
       mixed counts and both ports on one partition)
   * - R3
     - high
     - The first peak workload spread each port over two partitions, so a
       4-lane build or a bubble between commands to one ring still showed 16
       entries per cycle, and each partition drew half its real macro
       current.
     - Port A runs on one ring of ``u_part0`` and port B on one ring of
       ``u_part1``, alternating 8-entry ``PUT`` and ``GET`` every cycle.
       Partition power is taken from ``u_part0``.
     - ``test=workload`` (16 entries per cycle, and ``u_part0`` retires a
       command in every cycle of the window)
   * - R4
     - high
     - A thread parked when MBIST starts is never woken, because March C-
       overwrites the wait list and descriptors while its busy bit stays set,
       and every later get of it is refused. Commands in the pipeline at the
       start are answered but not stored.
     - MBIST closes the ports and starts only with the pipelines, event paths
       and walkers empty. After the run or an abort the core is restored as
       after reset, and every thread that was parked gets one wake-up.
     - ``test=mbist`` (traffic and a parked thread before, the wake-up and
       traffic after), ``test=mbist_abort`` (a run aborted by another
       instruction, and ``rst_n`` during a run), ``test=reset_tap``
       (``trst_n`` during the run)
   * - R5
     - medium
     - ``rst_n`` falls between two edges while a command is offered and ready
       is high. The cluster counts the command as accepted, and the same
       edge clears the skid buffer, so the command is lost.
     - First fixed by gating ready with the raw reset. That fix was replaced
       by the one for S1, in which every command transferred before ready
       falls drains and is answered.
     - ``test=reset_core`` (``rst_n`` between edges with commands on both
       ports, no accepted command lost)
   * - R6
     - medium
     - A 1-block ring with threshold 8 has a parked thread. A ``PUT`` of 4
       leaves count 4, and a ``PUT`` of 6 is ``FULL``, so the threshold is
       never reached and the thread never woken.
     - The stored threshold is at most ``8 x size - 7``, so an 8-entry
       ``PUT`` always fits below it.
     - ``test=wake`` (writes at and above the limit on rings of 1 to 3
       blocks, and an 8-entry ``PUT`` at every count below the threshold),
       ``test=rings`` (the limit of 256 blocks)
   * - R7
     - medium
     - A ring holds 8 entries with threshold 16 and a parked ``GET`` of 4.
       Software lowers the threshold to 4, but no event wakes the thread.
     - A threshold write runs the wake test against the current count.
     - ``test=wake``
   * - R8
     - medium
     - With the wait-list macros in the bus channel, M1 to M4 are blocked
       over 33.6 um, and the channel offers about 2,070 tracks for about
       2,300 wires.
     - The wait-list macros and walkers move to the west block, and every
       channel wire is counted.
     - ``runs/olivine_rm_first_placement.rst``: at the cut over
       ``u_part1``, 2,475 nets on 4,427 tracks of M2, M4 and M6 (57 %),
       overflow 356 tracks on 0.2 % of the die (run top-6)
   * - R9
     - medium
     - A three-level rotation puts about 1,790 wires across the middle of a
       partition, which offers about 1,385 tracks on M4 and M6.
     - One 8:1 select beside each bank for put data and one under each lane
       for get data, so 1,024 wires cross the middle, and sparse M6 straps
       over the banks.
     - ``runs/rm_part_channels.rst`` and ``runs/rm_part_outline.rst``: at
       the cut through bank 3, 1,322 nets on 1,774 tracks (75 %) in the
       62 um outline (run part-10); the 56 um outline overflows there
   * - R10
     - medium
     - ``tdo`` changes on the falling edge of ``tck``. With its 10 ns output
       delay taken from the rising edge, the required time (9.96 ns) lies
       before the launch, and no layout can meet it.
     - The output delay of ``tdo`` is referenced to the falling edge, with
       the reason written in the constraints.
     - sign-off timing in every mode (the ``tdo`` path and the comment on its
       exception)
   * - S1
     - medium
     - Ready and the synchronously reset flops were driven from the raw
       asynchronous reset through a gate, so a ``rst_n`` edge close to a
       ``clk`` edge could give the clusters inconsistent outputs, such as a
       response with a cleared thread ID or a ready that changes between
       edges.
     - ``rst_n`` is synchronized on both edges and ready is a plain register
       cleared at a ``clk`` edge. Commands already transferred drain and are
       answered before the core is reset.
     - ``test=reset_core``
   * - S2
     - medium
     - The limit ``8 x size - 7`` is undefined while size is 0 or changes.
       In unsigned arithmetic at size 0 it wraps and limits nothing, or
       applied at size 0 it forces the threshold to 0.
     - The limit is applied only with a nonzero size, computed without wrap.
       A base and size write with a nonzero size lowers a larger threshold,
       and one with size 0 keeps it.
     - ``test=wake`` (threshold writes at size 0, size changes with a
       threshold above the new limit, and a ring moved from 16 blocks through
       size 0 to 2 blocks at a new base with a parked ``GET``)
   * - S3
     - high
     - Loading another TAP instruction during MBIST could reopen the ports
       while the engines still own the memories.
     - Any Update-IR that loads another instruction, and a TAP reset, abort
       the run. The ports open only after the restore and with MBIST no
       longer loaded.
     - ``test=mbist_abort`` (another instruction), ``test=reset_tap``
       (``trst_n``)
   * - S4
     - high
     - Done and fail crossed to ``tck`` through separate synchronizers, so a
       capture could show done at 1 with a stale fail at 0, and a failing
       memory would read as good.
     - Done is raised at least 32 ``clk`` cycles (40 ns) after the last fail
       bit is final, so no ``tck`` edge can take the new done into its
       synchronizer before the fail bits have settled in theirs. Done and
       fail hold until the next run starts.
     - ``test=mbist``, ``test=mbist_fail`` (failing memories in chosen
       partitions and the wait list, with the exact fail bits read through
       the TAP)

The review also worked through the following and found them sound: the
two-entry scoreboard against the register file's read and write edges, the
bank mapping (including 8 entries across the wrap and 1-block rings),
in-order dispatch when both ports target one partition, park and wake races on
one ring, the 61-bit descriptor, the strip at 6:1, the partition area at 53%,
the pin counts of every edge, the port B crossing on M7, the latency of 9 of
12 cycles, the descriptor loop, the 850 um crossbar runs, the IR drop split,
the BIST cycle count and the placement of the lockup latches.

Where a protocol model covers a finding, the Models page names the case.
