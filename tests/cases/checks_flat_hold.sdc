# Functional constraints with a hold margin that no path meets

source constraints/olivine_rm_func.sdc

# Ask every clk path for half a cycle of hold
set_clock_uncertainty -hold 625 [get_clocks clk]
