# Top final timing

# Read the constraints again, so that the port budgets count from the
# routed tree as at sign-off, then the extracted routes once more for the
# loads that the constraints set
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/common/final_figures.tcl
