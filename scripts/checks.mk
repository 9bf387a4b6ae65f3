# checks that the sign-off command leaves to the project
CHECKS_BUILD = $(FLOW_ROOT)/build/checks
CHECK_STAGES = 6_final 5_route 4_cts 3_place
CHECK_CORNERS = slow fast
CHECK_NAMES = gray slvt utilization clocks flat scan reset-x

# the flow's results, or another folder of databases given as CHECK_RESULTS_<level>
check_results = $(or $(CHECK_RESULTS_$(1)),$(call flow_results,$(1)))

# STAGE if given, else the latest database of the level
check_stage = $(or $(STAGE),$(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(call check_results,$(1))/$(stage).odb),$(stage)))))

# one layout session: $(call check_session,LEVEL,SCRIPT,REPORT,SETTINGS,FLOW ARGUMENTS)
# The session's own output goes to the log, and the report is shown after it.
check_session = mkdir -p $(CHECKS_BUILD)/$(1)/logs && rm -f $(CHECKS_BUILD)/$(1)/$(3).txt && \
  ( FLOW_LEVEL=$(1) FLOW_RESULTS=$(call check_results,$(1)) CHECK_DIR=$(CHECKS_BUILD) \
    CHECK_STAGE=$(call check_stage,$(1)) CHECK_REPORT=$(CHECKS_BUILD)/$(1)/$(3).txt $(4) \
    $(call flow_make,$(1)) -s --no-print-directory run RUN_SCRIPT=$(FLOW_ROOT)/scripts/$(2).tcl $(5) \
    LOG_DIR=$(CHECKS_BUILD)/$(1)/logs RUN_LOG_NAME_STEM=$(3) > /dev/null; status=$$?; \
    cat $(CHECKS_BUILD)/$(1)/$(3).txt 2> /dev/null; \
    tail -n 1 $(CHECKS_BUILD)/$(1)/$(3).txt 2> /dev/null | grep -q '^\(PASS\|FAIL\) ' || \
      echo "FAIL $(2): stopped before its verdict, see $(CHECKS_BUILD)/$(1)/logs/$(3).log"; \
    exit $$status )

.PHONY: checks $(addprefix check-,$(CHECK_NAMES))

# Every check runs even after a failure, so that one call reports all of them.
checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# flat view of the routed levels, read by the timer
FLAT_STAGE ?= 6_final
FLAT_TOP ?= $(call flow_results,fha_top)
FLAT_PORT ?= $(call flow_results,fha_port)
FLAT_TIMER ?= sta
# The hand-off reports run the same flat sessions with the layout tool under names of their own.
FLAT_REPORT ?= flat
GRAY_REPORT ?= gray
flat_settings = CHECK_FLAT_STAGE=$(FLAT_STAGE) CHECK_FLAT_TOP=$(FLAT_TOP) CHECK_FLAT_PORT=$(FLAT_PORT)
flat_ready = $(and $(filter 5_route 6_final,$(FLAT_STAGE)),$(wildcard $(FLAT_TOP)/$(FLAT_STAGE).spef),$(wildcard $(FLAT_PORT)/$(FLAT_STAGE).spef))

# Gray pointer buses
# The top has no buses of its own: once both levels are routed they are timed flat, by instance, and before that the
# partition's figures stand for every copy.
check-gray: check-gray-fha_top
check-gray-fha_port:
	@for corner in $(CHECK_CORNERS); do \
	  $(call check_session,fha_port,gray_buses,gray_$$corner,CHECK_CORNER=$$corner) || failed=1; \
	done; exit $${failed:-0}
ifneq ($(flat_ready),)
check-gray-fha_top: check-gray-fha_port
	@for corner in $(CHECK_CORNERS); do \
	  $(call check_session,fha_top,gray_buses,$(GRAY_REPORT)_$$corner,CHECK_CORNER=$$corner CHECK_FLAT=1 $(flat_settings),OPENROAD_EXE=$(FLAT_TIMER)) || failed=1; \
	done; exit $${failed:-0}
else
check-gray-fha_top: check-gray-fha_port
	@for corner in $(CHECK_CORNERS); do \
	  $(PYTHON) scripts/gray_copies.py $(CHECKS_BUILD)/fha_port/gray_$$corner.txt $(call flow_results,fha_top)/1_2_yosys.v \
	    > $(CHECKS_BUILD)/fha_top/$(GRAY_REPORT)_$$corner.txt; status=$$?; cat $(CHECKS_BUILD)/fha_top/$(GRAY_REPORT)_$$corner.txt; \
	  [ $$status = 0 ] || failed=1; \
	done; exit $${failed:-0}
endif

# SLVT share; the top's report adds every partition copy for the whole chip
check-slvt: check-slvt-fha_top
check-slvt-fha_port:
	@$(call check_session,fha_port,slvt_share,slvt)
check-slvt-fha_top: check-slvt-fha_port
	@$(call check_session,fha_top,slvt_share,slvt)

# partition utilization, at the floorplan and at the stage judged
check-utilization:
	@$(call check_session,fha_port,utilization,utilization_floorplan,CHECK_STAGE=2_floorplan) > /dev/null || \
	  { echo "FAIL utilization: the floorplan's figure could not be read"; exit 1; }
	@$(call check_session,fha_port,utilization,utilization,CHECK_REFERENCE=$(CHECKS_BUILD)/fha_port/utilization_floorplan.txt)

# clock insertion and skew; the top adds the partition's insertion to its own tree
check-clocks: check-clocks-fha_top
check-clocks-fha_port:
	@for corner in $(CHECK_CORNERS); do \
	  $(call check_session,fha_port,clock_tree,clocks_$$corner,CHECK_CORNER=$$corner) || failed=1; \
	done; exit $${failed:-0}
