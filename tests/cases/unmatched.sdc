# Constraints whose queries match nothing in rm_part, for the placed checks
create_clock -name clk -period 1250 [get_ports clk]
set_false_path -from [get_ports no_such_port]
set_max_delay 100 -to [get_pins no_such_cell/D]
