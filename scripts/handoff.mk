# views for chip integration
VIEWS_BUILD = $(FLOW_ROOT)/build/views
REPORTS_BUILD = $(FLOW_ROOT)/build/reports
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

# the flow loads no typical corner at the top, so its sessions are given one
top_typical = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(PARTITION_VIEWS)/fha_port_typical.lib'
flow_extra_fha_port =
flow_extra_fha_top = $(top_typical)

# The main makefile names the levels and their routed databases after this file is read.
handoff_levels = fha_port fha_top
routed = $(call flow_results,$(1))/6_final.def

# every view of a level
# ASAP7 has one set of extraction rules, so the routed SPEF serves every corner.
level_views = $(addprefix $(VIEWS_BUILD)/$(1)/$(1), .gds .lef .v .pg.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

views: $(foreach level,$(handoff_levels),$(call level_views,$(level)))

define views_of_level
$(VIEWS_BUILD)/$(1)/$(1).gds: $(call routed,$(1))
	mkdir -p $$(dir $$@)
	cp $(call flow_results,$(1))/6_final.gds $$@

$(VIEWS_BUILD)/$(1)/$(1)_%.spef: $(call routed,$(1))
	mkdir -p $$(dir $$@)
	cp $(call flow_results,$(1))/6_final.spef $$@

$(VIEWS_BUILD)/$(1)/$(1).v: $(call routed,$(1))
	@mkdir -p $$(dir $$@)
	@$$(call check_session,$(1),write_netlist,view_netlist,CHECK_NETLIST=$$@.new)
	@mv $$@.new $$@

$(VIEWS_BUILD)/$(1)/$(1).pg.v: $(call routed,$(1))
	@mkdir -p $$(dir $$@)
	@$$(call check_session,$(1),write_netlist,view_netlist_supply,CHECK_NETLIST=$$@.new CHECK_SUPPLY_PINS=1)
	@mv $$@.new $$@

$(VIEWS_BUILD)/$(1)/$(1).%.sdc: $(call routed,$(1)) constraints/$(1).%.sdc
	@mkdir -p $$(dir $$@)
	@$$(call check_session,$(1),write_sdc,view_sdc_$$*,CHECK_MODE=$$* CHECK_SDC=$$@.new)
	@mv $$@.new $$@
endef
$(foreach level,$(handoff_levels),$(eval $(call views_of_level,$(level))))

# The partition's abstract is the one that the top was built on, written when the partition was routed.
$(VIEWS_BUILD)/fha_port/fha_port.lef: $(call routed,fha_port)
	mkdir -p $(dir $@)
	cp $(FLOW_ABSTRACT)/$(notdir $@) $@

$(VIEWS_BUILD)/fha_port/fha_port_%.lib: $(call routed,fha_port)
	mkdir -p $(dir $@)
	cp $(FLOW_ABSTRACT)/$(notdir $@) $@

# the top's abstract, one session a corner, from its final constraints without the driving cell
TOP_ABSTRACT = $(VIEWS_BUILD)/abstract/fha_top
$(TOP_ABSTRACT)/fha_top.sdc: $(call routed,fha_top)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $(call flow_results,fha_top)/6_final.sdc > $@

$(TOP_ABSTRACT)/fha_top_%.lib: $(TOP_ABSTRACT)/fha_top.sdc
	FLOW_CORNER=$* FLOW_ABSTRACT=$(TOP_ABSTRACT) $(call flow_script,fha_top,abstract,_$*) $(top_typical)

# The slow session writes the LEF as well.
$(TOP_ABSTRACT)/fha_top.lef: $(TOP_ABSTRACT)/fha_top_slow.lib

$(VIEWS_BUILD)/fha_top/fha_top.lef: $(TOP_ABSTRACT)/fha_top.lef
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_BUILD)/fha_top/fha_top_%.lib: $(TOP_ABSTRACT)/fha_top_%.lib
	mkdir -p $(dir $@)
	cp $< $@
