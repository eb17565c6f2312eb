# Trial: before global placement, plant the planned repeaters
source $::env(FLOW_ROOT)/trials/plan_repeaters.tcl
plan_repeaters $::env(PLAN_REPEATER_SPACING) $::env(PLAN_REPEATER_CELL)
global_connect
