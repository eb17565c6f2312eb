# Route clean-up

# Return the signal nets of each fault in the router's report
proc faults {} {
  set block [ord::get_db_block]
  set faults {}
  set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    if {[llength $nets] > 0} {
      lappend faults $nets
    }
  }
  close $file
  return $faults
}

# Route the nets of the faults that the router left once more, on their
# guides
set nets [lsort -unique [concat {*}[faults]]]
if {[llength $nets] > 0} {
  utl::info FLW 995 "routing the [llength $nets] nets of the faults left again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$::all_args
}

# Size up each cell on which the nets of a remaining fault meet, since
# the router could not reach its pins apart. An AO332x1 at the top left a
# short on M2 through three routes and a move by one site; as AO332x2 it
# routed.
set faults [faults]
if {[llength $faults] > 0} {
  set block [ord::get_db_block]
  set cells {}
  foreach nets $faults {
    set shared {}
    foreach net $nets {
      foreach inst [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]] {
        dict incr shared [$inst getName]
      }
    }
    dict for {name count} $shared {
      if {$count == [llength $nets] && $count > 1} {
        dict set cells $name 1
      }
    }
  }
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set sized 0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x(\d+)(_ASAP7_75t_\w+)$} $master -> function drive flavor]} {
      continue
    }
    for {set larger [expr {$drive + 1}]} {$larger <= 4} {incr larger} {
      set bigger [[ord::get_db] findMaster ${function}x${larger}${flavor}]
      if {$bigger ne "NULL"} {
        utl::info FLW 996 "$name: $master to [$bigger getName]"
        $inst swapMaster $bigger
        incr sized
        break
      }
    }
  }
  detailed_placement

  # Route again every net of a resized or moved cell
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] || ([dict exists $locations $name]
        && [dict get $locations $name] ne [$inst getLocation])} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $moved} {
          lappend moved $net
        }
      }
    }
  }
  foreach net $moved {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::info FLW 997 "$sized cells sized up, [llength $moved] nets routed again"
  detailed_route {*}$::all_args
}
