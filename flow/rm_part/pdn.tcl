# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and sparse M6 straps, which are the pins for the top.
# M6 keeps a 10.8 um pitch because it carries the cut across the middle.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the M5 straps to the banks' M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram_256x64 \
  -voltage_domains CORE -halo {0.5 0.54 0.5 0.54}
add_pdn_connect -grid banks -layers {M4 M5}

# Give each register file three wide M5 straps a net. On the core pitch one
# file drew its 8.5 mA through a single narrow strap and dropped 1.1 %. The
# straps keep 1.5 um clear of both edges, off the signal pins in either
# orientation.
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo {0.5 0.54 0.5 0.54}
add_pdn_stripe -grid regfiles -layer M5 -width 0.312 -spacing 0.24 -pitch 2.16 -offset 1.7 \
  -number_of_straps 3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
