# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M3 straps for the top's own cells, and an M8 and M9 mesh from the
# bumps. M8 and M9 carry no signals, so each net takes a third of both
# layers in 2 um straps. The M3 straps meet the mesh under every M8 strap
# of their net. Each such via stack keeps to five rows: under the whole
# strap, its M4 and M6 pads broke the layers' widest wire (M4.W.2, M6.W.2),
# and its top cut met the end of its M7 pad (V7.M7.EN.1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Keep both edges of the partition row in gaps of the M8 straps, which
# repeat every 3 um. A strap across an edge drew the stacks of the M3
# straps beside it into the partition, which blocks M3.
set part_box [[$block findInst u_part0] getBBox]
set part_bottom [expr {[$part_box yMin] / double($dbu)}]
set part_height [expr {[$part_box dy] / double($dbu)}]
set best_margin -1
for {set step 100} {$step <= 200} {incr step} {
  set below [expr {$step / 100.0}]
  set above [expr {fmod($below + $part_height, 3.0)}]
  set margin [tcl::mathfunc::min [expr {$below - 1.0}] [expr {2.0 - $below}] \
    [expr {$above - 1.0}] [expr {2.0 - $above}]]
  if {$margin > $best_margin} {
    set best_margin $margin
    set m8_offset [expr {fmod($part_bottom - $below - $core_y0 + 6.0, 6.0)}]
  }
}
if {$best_margin < 0.2} {
  utl::error FLW 960 "the partition row's edges fall within 0.2 um of the M8 straps"
}
utl::info FLW 959 "M8 straps clear the partition row's edges by [format %.2f $best_margin] um"

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch 0.078 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partition declares its M6 supply straps as 5.4 um pin pieces, VSS's
# offset by half a piece, and the drop analysis draws its current at the
# middle of each piece. Put an M7 strap of each net over every middle,
# starting half a piece from the first VDD piece's west end. The end pieces
# are longer, and each is crossed within 1.7 um of its middle. The vias
# between M6 and M7 need a wider cut pitch than the via generator gives by
# default.
set pin_start ""
foreach mterm [[[ord::get_db] findMaster rm_part] getMTerms] {
  if {[$mterm getName] ne "VDD"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$pin_start eq "" || [$box xMin] < $pin_start} {
        set pin_start [$box xMin]
      }
    }
  }
}
set pin_start [expr {$pin_start / double($dbu)}]
define_pdn_grid -name partitions -macro -cells {rm_part} -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 \
  -offset [expr {$pin_start + 2.7}] -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Give each wait-list file three M5 straps a net, the nearest 0.2 and
# 0.4 um from the middle of its M4 supply pins, and join them to the M8
# straps. They keep 1.5 um from the file's west edge, where its signal
# pins are, and clear of the core's M3 straps, whose stacks they met at
# the same place.
define_pdn_grid -name files -macro -cells {fakeregfile_128x64} -voltage_domains CORE \
  -halo {0.5 0.54 0.5 0.54}
add_pdn_stripe -grid files -layer M5 -width 0.312 -spacing 0.288 -pitch 1.2 -offset 2.18 -number_of_straps 3
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
