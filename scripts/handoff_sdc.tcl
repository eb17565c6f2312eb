# Hand-off constraints of a level at one corner

set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set libraries $::env(HANDOFF_LIBERTY)
set label "[file rootname [file tail $sdc]] at $corner"
set plain [expr {[info exists ::env(HANDOFF_PLAIN)] && $::env(HANDOFF_PLAIN)}]
set started [clock seconds]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  set seconds [expr {[clock seconds] - $::started}]
  if {$::failures} {
    puts "session $::label: $::failures faults, $seconds s"
    exit 1
  }
  puts "session $::label: pass, $seconds s"
  exit 0
}

# Check the inputs
set layout $::env(HANDOFF_LAYOUT)
set lefs [expr {[file extension $layout] eq ".def" && [info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : {}}]
if {![llength $libraries]} {
  fail "no Liberty files for the $corner corner"
}
if {[file extension $layout] eq ".def" && ![llength $lefs]} {
  fail "no LEF files for [file tail $layout]"
}
foreach file [list $layout {*}$lefs $::env(HANDOFF_SPEF) $sdc {*}$libraries] {
  if {![file isfile $file] || ![file size $file]} {
    fail "missing or empty input $file"
  }
}
if {$failures} {
  finish
}

# Read the corner's libraries, the routed level and its parasitics
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
read_spef $::env(HANDOFF_SPEF)
puts "read [llength $libraries] Liberty files, the layout and its parasitics in\
  [expr {[clock seconds] - $started}] s"

# Record every call of at_mean_arrival as the SDC makes it. The procedure
# returns the reference pin as an object, so its name is taken at once.
set calls {}
proc record_call {command code result operation} {
  set clock [lindex $command 1]
  if {$code != 0} {
    fail "at_mean_arrival $clock failed: $result"
    return
  }
  set at [lsearch -exact $result -reference_pin]
  if {[lindex $result 0] ne "-clock" || [lindex $result 1] ne $clock || $at < 0 || [llength $result] != 4} {
    fail "at_mean_arrival $clock gave no reference pin: $result"
    return
  }
  set pin [get_full_name [lindex $result $at+1]]
  if {[dict exists $::calls $clock] && [dict get $::calls $clock] ne $pin} {
    fail "at_mean_arrival $clock gave [dict get $::calls $clock] and then $pin"
  }
  dict set ::calls $clock $pin
}
proc watch_source {command code result operation} {
  if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
    trace add execution ::at_mean_arrival leave record_call
  }
}
if {!$plain} {
  trace add execution source leave watch_source
}

# A plain session must time the SDC without sign-off's procedures
set helpers {at_mean_arrival mean_clock_arrival}
if {$plain} {
  foreach name $helpers {
    if {[info commands ::$name] ne ""} {
      fail "$name is defined before the SDC is read"
    }
  }
}

# Read the SDC as sign-off does, after the clock tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc] not read: $message"
  finish
}
set_propagated_clock [all_clocks]
if {$plain} {
  foreach name $helpers {
    if {[info commands ::$name] ne ""} {
      fail "$name is defined after [file tail $sdc] is read"
    }
  }
  if {!$failures} {
    puts "[file tail $sdc] read without sign-off's procedures"
  }
}

# Read the parasitics again, since a load set after them is timed wrongly
# until they are
read_spef $::env(HANDOFF_SPEF)

# Write the mode SDC again as text, with each call replaced by its words
if {[info exists ::env(HANDOFF_RESOLVED)] && $::env(HANDOFF_RESOLVED) ne ""} {
  dict for {clock pin} $calls {
    puts "at_mean_arrival $clock: -clock $clock -reference_pin $pin"
  }
  if {![dict size $calls]} {
    fail "[file tail $sdc] made no call of at_mean_arrival"
  }
  set source [open $sdc]
  set lines [split [read $source] "\n"]
  close $source
  set text {}
  set removed 0
  set used {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} {
      lappend text $line
      continue
    }
    if {[string trim $line] eq "source /opt/signoff/sdc.tcl"} {
      incr removed
      continue
    }
    if {[regexp {(^|;)\s*source\s} $line]} {
      fail "line $number sources another file: [string trim $line]"
    }
    set pattern {\[at_mean_arrival ([A-Za-z_][A-Za-z0-9_]*)\]}
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|sdc\.tcl} [regsub -all $pattern $line {}]]} {
      fail "line $number is not understood: [string trim $line]"
    }
    set words {}
    foreach {call clock} [regexp -all -inline $pattern $line] {
      dict set used $clock 1
      if {[dict exists $calls $clock]} {
        lappend words $call [list [list -clock $clock -reference_pin [dict get $calls $clock]]]
      }
    }
    lappend text [string map $words $line]
  }
  if {$removed != 1} {
    fail "[file tail $sdc] sources /opt/signoff/sdc.tcl $removed times, not once"
  }
  dict for {clock pin} $calls {
    if {![dict exists $used $clock]} {
      fail "at_mean_arrival $clock was called outside the text of [file tail $sdc]"
    }
  }
  dict for {clock count} $used {
    if {![dict exists $calls $clock]} {
      fail "at_mean_arrival $clock in the text of [file tail $sdc] was not resolved"
    }
  }
  if {!$failures} {
    set output [open $::env(HANDOFF_RESOLVED) w]
    puts -nonewline $output [join $text "\n"]
    close $output
    puts "wrote $::env(HANDOFF_RESOLVED) with [dict size $used] clocks resolved"
  }
}

# Write the worst setup and hold slack at every port
if {[info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS) ne ""} {
  set ports [get_ports *]
  if {![llength $ports]} {
    fail "the level has no ports"
    finish
  }
  set table [open $::env(HANDOFF_PORTS) w]
  puts $table "# [file tail $sdc] at $corner: port, direction, worst setup and hold slack\
    ([sta::unit_scale_abbreviation time]s)"
  foreach port $ports {
    puts $table [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $table
  puts "wrote $::env(HANDOFF_PORTS) with [llength $ports] ports"
}

finish
