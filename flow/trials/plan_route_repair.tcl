# Trial: on global routes, give the planned repeaters' nets back to repair,
# then repair as the top does
source $::env(FLOW_ROOT)/trials/plan_repeaters.tcl
plan_repeaters_release nets
source $::env(FLOW_ROOT)/olivine_rm/route_repair.tcl
