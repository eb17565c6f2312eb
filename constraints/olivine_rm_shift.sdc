# olivine_rm, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The wait-list macros' views are typical only, so their delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Test controls
# scan_en is left free, so that its paths to every scan enable are timed
# against the tester's budget, and the capture cycle between two shifts is
# timed at the shift period as well.
# Shift mode: the TAP holds SCAN, so test mode holds every clock gate open.
# The flag's flop has only an inverted output, which therefore reads 0.
set_case_analysis 0 [get_pins {u_tap.select_scan*/QN}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk tck}]
set inputs [get_ports -filter "direction == input" {cmda_* cmdb_* scan_en scan_in* rst_n reg_req reg_we reg_addr* reg_wdata* reg_rst_n tms tdi trst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Core ports
set core [at_mean_arrival clk]
set command_inputs [get_ports -filter "direction == input" {cmda_* cmdb_*}]
set command_outputs [get_ports {cmda_ready cmdb_ready rspa_* rspb_*}]
set_input_delay {*}$core -max 450 $command_inputs
set_input_delay {*}$core -min 0 $command_inputs
set_output_delay {*}$core -max 450 $command_outputs
set_output_delay {*}$core -min 0 $command_outputs
set_output_delay {*}$core -max 600 [get_ports {wakea_* wakeb_*}]
set_output_delay {*}$core -min 0 [get_ports {wakea_* wakeb_*}]

# Scan ports
# The tester shifts at 100 MHz and gets the same 4 ns as at the register port.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# TAP
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
# TDO changes on the falling edge of tck, so its 10 ns budget counts from that
# edge. Against the rising edge it would leave no time inside the block.
set_output_delay {*}$test -clock_fall -max 10000 [get_ports tdo]
# The hold budget of TDO counts from the same falling edge.
set_output_delay {*}$test -clock_fall -min 0 [get_ports tdo]

# Resets
# rst_n is asynchronous and its first load is a two-flop synchronizer, so it
# is bounded by one core cycle and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# rst_n has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and its first load is a synchronizer in reg_clk,
# so it is bounded by one core cycle and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports reg_rst_n]
# reg_rst_n has no clock to hold against.
set_false_path -hold -from [get_ports reg_rst_n]
# trst_n is asynchronous and resets the TAP, so it is bounded by one core
# cycle and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports trst_n]
# trst_n has no clock to hold against.
set_false_path -hold -from [get_ports trst_n]

# Register port crossings
# The tester drives clk and reg_clk from one 10 ns clock in phase, so every
# path between them, the register port's own crossings included, is timed
# as a single-cycle path with setup and hold, as the capture cycle needs.

# TAP crossings
# The MBIST start level crosses into clk through a two-flop synchronizer,
# bounded by one core cycle and without a hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks tck] -to [get_clocks clk]
# The start level has no common clock edge with clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST done and fail cross into tck through two-flop synchronizers, bounded by
# one core cycle and without a hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks tck]
# Done and fail have no common clock edge with tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
