FLOW_ROOT ?= $(CURDIR)
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4

# Pictures and the floorplan check read the placed DEF in the open OpenROAD,
# which draws, so that they run wherever the layout tool changes.
FLOW_DEF_READER ?= openroad

# The platform assigns DONT_USE_CELLS, so only the command line can extend it.
# DFFHQx4 has no scan twin, and the scan swap expects DFFHQN flops only.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DFFASRHQN*

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_make = FLOW_ROOT=$(FLOW_ROOT) $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
  $(if $(YOSYS_EXE),YOSYS_EXE=$(YOSYS_EXE)) \
  $(FLOW_VARIABLES_$(1))
flow_script = FLOW_LEVEL=$(1) FLOW_RESULTS=$(call flow_results,$(1)) $(call flow_make,$(1)) run \
  RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/$(2).tcl RUN_LOG_NAME_STEM=$(2)$(3)

# stages, each started from the database that the one before saved
define flow_level
.PHONY: flow-$(1)-synth flow-$(1)-floorplan flow-$(1)-place flow-$(1)-cts flow-$(1)-grt \
  flow-$(1)-route flow-$(1)-eco flow-$(1)-gds flow-$(1)-timing flow-$(1)-def flow-$(1)-picture flow-$(1)-check flow-$(1)

# The SDC sources its neighbours from its own folder, and the flow reads a copy in
# the results folder, so the neighbours go there too.
flow-$(1)-synth:
	mkdir -p $(call flow_results,$(1))
	cp $(FLOW_ROOT)/constraints/*.sdc $(call flow_results,$(1))/
	$$(call flow_make,$(1)) synth

flow-$(1)-floorplan:
	$$(call flow_make,$(1)) do-floorplan

flow-$(1)-place:
	$$(call flow_make,$(1)) do-place

flow-$(1)-cts:
	$$(call flow_make,$(1)) do-cts

flow-$(1)-grt:
	$$(call flow_make,$(1)) do-grt

flow-$(1)-route:
	$$(call flow_make,$(1)) do-route

# The timing ECO reads the router's database with its fillers and saves its own,
# which then stands in for the routed database, so that a rerun starts from the
# router's result again.
flow-$(1)-eco:
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(call flow_results,$(1))/5_4_eco.odb $(call flow_results,$(1))/5_route.odb

# The final report writes 6_final.odb and 6_final.def ahead of extraction.
# The merge stamps the build time into the GDS, so its dates are cleared to
# let a rebuild give the same file that sign-off judged.
flow-$(1)-gds:
	$$(call flow_make,$(1)) do-finish do-gds
	python3 $(FLOW_ROOT)/scripts/gds_dates.py $(call flow_results,$(1))/6_final.gds
	FLOW_STAGE=6_final $$(call flow_script,$(1),write_lefs)

flow-$(1)-def:
	FLOW_STAGE=$$(or $$(STAGE),3_place) $$(call flow_script,$(1),write_def)

flow-$(1)-timing:
	FLOW_STAGE=$$(or $$(STAGE),3_place) $$(call flow_script,$(1),report_timing,_$$(or $$(STAGE),3_place))

flow-$(1)-picture:
	mkdir -p $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(FLOW_ROOT) FLOW_LEVEL=$(1) \
	  FLOW_RESULTS=$(call flow_results,$(1)) FLOW_PICTURE=$(FLOW_BUILD)/pictures/$(1)_$$(or $$(STAGE),3_place).png \
	  FLOW_STAGE=$$(or $$(STAGE),3_place) \
	  $(FLOW_DEF_READER) -gui -exit -no_init $(FLOW_ROOT)/flow/lib/picture.tcl

# The check builds the layout that it reads, unless FLOW_CHECK_RESULTS names
# another folder, such as a copy with a planted fault.
flow-$(1)-check: $$(if $$(FLOW_CHECK_RESULTS),,$(call flow_results,$(1))/$$(or $$(STAGE),3_place).def)
	FLOW_ROOT=$(FLOW_ROOT) FLOW_LEVEL=$(1) FLOW_RESULTS=$$(or $$(FLOW_CHECK_RESULTS),$(call flow_results,$(1))) \
	  FLOW_STAGE=$$(or $$(STAGE),3_place) \
	  $(FLOW_DEF_READER) -exit -no_init $(FLOW_ROOT)/scripts/check_floorplan.tcl

flow-$(1): flow-$(1)-synth
	$$(call flow_make,$(1)) \
	  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc place
endef

$(foreach level,fha_port fha_top,$(eval $(call flow_level,$(level))))

# partition views for the top, one session a corner
# The SDC for the views drops set_driving_cell, which write_timing_model would
# otherwise count into every arc from the clock port.
FLOW_ABSTRACT = $(FLOW_BUILD)/fha_port/abstract
.PHONY: flow-fha_port-abstract
flow-fha_port-abstract:
	mkdir -p $(FLOW_ABSTRACT)
	grep -v set_driving_cell $(call flow_results,fha_port)/6_final.sdc > $(FLOW_ABSTRACT)/fha_port.sdc
	for corner in slow fast typical; do \
	  FLOW_CORNER=$$corner FLOW_ABSTRACT=$(FLOW_ABSTRACT) \
	    $(call flow_script,fha_port,abstract,_$$corner) || exit 1; \
	done
