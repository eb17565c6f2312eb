# Taps and end caps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Give each row piece that got none a tap in its middle. Short rows in
# the channels between macros are left out by the tap placer.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_channel_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::info FLW 931 "added $added taps to rows that had none"
