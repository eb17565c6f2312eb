# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Place the partitions in a row above the south band, all in R0
set part_width [expr {[[[ord::get_db] findMaster rm_part] getWidth] / double($dbu)}]
set x [expr {$die_x0 + $::env(TOP_WEST_BLOCK)}]
foreach name {u_part0 u_part1 u_part2 u_part3} {
  place_macro -macro_name $name -location [list $x [expr {$die_y0 + $::env(TOP_SOUTH_BAND)}]] -orientation R0
  set x [expr {$x + $part_width + $::env(TOP_PARTITION_GAP)}]
}

# Place the wait-list macros at the east side of the west block, half A
# near the north edge and half B near the south edge, pins facing west
set files [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {get_full_name $cell}]]
if {[llength $files] != 2} {
  utl::error FLW 961 "expected 2 wait-list macros, found [llength $files]"
}
set file_master [[ord::get_db] findMaster fakeregfile_128x64]
set file_width [expr {[$file_master getWidth] / double($dbu)}]
set file_height [expr {[$file_master getHeight] / double($dbu)}]
source $::env(FLOW_ROOT)/common/pin_access.tcl
set file_x [regfile_pin_x [expr {$die_x0 + $::env(TOP_WEST_BLOCK) - $file_width - 2.0}]]
place_macro -macro_name [lindex $files 0] -location [list $file_x [expr {$die_y1 - 4.0 - $file_height}]] -orientation R0
place_macro -macro_name [lindex $files 1] -location [list $file_x [expr {$die_y0 + 4.0}]] -orientation R0

# Lock them so the macro placer leaves them alone
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 962 "[$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  }
}
