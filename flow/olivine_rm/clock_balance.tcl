# Register port clock balance

# Delay reg_clk at its root until the register port's reg_clk flops are
# clocked ahead of the mean arrival of clk over the top's registers.
# In the capture cycle of a scan test one clock drives both, and without
# the delay every path from those flops into clk would need about 500 ps
# of hold buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set core_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend core_pins $pin
  }
}
set port_pins {}
foreach pin [get_pins -quiet u_reg.*/CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "reg_clk"} {
    lappend port_pins $pin
  }
}
if {![llength $core_pins] || ![llength $port_pins]} {
  utl::error FLW 942 "[llength $core_pins] clk registers and [llength $port_pins] reg_clk flops in the register port"
}

set port [[ord::get_db_block] findBTerm reg_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set units [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double($port_x) / $units + 2.0}] [expr {double($port_y) / $units}]]
set buffer_cell [lindex $::env(CLOCK_TREE_BUFFERS) 0]

# Stop 140 ps short of clk, so that the chain that starts at the register
# port's reset synchronizer holds against scan_in's budget without hold
# buffers, since its functional bound leaves that path about 160 ps
set lead 140.0
set core_arrival [mean_arrival $core_pins]
for {set step 0} {$step < 60} {incr step} {
  set port_arrival [mean_arrival $port_pins]
  set gap [expr {$core_arrival - $port_arrival}]
  utl::info FLW 943 [format "clk %.1f ps at %d registers, reg_clk %.1f ps at %d register port flops, gap %.1f ps" \
    $core_arrival [llength $core_pins] $port_arrival [llength $port_pins] $gap]
  if {$gap <= $lead || ($step > 0 && $gap - $lead < $last_delay / 2)} {
    break
  }
  insert_buffer -buffer_cell $buffer_cell -net [get_nets reg_clk] -location $location \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  set last_delay [expr {[mean_arrival $port_pins] - $port_arrival}]
}
if {$gap - $lead > $last_delay} {
  utl::warn FLW 944 [format "reg_clk still %.1f ps ahead of clk at the register port" $gap]
}

detailed_placement
