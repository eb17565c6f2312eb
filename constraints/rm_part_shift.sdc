# rm_part, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Test controls
# scan_en is left free, so that its paths to every scan enable are timed and
# the capture cycle between two shifts is timed at the shift period as well.
# Shift mode: test mode holds every clock gate open.
set_case_analysis 1 [get_ports test_mode]

# Boundary drive and load
# Write the partition's timing views without the driving cells, or the clock
# driver's delay is counted into every arc that the top reads.
set inputs [get_ports -filter "direction == input" {rst req_* bist_run scan_en test_mode scan_in*}]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Boundary budgets
# The functional budgets stand in shift mode too, where the slower clock
# leaves the chain wires between partitions more time.
set_input_delay {*}$core -max 700 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 700 $outputs
set_output_delay {*}$core -min 0 $outputs
