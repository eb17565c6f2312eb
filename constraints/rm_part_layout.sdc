# rm_part, layout

# Functional constraints
# The layout times scan_en and test_mode instead of holding them, so that
# scan_en gets its buffer tree and the shift paths get their hold repair.
source [file join [file dirname [info script]] rm_part_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Test controls
# scan_en changes only in shift mode, where clk runs at 10 ns, so its paths
# to the scan flops get the shift period.
set_max_delay 10000 -from [get_ports scan_en]
# test_mode is set before a scan test and held through it, so its paths to
# the clock gates get the shift period.
set_max_delay 10000 -from [get_ports test_mode]
