# Flat timing across the levels

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set session $mode/$corner
set parasitics [setting FLAT_PARASITICS spef]
set clocking [setting FLAT_CLOCKS propagated]
set partitions [setting FLAT_PARTITIONS {u_part0 u_part1 u_part2 u_part3}]
set path_count [setting FLAT_PATHS 10]
set started [clock seconds]
set script_folder [file dirname [file normalize [info script]]]

set report_path [setting FLAT_REPORT build/checks/flat/${mode}_${corner}.rpt]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc figure {name value} {
  say "figure $name $value"
}

proc finish {} {
  set seconds [expr {[clock seconds] - $::started}]
  say "flat timing $::session: $::failures failed, $::missed listed as open, $seconds s"
  close $::report
  exit [expr {$::failures > 0}]
}

# Read the rows of this session on the pending list
set listed {}
set seen {}
set missed 0
set pending_path [setting FLAT_PENDING signoff/pending]
if {[file exists $pending_path]} {
  set pending [open $pending_path]
  foreach line [split [read $pending] "\n"] {
    if {[regexp "^flat_timing/$session/(\\S+)\\s*(.*)$" $line -> item reason]} {
      dict set listed $item $reason
    }
  }
  close $pending
}

# Count an item as passed, failed, or open on the pending list
proc verdict {ok item message} {
  if {[dict exists $::listed $item]} {
    if {$ok} {
      say "FAIL  $message, but the pending list still names flat_timing/$::session/$item"
      incr ::failures
    } else {
      say "MISS  $message (listed: [dict get $::listed $item])"
      incr ::missed
    }
    dict set ::seen $item 1
    return
  }
  if {$ok} {
    say "ok    $message"
  } else {
    say "FAIL  $message"
    incr ::failures
  }
}

