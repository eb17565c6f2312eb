Repeaters on the strip
======================

The routed top of the first full pass (top-19) held 88,680 cells, 50,572 of
them buffers, and its long runs along the strip took about 1.5 ps/um against
about 0.4 ps/um for a well repeated M6 wire (Design plan, section Long runs).
Placement's repair prices every signal wire at the platform's mean value of
32.3 ohm/um, which is nearer M2 and M3 than M6 (11.9 ohm/um), so it spaces
its repeaters for the lower layers.

Two trials kept the long nets on the upper layers from placement on, with the
router's per-net layer ranges set in a hook before placement's repair (its
wire estimate and the router both follow them). Both ran in a scratch work
tree on the mesh grid of top-20 and were judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets kept high
     - Buffers from placement's repair
     - Buffers at global route
     - Setup at global route
   * - top-20
     - none
     - 11,780
     - 49,236
     - -127.3 ps
   * - top-21
     - 9,611 nets over 50 um, M4 to M7
     - 8,671
     - 62,444
     - -222.0 ps
   * - top-22
     - 2,035 nets over 150 um, M6 and M7
     - 8,836
     - 55,844
     - -178.6 ps

Placement's repair put in a quarter fewer buffers, as the layer values
predict, but the timing repair after the clock tree and after global route
put in more than it saved, and setup ended 50 to 95 ps worse. The global
route of top-21 used M4 and M6 more (46.8 % and 47.9 % of their tracks,
against 42.3 % and 43.6 %) and had 465 edges over capacity against 289, so
the forced nets took longer detours than the router's own choice. Neither
trial was taken, and the flow keeps the platform's wire values.

The final top (top-24) holds 83,225 cells, 45,933 of them buffers, fewer than
top-19 because the strip is 59 um shorter. Its setup slack in the flow is
+60.0 ps.

Not tried: a wire value for the top's signal nets between M4's and M6's,
buffer cells limited to larger drives on the long runs, or planned repeater
sites. The top's power and its share of the drop were not measured for the
two trials, since neither reached a routed layout.
