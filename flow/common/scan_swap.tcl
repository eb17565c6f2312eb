# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Flops whose names match SCAN_EXCLUDE keep their plain master
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no scan_en net to drive the scan enables"
}

# Pick the scan twin of each flop master. The twins have only QN and
# store D inverted, as DFFHQN and DFFLQN do; DFFHQx4 keeps Q, so its
# twin gets an inverter on D.
set swapped 0
set inverted 0
set kept 0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^DFF(H|L)Q(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $master -> edge negated drive vt]} {
    if {[string match DFF* $master]} {
      lappend other $name
    }
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "no scan twin for $master ($name)"
  }

  # Rebuild the flop on the twin master with the same nets
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach pin {QN Q} {
    if {[$inst findITerm $pin] ne "NULL" && ![dict exists $nets $pin]} {
      dict set nets $pin [odb::dbNet_create $block ${name}_open_$pin]
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$status ne "NONE"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  [$flop findITerm CLK] connect [dict get $nets CLK]

  if {$negated eq "N"} {
    [$flop findITerm D] connect [dict get $nets D]
    set output [dict get $nets QN]
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_d_inv]
    set d_bar [odb::dbNet_create $block ${name}_d_bar]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $d_bar
    [$flop findITerm D] connect $d_bar
    set output [dict get $nets Q]
    incr inverted
  }
  [$flop findITerm QN] connect $output

  # Hold each flop on itself in shift until the chains are stitched
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

utl::info FLW 923 "scan swap: $swapped flops swapped ($inverted with an inverter on D), $kept kept"

# Flops with a set or reset have no scan twin
if {[llength $other] > 0} {
  utl::warn FLW 924 "[llength $other] flops have no scan twin and stay plain: [lrange $other 0 4]"
}
