Top timing causes
=================

After the first placement the top missed by -238.6 ps with the functional
constraints (top-6) and by -647.9 ps with the constraints that the layout
read (top-7). The misses came from the RTL and from those constraints, not
from the floorplan. These runs fixed the causes one group at a time, on the
same floorplan, pins and settings, with the partition views of part-11. All
figures are at the slow corner after placement, with ideal clocks and no
setup repair beyond the one inside global placement. The wait-list and
partition macros have typical views only, so every path through them is an
estimate.

Causes and fixes
----------------

Response select (top-6, -239 ps)
   ``u_partN/rsp_valid`` and ``rsp_src`` chose each port's response in the
   cycle they arrived and fanned out to 524 output registers along the edge::

       Startpoint: u_part3 (rising edge-triggered flip-flop clocked by clk)
       Endpoint: u_rspa.g_direct.u_out.q[40]$_DFF_P_
          154.69  154.69 v u_part3/rsp_src[1] (rm_part)
        ...
         -149.01   slack (VIOLATED)

   A partition answers exactly seven cycles after T_x issues to it, so each
   port now keeps its own issue record (valid and partition number) in a
   six-stage line, and the seventh stage is the select itself, registered
   once for the fields and once per lane. The A/B select of each issue stage
   is also made in the stage from the port heads, with its own copy of the
   turn register, instead of at the arbiter.

Walker output and address (top-6, -147 and -145 ps)
   One index register drove the wake-up pins and the busy bits, and the
   search of 128 pending bits shared a cycle with the macro's address setup.
   The walker now reads from its registered pick, and the link read from
   either file goes straight into the pick register of its half, so a list
   still moves one thread every two cycles. The wake-up port and the busy
   bits have their own copies of the wake-up register.

Wait-list BIST compare (top-6, -239 ps)
   The worst path of top-6 ran from the wait-list macro to the top's test
   engine, 300 um and back, because the walkers and the engine had been
   pulled to the middle of the strip (x = 300 um)::

       Startpoint: u_wait.g_half[1].u_file.u_macro
       Endpoint: u_wait.u_test.mismatch[1]$_DFF_P_
         -238.57   slack (VIOLATED)

   A region now holds the walkers, the engine and the wait list's write and
   delay registers in the west block (``flow/olivine_rm/regions.tcl``). That
   alone (top-9) made things worse: the park and wake events of ``u_part3``
   then crossed the strip in one cycle (-285 ps), and the busy lookups of the
   port heads missed by up to 126 ps, with the busy bits tied to the walkers
   by the 256-bit restore bus.

Events, restore and status (top-9, top-10)
   The events are now registered twice, on arrival and again beside the wait
   list, and the park write and the wake delay grew by the same cycle, which
   keeps the rule that no walk reads an entry before its park write. The
   restore after a memory test scans each half's busy bits one a cycle
   beside the port heads and hands the busy threads to the walker, in place
   of the 256-bit bus. The register port's response and the partitions'
   ready, done and fail get one more register along the strip.

Control across the strip (top-10, -207 ps)
   The busy scans' flag, the scans' start and the top engine's start and
   stop reached across the strip through the control logic in one cycle.
   They are now registered. The core reset has one copy of its last stage
   for the channel logic, one for the wait list and one per partition.

