# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

source $::env(FLOW_ROOT)/common/pin_spread.tcl

# Order a port's pins: the wake-up first, since it comes from the walkers
# in the west block, then command and response data bit by bit, with the
# command and response fields in the middle of the edge between the
# second and third partition
proc port_order {command response wake} {
  set pins {}
  foreach field {valid thread} {
    lappend pins {*}[bits ${wake}_$field]
  }
  set width [llength [get_ports ${command}_data*]]
  set data {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend data "${command}_data\[$bit\]" "${response}_data\[$bit\]"
  }
  lappend pins {*}[lrange $data 0 [expr {$width - 1}]]
  foreach field {valid ready ring op count thread} {
    lappend pins {*}[bits ${command}_$field]
  }
  foreach field {valid thread status} {
    lappend pins {*}[bits ${response}_$field]
  }
  lappend pins {*}[lrange $data $width end]
  return $pins
}

# Spread port A along the north edge and port B along the south edge
set north [port_order cmda rspa wakea]
set south [port_order cmdb rspb wakeb]
place_spread $north top 1.0 [expr {$die_width - 1.0}] {M5 M7}
place_spread $south bottom 1.0 [expr {$die_width - 1.0}] {M5 M7}

# Place the register port, the TAP, clocks, resets and scan on the west edge
set west [bits $::env(PIN_SIDE_WEST)]
place_spread $west left 2.0 [expr {$die_height - 2.0}] {M4 M6}

check_all_pins_placed
utl::info FLW 912 "placed [llength $north] north, [llength $south] south and [llength $west] west pins"
