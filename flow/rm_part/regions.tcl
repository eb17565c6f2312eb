# Partition supply pins and channel regions

# Narrow the supply via pads that the grid left even
source $::env(FLOW_ROOT)/common/pdn_pads.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Declare each M6 supply strap as pin pieces of 5.4 um. The top's drop
# analysis draws a block's current at the middle of each pin shape, so six
# whole straps would put it at six points. VSS pieces are offset by half a
# piece from VDD's, so the top reaches both nets' middles with interleaved
# M7 straps. The metal is left as it is.
set piece [expr {round(5.4 * $dbu)}]
set anchor ""
foreach pin [[$block findBTerm VDD] getBPins] {
  foreach box [$pin getBoxes] {
    if {$anchor eq "" || [$box xMin] < $anchor} {
      set anchor [$box xMin]
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  set start [expr {$name eq "VDD" ? $anchor : $anchor + $piece / 2}]
  set count 0
  foreach strap $straps {
    lassign $strap layer x0 y0 x1 y1
    set edges [list $x0]
    for {set x $start} {$x < $x1 - $piece / 2} {incr x $piece} {
      if {$x > $x0 + $piece / 2} {
        lappend edges $x
      }
    }
    lappend edges $x1
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $left $y0 $right $y1
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 993 "$name: [llength $straps] straps declared as $count pin pieces"
}

# Each bank's lane select and test mux, the cone in front of its inputs,
# is kept in the channel at the bank's pin edge. Logic that feeds several
# banks stays free.

set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# Buffer the ports with RVT cells before placement. The flow's own
# timing-driven switch would first remove every buffer again.
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

# Return the cells of the combinational cone in front of some pins
proc cone {pins} {
  set cells {}
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq "" || [regexp {^(DFF|SDF|ICG|fake|TAP)} [get_property $cell ref_name]]} {
      continue
    }
    lappend cells $name
  }
  return $cells
}

# Give each cell to the one bank whose cone holds it, and leave shared
# cells out
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
set owner {}
foreach bank $banks {
  regexp {g_bank\\?\[(\d+)} $bank -> index
  foreach cell [cone [get_pins -of_objects [get_cells $bank] -filter "direction == input"]] {
    dict lappend owner $cell $index
  }
}
set members {}
dict for {cell owners} $owner {
  if {[llength [lsort -unique $owners]] == 1} {
    dict lappend members [lindex $owners 0] $cell
  }
}

# Make one region between each mirrored pair, up to the top of the banks
set band_bottom [expr {[[[$block findInst [lindex $banks 0]] getBBox] yMax] + $halo}]
foreach {west east} $banks {
  regexp {g_bank\\?\[(\d+)} $west -> first
  regexp {g_bank\\?\[(\d+)} $east -> second
  set left [expr {[[[$block findInst $west] getBBox] xMax] + $halo}]
  set right [expr {[[[$block findInst $east] getBBox] xMin] - $halo}]
  set name channel$first$second
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left [$core yMin] $right [expr {$band_bottom - $halo}]
  set group [odb::dbGroup_create $region $name]
  set cells [concat [dict get $members $first] [dict get $members $second]]
  foreach cell $cells {
    $group addInst [$block findInst $cell]
  }
  utl::info FLW 951 "region $name: [llength $cells] cells"
}
