# Reload of a level's abstract and timing view

set cell $::env(RELOAD_CELL)
set lef $::env(RELOAD_LEF)
set lib $::env(RELOAD_LIB)
set faults 0

proc fail {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc finish {} {
  global faults cell lib
  if {$faults} {
    puts "reload of $cell from [file tail $lib]: $faults faults"
    exit 1
  }
  puts "reload of $cell from [file tail $lib]: pass"
  exit 0
}

# Read the kit's technology and the abstract
puts "reading $lef"
if {[catch {read_lef $::env(RELOAD_TECH_LEF)} message]} {
  fail "technology LEF not read: $message"
  finish
}
if {[catch {read_lef $lef} message]} {
  fail "[file tail $lef] not read: $message"
  finish
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  fail "[file tail $lef] holds no macro $cell"
  finish
}
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } else {
    lappend lef_pins [$term getName]
  }
}
set width [expr {[$master getWidth] / double([[ord::get_db] getDbuPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db] getDbuPerMicron])}]
puts [format "abstract %s: %.3f x %.3f um, %d signal pins, supplies %s" $cell $width $height \
  [llength $lef_pins] [lsort $supplies]]
if {![llength $lef_pins]} {
  fail "abstract $cell has no signal pins"
}

# Read the timing view
puts "reading $lib"
if {[catch {read_liberty $lib} message]} {
  fail "[file tail $lib] not read: $message"
  finish
}
set lib_cell [get_lib_cells -quiet */$cell]
if {![llength $lib_cell]} {
  fail "[file tail $lib] holds no cell $cell"
  finish
}
set lib_pins {}
foreach pin [get_lib_pins -quiet -of_objects $lib_cell] {
  lappend lib_pins [get_name $pin]
}
puts "timing view [get_full_name $lib_cell]: [llength $lib_pins] pins"
if {![llength $lib_pins]} {
  fail "timing view of $cell has no pins"
}

# Compare the pins of the two views
set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
if {[llength $only_lef]} {
  fail "[llength $only_lef] pins of the abstract missing in the timing view, such as [lrange $only_lef 0 2]"
}
if {[llength $only_lib]} {
  fail "[llength $only_lib] pins of the timing view missing in the abstract, such as [lrange $only_lib 0 2]"
}

# Place the cell in a wrapper so that the timer builds its arcs
set wrapper [file join $::env(RELOAD_OUT) ${cell}_wrapper.v]
set file [open $wrapper w]
puts $file "module ${cell}_wrapper;\n  $cell u_view ();\nendmodule"
close $file
read_verilog $wrapper
if {[catch {link_design ${cell}_wrapper} message]} {
  fail "wrapper of $cell not linked: $message"
  finish
}

# Count the arcs by role
set edges [get_timing_edges -of_objects [get_cells u_view]]
set roles {}
foreach edge $edges {
  dict incr roles [$edge role]
}
puts "timing arcs: [llength $edges]"
dict for {role count} $roles {
  puts "  $role: $count"
}
if {![llength $edges]} {
  fail "timing view of $cell has no arcs"
}

# Show the arcs into a few pins: checks at inputs, clock to output at
# outputs, at the timer's default slew and load
foreach pin $::env(RELOAD_PINS) {
  if {$pin ni $lib_pins} {
    fail "no pin $pin in the timing view"
    continue
  }
  set sources {}
  foreach edge [get_timing_edges -to u_view/$pin] {
    if {[$edge role] ne "wire"} {
      lappend sources [get_full_name [$edge from_pin]]
    }
  }
  if {![llength $sources]} {
    puts "pin $pin: no arcs"
    continue
  }
  puts "pin $pin:"
  foreach source [lsort -unique $sources] {
    report_edges -from $source -to u_view/$pin
  }
}

finish
