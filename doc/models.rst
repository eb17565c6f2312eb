Protocol models
===============

Two small Murphi models check the ordering rules of OLIVINE-RM before its RTL
is written. The park and wake-up model follows the messages between the
threads, a partition and the top's wait list, and treats a message that its
receiver does not expect as an error. The pipeline model follows the
partition's descriptor pipeline cycle by cycle, with its register file and
scoreboard, and compares every update with a reference descriptor that takes
the commands one at a time.

Running the models
------------------

You run both with ``make model``, outside CI, or one of them with ``make
model-park-wake`` or ``make model-pipeline``. The checker is Rumur (Debian
package ``rumur``, version 2025.02.02). For each run the make rules translate
the model into C under ``build/model/``, compile it with ``cc -std=c11 -O2
-mcx16`` and run it with a limit of 300 s. A run that reaches the limit fails.

Each model has constants that switch one rule of the design off. The make
rules build these broken variants from the same source and run them too. A
broken variant passes only when the checker fails it with the error named in
``model/model.mk``, so a check that stops finding its fault also fails the
target. The correct models run on two threads and the broken variants on one,
so that their counterexamples are the same on every run. The checker leaves
its full trace in ``build/model/NAME.log``.

Results
-------

The figures below are from one ``make model`` run with two threads.

.. list-table::
   :header-rows: 1
   :widths: 24 24 22 14 16

   * - Run
     - Change
     - Verdict
     - States
     - Time
   * - ``park_wake``
     -
     - no error
     - 80,948
     - 30 s
   * - ``park_wake_no_delay``
     - ``WAKE_DELAY`` 0
     - fails as expected
     - 1,542
     - below 1 s
   * - ``park_wake_any_clear``
     - ``OWN_BUSY_CLEAR`` false
     - fails as expected
     - 1,800
     - 1 s
   * - ``park_wake_no_limit``
     - ``THRESHOLD_LIMIT`` false
     - fails as expected
     - 203
     - below 1 s
   * - ``pipeline``
     -
     - no error
     - 1,728,470
     - 56 s
   * - ``pipeline_one_entry``
     - ``SCOREBOARD`` 1
     - fails as expected
     - 15,247
     - below 1 s

With translation and compilation, ``make model`` takes about 2 minutes 15 s.

Park and wake-up model
----------------------

``model/park_wake.m`` holds three threads, two in half A and one in half B,
and one ring in one partition. The ring holds up to 4 entries, commands move 1
or 2 entries, and the threshold limit is 3, which is 8 x size - 7 scaled to
this ring. One command reaches the partition per cycle: a ``PUT``, ``GET`` or
``GET_NOWAIT`` from any thread, a threshold write of 0 to 4, a write of the
base and size register, or none. A thread may issue a get while it already
has one in flight or is parked, so that the busy check is exercised.

The partition carries out a command in the cycle it is accepted and puts its
response and event into its output register. The top then works as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Cycle
     - Park event
     - Wake event
   * - t
     - in the top's event register
     - in the top's event register
   * - t + 1
     - in the write register of the wait-list macro, the write lands at the
       end of the cycle
     - in the delay register; an idle walker of the head's half reads the
       head's entry at the end of the cycle, otherwise the head's pending bit
       is set
   * - t + 2
     -
     - the walker sends the wake-up, clears the busy bit and sets the pending
       bit of the linked thread

An idle walker otherwise picks any pending thread of its half and reads its
entry in the same way, so each walker sends a wake-up at most every second
cycle. A memory BIST run may start once the pipeline, the event registers and
the walkers are empty. It clears the ring and the wait-list entries, and each
walker then sends one wake-up to every busy thread of its half without
reading an entry. The command port stays closed until the last of these
wake-ups.

The checker reports an error for any of the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Check
   * - unexpected message
     - a wake-up to a thread that is not parked or whose busy bit is clear, a
       get response to a parked thread, a park event, wake event, park write
       or pending bit for a thread whose busy bit is clear, a second pending
       bit for one thread
   * - data
     - a walker reads a wait-list entry that its park write has not yet
       written
   * - ownership
     - a thread has a get in flight while it is parked; a parked thread does
       not appear exactly once on the wait-list chains, counting the ring's
       waiter, the pending bits, the wake events on their way and the
       walkers
   * - threshold
     - a configured ring whose count is below its threshold cannot take a
       2-entry put
   * - liveness
     - from some reachable state no sequence of steps wakes every parked
       thread
   * - deadlock
     - a state in which no step changes the state