# Check the inputs
say "flat timing of olivine_rm, mode $mode, corner $corner"
set platform [setting FLAT_PLATFORM [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set top_netlist [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
set sdc [setting FLAT_SDC constraints/olivine_rm_$mode.sdc]
set config [setting FLAT_CONFIG signoff/olivine_rm.toml]
set inputs [list $top_netlist $part_netlist $sdc $config]
if {$parasitics eq "spef"} {
  set top_spef [setting FLAT_TOP_SPEF]
  set part_spef [setting FLAT_PART_SPEF]
  lappend inputs $top_spef $part_spef
  say "      parasitics: $top_spef, and $part_spef in each of $partitions"
} elseif {$parasitics eq "none"} {
  say "      no parasitics: every wire is timed as zero, so these figures are a preview only"
} else {
  say "FAIL  FLAT_PARASITICS is $parasitics, not spef or none"
  incr failures
  finish
}
if {$clocking eq "ideal"} {
  say "      clocks ideal (no clock tree): insertion delay and skew are not measured"
}
set vt_corner [dict get {slow SS fast FF} $corner]
set libraries {}
foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SEQ_*_220123 SIMPLE_*_211120} {
  foreach vt {RVT LVT SLVT} {
    set pattern $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${vt}_${vt_corner}_nldm] $group].lib*
    lappend libraries {*}[lsort [glob -nocomplain $pattern]]
    if {![llength [glob -nocomplain $pattern]]} {
      lappend inputs $pattern
    }
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef
set missing {}
foreach file [concat $inputs $libraries $lefs] {
  if {$file eq "" || ![file isfile $file]} {
    lappend missing [expr {$file eq "" ? "(a path not set)" : $file}]
  }
}
verdict [expr {![llength $missing]}] inputs "[llength $missing] inputs missing[expr {[llength $missing] ? ": [lrange $missing 0 3]" : ""}]"
if {[llength $missing]} {
  finish
}

# Read the kit, the macros and both levels
foreach library $libraries {
  read_liberty $library
}
foreach lef $lefs {
  read_lef $lef
}
read_verilog $part_netlist
read_verilog $top_netlist
set linked [expr {![catch {link_design -hier olivine_rm} message]}]
verdict $linked link "top linked with [llength $partitions] copies of the partition[expr {$linked ? "" : ": $message"}]"
if {!$linked} {
  finish
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  # The hierarchy is kept with one module for each copy (rm_part_u_part1 and so on)
  set module [expr {[llength $cell] == 1 ? [get_property $cell ref_name] : "nothing"}]
  verdict [expr {$module eq "rm_part" || $module eq "rm_part_$instance"}] link "$instance is a copy of rm_part ($module)"
}
say "      read in [expr {[clock seconds] - $started}] s"

# Count the loads of a port or pin, one wire step away. Output pins that the
# step reaches are the cell's own, through its arcs. A port comes back as a
# pin of the top, so the driver is told apart by its name.
proc load_count {driver} {
  set name [get_full_name $driver]
  set count 0
  foreach pin [get_fanout -from $driver -pin_levels 1] {
    if {[get_full_name $pin] ne $name && [get_property $pin direction] ne "output"} {
      incr count
    }
  }
  return $count
}

# Take the inputs that the interface leaves unread from the sign-off
# configuration, which allows them in its structure check, and check that
# they drive nothing
set read_unread [expr {![catch {exec python3 $script_folder/unread_inputs.py $config} text]}]
set listed_unread [expr {$read_unread ? [split [string trim $text] "\n"] : {}}]
set unread_inputs {}
set unread_faults {}
foreach name $listed_unread {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    lappend unread_faults "$name is not an input"
    continue
  }
  set loads [load_count $port]
  if {$loads} {
    lappend unread_faults "$name drives $loads pins"
    continue
  }
  dict set unread_inputs $name 1
  say "      unloaded input: $name, unread by the interface"
}
if {!$read_unread} {
  verdict 0 unread "unread inputs not read from $config: $text"
} elseif {[llength $unread_faults]} {
  verdict 0 unread "inputs listed as unread in $config: [join $unread_faults {, }]"
} else {
  verdict 1 unread "[dict size $unread_inputs] inputs listed as unread in $config drive nothing"
}

# Fail on any other input that drives nothing
set unlisted {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {![dict exists $unread_inputs $name] && ![load_count $port]} {
    lappend unlisted $name
  }
}
verdict [expr {![llength $unlisted]}] unloaded \
  "[llength $unlisted] inputs drive nothing but are not listed as unread[expr {[llength $unlisted] ? ": [join [lrange $unlisted 0 4]]" : ""}]"

# Read the parasitics of the top, and the partition's into each copy
proc read_parasitics {} {
  say "      reading parasitics"
  set ::spef_errors {}
  if {[catch {read_spef $::top_spef} message]} {
    lappend ::spef_errors "$::top_spef: $message"
  }
  foreach instance $::partitions {
    if {[catch {read_spef -path $instance $::part_spef} message]} {
      lappend ::spef_errors "$::part_spef in $instance: $message"
    }
  }
}
if {$parasitics eq "spef"} {
  read_parasitics
}

# Read the mode's constraints, noting every query in the file itself that
# matches nothing. Queries made inside procs, such as the port budget procs,
# are not counted.
set ::clock_tree_built [expr {$clocking eq "propagated"}]
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::flat_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::flat_QUERY {*}$args]
    if {[info level] == 1 && ![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
set sdc_read [expr {![catch {source $sdc} message]}]
foreach query $queries {
  rename ::$query {}
  rename ::flat_$query ::$query
}
verdict $sdc_read sdc "constraints $sdc read[expr {$sdc_read ? "" : ": $message"}]"
foreach query [lrange $empty_queries 0 9] {
  say "      no match: $query"
}
verdict [expr {![llength $empty_queries]}] sdc "[llength $empty_queries] queries of $sdc match nothing"
if {!$sdc_read} {
  finish
}

# Propagate the clocks through the tree. The outputs' loads came after the
# parasitics, so every file is read again to time them. The top's file alone
# would leave the nets that leave a partition in part.
if {$clocking eq "propagated"} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
if {$parasitics eq "spef"} {
  read_parasitics
}

# Check that every loaded net has parasitics
if {$parasitics eq "spef"} {
  verdict [expr {![llength $::spef_errors]}] parasitics \
    "parasitics read[expr {[llength $::spef_errors] ? " but for [lindex $::spef_errors 0]" : ""}]"
  say "      checking the annotation"
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set bare {}
  set partial {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section bare
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {[string match " *" $line] && $section ne ""} {
      lappend $section [string trim $line]
    }
  }
  # A driver with no load needs no parasitics
  set loaded {}
  foreach name $bare {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {[load_count $driver]} {
      lappend loaded $name
    }
  }
  foreach name [lrange [concat $loaded $partial] 0 9] {
    say "      not annotated: $name"
  }
  verdict [expr {![llength $loaded]}] annotation \
    "[llength $loaded] loaded nets without parasitics ([llength $bare] drivers in all, unloaded ones aside)"
  verdict [expr {![llength $partial]}] partial "[llength $partial] nets with parasitics in part only"
}

# Find endpoints that no constraint reaches. The timer also lists those
# with a bound on one side only, such as a crossing's maximum delay with its
# hold check taken off, and these are kept apart.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set unconstrained {}
set one_sided 0
set unread_ends 0
foreach line [lsearch -all -inline [split $text "\n"] "  *"] {
  set name [string trim $line]
  if {[dict exists $unread_inputs $name]} {
    incr unread_ends
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay min_max]]} {
    incr one_sided
  } else {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 9] {
  say "      unconstrained: $name"
}
verdict [expr {![llength $unconstrained]}] unconstrained \
  "[llength $unconstrained] unconstrained endpoints ($one_sided more bound on one side only, $unread_ends unread inputs aside)"

# Find inputs without an input delay that no path exception bounds either,
# unread ones aside
with_output_to_variable text { check_setup -verbose -no_input_delay }
set free_inputs {}
set bounded_inputs 0
foreach line [lsearch -all -inline [split $text "\n"] "  *"] {
  set name [string trim $line]
  if {[dict exists $unread_inputs $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [llength [find_timing_paths -from $port -path_delay max]]} {
    incr bounded_inputs
  } else {
    lappend free_inputs $name
  }
}
foreach name [lrange $free_inputs 0 9] {
  say "      unconstrained input: $name"
}
verdict [expr {![llength $free_inputs]}] inputs \
  "[llength $free_inputs] inputs with neither an input delay nor a bound ($bounded_inputs bound by a maximum delay alone)"

# Report worst and total negative slack
proc last_number {command} {
  with_output_to_variable text { {*}$command }
  set number [lindex [string trim $text] end]
  return [expr {[string is double -strict $number] ? $number : "none"}]
}
set setup_wns [last_number {report_worst_slack -max -digits 1}]
set setup_tns [last_number {report_tns -max -digits 1}]
set hold_wns [last_number {report_worst_slack -min -digits 1}]
set hold_tns [last_number {report_tns -min -digits 1}]
figure setup_wns_ps $setup_wns
figure setup_tns_ps $setup_tns
figure hold_wns_ps $hold_wns
figure hold_tns_ps $hold_tns
verdict [expr {$setup_wns ne "none" && $setup_wns >= 0}] setup \
  "setup: worst slack $setup_wns ps, total negative $setup_tns ps"
verdict [expr {$hold_wns ne "none" && $hold_wns >= 0}] hold \
  "hold: worst slack $hold_wns ps, total negative $hold_tns ps"

# In shift mode, check that scan_en reaches every scan enable through a
# timed path, and that hold is checked between reg_clk and clk, which are
# one clock in the capture cycle of a scan test
if {$mode eq "shift"} {
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set enables [get_full_name $pin] 1
    }
  }
  set reached {}
  if {[dict size $enables]} {
    foreach end [find_timing_paths -from [get_ports scan_en] -path_delay max \
        -group_path_count [dict size $enables] -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      if {[dict exists $enables $name]} {
        dict set reached $name 1
      }
    }
  }
  verdict [expr {[dict size $enables] > 0 && [dict size $reached] == [dict size $enables]}] scan_enable \
    "[dict size $reached] of [dict size $enables] scan enables timed from scan_en"
  foreach {from to} {reg_clk clk clk reg_clk} {
    set ends {}
    foreach side {max min} {
      set names {}
      foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1] {
        dict set names [get_full_name [get_property $end endpoint]] 1
      }
      dict set ends $side $names
    }
    set unheld {}
    foreach name [dict keys [dict get $ends max]] {
      if {![dict exists $ends min $name]} {
        lappend unheld $name
      }
    }
    foreach name [lrange $unheld 0 4] {
      say "      no hold check: $from to $name"
    }
    set timed [dict size [dict get $ends max]]
    verdict [expr {$timed > 0 && ![llength $unheld]}] capture_hold \
      "hold checked on [expr {$timed - [llength $unheld]}] of $timed endpoints with a setup path from $from to $to"
  }
}

