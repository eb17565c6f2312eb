# Stage figures for the run table

# Write the slack at each corner, the cell area and the cell counts to
# REPORTS_DIR/figures_STAGE.txt, and print them
proc write_stage_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set figures {}

  # Slack at each corner
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side kind} {max setup min hold} {
      dict set figures ${kind}_wns_${corner}_ps \
        [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
      dict set figures ${kind}_tns_${corner}_ps \
        [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }

  # Count cells and area, fillers aside
  set cell_area 0.0
  set macro_area 0.0
  set counts {cells 0 flops 0 buffers 0 clock_buffers 0 taps 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    switch -glob [$master getName] {
      SDF* - DFF* {dict incr counts flops}
      TAPCELL*    {dict incr counts taps}
      BUF* {
        set output [get_pins -quiet "[$inst getName]/Y"]
        if {$output ne "" && [sta::is_clock $output]} {
          dict incr counts clock_buffers
        } else {
          dict incr counts buffers
        }
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  dict set figures cell_area_um2 [format %.1f $cell_area]
  dict set figures utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  set figures [dict merge $figures $counts]

  set file [open $::env(REPORTS_DIR)/figures_$stage.txt w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts "$stage $key $value"
  }
  close $file
}
