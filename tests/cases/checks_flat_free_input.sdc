# Functional constraints with a register port input left unconstrained

source constraints/olivine_rm_func.sdc

# Take the input delay off reg_we, which has loads
unset_input_delay -clock reg_clk [get_ports reg_we]
