# Partition abstract and timing view

source $::env(SCRIPTS_DIR)/load.tcl
set views [file normalize $::env(WORK_HOME)/views]
file mkdir $views

# Read the placed partition with an SDC that has no driving cells, since
# the timing model would count the clock driver into every arc
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set sdc [open $views/$::env(DESIGN_NAME)_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $views/$::env(DESIGN_NAME)_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write one corner a session
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $views/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
