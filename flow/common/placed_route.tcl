# Placed timing and first global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_ROOT)/common/cut_report.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report timing at the slow corner with placement wires
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_7_placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_7_placed_hold.rpt
set placed_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set placed_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set placed_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "placed: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $placed_wns $placed_tns $placed_hold]

# Count cells and area
set std_area 0.0
set macro_area 0.0
set counts {cells 0 flops 0 scan_flops 0 buffers 0 taps 0 clock_gates 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set std_area [expr {$std_area + $area}]
  dict incr counts cells
  switch -glob $name {
    SDF*     {dict incr counts flops; dict incr counts scan_flops}
    DFF*     {dict incr counts flops}
    BUF*     {dict incr counts buffers}
    TAPCELL* {dict incr counts taps}
    ICG*     {dict incr counts clock_gates}
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * $std_area / ($core_area - $macro_area)}]
puts [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f %%" \
  $std_area $macro_area $core_area $utilization]
puts "cells: $counts"

# Route globally on the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
pin_access
global_route -allow_congestion -verbose \
  -congestion_report_file $reports/3_7_congestion.rpt
write_guides $::env(RESULTS_DIR)/3_7_placed_route.guide

# Read the planned cuts
set cut_figures [report_cuts $::env(CUT_LINES)]

# Report timing again with the routes
estimate_parasitics -global_routing
set routed_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "global route: setup wns %.1f ps, tns %.1f ps" $routed_wns [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $reports/3_7_routed_setup.rpt

# Write the figures for the run table
set figures [open $reports/3_7_figures.txt w]
puts $figures "placed_wns_ps [format %.1f $placed_wns]"
puts $figures "placed_tns_ps [format %.1f $placed_tns]"
puts $figures "placed_hold_ps [format %.1f $placed_hold]"
puts $figures "grt_wns_ps [format %.1f $routed_wns]"
puts $figures "cell_area_um2 [format %.1f $std_area]"
puts $figures "utilization_pct [format %.2f $utilization]"
dict for {key value} $counts {
  puts $figures "$key $value"
}
dict for {name figure} $cut_figures {
  puts $figures "cut_${name}_nets [lindex $figure 0]"
  puts $figures "cut_${name}_tracks [lindex $figure 1]"
}
close $figures

orfs_write_db $::env(RESULTS_DIR)/3_7_placed_route.odb
