export DESIGN_NAME = fha_port
export DESIGN_NICKNAME = fha_port
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(FLOW_ROOT)/build/synth/fha_port/synth.v
export SDC_FILE ?= $(FLOW_ROOT)/constraints/fha_port.func.sdc

# shift paths get hold repair too
export SCAN_EN_FREE = 1

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline follows the synthesized netlist at 62% starting utilization, with
# the core 20 sites and 8 rows in from the die edge.
OUTLINE = python3 $(FLOW_ROOT)/flow/lib/outline.py partition $(FLOW_ROOT)/build/synth/fha_port/results.txt
export DIE_AREA := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/fha_port/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/fha_port/scan_swap.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/fha_port/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/fha_port/scan_stitch.tcl
export PLACE_DENSITY = 0.70

# clock tree
# The tree is built in the hook, so the step itself only keeps it. Timing is
# repaired after the constraints are read again, because the port budgets
# follow the tree.
export FLOW_SDC = $(FLOW_ROOT)/constraints/fha_port.func.sdc
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/fha_port/clock.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/lib/repair_after_tree.tcl
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/fha_port/route.tcl
export SKIP_REPORT_METRICS = 1
