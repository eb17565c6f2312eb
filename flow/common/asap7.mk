# ASAP7 settings shared by both levels

export PLATFORM = asap7
export CORNER   = WC

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns this list with '=', so only an override keeps ours.
# DFFHQx4 has no scan twin. Scan flops come from the swap script and clock
# gates from the RTL, so the resizer leaves both alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export MIN_ROUTING_LAYER = M2
export TAPCELL_TCL          = $(FLOW_ROOT)/common/tapcell.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_ROOT)/common/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/common/open_channels.tcl

# Placement
# The smallest strong buffer at the ports would be SLVT, which counts
# against the share of SLVT cells.
export PORT_BUFFER_CELL       = BUFx3_ASAP7_75t_R
export BUFFER_PORTS_ARGS      = -buffer_cell $(PORT_BUFFER_CELL)
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