# List the worst paths across a partition boundary
proc level_of {name} {
  if {[regexp {^(u_part\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] ne "clk"} {
      lappend boundary $pin
    }
  }
}
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    lappend rows [list [get_property $end slack] $from $to]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]]
  say "      worst $label paths across a partition boundary:"
  foreach row $rows {
    lassign $row slack from to
    say [format "      %9.1f ps  %-8s -> %-8s %s -> %s" $slack [level_of $from] [level_of $to] $from $to]
  }
  if {[llength $rows]} {
    figure boundary_${label}_wns_ps [format %.1f [lindex $rows 0 0]]
  } else {
    verdict 0 boundary "no $label path crosses a partition boundary"
  }
}

# Measure clock arrival at every register, top and partitions
set clocks {}
if {$clocking eq "propagated"} {
  set clocks [all_clocks]
}
with_output_to_variable text { report_clock_properties }
set falls {}
foreach line [split $text "\n"] {
  if {[llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
    dict set falls [lindex $line 0] [lindex $line 3]
  }
}

# Take the arrival midway between early and late, counted from the active edge
proc arrival {pin clock edge} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text "\n"] {
    if {[string first "($clock $mark)" $line] != 0} {
      continue
    }
    foreach {transition times} [lrange $line 2 end] {
      if {[regexp {^(-?[\d.]+):(-?[\d.]+)$} $times -> early late]} {
        set offset [expr {$edge eq "rise" ? 0.0 : [dict get $::falls $clock]}]
        return [expr {($early + $late) / 2.0 - $offset}]
      }
    }
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%5d registers, insertion %7.1f to %7.1f ps, mean %7.1f ps" \
    [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean
}

