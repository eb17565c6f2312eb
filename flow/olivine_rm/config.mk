# Top olivine_rm

export DESIGN_NAME = olivine_rm
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

TOP_DIR  := $(FLOW_ROOT)/olivine_rm
PART_WORK := $(abspath $(FLOW_ROOT)/../build/pnr/rm_part)
PART_VIEWS := $(PART_WORK)/views

# Partition views and layout from the routed partition
export ADDITIONAL_LEFS += $(PART_VIEWS)/rm_part.lef
export SLOW_BLOCK_LIBS  = $(PART_VIEWS)/rm_part_slow.lib
export FAST_BLOCK_LIBS  = $(PART_VIEWS)/rm_part_fast.lib
export TYPICAL_BLOCK_LIBS = $(PART_VIEWS)/rm_part_typical.lib
export ADDITIONAL_LIBS += $(SLOW_BLOCK_LIBS)
export ADDITIONAL_GDS   = $(PART_WORK)/results/asap7/rm_part/base/6_final.gds

# Outline
# A west block of 50 um, four partitions 8 um apart above an 8 um south
# band, and a 76 um channel along the north side. The length follows the
# partition's width in its abstract, with 1.888 um left at the east end.
PART_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(PART_VIEWS)/rm_part.lef 2>/dev/null)
TOP_LENGTH := $(shell python3 -c 'print(round(50.0 + 4 * $(or $(PART_WIDTH),0) + 3 * 8.0 + 1.888, 3))')
export DIE_AREA  = 0 0 $(TOP_LENGTH) 146.070
export CORE_AREA = 0.540 0.540 $(shell python3 -c 'print(round($(TOP_LENGTH) - 0.558, 3))') 145.530

# Floorplan
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(TOP_DIR)/pins.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_DIR)/regions.tcl
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 1 1
export MAX_ROUTING_LAYER   = M7
export TOP_WEST_BLOCK      = 50.0
export TOP_SOUTH_BAND      = 8.0
export TOP_PARTITION_GAP   = 8.0

# Scan chains
# The top's own chains take their scan_out ports after global placement,
# long after the port buffers are made, so they get one ahead of repair.
export SCAN_CHAINS    = 6
export PRE_RESIZE_TCL = $(FLOW_ROOT)/common/output_buffers.tcl

# TAP registers hold the test mode during the scan test, so they stay plain
export SCAN_EXCLUDE = u_tap.*

# Pin sides
export PIN_SIDE_NORTH = cmda_* rspa_* wakea_*
export PIN_SIDE_SOUTH = cmdb_* rspb_* wakeb_*
export PIN_SIDE_WEST  = clk rst_n scan_* reg_* tck trst_n tms tdi tdo

# Placement
export PLACE_DENSITY = 0.50

# Hold
# Repair pads the ends that meet hold narrowly too. On the global routes of
# top-24 the paths that it padded had 38 ps of hold slack at the median, and
# 14 ps more once extracted. With a margin just under zero the narrow ends
# are left, and the repair on the extracted routes mends what is still short.
export HOLD_SLACK_MARGIN = -1

# Global route
# The flow repairs setup and hold in one call and routes the changes once.
# At the top that ended 110 ps short of setup, from hold buffers on setup
# paths and from the new routes, so the hook repairs limits, setup and hold
# in turn instead, and routes the changed nets again after each.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/route_repair.tcl
export ROUTE_SETUP_MARGIN      = 20

# Repair on the routed design
# Hold at the ports counts from the register nearest the mean clock
# arrival, which the routed tree moves, so the routes are extracted and
# the constraints read again before the cells are filled in.
# Detailed route
# The three M2 shorts that the common clean-up left at the top lay between
# nets of neighbouring cells, so the top routes their neighbours again too.
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_faults.tcl

export PRE_FILLCELL_TCL = $(TOP_DIR)/route_eco.tcl
export ECO_HOLD_MARGIN  = 8
export ECO_SETUP_MARGIN = 10

# Cuts read at global route, in the north channel beside the west block,
# over the west part of u_part1 and u_part2, and at the east end
CUT_PART1 := $(shell python3 -c 'print(round(58.0 + 1.275 * $(or $(PART_WIDTH),0), 1))')
CUT_PART2 := $(shell python3 -c 'print(round(66.0 + 2.278 * $(or $(PART_WIDTH),0), 1))')
CUT_EAST  := $(shell python3 -c 'print(round($(TOP_LENGTH) - 12.0, 1))')
export CUT_LINES = R8_west 55 70.6 146 R8_part1 $(CUT_PART1) 70.6 146 R8_part2 $(CUT_PART2) 70.6 146 \
  R8_east $(CUT_EAST) 70.6 146

# Final report
export PRE_FINAL_REPORT_TCL  = $(TOP_DIR)/grid_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_timing.tcl
