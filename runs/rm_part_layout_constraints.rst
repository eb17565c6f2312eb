Partition layout constraints
============================

Until now the layout of the partition read its functional constraints with
the case analysis taken out, so ``scan_en`` and ``test_mode`` were timed as
functional inputs: 700 ps of outside delay in a 1.25 ns cycle, into every
scan enable and every clock gate's test enable. Neither signal changes in
functional use. ``scan_en`` changes only in shift mode, where ``clk`` runs at
10 ns, and test mode is set before a scan test and held through it.

The layout now reads ``constraints/rm_part_layout.sdc``. It sources the
functional file, takes back the two case analyses, and bounds both inputs by
the shift period with ``set_max_delay 10000``. Synthesis writes the copy that
the flow reads, with the functional file written in. The written constraints
of the placed database carry the bound::

    set_max_delay\
        -from [list [get_ports {scan_en}]\
               [get_ports {test_mode}]] 10000.0000

The netlist is the same as in part-10, and so are the settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - Placed WNS
     - WNS at global route
     - Overflow (tracks)
     - Die over capacity
     - Cut through bank 3
     - Cells
   * - part-10
     - functional, case analysis taken out
     - +103.0 ps
     - -104.5 ps
     - 4,287
     - 10.8 %
     - 1,322 on 1,774
     - 17,555
   * - part-11
     - layout file, test inputs bounded
     - +180.5 ps
     - +30.6 ps
     - 4,250
     - 10.7 %
     - 1,368 on 1,774
     - 17,645

Hold at placement is +20.1 ps in both, with ideal clocks. The views that the
top reads (abstract, slow and fast timing) were written again from part-11.
The fast view and the hold of the shift paths were not checked further.