foreach clock $clocks {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set period [get_property $clock period]

  # Collect arrivals by register, macros aside
  say "      measuring the arrival of $name at every register"
  set arrivals {}
  set by_level {}
  set clock_pins {}
  set unreached {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
      }
      set time [arrival $pin $name $edge]
      set pin_name [get_full_name $pin]
      if {$time eq ""} {
        lappend unreached $pin_name
        continue
      }
      dict set arrivals $pin_name $time
      dict lappend by_level [level_of $pin_name] $time
      dict set clock_pins [file dirname $pin_name] $pin_name
    }
  }
  foreach pin_name [lrange $unreached 0 4] {
    say "      no arrival of $name at $pin_name"
  }
  verdict [expr {![llength $unreached]}] arrival_$name "[llength $unreached] registers of $name without an arrival"
  if {![dict size $arrivals]} {
    say "      $name reaches no register"
    continue
  }
  say "      clock $name, period [format %.1f $period] ps:"
  foreach level [lsort [dict keys $by_level]] {
    say "        [format %-8s $level] [summary [dict get $by_level $level]]"
  }

  # Find the registers on paths through a partition's ports, either side
  set port_registers {}
  foreach instance $partitions {
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $instance/*] {
      if {[get_name $pin] ne "clk"} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -filter "direction == output" $instance/*]
    set found [concat \
      [get_fanin -to $inputs -startpoints_only -trace_arcs enabled] \
      [get_fanin -to $outputs -startpoints_only -trace_arcs enabled] \
      [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] \
      [get_fanout -from $outputs -endpoints_only -trace_arcs enabled]]
    foreach pin $found {
      set pin_name [get_full_name $pin]
      if {[dict exists $arrivals $pin_name]} {
        dict set port_registers $pin_name 1
      } elseif {[dict exists $clock_pins [file dirname $pin_name]]} {
        dict set port_registers [dict get $clock_pins [file dirname $pin_name]] 1
      }
    }
  }
  if {![dict size $port_registers]} {
    say "        no register of $name is on a path through a partition port"
    continue
  }

  # Hold each within the limit of their mean, across the levels. The
  # sign-off limit for port registers within one level (5% of the period or
  # 30 ps on ASAP7) is applied, and a register passes within either.
  set limit [expr {max(0.05 * $period, 30.0)}]
  set times [lmap pin [dict keys $port_registers] { dict get $arrivals $pin }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set worst_pin ""
  set port_levels {}
  foreach pin [dict keys $port_registers] {
    set time [dict get $arrivals $pin]
    dict lappend port_levels [level_of $pin] $time
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $pin
    }
  }
  say "        on partition port paths:"
  set offsets {}
  foreach level [lsort [dict keys $port_levels]] {
    set values [dict get $port_levels $level]
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
    lappend offsets $offset
    say "        [format %-8s $level] [summary $values], [format %+.1f $offset] ps from the mean"
  }
  figure level_skew_${name}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]]
  figure port_skew_${name}_ps [format %.1f $worst]
  verdict [expr {$worst <= $limit}] skew_$name [format \
    "%d registers of %s on partition port paths within %.1f ps of their mean %.1f ps: worst %.1f ps at %s" \
    [dict size $port_registers] $name $limit $mean $worst $worst_pin]
}

# Fail the rows of the pending list that matched no check
foreach item [dict keys $listed] {
  if {![dict exists $seen $item]} {
    say "FAIL  pending row flat_timing/$session/$item matches no check"
    incr failures
  }
}
finish
