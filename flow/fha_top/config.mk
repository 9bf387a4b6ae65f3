export DESIGN_NAME = fha_top
export DESIGN_NICKNAME = fha_top
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/synth/fha_top/synth.v
export SDC_FILE ?= $(FLOW_ROOT)/constraints/fha_top.func.sdc

# shift paths get hold repair too
export SCAN_EN_FREE = 1

# libraries, with the placed partition's views
export PARTITION_VIEWS ?= $(FLOW_ROOT)/build/flow/fha_port/abstract
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
  $(PARTITION_VIEWS)/fha_port.lef
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/fha_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/fha_port_fast.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(FLOW_ROOT)/build/flow/fha_port/results/asap7/fha_port/base/6_final.gds

# floorplan
# The die follows the partition's LEF: the column, two channels and the spine,
# three times as tall as wide, with the core 8 rows in from every edge.
OUTLINE = python3 $(FLOW_ROOT)/flow/lib/outline.py top $(PARTITION_VIEWS)/fha_port.lef
export DIE_AREA := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/fha_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/fha_top/scan_swap.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/fha_top/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/fha_top/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# clock tree, then timing repair against the port budgets of the built tree
export FLOW_SDC = $(FLOW_ROOT)/constraints/fha_top.func.sdc
export SHIFT_SDC = $(FLOW_ROOT)/constraints/fha_top.shift.sdc
# Window inputs are timed this much early for shift hold. It was 25 ps, from a
# flat shift-hold figure of run r3 (-12.6 ps) that was read with both corners
# in one session. In run r6 the window inputs had +15.6 ps of shift hold at the
# fast corner in a one-corner session of the top, and their functional setup
# missed by 12.1 ps in sign-off: the hold cells that the margin asked for lie
# on the same paths.
export SHIFT_WINDOW_HOLD_MARGIN = 15
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/fha_top/clock.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/lib/repair_after_tree.tcl
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15

# routing; M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/fha_top/route.tcl
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/fha_top/final.tcl
