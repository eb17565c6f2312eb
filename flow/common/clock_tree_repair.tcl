# Clock tree follow-up

# Hang each memory clock pin on the leaf of the register tree nearest to
# it, so that the memory is clocked with the registers around it. A leaf
# is a net of the tree, below its source net through buffers only, that
# reaches flops.
set block [ord::get_db_block]
foreach {iterm source} $::macro_clock_pins {
  set leaves {}
  set nets [list [$block findNet $source]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set name [[[$load getInst] getMaster] getName]
      if {[string match BUF* $name]} {
        lappend nets [[[$load getInst] findITerm Y] getNet]
      } elseif {[string match DFF* $name] || [string match SDF* $name]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 992 "no register tree below $source for [[$iterm getInst] getName]"
  }

  # Pick the leaf whose driver stands nearest the pin
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 993 [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Balance the level's own clock roots, where it has any
set balance $::env(FLOW_ROOT)/$::env(DESIGN_NAME)/clock_balance.tcl
if {[file exists $balance]} {
  source $balance
}

# Read the constraints again, now that port budgets can count from the
# mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_ROOT)/common/figures.tcl
write_stage_figures cts