Decisions
~~~~~~~~~

The following points were not fixed by the specification and had to be chosen
for the model. The RTL must keep to them or be checked again.

* The partition's six stages are one step. Their latency is fixed, so this
  keeps the order of commands, responses and events, and the pipeline model
  checks the stages themselves.
* A park write lands at the end of the cycle after its event reaches the top,
  and an idle walker can read a woken head's entry in the cycle in which the
  wake event leaves the delay register. If the park write takes a further
  register stage in the RTL, the wake delay must grow with it. The RTL reads
  from a registered pick, one cycle later than the model, which only widens
  the distance to the park write.
* Every wake event is delayed by one cycle, not only one that follows a park
  event. This is simpler and keeps the wake events in order.
* The busy bit is set by the get that finds it clear, and that get is marked
  as its owner. Only the owner's response, when it is not ``PARKED``, and the
  thread's wake-up clear the bit. The partition returns the mark with the
  response.
* The walker of half A picks freely among its candidates, so every order is
  checked. Half B has one thread, so its walker has no choice.
* A wait-list entry is undefined except between its park write and the
  walker's read, which keeps the state space small and turns a stale read
  into an error.
* BIST runs at most once in a trace. A restore wakes every parked thread, so
  without this limit a lost wake-up would never fail the liveness check.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one ring and one partition. With two rings the check had
explored more than 1.2 million states after 200 s and was still running when
the 300 s limit stopped it. Wake events from several partitions in one cycle,
the ports' skid buffers and their arbitration are not modelled. Neither are
head and entries, commands with a wrong half, a count of 0 or above 8 or
opcode 3, and resets.

Pipeline model
--------------

``model/pipeline.m`` follows the descriptor of each ring through P_rd, P_upd
and P_adr. The register file is read at the end of P_rd and written at the end
of P_adr, and a read of a word on the edge where its write lands returns the
old word. In P_rd the scoreboard compares the ring with the commands in P_upd
and P_adr. The select that it registers takes the previous update (the word in
P_adr) ahead of the update before it (the word that left P_adr one cycle
earlier), and the register file otherwise. P_adr writes a word back only after
a command that can change it: a put or get that is carried out, a parking get
or a register write. Nothing stalls.

Ring 0 has two blocks of two entries, so it holds 4 entries and its
threshold limit is 3. It takes ``PUT``, ``GET_NOWAIT`` and ``GET`` of 1 or 2
entries, the gets from either of two threads, threshold writes of 0 and 4, a
base and size write and a register read. Ring 1 has one block of two entries
and takes 1-entry ``PUT`` and ``GET_NOWAIT`` commands. These change its word,
so a select that takes the wrong ring's word is seen. A command or an idle
cycle enters every cycle.

The reference holds one descriptor per ring and takes each command in order
when the command reaches P_upd. The checker reports an error when the word
that P_upd selects differs from the reference, and when the register file
differs from the reference once the pipeline is empty. Both sides apply one
update function, so the status, the park event with its previous waiter, the
wake event with its head, the read data and the new word (head, count,
threshold, waiter) agree whenever the selected word does.

Decisions
~~~~~~~~~

* P_in holds the command that a step of the model brings in. It reads no
  table, so the model keeps no register for it.
* The update before the previous one is a register of its own, loaded from
  P_adr. Its word is only kept when the next command selects it.
* Everything that depends on the descriptor is computed in P_upd from the
  selected word. The word arrives in P_upd, so a limit that P_rd derived from
  size or threshold would be stale after a register write one or two
  commands ahead.

What it leaves out
~~~~~~~~~~~~~~~~~~

P_bank, P_out, the entry banks and the rotation are not modelled, so entry data
is not checked. Unconfigured rings, changes of size, commands that the top or
P_in refuse, and the second beat of a build with fewer than 8 lanes are not
modelled either.

