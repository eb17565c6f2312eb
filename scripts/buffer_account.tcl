# Cells and nets of a stage database

set stage [file rootname [file tail $::env(ACCOUNT_ODB)]]
set nets_wanted [expr {[info exists ::env(ACCOUNT_NETS)] && $::env(ACCOUNT_NETS)}]
set wires [expr {[info exists ::env(ACCOUNT_WIRES)] ? $::env(ACCOUNT_WIRES) : "none"}]
if {$wires ni {none routed guides}} {
  puts "FAIL  ACCOUNT_WIRES is $wires, not none, routed or guides"
  exit 1
}
if {![file exists $::env(ACCOUNT_ODB)]} {
  puts "FAIL  missing stage database $::env(ACCOUNT_ODB)"
  exit 1
}

puts "reading $stage"
read_db $::env(ACCOUNT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dump [open $::env(ACCOUNT_DUMP).part w]
puts $dump [join [list stage $stage $dbu $wires [file normalize $::env(ACCOUNT_ODB)]] \t]

# Masters in use, with their signal pins
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $masters [$master getName]]} {
    continue
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  dict set masters [$master getName] 1
  puts $dump [join [list master [$master getName] [$master getType] $inputs $outputs] \t]
}

# Cells, with a mark on those that drive a clock net, and their place
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set place {- - - -}
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    set place [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.2f [expr {double($value) / $dbu}]
    }]
  }
  puts $dump [join [list cell [$inst getName] [[$inst getMaster] getName] $clock {*}$place] \t]
  incr cells
}
puts "$stage: $cells cells, $fillers fillers"

# Return a net's length by layer in um, from its routed shapes. A segment's
# rectangle is longer than its centre line by the wire width, so the
# shorter side is taken off the longer.
proc routed_length {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return $lengths
}

# Return a net's length by layer in um, from its global route guides. A
# guide spans whole gcells, so a run is counted from the first gcell's
# centre to the last one's.
proc guide_length {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set dx [$box dx]
    set dy [$box dy]
    dict incr lengths [[$guide getLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return $lengths
}

# Return the half perimeter of a net's pins
proc pin_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Nets with their drivers and loads, and their length by layer
set nets 0
set measured 0
set spread 0
if {$nets_wanted} {
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set line [list net [$net getName] $type]
    foreach iterm [$net getITerms] {
      set side [expr {[$iterm isOutputSignal] ? ">" : "<"}]
      lappend line "$side[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      set side [expr {[$bterm getIoType] eq "INPUT" ? ">" : "<"}]
      lappend line "$side@[$bterm getName]"
    }
    puts $dump [join $line \t]
    incr nets

    switch $wires {
      routed {set lengths [routed_length $net]}
      guides {set lengths [guide_length $net]}
      default {set lengths {}}
    }
    if {$wires ne "none" && [dict size $lengths] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set lengths [list pins [pin_spread $net]]
      incr spread
    } elseif {[dict size $lengths] > 0} {
      incr measured
    }
    if {[dict size $lengths] > 0} {
      set line [list length [$net getName]]
      dict for {layer length} $lengths {
        lappend line "$layer=[format %.3f [expr {double($length) / $dbu}]]"
      }
      puts $dump [join $line \t]
    }
  }
  puts "$stage: $nets signal nets, $measured measured by $wires, $spread by their pins"
}

# Close with the counts, so that a cut dump is found
puts $dump [join [list end $cells $nets $measured $spread $fillers] \t]
close $dump
file rename -force $::env(ACCOUNT_DUMP).part $::env(ACCOUNT_DUMP)
puts "wrote $::env(ACCOUNT_DUMP)"
