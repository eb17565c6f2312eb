# Power estimate of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(POWER_STAGE)
load_design $stage.odb $stage.sdc

# Take the wires from the global routes where the stage has them
if {[file exists $::env(RESULTS_DIR)/route.guide] && ![string match {[1-4]_*} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Set the same activity for every layout, so that stages compare
set_power_activity -input -activity 0.1
set_power_activity -input_port clk -activity 2
foreach corner {slow fast} {
  puts "power of $stage at the $corner corner"
  report_power -corner $corner -digits 3
}
