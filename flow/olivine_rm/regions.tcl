# Top regions

# Narrow the supply via pads that the grid left even
source $::env(FLOW_ROOT)/common/pdn_pads.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Return the instances whose names match one of the patterns
proc members {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Make an inclusive region with a group of the same name
proc region {name x_low y_low x_high y_high insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 971 [format "region %s: %d cells, x %.1f to %.1f um" $name [llength $insts] \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}]]
}

# Keep the walkers, the wait list's write and delay registers and its test
# engine in the west block, west of the wait-list macros whose pins face
# them. Left free, the walkers follow the event registers and busy bits to
# the middle of the strip, 260 um from the macros and 300 um from the
# wake-up pins. The walkers' copies of the wake-ups for the busy bits stay
# free, to sit near the busy bits.
set west_edge [$core xMax]
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  set west_edge [expr {min($west_edge, [[[$block findInst [get_full_name $cell]] getBBox] xMin] - $halo)}]
}
set walkers {}
foreach inst [members {u_wait.g_half*.u_walker.* u_wait.u_test.* u_wait.park_write* u_wait.wake_delayed*}] {
  if {![string match {*.clear_out*} [$inst getName]]} {
    lappend walkers $inst
  }
}
region wait_list [$core xMin] [$core yMin] $west_edge [$core yMax] $walkers

# Keep the gaps between the partitions for wires
# Port B's fields cross from the south band to the channel through these
# 8 um gaps. Cells placed there took the vertical tracks at the gap mouths,
# which overflowed at global route. The blockages are soft, so that repair
# and hold buffers may still go there.
set parts [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rm_part"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
foreach left [lrange $parts 0 end-1] right [lrange $parts 1 end] {
  set gap [odb::dbBlockage_create $block [lindex $left 1] [lindex $left 2] [lindex $right 0] [lindex $left 3]]
  $gap setSoft
  utl::info FLW 973 [format "gap kept free of cells: x %.2f to %.2f um" \
    [expr {[lindex $left 1] / double($dbu)}] [expr {[lindex $right 0] / double($dbu)}]]
}
