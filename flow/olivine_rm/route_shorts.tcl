# Shorts left by the router

# Return the fault boxes and the signal nets of each fault in the router's
# report
proc short_faults {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set nets {}
  foreach line [split [read $file] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend faults [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] $nets]
      set nets {}
    }
  }
  close $file
  return $faults
}

# Move the cells of each short's nets near it two sites apart from their
# neighbours, and route what moved again. A short that the router's own
# rounds leave lies between the pins of dense complex cells in the west
# block, which only more room clears.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
for {set round 1} {$round <= 3} {incr round} {
  set faults [short_faults]
  if {[llength $faults] == 0} {
    break
  }
  set padded {}
  set rerouted {}
  foreach fault $faults {
    lassign $fault box nets
    lassign $box x0 y0 x1 y1
    foreach net $nets {
      lappend rerouted $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set bounds [$inst getBBox]
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
            && [$bounds xMax] >= $x0 - $margin && [$bounds xMin] <= $x1 + $margin
            && [$bounds yMax] >= $y0 - $margin && [$bounds yMin] <= $y1 + $margin} {
          lappend padded [$inst getName]
        }
      }
    }
  }
  set padded [lsort -unique $padded]

  # Size up a cell on which the nets of a short meet, since a larger drive
  # of a complex gate has its pins further apart
  set sized 0
  foreach fault $faults {
    lassign $fault box nets
    set shared {}
    foreach net $nets {
      foreach inst [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]] {
        dict incr shared [$inst getName]
      }
    }
    dict for {name count} $shared {
      if {$count < [llength $nets] || $count < 2} {
        continue
      }
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*)x(\d+)(_ASAP7_75t_\w+)$} $master -> function drive flavor]} {
        set bigger [[ord::get_db] findMaster ${function}x[expr {$drive + 1}]${flavor}]
        if {$bigger ne "NULL"} {
          utl::info FLW 984 "$name: $master to [$bigger getName]"
          $inst swapMaster $bigger
          lappend padded $name
          incr sized
        }
      }
    }
  }
  utl::info FLW 981 "shorts round $round: [llength $faults] left, [llength $padded] cells of their nets get two sites of room"

  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  if {[llength $padded] > 0} {
    set cells [get_cells $padded]
    set_placement_padding -instances $cells -left 2 -right 2
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $padded || ([dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation])} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend rerouted $net
        }
      }
    }
  }
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 982 "shorts round $round: [llength $rerouted] nets routed again"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
if {[llength [short_faults]] > 0} {
  utl::error FLW 983 "[llength [short_faults]] router faults left after three rounds"
}
