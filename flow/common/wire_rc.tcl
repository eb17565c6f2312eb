# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5. The platform's clock value of 51 ohm/um is
# that of the lowest layers, and the tree is routed higher.
set_wire_rc -clock -layer M5
