# views and reports for chip integration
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

# every view of a level; the written netlists and constraints are redone when their session scripts change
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

$(VIEWS_BUILD)/$(1)/$(1).v: $(call routed,$(1)) scripts/check_setup.tcl scripts/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	@$$(call check_session,$(1),write_netlist,view_netlist,CHECK_NETLIST=$$@.new)
	@mv $$@.new $$@

$(VIEWS_BUILD)/$(1)/$(1).pg.v: $(call routed,$(1)) scripts/check_setup.tcl scripts/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	@$$(call check_session,$(1),write_netlist,view_netlist_supply,CHECK_NETLIST=$$@.new CHECK_SUPPLY_PINS=1)
	@mv $$@.new $$@

$(VIEWS_BUILD)/$(1)/$(1).%.sdc: $(call routed,$(1)) constraints/$(1).%.sdc $(wildcard constraints/*.sdc) \
  scripts/check_setup.tcl scripts/write_sdc.tcl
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

# reports: layout sessions into the own checks' folder, then a table each
# A session is redone when the layouts, its scripts or the constraints change. Its verdict does not stop make,
# because a table then refuses any report that ends without one.
REPORT_NAMES = timing clocks ir gray occupancy cells
REPORT_RUN ?= $(error name the run that built the layouts, as REPORT_RUN=NAME)
REPORT_SIGNOFF ?= $(FLOW_ROOT)/build/signoff
REPORT_BENCH_RUNS = +test=workload +test=errors
report_table = $(PYTHON) $(FLOW_ROOT)/scripts/reports.py $(1) --run '$(REPORT_RUN)' --checks $(CHECKS_BUILD) \
  --signoff $(REPORT_SIGNOFF) --bench $(BENCH_BUILD)

scope_level = $(if $(filter flat,$(1)),fha_top,$(1))
scope_inputs = $(if $(filter flat,$(1)),$(call routed,fha_port) $(call routed,fha_top),$(call routed,$(1)))
scope_settings = $(if $(filter flat,$(1)),CHECK_FLAT=1 $(flat_settings))
session_scripts = $(addprefix scripts/,check_setup.tcl flat_load.tcl $(1)) $(wildcard constraints/*.sdc)
session_stamp = $(CHECKS_BUILD)/sessions/$(1)
layouts = $(call scope_inputs,flat)

timing_report = $(CHECKS_BUILD)/$(call scope_level,$(1))/timing$(if $(filter flat,$(1)),_flat)_$(2)_$(3).txt
timing_sessions = $(foreach scope,fha_port fha_top flat,$(foreach mode,$(VIEW_MODES), \
  $(foreach corner,$(VIEW_CORNERS),$(call timing_report,$(scope),$(mode),$(corner)))))
report_sessions = $(timing_sessions) $(addprefix $(CHECKS_BUILD)/sessions/,flat clocks gray cells) session-bench
.PHONY: session-bench $(addprefix report-,$(REPORT_NAMES))

define timing_session
$(call timing_report,$(1),$(2),$(3)): $(call scope_inputs,$(1)) $(call session_scripts,timing_summary.tcl)
	@$$(call check_session,$(call scope_level,$(1)),timing_summary,timing$(if $(filter flat,$(1)),_flat)_$(2)_$(3), \
	  CHECK_MODE=$(2) CHECK_CORNER=$(3) $(call scope_settings,$(1)),$$(flow_extra_$(call scope_level,$(1)))) | tail -n 1
endef
$(foreach scope,fha_port fha_top flat,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call timing_session,$(scope),$(mode),$(corner))))))

# the own checks, each behind a stamp
$(call session_stamp,flat): $(layouts) $(call session_scripts,flat_timing.tcl)
	@$(MAKE) --no-print-directory check-flat FLAT_TIMER=$(OPENROAD_EXE) FLAT_REPORT=report_flat | grep '^\(PASS\|FAIL\) ' || true
	@mkdir -p $(dir $@) && touch $@

$(call session_stamp,clocks): $(layouts) $(call session_scripts,clock_tree.tcl)
	@$(MAKE) --no-print-directory check-clocks | grep '^\(PASS\|FAIL\) ' || true
	@mkdir -p $(dir $@) && touch $@

$(call session_stamp,gray): $(layouts) $(call session_scripts,gray_buses.tcl)
	@$(MAKE) --no-print-directory check-gray FLAT_TIMER=$(OPENROAD_EXE) GRAY_REPORT=report_gray | grep '^\(PASS\|FAIL\) ' || true
	@mkdir -p $(dir $@) && touch $@

$(call session_stamp,cells): $(layouts) $(call session_scripts,slvt_share.tcl utilization.tcl)
	@$(MAKE) --no-print-directory check-slvt check-utilization | grep '^\(PASS\|FAIL\) ' || true
	@$(call check_session,fha_top,utilization,utilization) | tail -n 1
	@mkdir -p $(dir $@) && touch $@

# the bench's own build decides whether it is redone
session-bench:
	@$(MAKE) --no-print-directory bench BENCH_RUNS='$(REPORT_BENCH_RUNS)' || true

$(addprefix report-,$(REPORT_NAMES)): report-%:
	@mkdir -p $(REPORTS_BUILD) && rm -f $(REPORTS_BUILD)/$*.txt
	@$(call report_table,$*) > $(REPORTS_BUILD)/$*.txt.new || { rm -f $(REPORTS_BUILD)/$*.txt.new; exit 1; }
	@mv $(REPORTS_BUILD)/$*.txt.new $(REPORTS_BUILD)/$*.txt && echo "report $*: $(REPORTS_BUILD)/$*.txt"

# Every table is written even after a failure, so that one call reports all of them.
reports: $(report_sessions)
	@failed=""; \
	for name in $(REPORT_NAMES); do \
	  $(MAKE) --no-print-directory report-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi

# generated tables of the integration notes, from the top's final layout and abstract and the reports' sessions
INTEGRATION_TABLES = clocks ports ir scan
.PHONY: integration-tables
integration-tables: $(VIEWS_BUILD)/fha_top/fha_top.lef
	$(PYTHON) scripts/pin_map.py $(call routed,fha_top) $< --macro fha_top --run '$(REPORT_RUN)' \
	  > doc/integration_pins.inc.new || { rm -f doc/integration_pins.inc.new; exit 1; }
	mv doc/integration_pins.inc.new doc/integration_pins.inc
	@for table in $(INTEGRATION_TABLES); do \
	  $(PYTHON) scripts/integration_tables.py $$table --run '$(REPORT_RUN)' --checks $(CHECKS_BUILD) \
	    --signoff $(REPORT_SIGNOFF) > doc/integration_$$table.inc.new || { rm -f doc/integration_$$table.inc.new; exit 1; }; \
	  mv doc/integration_$$table.inc.new doc/integration_$$table.inc; \
	done
