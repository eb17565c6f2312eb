# Checks of a placed level: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# Read the constraints again, counting object queries that match nothing
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::placed_checks_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::placed_checks_COMMAND {*}$args]
    if {[llength $result] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::placed_checks_$command ::$command
}
foreach query $empty_queries {
  puts "      no match: $query"
}
verdict [expr {[llength $empty_queries] == 0}] \
  "[llength $empty_queries] constraint queries of $::env(CHECK_SDC) match nothing"

# Find unconstrained endpoints, unclocked registers and loops
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
# Leave out the fast corner's notes on XOR and XNOR arcs that its library
# lacks (STA-1122), which say nothing of the constraints
set setup_lines [lsearch -all -inline -not [split [string trim $setup_text] "\n"] {*STA-1122*}]
set setup_text [join $setup_lines "\n"]
foreach line [lrange $setup_lines 0 9] {
  puts "      $line"
}
verdict [expr {[string trim $setup_text] eq ""}] "timing setup: [llength [lsearch -all $setup_lines {Warning*}]] warnings"

# Check every macro: fixed, inside the core, clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                 && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {[$inst getPlacementStatus] ne "FIRM" || !$inside} {
    puts "      macro [$inst getName]: [$inst getPlacementStatus], inside core $inside"
    incr bad_macros
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] \
        && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      puts "      macro [$inst getName] overlaps [$other getName]"
      incr bad_macros
    }
  }
}
verdict [expr {$bad_macros == 0}] "[llength $macros] macros, $bad_macros placement faults"

# Check that every supply pin has a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] == "NULL"} {
      if {$open_supplies < 5} {
        puts "      open supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
verdict [expr {$open_supplies == 0}] "$open_supplies unconnected supply pins"

puts "placed checks: $failures failed"
exit
