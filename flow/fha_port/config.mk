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

# floorplan: 3680 sites by 326 rows, core 20 sites and 8 rows in from the die edge
export DIE_AREA = 0 0 198.72 88.02
export CORE_AREA = 1.08 2.16 197.64 85.86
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

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
