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
export GDS_ALLOW_EMPTY = fake.* fha_port

# floorplan: 5017 sites by 3010 rows, core 40 sites and 8 rows in from the die edge
export DIE_AREA = 0 0 270.918 812.7
export CORE_AREA = 2.16 2.16 268.758 810.54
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

# routing; M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
