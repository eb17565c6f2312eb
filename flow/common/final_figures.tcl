# Final timing at each corner

# Read the extracted parasitics for each corner by name, so that no
# corner is left on the estimates
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/6_final_hold.rpt

source $::env(FLOW_ROOT)/common/figures.tcl
write_stage_figures final
