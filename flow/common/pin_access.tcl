# Register file pin access

# Return the x, at or left of the given one, at which an unmirrored register
# file keeps every M5 track off its pins. Its M4 obstruction stops 0.1 um
# short of the pin edge, and where an M5 track crossed the pins the router
# dropped vias into that gap, against the supply pins (326 faults in the
# partition, 308 at the top). The macro moves by whole M3 pitches.
proc regfile_pin_x {x} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin count step
  set m3_step [lindex [[$block findTrackGrid [$tech findLayer M3]] getGridPatternX 0] 2]
  set pin_width [expr {round(0.024 * $dbu)}]
  set low [expr {round($x * $dbu)}]
  while {1} {
    set track [expr {$origin + int(ceil(($low - $origin) / double($step))) * $step}]
    if {$track > $low + $pin_width} {
      return [expr {$low / double($dbu)}]
    }
    incr low -$m3_step
  }
}
