# Partition rm_part

export DESIGN_NAME = rm_part
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

PART_DIR := $(FLOW_ROOT)/rm_part

# Outline
# The width is the south macro row: eight banks of 16.72 um and two
# register files of 8.36 um with five pin channels of 130 sites (7.02 um),
# plus the 0.54 um core margins, rounded up to a whole site. The height is
# the most rows (220 of 0.27 um) that keep the die within 11,300 um2, and
# leaves the cut across the bank row 86 % full at global route. That is
# 186.678 x 60.48 um, 11,290 um2. The variant narrow keeps the planned
# 226 rows with 6.048 um channels (181.818 x 62.1 um), whose crowded
# channels took 1,500 more repair cells.
PART_ROWS  := 220
PART_WIDTH := 186.678
ifeq ($(FLOW_VARIANT),narrow)
PART_ROWS  := 226
PART_WIDTH := 181.818
endif
PART_HEIGHT := $(shell python3 -c 'print(round($(PART_ROWS) * 0.27, 3))')
export DIE_AREA  := 0 0 $(PART_WIDTH) $(shell python3 -c 'print(round($(PART_HEIGHT) + 1.08, 3))')
export CORE_AREA := 0.540 0.540 $(shell python3 -c 'print(round($(PART_WIDTH) - 0.54, 3))') \
  $(shell python3 -c 'print(round($(PART_HEIGHT) + 0.54, 3))')

# Macros, pins and grid
export MACRO_PLACEMENT_TCL = $(PART_DIR)/macros.tcl
export FOOTPRINT_TCL       = $(PART_DIR)/pins.tcl
export PDN_TCL             = $(PART_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 1 1
export MAX_ROUTING_LAYER   = M6

# Pin sides. The north edge takes every other port, in lane order with
# the command group in the middle.
export PIN_SIDE_WEST = scan_in* scan_en test_mode rst bist_*
export PIN_SIDE_EAST = scan_out*

# Channel regions for the banks' selects and test muxes. The ports are
# buffered in the same step.
export POST_PDN_TCL      = $(PART_DIR)/regions.tcl
export DONT_BUFFER_PORTS = 1

# Scan chains, each ending in a lockup latch. The chains take their ports
# after global placement, long after the port buffers are made, so their
# outputs get one ahead of repair.
export SCAN_CHAINS     = 8
export SCAN_END_LOCKUP = 1
export PRE_RESIZE_TCL  = $(FLOW_ROOT)/common/output_buffers.tcl

# Placement
# Timing-driven placement is asked for directly, since the flow's own
# switch first removes every buffer, the port buffers too.
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven

# Global route cuts: the middle, and through the banks beside the register
# files, as name, x and y span
export CUT_LINES = R9 93.339 0 70 bank3 73.1 0 70 bank4 113.6 0 70
ifeq ($(FLOW_VARIANT),narrow)
export CUT_LINES = R9 90.909 0 70 bank3 71.2 0 70 bank4 110.6 0 70
endif
