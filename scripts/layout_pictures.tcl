# Layout pictures of one level

# Read the kit, the macros and, for the top, the partition abstract
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
puts "reading $::env(PICTURE_DEF)"
read_def $::env(PICTURE_DEF)

# Draw the cells at a fine resolution, because the viewer leaves out cells
# smaller than a pixel, and scale them down afterwards. The maps and the
# grid's thin straps are drawn at the final width.
set resolution $::env(PICTURE_RESOLUTION)
set width $::env(PICTURE_WIDTH)
set prefix $::env(PICTURE_PREFIX)

# Draw the placed cells and macros, with every wire, filler and tap hidden
set cells {}
lappend cells -display_option {{Nets/*} false}
lappend cells -display_option {{Instances/Physical/*} false}
lappend cells -display_option {{Misc/Instances/*} false}
save_image -resolution $resolution {*}$cells ${prefix}_cells.png
puts "wrote ${prefix}_cells.png"

# Draw the estimated routing congestion over the cells. The layout is read
# from DEF with no global route, so the map is RUDY, which spreads each net
# over the box of its pins.
gui::set_heatmap RUDY ShowLegend 1
set congestion $cells
lappend congestion -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
save_image -width $width {*}$congestion ${prefix}_congestion.png
puts "wrote ${prefix}_congestion.png"

# Draw the supply nets alone on M5 to M9 and the vias between them. Each
# picture names every option it needs, because some stay set after a picture.
set grid {}
lappend grid -display_option {{Heat Maps/Estimated Congestion (RUDY)} false}
lappend grid -display_option {{Instances/*} false}
lappend grid -display_option {{Misc/Instances/*} false}
lappend grid -display_option {{Nets/*} false}
lappend grid -display_option {Nets/Power true}
lappend grid -display_option {Nets/Ground true}
set shown {M5 V5 M6 V6 M7 V7 M8 V8 M9}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] in {ROUTING CUT} && $name ni $shown} {
    lappend grid -display_option [list Layers/$name false]
  }
}
save_image -width $width {*}$grid ${prefix}_grid.png
puts "wrote ${prefix}_grid.png"
