# Pin placement procedures

# Spread pins evenly over a stretch of one edge, cycling through the layers
proc place_spread {ports edge from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]

    # Snap to the layer's nearest track
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$edge in {top bottom}} {
      lassign [$grid getGridPatternX 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
    }
    set track [expr {round(($along * $dbu - $origin) / double($pitch))}]
    set along [expr {($origin + $track * $pitch) / double($dbu)}]
    switch $edge {
      top    {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
      bottom {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      left   {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      right  {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Return the port names that match some patterns, pattern by pattern and
# each in bit order
proc bits {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Stop on any port left without a place
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 911 "ports without a pin place: [lrange $missing 0 20]"
  }
}