check-clocks-fha_top: check-clocks-fha_port
	@for corner in $(CHECK_CORNERS); do \
	  $(call check_session,fha_top,clock_tree,clocks_$$corner,CHECK_CORNER=$$corner) || failed=1; \
	done; exit $${failed:-0}

# flat timing of both modes at the slow and fast corners, one corner a session, which fails plainly until both
# levels have routed parasitics
check-flat:
	@for mode in func shift; do for corner in slow fast; do \
	  $(call check_session,fha_top,flat_timing,$(FLAT_REPORT)_$${mode}_$$corner,CHECK_MODE=$$mode CHECK_CORNER=$$corner $(flat_settings),OPENROAD_EXE=$(FLAT_TIMER)) || failed=1; \
	done; done; exit $${failed:-0}

# scan shift through every chain, on each level's netlist of the stage judged
check-scan: check-scan-fha_top
scan_netlists_fha_port = $(CHECKS_BUILD)/fha_port/$(call check_stage,fha_port).v
scan_netlists_fha_top = $(CHECKS_BUILD)/fha_top/$(call check_stage,fha_top).v $(scan_netlists_fha_port)
check-scan-fha_top: check-scan-fha_port
check-scan-%:
	@$(call check_session,$*,write_netlist,netlist) > /dev/null || { echo "FAIL scan_shift $*: no netlist"; exit 1; }
	@FLOW_ROOT=$(FLOW_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_THREADS=$(CORES) \
	  $(PYTHON) scripts/scan_shift.py $* $(CHECKS_BUILD)/$*/scan $(scan_netlists_$*) > $(CHECKS_BUILD)/$*/scan.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/$*/scan.txt; exit $$status

# four-state reset simulation: the bench passes after a reset and must fail without one
check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@$(call reset_x_sim,) > $(CHECKS_BUILD)/reset_x/reset.log 2>&1; normal=$$?; \
	$(call reset_x_sim,+skip_reset) > $(CHECKS_BUILD)/reset_x/skip_reset.log 2>&1; skipped=$$?; \
	{ echo "Four-state reset simulation of the RTL (fha_reset_x_tb)"; \
	  printf '%-12s %6s %s\n' run exit "bench summary"; \
	  printf '%-12s %6s %s\n' reset $$normal "$$(grep 'four-state check' $(CHECKS_BUILD)/reset_x/reset.log | tail -n 1)"; \
	  printf '%-12s %6s %s\n' skip_reset $$skipped "$$(grep 'four-state check' $(CHECKS_BUILD)/reset_x/skip_reset.log | tail -n 1)"; \
	  if [ $$normal = 0 ] && grep -q 'RESET-X PASS' $(CHECKS_BUILD)/reset_x/reset.log && \
	    [ $$skipped != 0 ] && ! grep -q 'RESET-X PASS' $(CHECKS_BUILD)/reset_x/skip_reset.log; then \
	    echo "PASS reset_x: no control output unknown after reset, and the run without reset fails"; \
	  else echo "FAIL reset_x: the run after reset must pass and the run without reset must fail"; fi; \
	} | tee $(CHECKS_BUILD)/reset_x.txt; tail -n 1 $(CHECKS_BUILD)/reset_x.txt | grep -q '^PASS'

# the router's own DRC count on the routed database
flow_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
check-router-%:
	@$(PYTHON) scripts/router_drc.py $* $(call check_results,$*) $(call flow_reports,$*)

# the bench on both final netlists together, from random and all-ones starts
# Every bench run goes by default, one simulation thread each and GATESIM_JOBS side by side. GATESIM_FAULT
# (INSTANCE=CELL) builds a copy with one cell swapped, and then some run must fail.
GATESIM_TOP_NETLIST ?= $(call flow_results,fha_top)/6_final.v
GATESIM_PORT_NETLIST ?= $(call flow_results,fha_port)/6_final.v
GATESIM_WORK ?= $(FLOW_ROOT)/build/gatesim/final
GATESIM_SEEDS ?= 1
GATESIM_RUNS ?=
GATESIM_JOBS ?= $(CORES)
GATESIM_TIMEOUT ?= 1800
GATESIM_OPTIMIZE ?=
GATESIM_FAULT ?=
gate_sim = $(PYTHON) scripts/gate_sim.py --top-netlist $(GATESIM_TOP_NETLIST) --port-netlist $(GATESIM_PORT_NETLIST) \
  --work $(GATESIM_WORK) --seeds '$(GATESIM_SEEDS)' --runs '$(GATESIM_RUNS)' --optimize='$(GATESIM_OPTIMIZE)' \
  --threads 1 --jobs $(GATESIM_JOBS) --timeout $(GATESIM_TIMEOUT)
.PHONY: check-gatesim check-gatesim-faults
check-gatesim:
	@$(gate_sim) --fault '$(GATESIM_FAULT)'

# netlist faults that the bench must catch, named as in the routed netlists of run r10: the output buffer of
# vd_tdata[9] made an inverter, and the AND3 that drives the clock-gate enable of descriptor entry 5 in the
# partition made an OR (that AND3 was _38414_ in r6 to r8 and _38945_ in r9; synthesis numbers its cells anew
# when the RTL changes)
GATESIM_FAULTS = output869=INVx2_ASAP7_75t_R _38193_=OR3x1_ASAP7_75t_R
check-gatesim-faults:
	@for fault in $(GATESIM_FAULTS); do $(gate_sim) --fault $$fault || failed=1; done; exit $${failed:-0}
