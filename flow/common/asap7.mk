# ASAP7 settings shared by both levels

export PLATFORM = asap7
export CORNER   = WC

export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export KIT_MACRO_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS += $(KIT_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform assigns this list with '=', so only an override keeps ours.
# DFFHQx4 has no scan twin. Scan flops come from the swap script and clock
# gates from the RTL, so the resizer leaves both alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Corners
# Repair times the slow and the fast corner together. The macros have
# typical views only, which stand in at both; a level adds its hardened
# blocks' own corner views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(FAST_BLOCK_LIBS)
# The typical corner serves only the views written for integration.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(TYPICAL_BLOCK_LIBS)

# Timing estimates and reports
# The stock metrics are left out; the hooks write each stage's figures.
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/common/wire_rc.tcl
export SKIP_REPORT_METRICS   = 1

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
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/common/scan_stitch.tcl

# Clock tree
# Timing repair waits for the hook, which reads the constraints again so
# that port budgets count from the built tree.
export PRE_CTS_TCL            = $(FLOW_ROOT)/common/macro_clocks.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/common/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_BUFFERS    ?= BUFx12f_ASAP7_75t_L
export CLOCK_TREE_SKEW       ?= 30
export CLOCK_TREE_SLEW       ?= 75
export CTS_ARGS = -buf_list {$(CLOCK_TREE_BUFFERS)} -max_skew $(CLOCK_TREE_SKEW) \
  -max_sink_slew $(CLOCK_TREE_SLEW)
export HOLD_SLACK_MARGIN     ?= 10

# Macros of these masters can be taken off the clock nets while the tree
# is built, and hung on its nearest leaf after. None are by default: at
# both levels the tree builder clocked the memories within 15 ps of the
# registers' mean arrival, and hung on a leaf they came 25 to 105 ps late.
export CLOCK_DETACH_MACROS   ?=

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/common/route_figures.tcl

# Detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/common/route_clean_up.tcl
# Only fillers go in after routing, one pair for each threshold voltage.
# Decap cells placed there can break the spacing to the routed wires. The
# platform adds its decaps to this list, so only an override keeps ours.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_ROOT)/common/final_figures.tcl
