# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the clock port at the root of a net, through buffers, inverters and
# clock gates, with the number of inversions on the way
proc scan_clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set input [lindex $inputs 0]
    } else {
      break
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list [$net getName] $inversions]
}

# Return the net on an output pin, making one for an open pin
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

# Return the one signal input of a single-input cell, or NULL
proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

# Order flops in columns from one side of their box to the other, up one
# column and down the next. A column width of sqrt(2 x height x width /
# flops) gives about the shortest run.
proc scan_sweep {flops locations from_west start_low} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lmap flop $flops {lindex [dict get $locations $flop] 0}]
  set ys [lmap flop $flops {lindex [dict get $locations $flop] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set width [expr {max(1.0, $x_high - $x_low)}]
  set column [expr {min($height, max(1.0, sqrt(2.0 * $height * $width / [llength $flops])))}]
  set keys {}
  foreach flop $flops x $xs y $ys {
    set index [expr {int(($from_west ? $x - $x_low : $x_high - $x) / $column)}]
    set rising [expr {($index % 2 == 0) == $start_low}]
    lappend keys [list $index [expr {$rising ? $y : -$y}] $flop]
  }
  return [lmap key [lsort -index 0 -integer [lsort -index 1 -real $keys]] {lindex $key 2}]
}

# Move a synchronizer's first stage away from the end of a run of flops
proc scan_keep_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $::scan_sync [lindex $flops $index]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $flops
  }
  set flop [lindex $flops $index]
  return [linsert [lreplace $flops $index $index] end $flop]
}

# Place the cells roughly first. The flow skips this step's placement when
# every pin is placed, and the chains follow the cells' locations.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::info FLW 981 "scan: $unplaced cells unplaced, placing them for the chain order"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Collect the scan flops with their location and clock
set locations {}
set domains {}
set clock_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  dict set locations $name [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set clock [[$inst findITerm CLK] getNet]
  dict set clock_nets $name $clock
  lassign [scan_clock_root $clock] root inversions
  set edge [expr {([string match SDFL* [[$inst getMaster] getName]] + $inversions) % 2 ? "fall" : "rise"}]
  dict lappend domains "$root $edge" $name
}
set flop_count [dict size $locations]
if {$flop_count == 0} {
  utl::error FLW 982 "scan: no scan flops to stitch"
}
set domain_of {}
dict for {domain flops} $domains {
  foreach flop $flops {
    dict set domain_of $flop $domain
  }
  utl::info FLW 983 "scan: [llength $flops] flops clocked by $domain"
}

# Find the synchronizers' first stages: the first register of the
# synchronizer wrapper, and any flop whose data comes straight from a flop of
# another clock
set ::scan_sync {}
dict for {flop domain} $domain_of {
  if {[regexp {(^|\.)stage1(\$|$)} $flop]} {
    dict set ::scan_sync $flop 1
    continue
  }
  set net [[[$block findInst $flop] findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    if {[dict exists $domain_of [$source getName]]} {
      if {[dict get $domain_of [$source getName]] ne $domain} {
        dict set ::scan_sync $flop 1
      }
      break
    }
    set input [scan_single_input $source]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
utl::info FLW 984 "scan: [dict size $::scan_sync] synchronizer first stages kept off the chain ends"

# Find the chain ports: scan inputs without a load and tied scan outputs
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {[llength [[$bterm getNet] getITerms]] > 0} {
    continue
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$output eq "NULL"} {
    utl::error FLW 985 "scan: scan_in\[$index\] has no scan_out\[$index\]"
  }
  set in_box [$bterm getBBox]
  set out_box [$output getBBox]
  lappend chains [list $index \
    [expr {double([$in_box xCenter]) / $dbu}] [expr {double([$in_box yCenter]) / $dbu}] \
    [expr {double([$out_box xCenter]) / $dbu}] [expr {double([$out_box yCenter]) / $dbu}]]
}
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  utl::error FLW 986 "scan: [llength $chains] free scan inputs, SCAN_CHAINS is $::env(SCAN_CHAINS)"
}

# Disconnect the tie-offs from the chain outputs. An output on a shared tie
# net only leaves it; buffers and a tie cell that serve the output alone are
# removed.
foreach chain $chains {
  set port [$block findBTerm "scan_out\[[lindex $chain 0]\]"]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      utl::error FLW 987 "scan: [$port getName] is driven by $master, not tied off"
    }
    if {[llength [$net getITerms]] > 1} {
      if {$net eq [$port getNet]} {
        $port disconnect
      }
      break
    }
    set input NULL
    if {[string match BUF* $master]} {
      set input [[scan_single_input $inst] getNet]
    }
    odb::dbInst_destroy $inst
    if {$net ne [$port getNet]} {
      odb::dbNet_destroy $net
    }
    set net $input
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  }
}

# Sort the chains by the height of their pins, so that the lowest chain
# takes the lowest band of flops
set chains [lsort -real -index end [lmap chain $chains {
  linsert $chain end [expr {([lindex $chain 2] + [lindex $chain 4]) / 2}]
}]]
set chain_count [llength $chains]

# Share the flops out evenly
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count)}]
}

