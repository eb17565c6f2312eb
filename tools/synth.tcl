# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
puts "synthesis of $top into $out"

set_thread_count 4

# Read the slow corner, one set per Vt, macros last
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $env(SYNTH_VT) {
    read_liberty [list \
        $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar the cells that the flow bars
# DFFHQx4 has no scan twin. Scan flops come from the layout scripts and clock
# gates from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Keep every register of the text, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)
set_reset_gates -where_needed

# Read the design
set options [list -top $top]
foreach parameter $env(SYNTH_PARAMS) {
    lappend options -parameter $parameter
}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options $env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Leave the layout room: late derate 5% above the constraints' own
set_timing_derate -late 1.10

# Build, then report at the constraints' own derate
synthesize -stages $out/stages
set_timing_derate -late 1.05
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max > $out/slack.txt
report_worst_slack -min >> $out/slack.txt
report_tns >> $out/slack.txt

# Count standard cells by Vt, macros aside
set counts [dict create standard 0 macro 0 register 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        dict incr counts macro
        continue
    }
    dict incr counts standard
    switch -glob [get_property $cell ref_name] {
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict incr counts register
    }
}
set report [open $out/counts.txt w]
dict for {name value} $counts {
    puts $report "$name $value"
    puts "cells $name $value"
}
close $report

# Write the netlist
write_netlist $out/$top.v
puts "wrote $out/$top.v"
