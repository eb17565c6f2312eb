Integration notes
=================

OLIVINE-RM is delivered as a hard block, ``olivine_rm``, that contains four
placements of the hard partition ``rm_part``. You place the block as a strip
of 880 by 146 um between the two halves of the thread-cluster array, with port
A facing half A on the north edge and port B facing half B on the south edge.
The ports and registers are specified in the Interface page, and the design
and its budgets in the Design plan. This page lists what you need to connect,
clock, reset, test and power the block.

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
   * - SDC of each mode, and the layout's own
     - ``constraints/olivine_rm_func.sdc``, ``_shift.sdc``, ``_bist.sdc``,
       and ``olivine_rm.sdc``
     - ``constraints/``, and ``.../base/6_final.sdc``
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

``make views`` checks what it collects. The top's GDS must hold the
partition's layout four times, drawn as in the partition's own GDS, and
``make views-reload`` reads each abstract and Liberty model into a fresh
timer session and fails if a file cannot be read, if the abstract and the
model disagree on the pins, or if the model has no arcs. The chains are listed
in the Scan chains page.

The SRAM macros have typical timing views only (0.7 V, 25 C). Every timing
figure through a macro, in the block's own sign-off and in the Liberty models
you receive, is therefore an estimate.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Pins
   * - North
     - ``cmda_*``, ``rspa_*``, ``wakea_*`` (1,071 pins), in the bit order of
       cluster half A, spread over the whole edge
   * - South
     - ``cmdb_*``, ``rspb_*``, ``wakeb_*`` (1,071 pins), in the bit order of
       cluster half B, spread over the whole edge
   * - West
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_*``, ``tck``,
       ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``,
       ``scan_in[13:0]``, ``scan_out[13:0]``
   * - East
     - none

The block routes signals up to M7, and M8 and M9 carry its power grid, so keep
chip signal routing off the block. The pin layers and positions are in the LEF
abstract.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 800 MHz, 100 MHz in scan shift
     - core clock of the block and of the clusters' command, response and
       wake-up ports
   * - ``reg_clk``
     - 100 MHz
     - register port, asynchronous to ``clk``
   * - ``tck``
     - up to 50 MHz
     - TAP, asynchronous to ``clk``

Every clock has a setup uncertainty of 40 ps and a hold uncertainty of 8 ps in
the block's constraints. The block builds its own clock trees. Balance your
tree to the ``clk`` pin with the insertion delay given in the Liberty model,
so that the port budgets below hold at the cluster flops.

Port budgets
------------

The block's constraints give each port an external delay, which is your share
of the period. The block keeps the rest, less the 40 ps uncertainty. The
minimum delay of every port is 0, so the block meets hold with inputs that
change right at the clock edge, and your logic must meet hold against outputs
that change at the edge plus the block's minimum clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 20 18

   * - Ports
     - Clock
     - Your share
     - Block's share
     - Period
   * - ``cmd*_*`` inputs
     - ``clk``
     - 450 ps
     - 760 ps
     - 1.25 ns
   * - ``cmd*_ready``, ``rsp*_*``
     - ``clk``
     - 450 ps
     - 760 ps
     - 1.25 ns
   * - ``wake*_*``
     - ``clk``
     - 600 ps
     - 610 ps
     - 1.25 ns
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - 5.96 ns
     - 10 ns
   * - ``tms``, ``tdi``
     - ``tck``
     - 10 ns
     - 9.96 ns
     - 20 ns
   * - ``tdo``
     - ``tck``, falling edge
     - 10 ns
     - 9.96 ns
     - 20 ns

``tdo`` changes on the falling edge of ``tck``, and its output delay is taken
from that edge. The port budgets of ``cmd*``, ``rsp*`` and ``wake*`` apply in
the ``func`` and ``bist`` modes, and those of the register port and the TAP in
every mode.

Resets and start-up
-------------------

Each clock domain has its own active-low reset. Each reset is asserted
asynchronously and released inside the block. The logic behind every reset
is reset synchronously, so hold each reset low for at least 4 cycles of its
clock with the clock running. The three resets may be released in any order.

Start the block in this order:

#. Run ``clk``, ``reg_clk`` and ``tck``, and hold ``rst_n`` low for at least
   24 ``clk`` cycles and ``reg_rst_n`` and ``trst_n`` for at least 4 cycles of
   their clocks. Until the core reset has passed the drain, the response and
   wake-up outputs are not defined, so ignore them while ``rst_n`` is low
   after power-up. The TAP reset is
   needed at power-up, because until then the TAP may hold any instruction,
   including ``SCAN`` (test mode) or ``MBIST``. Five ``tck`` cycles with
   ``tms`` high also reset the TAP.
#. Release the resets. The command ports open within 200 ``clk`` cycles of
   the rise of ``rst_n``.
#. Configure the rings through the register port. A register request is held
   without acknowledge until the core is ready, so software can start right
   after the reset and simply wait for ``reg_ack``.
#. Let the clusters issue commands once ``cmda_ready`` and ``cmdb_ready`` are
   high.

A core reset alone (``rst_n``) closes the command ports, answers every command
already transferred, and then clears every ring. Software must configure the
rings again. ``reg_rst_n`` alone resets only the register port, and ``trst_n``
alone resets only the TAP, except that it aborts a BIST run.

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

The block tests its 42 macros with March C- at the speed of ``clk``. The
clusters need not stop. The block closes the command and register ports
itself, answers the commands already transferred, and sends the wake-ups
already due before the run starts.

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

Loading another instruction or resetting the TAP before done is 1 aborts the
run. The core is restored in the same way, and the fail bits of an aborted
run have no meaning. A core reset during a run stops it, and neither done nor
fail is reported.

Power
-----

The block takes VDD and VSS from the chip's bumps, which must lie on a 50 um
grid over the whole strip, alternating VDD and VSS in a checkerboard, and
land on the block's M9 straps. The strip is only three bumps tall, so a
checkerboard keeps each rail's bumps 50 um apart along it, where columns
would leave 100 um. The block's sign-off feeds each bump along the strap of
its net under a 16 um pad; ``scripts/bumps.py`` lists those points from the
top's DEF. The straps and their offsets are in the LEF abstract and the GDS.
The block has no pads and no other supply.

The block's static IR drop budget is 3% per rail at 1.25 times its peak
workload, within the block, from the bumps to the cells. Your package and bump
drop is outside that budget. The peak workload runs both ports at full rate,
each on one ring of its own partition, alternating 8-entry ``PUT`` and ``GET``.

Open items
----------

Both levels are routed to GDS. The partition is signed off; the README's
status section and ``signoff/pending`` list what is open at the top, with
its figures. These hold for every release of this pass:

* ``LANES`` is 8, the largest value, and the ``BLOCK_ID`` register reports it.
* The figures through the SRAM macros are estimates, because the macros
  have typical views only.
* The partition's utilization is 42.3 % against the planned 53 %, because
  it has fewer cells than planned. Its outline is the planned one, so the
  top's floorplan is unchanged.
