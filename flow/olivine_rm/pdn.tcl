# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M3 straps for the top's own cells, and the M7, M8 and M9 mesh
# from the bumps. The M3 straps meet the mesh only under the M8 straps,
# so the vias leave the bus channel's M4 and M6 tracks free elsewhere.
# Each such via stack keeps to five rows: under the whole 1.6 um strap,
# its M4 and M6 pads broke the layers' widest wire (M4.W.2, M6.W.2), and
# its top cut met the end of its M7 pad (V7.M7.EN.1).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.0

# Place the outer M8 straps 1.9 um inside the core, VSS at the south edge
# and VDD at the north. The M7 and M9 straps end at their net's outer M8
# strap, and at a 25 um pitch VSS's missed the south band and the top 13 um.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 23.0 -offset 1.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch 0.078 -max_rows 5
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins to the M7 straps. The vias between M6 and
# M7 need a wider cut pitch than the via generator gives by default.
define_pdn_grid -name partitions -macro -cells {rm_part} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the wait-list macros' M4 pins through M5 to the M8 straps. The
# stack passes V6, whose default arrays are too dense, and keeps to five
# rows, as above.
define_pdn_grid -name files -macro -cells {fakeregfile_128x64} -voltage_domains CORE \
  -halo {0.5 0.54 0.5 0.54}
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
