Surviving mutants
=================

The whole runs part-full-5 and top-full-5 met the mutant bars (26 of 30
mutants of all logic, 14 of 20 of control) but left five mutants alive.
Two of them showed gaps in the testbench, which now catches them. The
other three cannot be told apart from the design at the ports within what
``doc/interface.rst`` specifies.

New checks
----------

* Survivor 25 of the top (``rm_part.v``, ``prd_valid`` cleared to 1 in
  ``u_part1``). While the partition is held in reset, its second pipeline
  stage holds a valid command, and that command moves on when the reset
  ends. It is the partition's last command before the reset, since the
  issue register is not reset. Its response and write-back are lost, but
  its wake-up goes out, so a thread woken by the last PUT is woken twice.
  ``test=reset_core`` now ends with that case. A thread parks on a ring of
  partition 1, a PUT wakes it as the partition's last command, ``rst_n`` is
  pulsed with the ports idle, and no further wake-up may arrive. On the
  mutant the testbench reports ``wake-up of thread 0x8c, which is not
  parked``.
* Survivor 93 of the top (``rm_core_ctrl.v``, ``restoring`` left out of
  ``resting``). An ``MBIST`` instruction loaded during the restore then
  starts a run, which the specification forbids. ``test=mbist_abort`` has a
  fourth case that reaches that window. It parks the free threads on one
  ring, wakes them with one PUT, loads ``MBIST``, leaves it while the
  wake-ups are still being sent, and loads it again during the restore
  that follows. The done bit must then stay clear for 20,000 cycles. On
  the mutant the status reads ``0b000001``.

That case also showed that ``doc/interface.rst`` was wrong to say that the
restore always ends before the TAP can load the instruction again. The
restore of a run aborted before its engines start begins only once the
wake-ups already due have been sent. The section on memory BIST now says
so; the outcome it specifies for a load during the restore is unchanged,
and the RTL meets it.

Mutants that stay
-----------------

* Survivor 96 of the top (``rm_mbist.v`` line 67, the next value of
  ``clearing`` inverted in ``u_part3``'s register file engine). The mutant
  flips ``clearing`` on every cycle between starts. The flag is read only
  at the end of a March element, every element lasts an even number of
  cycles (128 or 256), and every element end falls where the flipped value
  equals the real one. A lockstep simulation of both engines for 20
  million cycles, with random reset, start, clear and abort, found no
  output that differed. It was run in a scratch area and is not part of
  the repository.
* Survivor 16 of the partition (``rm_entry_banks.v`` line 42, bit 1 of bank
  5's functional address inverted). This swaps rows of one bank for writes
  and reads alike, so two entries share a row exactly when they did before.
  BIST addresses the bank directly. Only a fault in a given physical row
  could show the swap, and the specification does not tie entries to rows.
* Survivor 95 of the partition (``rm_mbist.v`` line 126, the register file
  engine's done flag inverted). Done then toggles after the engines stop,
  and the core's run end sees it at most one cycle late. The restore
  latches the status after a fixed 134 cycles, so the done bit read
  through the TAP is right. The specification bounds the run at 20,000
  cycles and does not fix its length to the cycle.

Runs
----

Each level's bench, coverage, gate-level simulation and mutant checks were
run again with the new testbench on the layouts of part-full-5 and
top-full-5 (sign-off's ``--only``, not a whole run):

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Coverage, lines and branches
     - Gate-level runs
     - Mutants, all and control
   * - part-tb-6
     - 13 of 13
     - 100 %, 100 %
     - 20 of 20
     - 29 of 30, 19 of 20
   * - top-tb-6
     - 17 of 17
     - 100 %, 100 %
     - 24 of 24
     - 30 of 30, 19 of 20

The whole runs part-full-5 and top-full-5 had read 29 and 19 (partition)
and 29 and 18 (top) with the testbench before these checks.
