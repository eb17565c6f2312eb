# Partition macro row

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set site_width 0.054

# Find the macros by master and order them by name
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend regfiles [list [$inst getName] $inst]
  }
}
set banks [lmap item [lsort -dictionary -index 0 $banks] {lindex $item 1}]
set regfiles [lmap item [lsort -dictionary -index 0 $regfiles] {lindex $item 1}]
if {[llength $banks] != 8 || [llength $regfiles] != 2} {
  utl::error FLW 901 "expected 8 fakeram_256x64 and 2 fakeregfile_128x64, found [llength $banks] and [llength $regfiles]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set regfile_width [expr {[[[lindex $regfiles 0] getMaster] getWidth] / double($dbu)}]

# Share the rest of the core width among the five pin channels, in whole sites
set channel [expr {($core_width - 8 * $bank_width - 2 * $regfile_width) / 5.0}]
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel > 10.0 || $channel < 6.0} {
  utl::error FLW 902 "pin channel of [format %.3f $channel] um is outside 6 to 10 um"
}
utl::info FLW 903 "pin channels [format %.3f $channel] um"

# Place each pair with its pin edges facing the channel between them.
# The macros have their pins on the left edge, so the left one is mirrored.
# The unmirrored register file keeps the M5 tracks off its pins.
source $::env(FLOW_ROOT)/common/pin_access.tcl
set pairs [list \
  [lrange $banks 0 1] [lrange $banks 2 3] $regfiles [lrange $banks 4 5] [lrange $banks 6 7]]
set x $core_x0
foreach pair $pairs {
  lassign $pair left right
  set width [expr {[[$left getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name [$left getName] -location [list $x $core_y0] -orientation MY
  set x [expr {$x + $width + $channel}]
  set right_x $x
  if {[[$right getMaster] getName] eq "fakeregfile_128x64"} {
    set right_x [regfile_pin_x $x]
  }
  place_macro -macro_name [$right getName] -location [list $right_x $core_y0] -orientation R0
  set x [expr {$x + $width}]
}

# Lock the row so the macro placer leaves it alone
foreach inst [concat $banks $regfiles] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 904 "[$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