Constraints (top-7, -648 ps)
   With the case analysis taken out, ``scan_en`` was timed at 1.25 ns into
   every scan flop and test mode into every clock gate, and repair spent about
   45,000 buffers on them. ``constraints/olivine_rm_layout.sdc`` sources the
   functional file, takes back its case analysis and bounds both by the
   10 ns shift period, each with its reason. Every run from top-8 on reads it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Placed TNS
     - WNS at global route
     - Overflow (tracks)
     - Cells
     - Cut over u_part1
   * - top-6
     - before, functional constraints
     - -238.6 ps
     - -12,070 ps
     - -499.8 ps
     - 356
     - 78,040
     - 2,475 on 4,427
   * - top-7
     - before, layout constraints of then
     - -647.9 ps
     - -923,136 ps
     - -875.5 ps
     - 523
     - 77,680
     - 2,514 on 4,427
   * - top-8
     - response select, issue select, walker, layout file
     - -119.1 ps
     - -6,053 ps
     - -446.3 ps
     - 860
     - 78,516
     - 2,359 on 4,427
   * - top-9
     - walkers in the west block
     - -284.5 ps
     - -12,024 ps
     - -611.8 ps
     - 546
     - 79,440
     - 1,976 on 4,427
   * - top-10
     - two event stages, busy scan, status and register response stages
     - -206.7 ps
     - -15,353 ps
     - -464.4 ps
     - 676
     - 79,566
     - 1,988 on 4,427
   * - top-11
     - registered control; relay region in the middle of the channel
     - -174.6 ps
     - -2,548 ps
     - -513.8 ps
     - 5,791
     - 80,857
     - 2,218 on 4,427
   * - top-12
     - reset copies
     - -207.4 ps
     - -3,101 ps
     - -573.2 ps
     - 4,334
     - 80,604
     - 2,099 on 4,427
   * - top-13
     - as top-12, no repair inside global placement
     - -286.3 ps
     - -35,128 ps
     - -649.5 ps
     - 52,072
     - 64,188
     - 2,141 on 4,427
   * - top-14
     - as top-12, relay region taken out
     - -57.4 ps
     - -805 ps
     - -528.0 ps
     - 889
     - 77,972
     - 1,986 on 4,427

top-11 held the arrival registers of events, register responses and status
in a region halfway between ``u_part3`` and the west block. The share of
the die above the router's capacity, at the mouth of the gap between
``u_part1`` and ``u_part2``, rose from 0.3 % to 2.0 %, and with the same RTL
top-12 (with the region) and top-14 (without it) differ by 150 ps on the
response paths. The region was taken out. top-13 tested whether the
buffer chains that global placement inserts set the remaining misses. Without
them the overflow rose to 7.7 % of the die and the slack fell, so the flow
keeps its setting. top-14 was repeated with the final settings and gave the
same figures.

In top-14 the cut over ``u_part1`` carries 724 nets on M2 (43 %), 770 on M4
(49 %) and 492 on M6 (42 %), 1,986 of 4,427 tracks in all (45 %). The cut over
``u_part2`` carries 2,140 (48 %). 0.5 % of the die is above the router's
capacity, at the mouth of the gap between ``u_part1`` and ``u_part2``, as in
top-6.

What is left
------------

The worst ends of top-14, all within the 62 ps (5 %) target::

    register                 start_register           slack   launch  buffer
    u_wait.park_link         u_part3/evt_park_prev    -57.4   157.0   926.7
    u_rspb.g_direct.u_out.q  u_part0/rsp_data         -44.6   143.9   861.8
    u_wait.park_index        u_part3/evt_park_thread  -41.7   152.7   915.5
    u_wait.park_arrived      u_part3/evt_park_valid   -33.4   142.0   866.7
    r_rsp_held_data          u_part3/rsp_data         -31.3   214.8   826.1
    u_rspa.g_direct.u_out.q  u_part3/rsp_data         -29.0   214.8   826.1

Each is a 500 to 620 um run from a partition in one cycle, on wires that
placement repeats at about 1.5 ps/um, where the best repeated M6 wire would
take 0.34 ps/um. The placement of the same RTL moved these ends by up to
150 ps from run to run (top-11, top-12, top-14), so the 5 % target is met
without much margin. A plain setup repair on the top-14 database, outside
the flow as kept, reached +124.3 ps at placement and, after a global route
and a second repair, +108.7 ps with no failing end. The spare latency of the
plan was not used, and the response latency stays 9 cycles (10 below 8
lanes).

The register changes add 291 registers (6,820 against 6,529). Hold, the
clock tree, routing and sign-off timing were not run.
