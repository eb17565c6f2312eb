# Abstract and timing view of a level

source $::env(SCRIPTS_DIR)/load.tcl
set views [file normalize $::env(WORK_HOME)/views]
file mkdir $views

# Read the routed level at the one corner of this session, with an SDC
# that has no driving cells, since the timing model would count the clock
# driver into every arc. The partition's views feed the top's layout and
# take its layout constraints; the top's views go to the chip and take the
# functional mode's, which VIEW_SDC names.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
  set source [open $::env(VIEW_SDC)]
} else {
  set source [open $::env(RESULTS_DIR)/6_final.sdc]
}
set sdc [open $views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).sdc w]
set dropping 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell*" $line] || $dropping} {
    set dropping [string match {*\\} $line]
    continue
  }
  puts $sdc $line
}
close $source
close $sdc
read_sdc $views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
report_clock_latency

# Write the timing model of this corner, and the abstract once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
