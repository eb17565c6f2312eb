# Shift constraints without hold on the register port's crossings

source constraints/olivine_rm_shift.sdc

# Take hold off the paths from the port's held request and data into clk
set_false_path -hold -from [get_cells {u_reg.request_held* u_reg.write_held* u_reg.address_held* u_reg.wdata_held*}] \
  -to [get_clocks clk]
