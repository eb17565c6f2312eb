# Register port clock balance

# Delay reg_clk at its root by the difference between the insertion of clk
# and of reg_clk at the register port. In the capture cycle of a scan test
# one clock drives both, and without the delay every path from the port's
# reg_clk flops into clk would need hold buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_port_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet u_reg.*/CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 942 "no $clock_name sinks in the register port"
  }
  return [list [expr {$total / $count}] $count]
}

set port [[ord::get_db_block] findBTerm reg_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set units [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double($port_x) / $units + 2.0}] [expr {double($port_y) / $units}]]
set buffer_cell [lindex $::env(CLOCK_TREE_BUFFERS) 0]

for {set step 0} {$step < 60} {incr step} {
  lassign [register_port_arrival clk] core_arrival core_count
  lassign [register_port_arrival reg_clk] port_arrival port_count
  set gap [expr {$core_arrival - $port_arrival}]
  utl::info FLW 943 [format "clk %.1f ps at %d sinks, reg_clk %.1f ps at %d sinks, gap %.1f ps" \
    $core_arrival $core_count $port_arrival $port_count $gap]
  if {$step > 0 && $gap < $last_delay / 2} {
    break
  }
  if {$gap <= 0} {
    break
  }
  set before $port_arrival
  insert_buffer -buffer_cell $buffer_cell -net [get_nets reg_clk] -location $location \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  lassign [register_port_arrival reg_clk] after count
  set last_delay [expr {$after - $before}]
}
if {$gap > $last_delay} {
  utl::warn FLW 944 [format "reg_clk still %.1f ps ahead of clk at the register port" $gap]
}

detailed_placement
