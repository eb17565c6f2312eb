# Top repairs on global routes

# Route the changed nets again and time the new routes
proc route_again {name} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

# Report the routed design before repair
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair slew and load limits
repair_design -verbose
route_again post_repair_design

# Repair setup, keeping the buffers in place
# The changed nets are routed again round crowded gcells, which costs
# setup slack that the repair does not see, so it aims past zero. Removed
# buffers change the most routes, so none is removed.
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffer_removal -verbose
route_again post_repair_setup

# Repair hold
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
route_again post_repair_hold

# Repair the setup that the hold buffers took
repair_timing -setup -skip_buffer_removal -verbose
route_again post_repair_last

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
source $::env(FLOW_ROOT)/common/route_figures.tcl