Counterexamples
---------------

The broken variants fail as follows. The commands in each list reach the
partition in consecutive cycles.

Wake event without delay (``park_wake_no_delay``):

#. Thread A0 issues ``GET`` 1 on the empty ring with threshold 1 and is
   answered ``PARKED``.
#. ``PUT`` 1 reaches the threshold and wakes the ring with head A0.
#. The wake event reaches the top one cycle after the park event. The idle
   walker of half A takes A0 from it in that cycle and reads A0's entry on the
   edge where A0's park write lands, so it reads the old word.

When a second thread has parked first, that old word holds no link to it.
A run that takes such a word as "no link" showed the loss: A0 and then A1
park, ``PUT`` 1 wakes the ring with head A1, and A0 is never woken.

Busy bit cleared by any response (``park_wake_any_clear``):

#. Thread A0 issues ``GET`` 1 on the empty ring and is answered ``PARKED``.
#. A0 issues ``PUT`` 1 on the same ring, which wakes the ring with head A0.
   Its ``OK`` response clears A0's busy bit although A0 stays parked until
   its wake-up.
#. The top then finds A0's park write with the busy bit clear. In a run with
   the top's busy checks removed, a ``GET`` that A0 issues two cycles after
   the ``PUT`` is accepted and answered ``OK`` while A0 is still parked.

No threshold limit (``park_wake_no_limit``):

#. ``PUT`` 1 and ``PUT`` 2 leave 3 entries on the ring, threshold 1.
#. A threshold write of 4 is stored as 4.
#. The count is below the threshold, and a 2-entry ``PUT`` no longer fits, so
   a thread parked on the ring waits on a producer of 2-entry puts forever.

One scoreboard entry (``pipeline_one_entry``):

#. Cycle 1: ``PUT`` 1 on ring 0 is in P_rd.
#. Cycle 2: ``PUT`` 1 on ring 1 is in P_rd.
#. Cycle 3: ``PUT`` 1 on ring 0 is in P_rd while the first ``PUT`` is in
   P_adr. The read and the write-back of ring 0 fall on the same edge, so the
   read returns count 0, and the only scoreboard entry holds ring 1.
#. Cycle 4: P_upd works on count 0 where the reference holds 1.

Testbench cases
---------------

Each counterexample gives a directed case at full size. Rings 4 and 8 are
local rings 1 and 2 of partition 0. The forward case runs in ``test=rings``
and the others in ``test=wake``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Sequence and check
   * - wake after park
     - Ring 4 empty with threshold 1. A0 ``GET`` 1, A1 ``GET`` 1 and a
       ``PUT`` 1 on ring 4 in three consecutive cycles. A0 and A1 each get
       exactly one wake-up within 600 cycles. Repeat with the ``PUT`` one and
       two cycles later, and with A1 replaced by a thread of half B.
   * - busy owner
     - A0 ``GET`` 1 on empty ring 4 (``PARKED``), A0 ``PUT`` 1 on ring 8
       (``OK``), A0 ``GET`` 1 on ring 4 must be ``ERROR``. A ``PUT`` 1 on ring
       4 then gives A0 exactly one wake-up, after which A0 ``GET`` 1 is
       ``OK``. Also A0 ``GET`` 1 on an empty ring followed in the next cycle
       by a second A0 ``GET`` 1 (``ERROR``), then a third A0 ``GET`` after
       both responses, which must be ``ERROR`` while A0 is parked.
   * - threshold limit
     - On a ring of one block a threshold write of 8 reads back as 1, and on a
       ring of two blocks a write of 16 reads back as 9. After every ``PUT``
       answered ``OK`` that leaves the count below the threshold, an 8-entry
       ``PUT`` is not ``FULL``.
   * - forward from two commands back
     - Ring 4 empty. ``PUT`` 1 on ring 4, ``PUT`` 1 on ring 8 and
       ``GET_NOWAIT`` 1 on ring 4 in three consecutive cycles. The get is
       ``OK`` and returns the entry of the first ``PUT``. Repeat with an idle
       cycle or a command to another partition in the middle, and with the
       second ring in the other descriptor register file.
