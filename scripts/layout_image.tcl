# Layout picture from a DEF

# Read the kit, the macros and, for the top, the partition abstract
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# Draw cells and macros, with every wire hidden
set options {}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Nets/Clock false}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
puts "wrote $::env(IMAGE_PNG)"