# Give each smaller clock domain, in one piece, to the start of the chain
# whose input is nearest. Only a domain larger than a chain is split.
set main_domain ""
dict for {domain flops} $domains {
  if {$main_domain eq "" || [llength $flops] > [llength [dict get $domains $main_domain]]} {
    set main_domain $domain
  }
}
set heads [lrepeat $chain_count {}]
set ::scan_domains $domains
set minor_domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::scan_domains $b]] - [llength [dict get $::scan_domains $a]]}
}}} [lsearch -all -inline -not -exact [dict keys $domains] $main_domain]]
foreach domain $minor_domains {
  set flops [dict get $domains $domain]
  set x_mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [dict get $locations $flop] 0}]] / [llength $flops]}]
  set y_mean [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [dict get $locations $flop] 1}]] / [llength $flops]}]
  set distances {}
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [lindex $chains $k] index in_x in_y
    lappend distances [list $k [expr {hypot($in_x - $x_mean, $in_y - $y_mean)}]]
  }
  foreach pair [lsort -real -index 1 $distances] {
    set k [lindex $pair 0]
    set room [expr {[lindex $lengths $k] - [llength [lindex $heads $k]]}]
    if {$room <= 0 || [llength $flops] == 0} {
      continue
    }
    lassign [lindex $chains $k] index in_x in_y
    set part [lrange $flops 0 [expr {$room - 1}]]
    set flops [lrange $flops $room end]
    set part [scan_sweep $part $locations [expr {$in_x <= $x_mean}] [expr {$in_y <= $y_mean}]]
    lset heads $k [concat [lindex $heads $k] [scan_keep_end $part]]
  }
}

# Cut the main domain into bands by height, one a chain. A chain whose pins
# face each other runs across its band; one with both pins on one side goes
# out along the half nearer its input and comes back along the other.
set main [lsort -real -index 2 [lmap flop [dict get $domains $main_domain] {
  list $flop {*}[dict get $locations $flop]
}]]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_middle [expr {double([$core xCenter]) / $dbu}]
set orders {}
set first 0
foreach chain $chains head $heads length $lengths {
  lassign $chain index in_x in_y out_x out_y
  set count [expr {$length - [llength $head]}]
  set band [lrange $main $first [expr {$first + $count - 1}]]
  incr first $count
  if {$count == 0} {
    dict set orders $index $head
    continue
  }
  set from_west [expr {$in_x <= $core_middle}]
  set low_y [lindex $band 0 2]
  set high_y [lindex $band end 2]
  if {abs($out_x - $in_x) >= $core_width / 2} {
    set start_low [expr {$in_y - $low_y <= $high_y - $in_y}]
    set body [scan_sweep [lmap item $band {lindex $item 0}] $locations $from_west $start_low]
  } else {
    set half [expr {[llength $band] / 2}]
    set low [lmap item [lrange $band 0 [expr {$half - 1}]] {lindex $item 0}]
    set high [lmap item [lrange $band $half end] {lindex $item 0}]
    if {$in_y <= $out_y} {
      set body [concat [scan_sweep $low $locations $from_west 1] [scan_sweep $high $locations [expr {!$from_west}] 0]]
    } else {
      set body [concat [scan_sweep $high $locations $from_west 0] [scan_sweep $low $locations [expr {!$from_west}] 1]]
    }
  }
  dict set orders $index [concat $head [scan_keep_end $body]]
}

# Stitch each chain: SI takes the output net of the flop before, a lockup
# latch is put in wherever the clock changes, and with SCAN_END_LOCKUP the
# chain ends in one too. A latch is clocked with the flop before it and open
# while that flop holds, so the next flop's sample stays for half a cycle.
set end_lockup [expr {[info exists ::env(SCAN_END_LOCKUP)] && $::env(SCAN_END_LOCKUP)}]
set latch_count 0
set pass_count 0

proc scan_lockup {block name input clock domain near} {
  set cell [expr {[string match "* fall" $domain] ? "DHLx1_ASAP7_75t_R" : "DLLx1_ASAP7_75t_R"}]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $latch setLocation {*}[$near getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

dict for {index flops} $orders {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous ""
  set passes 0
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$previous ne "" && [dict get $domain_of $flop] ne [dict get $domain_of $previous]} {
      set net [scan_lockup $block "scan_lockup_${index}_[incr passes]" $net \
        [dict get $clock_nets $previous] [dict get $domain_of $previous] [$block findInst $previous]]
      incr latch_count
      incr pass_count
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [scan_output_net $inst QN]
    set previous $flop
  }

  # Hand the last net to the output port
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$end_lockup} {
    set net [scan_lockup $block "scan_lockup_${index}_end" $net \
      [dict get $clock_nets $previous] [dict get $domain_of $previous] [$block findInst $previous]]
    incr latch_count
  }
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    if {[llength [$port_net getITerms]] > 0} {
      utl::error FLW 988 "scan: [$port getName] still has a driver"
    }
    $port disconnect
    odb::dbNet_destroy $port_net
  }
  $port connect $net
  if {[llength [$net getBTerms]] == 1} {
    $net rename [$port getName]
  }
  utl::info FLW 989 "scan: chain $index scan_in\[$index\] to scan_out\[$index\], [llength $flops] flops, $passes clock changes"
}

# Connect the latches to the supplies
global_connect

utl::info FLW 990 [format "scan: %d chains, %d to %d flops, %d lockup latches (%d at clock changes)" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latch_count $pass_count]
