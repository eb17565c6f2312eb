# olivine_rm, layout

# Functional constraints
# The layout times scan_en and test mode instead of holding them, so that
# scan_en gets its buffer tree and the shift paths get their hold repair.
source [file join [file dirname [info script]] olivine_rm_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_tap.select_scan*/QN}]

# Test controls
# scan_en changes only in shift mode, where the tester takes 4 ns of the
# 10 ns cycle, so its paths to the scan flops and partitions are bounded at
# the 5,960 ps that remain. The functional 450 ps input delay counts too, so
# the bound is that much tighter.
set_max_delay 5960 -from [get_ports scan_en]
# Test mode is set through the TAP before a scan test and held through it,
# so its paths to the clock gates and partitions get the shift period. They
# start in tck, and the crossing's hold exception stays in force.
set_max_delay -ignore_clock_latency 10000 -from [get_cells {u_tap.select_scan*}]

# Scan outputs
# The functional constraints leave setup to scan_out unchecked. In shift
# mode the chains that end in the partitions' lockup latches, open while clk
# is low, have the half cycle after the falling edge less the tester's 4 ns
# to cross the strip to the west edge. The bound counts from the latches'
# clock pin and leaves 800 ps after the 450 ps output delay, about 250 ps
# inside that budget, so that repair buffers these wires for speed and not
# only for slew.
unset_path_exceptions -setup -to [get_ports scan_out*]
set_max_delay -ignore_clock_latency 1250 -to [get_ports scan_out*]

# Register port crossings
# In the capture cycle of a scan test clk and reg_clk are one clock, so the
# paths between them get their hold repair. Their setup keeps the functional
# bound.
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
