Top timing after routing
========================

The routed top (the run before top-15, flow at the last commit) reached GDS
with 0 router violations but missed setup by 32.6 ps and hold by 36.7 ps
(slow) and 19.3 ps (fast) in the flow's own final report. top-15 is the same
netlist and partition views with the changes below, taken from the
floorplan to GDS on 8 threads in about 12 minutes.

Causes
------

Hold at the ports
   Every port's budget counts from the register nearest the mean clock
   arrival. The flow chose that register once, after the clock tree, and
   kept it to the end, while sign-off chooses it again on the routed tree.
   Read again on the routed design, the reference moved from
   ``u_rspb.g_direct.u_out.q[262]`` to ``g_issue[0].u_issue.u_data.q[491]``
   and the worst hold became worse than the flow had shown::

       Startpoint: cmda_valid (input port clocked by clk)
       Endpoint: u_cmda.arrived$_SDFF_PP0_
         536.62 ^ g_issue[0].u_issue.u_data.q[491]$_DFF_P_/CLK
         620.22 ^ u_cmda.arrived$_SDFF_PP0_/CLK
         -61.53   slack (VIOLATED)

   The early and late arrivals of one register lie about 80 ps apart in a
   600 ps tree with 5 % derates, so a port path with one gate needs that
   much padding, and nothing repaired hold after global routing.

Setup at the response ports
   The worst setup path (``rspa_thread[4]``, -32.6 ps) carried eight hold
   buffers that the one-call repair at global route had put on the shared
   output of a response register.

Scan outputs in shift mode
   The layout constraints leave setup to ``scan_out`` unchecked, so the eight
   nets from ``u_part3``'s lockup latches to the west edge were buffered for
   slew only, with about forty BUFx2. In shift mode they missed by 1.7 ns
   (flat timing of the routed top with the shift constraints).

Changes
-------

* Global route: the repair runs in its own hook, in the order limits,
  setup, hold, setup again, with an incremental route after each step
  (``flow/olivine_rm/route_repair.tcl``).
* Floorplan: soft blockages keep the three gaps between partitions free of
  placed cells, and the wait-list macro grid's M5 to M8 stack has the wider
  cut pitch.
* Routed design: before filling, the routes are extracted, the constraints
  are read again, hold and then setup are repaired, and the changed nets are
  routed again (``flow/olivine_rm/route_eco.tcl``). The final report reads
  the constraints again in the same way.
* Layout constraints: ``scan_out`` gets a bound of 800 ps from the latches'
  clock pin after the output delay, about 250 ps inside the shift budget.
* Shift constraints: the tester drives ``clk`` and ``reg_clk`` from one
  clock, so paths between them are timed as one clock, and only the
  register port's own crossings keep their one-cycle bound.

Results
-------

Slow corner setup, worst hold over both corners; the routed run before
top-15 is listed as base.

.. list-table::
   :header-rows: 1

   * - Stage
     - base
     - top-15
   * - clock tree: latency, depth
     - 442 to 657 ps, 10 to 21
     - 429 to 660 ps, 9 to 19
   * - first global route over adjusted capacity
     - 1,612 tracks on 897 edges
     - 287 tracks on 253 edges
   * - global route: setup, hold
     - -122.8 ps, 10.4 ps
     - -60.9 ps (scan outputs), 10.9 ps
   * - detailed route violations
     - 0
     - 0
   * - routed repair: cells changed, nets routed again
     - (none)
     - 2,726, 4,634 (696 hold buffers), 0 violations
   * - final: setup, hold slow, hold fast
     - -32.6, -36.7, -19.3 ps
     - 23.5, 40.8, 14.0 ps
   * - final cell area, cells
     - 9,595.8 um2, 90,987
     - 9,142.6 um2, 86,051

The worst final setup path is the ``scan_out`` bound of the layout
constraints. The worst functional path has 59.5 ps (``cmdb_valid`` to the
clock gate of ``u_cmdb.u_spare``). With the shift constraints the routed
top has 345 ps of setup (``scan_out[1]``), and the paths between ``reg_clk``
and ``clk`` meet by 650 ps and more. On the routed tree the registers' mean
arrivals span 578.6 to 608.0 ps (slow) and 362.5 to 386.4 ps (fast), and
every register on a port path is within 15.6 ps of the mean.
