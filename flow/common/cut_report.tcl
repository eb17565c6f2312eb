# Track use across vertical cuts

# For each cut {name x y_low y_high} count, on each horizontal routing
# layer, the tracks that cross the line and are free of macro obstructions
# and supply straps, and the nets whose routing guides cross it. Returns
# a dictionary of name to {nets tracks}.
proc report_cuts {cuts} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set lines {}
  foreach {name position y_low y_high} $cuts {
    lappend lines $name [expr {round($position * $dbu)}] \
      [expr {round($y_low * $dbu)}] [expr {round($y_high * $dbu)}]
  }

  # Collect the spans that each layer loses at each line
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach {name x low high} $lines {
      if {[$box xMin] < $x && [$box xMax] > $x} {
        foreach obstruction [$master getObstructions] {
          set layer [$obstruction getTechLayer]
          if {$layer ne "NULL"} {
            dict lappend blocked $name,[$layer getName] [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        foreach {name x low high} $lines {
          if {[$wire xMin] < $x && [$wire xMax] > $x} {
            dict lappend blocked $name,[$layer getName] \
              [list [expr {[$wire yMin] - [$layer getSpacing]}] [expr {[$wire yMax] + [$layer getSpacing]}]]
          }
        }
      }
    }
  }

  # Count nets by their guides
  set demand {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach {name x low high} $lines {
        if {[$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $low && [$box yMin] < $high} {
          dict set demand $name,[[$guide getLayer] getName] [$net getName] 1
        }
      }
    }
  }

  set result {}
  foreach {name x low high} $lines {
    set total_tracks 0
    set total_nets 0
    for {set level $bottom} {$level <= $top} {incr level} {
      set layer [$tech findRoutingLayer $level]
      if {[$layer getDirection] ne "HORIZONTAL"} {
        continue
      }
      set key $name,[$layer getName]
      set spans [expr {[dict exists $blocked $key] ? [lsort -integer -index 0 [dict get $blocked $key]] : {}}]
      set tracks 0
      foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $low || $y > $high} {
          continue
        }
        set free 1
        foreach span $spans {
          if {[lindex $span 0] > $y} {
            break
          }
          if {$y <= [lindex $span 1]} {
            set free 0
            break
          }
        }
        incr tracks $free
      }
      set nets [expr {[dict exists $demand $key] ? [dict size [dict get $demand $key]] : 0}]
      incr total_tracks $tracks
      incr total_nets $nets
      puts [format "cut %s x=%.1f %s: %d nets on %d tracks (%.0f %%)" $name [expr {$x / double($dbu)}] \
        [$layer getName] $nets $tracks [expr {$tracks > 0 ? 100.0 * $nets / $tracks : 0.0}]]
    }
    puts [format "cut %s x=%.1f all: %d nets on %d tracks (%.0f %%)" $name [expr {$x / double($dbu)}] \
      $total_nets $total_tracks [expr {$total_tracks > 0 ? 100.0 * $total_nets / $total_tracks : 0.0}]]
    dict set result $name [list $total_nets $total_tracks]
  }
  return $result
}
