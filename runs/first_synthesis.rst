First synthesis
===============

Both levels were synthesized from the first complete RTL against the
functional constraints, at the slow corner with RVT and LVT cells, to size the
partition by its lane count. The top was built with ``rm_part`` as a black box
without a timing view, so its paths into and out of the partitions rest on a
default guess at their pins. Counts are standard cells, macros aside. The
4-lane top was built from a copy of the RTL in which the partitions were
instantiated without a parameter and the partition's default was 4 lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 12 12 10 10 16

   * - Level
     - LANES
     - Cells (planned)
     - Registers
     - RVT
     - LVT
     - SLVT
     - WNS at synthesis
   * - ``rm_part``
     - 8
     - 11,984 (24,000)
     - 2,996
     - 11,862
     - 122
     - 0
     - -15 ps
   * - ``rm_part``
     - 4
     - 7,533 (24,000)
     - 1,712
     - 7,416
     - 117
     - 0
     - -
   * - ``olivine_rm``
     - 8
     - 23,155 (16,000)
     - 6,529
     - 23,060
     - 95
     - 0
     - +24 ps
   * - ``olivine_rm``
     - 4
     - 24,163 (16,000)
     - 6,055
     - 24,066
     - 97
     - 0
     - -

The worst slack is that of ideal clocks and wires by fan-out, at the
constraints' own derates. Synthesis itself aimed at a late derate of 10% and,
by its own estimate of the layout, met the clock at both levels with 1 ps to
spare. The partition's worst paths are in the descriptor loop, from the
forward select (``pupd_select``) to the write-back register (``u_adr_desc``).
The top's are in the wait-list walkers and at the partitions' pins.

The partition comes to half its planned size at the largest lane count, and
four lanes shrink it further, so 8 lanes stay the nearest to the plan. The top
is 45% over its plan at 8 lanes and grows at 4, because the two-beat issue
logic outweighs the narrower buses. Four partitions and the top come to about
71,000 cells against the planned 112,000.

Not yet checked: the top with the partition's timing view, and any figure
after placement.
