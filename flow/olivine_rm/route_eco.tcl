# Top timing repair on the routed design

set block [ord::get_db_block]

# Clear the router's last shorts first, since extraction refuses them
source $::env(FLOW_ROOT)/olivine_rm/route_shorts.tcl

# Time the extracted routes
# The constraints are read again so that the port budgets count from the
# mean clock arrival of the routed tree, as at sign-off, and the routes
# are read again after them, since a later set_load is timed wrongly until
# then.
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {stage} {
  foreach scene [sta::scenes] {
    utl::info FLW 975 [format "%s %s: setup %.1f ps (%.1f total), hold %.1f ps (%.1f total)" $stage [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

define_process_corner -ext_model_index 0 X
eco_extract 5_3_eco_before
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_3_eco_before.spef
}
eco_report before

# Note each cell's master and place
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew and capacitance 2 % inside their limits, since sign-off's
# extraction reads some long wires up to 1 % slower than this one
repair_design -slew_margin 2 -cap_margin 2 -verbose

# Repair hold, then the setup that it took
# Both aim past zero, since the new wires are estimated until the next
# extraction.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_size_down -verbose

# Find the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed $name 1
  }
}
utl::info FLW 976 "eco: [dict size $changed] cells new, resized or moved"
if {[dict size $changed] == 0} {
  return
}

# Legalize the changed cells around the others
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the nets of the changed cells again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
utl::info FLW 977 "eco: [dict size $nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1

# Time the result
eco_extract 5_3_eco_after
eco_report after
