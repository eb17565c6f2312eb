Partition channels
==================

The partition was placed from the first synthesis (12,154 cells, 2,996
registers) in the planned 201.5 by 62.1 um outline, with the ten macros in
one row along the south edge and their pin edges facing five channels of
9.99 um. Each run went on to a first global route at the slow corner, with
placement wires and ideal clocks. The cut figures count the nets whose route
guides cross a vertical line through bank 3 (x = 79 um), against the tracks
of M2, M4 and M6 there that no macro or strap takes.

In the first run the bank channels stayed empty. The macro placer, which the
flow runs after the script has fixed the row, soft-blocks every notch between
fixed macros, and the blockages filled the channels::

    - PLACEMENT + SOFT + COMPONENT u_banks.g_bank\[0\].u_bank.u_macro RECT ( 18260 540 ) ( 22255 43576 ) ;

All logic then sat in the 20 um band above the banks, a third of the die
went over the router's capacity, and the slack at global route fell to
-352 ps. A hook after macro placement now removes those blockages.

With the channels open the placer filled only the channels nearest the
middle. Each bank's lane select and test mux (the cone in front of its
inputs, about 330 cells) is now held in a region in the channel at its pin
edge, and shared logic stays free. The ports are buffered with RVT
buffers in the same step, since the flow's default is the smallest strong
buffer, which is SLVT.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - WNS at global route
     - Overflow (tracks)
     - Die over capacity
     - Cut through bank 3
   * - part-1
     - macro placer's blockages
     - +55.7 ps
     - -352.3 ps
     - 13,586
     - 32.2 %
     - 1,479 on 1,774 (83 %)
   * - part-2
     - channels opened
     - +68.8 ps
     - -83.2 ps
     - 9,688
     - 20.4 %
     - 1,444 on 1,774 (81 %)
   * - part-7
     - bank cones in channel regions
     - +65.9 ps
     - -166.6 ps
     - 4,630
     - 13.5 %
     - 1,373 on 1,774 (77 %)
   * - part-9
     - RVT port buffers
     - +116.3 ps
     - -29.3 ps
     - 4,246
     - 11.4 %
     - 1,327 on 1,774 (75 %)
   * - part-10
     - lane code taken out of the region script
     - +103.0 ps
     - -104.5 ps
     - 4,287
     - 10.8 %
     - 1,322 on 1,774 (75 %)

Part-10 is the flow as kept; a rebuild from an empty work folder gave the
same figures. In part-9 the cut through bank 3 carries 349 nets on 419 M4 tracks (83 %),
354 on 451 M2 tracks (78 %) and 624 on 904 M6 tracks (69 %). The cut at the
exact middle runs through the register-file channel, where M2 and M4 are
free down to the core edge, and carries 1,927 nets on 3,580 tracks (54 %).
The overflow is against the router's capacity after its 25 % layer
adjustment; every overfull gcell edge still has free tracks. No detailed
route was run, so whether 83 % of M4 across the banks routes is open.

The worst path at global route in part-7 runs from ``padr_block`` through
the row arithmetic (a chain of six OR2 and a full adder, 540 ps) to the
address pins of bank 6, which then has to cross half the row. It is within
the placed target, but it is the first path that the longer wires hurt.
