# Trial: repeaters planned before timing repair (not part of the build)
#
# plan_repeaters gives each long signal net of the top a chain of repeaters
# at a planned spacing. plan_place.tcl calls it before global placement,
# which then places the chain between the net's ends; plan_resize.tcl calls
# it after global placement, with the placer's own repair buffers taken
# out, and puts each repeater at its share of the way from the driver to
# the sinks. The chain's cells and nets are held from the repairs
# (dont-touch). plan_release.tcl gives the cells back after placement's
# limit repair, so that the repair after the clock tree can size them, and
# plan_route_repair.tcl gives the nets back on the global routes.
#
# A net is planned when it has one driver, one to five sinks and no port,
# and its driver lies at least one spacing from its sinks' centre. Its
# sinks must lie within one spacing of each other, since they share the
# chain's last repeater. Runs and figures: runs/olivine_rm_buffer_attempts.rst.

proc plan_pin_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [list [lindex $xy 1] [lindex $xy 2]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plan_repeaters {spacing_um cell_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {$spacing_um * $dbu}]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "no master $cell_name"
  }
  set in_name ""
  set out_name ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { set in_name [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { set out_name [$mterm getName] }
  }
  set nets 0
  set cells 0
  set skipped_spread 0
  set serial 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "OUTPUT"} {
        if {$driver ne ""} { set driver "many" }
        if {$driver eq ""} { set driver $iterm }
      } elseif {$io eq "INPUT"} {
        lappend sinks $iterm
      } else {
        set driver "many"
      }
    }
    if {$driver eq "" || $driver eq "many"} continue
    if {[llength $sinks] < 1 || [llength $sinks] > 5} continue
    lassign [plan_pin_xy $driver] dx dy
    set sx 0.0
    set sy 0.0
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [plan_pin_xy $sink] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set count [expr {int($length / $spacing)}]
    if {$count < 1} continue
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > $spacing} {
      incr skipped_spread
      continue
    }
    # Chain: driver net -> repeater 1 -> ... -> repeater N -> the sinks
    foreach sink $sinks { $sink disconnect }
    set feed $net
    set held [list $net]
    for {set k 1} {$k <= $count} {incr k} {
      incr serial
      set inst [odb::dbInst_create $block $master "plan_rep_$serial"]
      set f [expr {double($k) / ($count + 1)}]
      $inst setLocation [expr {int($dx + $f * ($cx - $dx))}] [expr {int($dy + $f * ($cy - $dy))}]
      $inst setPlacementStatus PLACED
      [$inst findITerm $in_name] connect $feed
      set next [odb::dbNet_create $block "plan_rep_net_$serial"]
      [$inst findITerm $out_name] connect $next
      lappend held $inst
      if {$k < $count} {
        lappend held $next
      }
      set feed $next
      incr cells
    }
    foreach sink $sinks { $sink connect $feed }
    foreach object $held { $object setDoNotTouch 1 }
    incr nets
  }
  puts "planned repeaters: $cells $cell_name cells on $nets nets at $spacing_um um;\
    $skipped_spread nets left whose sinks lie further apart than that"
}

# Give the planned cells (what = cells) or nets (what = nets) back to repair
proc plan_repeaters_release {what} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "plan_rep_*" [$inst getName]]} continue
    if {$what eq "cells"} {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr count
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr count
      }
    }
  }
  puts "planned repeaters: $count $what given back to repair"
}
