# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set bank [[ord::get_db] findMaster fakeram_256x64]
set macro_top [expr {$core_y0 + [$bank getHeight] / double($dbu)}]

source $::env(FLOW_ROOT)/common/pin_spread.tcl

# Order the crossbar pins by lane, command and response bits side by side
set lanes [expr {[llength [get_ports {req_data[*]}]] / 64}]
set lane_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend pins "req_data\[$bit\]" "rsp_data\[$bit\]"
  }
  lappend lane_pins $pins
}
set control {}
foreach name {req_valid req_src req_op req_ring req_count req_thread req_tag req_error req_second req_ready} {
  lappend control {*}[bits $name]
}
lappend control clk
foreach name {rsp_valid rsp_src rsp_thread rsp_tag rsp_status rsp_second
              evt_park_valid evt_park_thread evt_park_prev evt_park_prev_valid
              evt_wake_valid evt_wake_head} {
  lappend control {*}[bits $name]
}

# Place the north edge: western lanes, the command group over the
# register files, eastern lanes
set north {}
set half [expr {$lanes / 2}]
foreach pins [lrange $lane_pins 0 [expr {$half - 1}]] {
  lappend north {*}$pins
}
lappend north {*}$control
foreach pins [lrange $lane_pins $half end] {
  lappend north {*}$pins
}
place_spread $north top 1.0 [expr {$die_width - 1.0}] {M5 M3}

# Place scan and test pins on the side edges, above the macro row
set west [bits $::env(PIN_SIDE_WEST)]
set east [bits $::env(PIN_SIDE_EAST)]
place_spread $west left [expr {$macro_top + 2.0}] [expr {$die_height - 2.0}] {M4}
place_spread $east right [expr {$macro_top + 2.0}] [expr {$die_height - 2.0}] {M4}

check_all_pins_placed
utl::info FLW 912 "placed [llength $north] north, [llength $west] west and [llength $east] east pins"
