Partition lane regions
======================

To keep each lane's data pipeline under its pins, the registers of the five
lane stages (``g_pin_data`` to ``g_out_data``) and the get select of each
lane were put into a region under the lane's stretch of the north edge,
beside the channel regions of the banks. Three runs tried it, each from the
same placement settings as part-7.

Regions in this placer are fences: cells outside a region's group are kept
out of it. In part-4 the flow's port buffers, which are made after the
regions, were therefore squeezed into the middle of the band, and every
crossbar pin was wired there and back. In part-5 the port buffers joined
their lane, but the inverters between the pipeline stages are shared by no
one cone and still went to the middle. In part-6 every lane owned the cones
in front of all its registers and the inverters behind them; the cut
through bank 3 came down to 1,675 nets, but the band held less free room for
the control logic, and both the cut and the slack were worse than with the
channel regions alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane regions
     - Placed WNS
     - WNS at global route
     - Die over capacity
     - Cut through bank 3
   * - part-4
     - registers and get select
     - +35.7 ps
     - -213.6 ps
     - 75.0 %
     - 3,480 on 1,774
   * - part-5
     - with port buffers
     - +5.5 ps
     - -667.5 ps
     - 66.7 %
     - 3,070 on 1,774
   * - part-6
     - with every lane cone
     - -40.1 ps
     - -204.0 ps
     - 55.2 %
     - 1,675 on 1,774
   * - part-7
     - none (channels only)
     - +65.9 ps
     - -166.6 ps
     - 13.5 %
     - 1,373 on 1,774

The lane regions were taken out of ``regions.tcl`` again. The overflow of
part-4 to part-6 was not recorded.
