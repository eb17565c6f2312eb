# Functional constraints with an exception on a register that does not exist

source constraints/olivine_rm_func.sdc

# Name a register that the netlist does not have
set_false_path -to [get_pins {u_wait.no_such_register/D}]
