# Trial: before placement's limit repair, buffer the output ports, take out
# the repair buffers of timing-driven placement, and plant the repeaters
# at fixed places along each long net
source $::env(FLOW_ROOT)/common/output_buffers.tcl
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "rebuffer*" [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  utl::error FLW 995 "no placement repair buffers to take out"
}
utl::info FLW 996 "taking out [llength $names] placement repair buffers"
remove_buffers {*}$names
source $::env(FLOW_ROOT)/trials/plan_repeaters.tcl
plan_repeaters $::env(PLAN_REPEATER_SPACING) $::env(PLAN_REPEATER_CELL)
global_connect
