# Route clean-up at the top

source $::env(FLOW_ROOT)/common/route_clean_up.tcl

# Spread the cells around each fault left and route their nets again.
# The shorts that stayed at the top lay on M2 between the pins of
# neighbouring complex cells, which a site of room on each side clears.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
for {set round 1} {$round <= 3} {incr round} {
  set boxes {}
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
  }
  close $file
  if {[llength $boxes] == 0} {
    break
  }

  # Pad the standard cells near the faults
  set padded {}
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bounds [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bounds xMax] >= $x0 && [$bounds xMin] <= $x1 && [$bounds yMax] >= $y0 && [$bounds yMin] <= $y1} {
        lappend padded $inst
        break
      }
    }
  }
  utl::info FLW 998 "round $round: [llength $boxes] faults left, [llength $padded] cells near them get a site of room"
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set names [get_cells [lmap inst $padded {$inst getName}]]
  set_placement_padding -instances $names -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $names -left 0 -right 0

  # Route again the nets of the faults and of every moved cell
  set nets [concat {*}[faults]]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 999 "round $round: [llength $nets] nets routed again"
  detailed_route {*}$::all_args
}
