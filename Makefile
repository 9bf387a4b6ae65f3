include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk

LEVELS = fha_port fha_top
CORES = 4
PYTHON = python3

# sources, as the design descriptions list them
design_list = $(wildcard $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' designs/$(1).json))
RTL_fha_port := $(call design_list,fha_port,["files"])
RTL_fha_top := $(call design_list,fha_top,["files"])
BENCH := $(call design_list,fha_top,["bench"]["files"])
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("designs/fha_top.json"))["bench"]["plusargs"]))')
MACRO_MODELS := $(wildcard tb/macros/*.sv)

# hand-over to the flow
# The flow reads the netlist and the functional SDC of each level from these paths.
SYNTH_NETLIST_fha_port = build/synth/fha_port/synth.v
SYNTH_NETLIST_fha_top = build/synth/fha_top/synth.v
SDC_fha_port = constraints/fha_port.func.sdc
SDC_fha_top = constraints/fha_top.func.sdc
PLACED_fha_port = $(call flow_results,fha_port)/3_place.def
PLACED_fha_top = $(call flow_results,fha_top)/3_place.def
ROUTED_fha_port = $(call flow_results,fha_port)/6_final.def
ROUTED_fha_top = $(call flow_results,fha_top)/6_final.def
CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so that make redoes a stage
# for new content and never for a new date alone.
# The scratch file carries the shell's process number, since CI steps that run side by side check the
# same stamps.
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

.PHONY: all synth place signoff lint bench ci model views reports FORCE check-full-rule trace-full-rule
.PHONY: $(addprefix checks-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix route-,$(LEVELS)) $(addprefix routed-,$(LEVELS)) $(addprefix mutants-,$(LEVELS)) \
  $(addprefix coverage-,$(LEVELS))

all: synth

# synthesis
synth: $(SYNTH_NETLIST_fha_port) $(SYNTH_NETLIST_fha_top)

build/synth/%/inputs.sha256: FORCE
	@$(call stamp,$@,$(RTL_$*) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(call synthesize,$*,$(SDC_$*),$(RTL_$*)))

build/synth/%/synth.v: build/synth/%/inputs.sha256
	$(call synthesize,$*,$(SDC_$*),$(RTL_$*))
	$(call synthesis_summary,$*)

# placement at full size, by the flow
# The top places against the routed partition's abstract, so the partition is
# routed first.
place: place-fha_port place-fha_top
place-fha_port: $(PLACED_fha_port)
place-fha_top: $(PLACED_fha_top)
route-fha_port: $(ROUTED_fha_port)
route-fha_top: $(ROUTED_fha_top)

build/signoff-ci/place-%.sha256: build/synth/%/synth.v FORCE
	@$(call stamp,$@,$< $(CONSTRAINTS) flow/flow.mk $(wildcard flow/$*/* flow/lib/*) tools/tools.mk,place $*)

$(PLACED_fha_port): build/signoff-ci/place-fha_port.sha256
	$(MAKE) flow-fha_port flow-fha_port-def STAGE=3_place

$(PLACED_fha_top): build/signoff-ci/place-fha_top.sha256 $(ROUTED_fha_port)
	$(MAKE) flow-fha_top flow-fha_top-def STAGE=3_place

# clock tree, routing, the top's timing ECO, GDS and, for the partition, its views
$(ROUTED_fha_port): $(PLACED_fha_port)
	$(MAKE) flow-fha_port-cts flow-fha_port-route flow-fha_port-gds
	$(MAKE) flow-fha_port-abstract

$(ROUTED_fha_top): $(PLACED_fha_top)
	$(MAKE) flow-fha_top-cts flow-fha_top-route flow-fha_top-eco flow-fha_top-gds

# sign-off checks that CI runs
define level_checks
checks-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench --out build/signoff-ci/$(1).checks -j $(CORES)

early-$(1):
	signoff run signoff/$(1).toml --early $$(firstword $$(wildcard $(PLACED_$(1))) $(SYNTH_NETLIST_$(1))) --out build/signoff-ci/$(1).early -j $(CORES)

# constraints, macros, supplies, open nets and slack on the routed layout
routed-$(1): route-$(1)
	signoff run signoff/$(1).toml --only $(ROUTED_CHECKS) --out build/signoff-ci/$(1).routed -j $(CORES)

mutants-$(1):
	signoff run signoff/$(1).toml --only mutants --out build/signoff-ci/$(1).mutants -j $(CORES)

coverage-$(1):
	signoff run signoff/$(1).toml --only coverage --out build/signoff-ci/$(1).coverage -j $(CORES)
endef
ROUTED_CHECKS = sdc,constrained,exceptions,macros,grid,routing,slack
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))

model:
	$(PYTHON) -m pytest -q model/tests

# CI steps run side by side, CI_JOBS at a time with CORES threads each, in the order of their
# dependencies. Inside a step make runs one job at a time, since the flow's stages follow each other. Every step runs unless a step that it needs has failed, so that one CI run reports all
# of them, and each step's time goes into build/ci/times.txt.
# When a slot frees, make starts a ready step listed after the one that waits before that one, so a step that is
# ready from the start and listed after the first four takes the slot that the layouts free, and the top's routed
# checks wait for the next one. Only the first four steps and the model tests (2 s) are therefore ready from the
# start: both layouts are one step (route-fha_top builds the partition and its views first), the bench checks and
# the coverage of both levels are one step each, and the partition's mutants wait for the layouts, behind the top's
# routed checks. A failed layout step leaves them out of that CI run. The full-rule check is not a step of its own,
# since the errors run of the bench checks reads PORT_PEAK on every port.
CI_JOBS = 4
CI_STEPS = route-fha_top routed-fha_top mutants-fha_port mutants-fha_top coverage bench-checks \
  routed-fha_port flow-fha_port-check flow-fha_top-check early-fha_port early-fha_top equiv-fha_port \
  equiv-fha_top check-router-fha_port check-router-fha_top model
.PHONY: synth-fha_port synth-fha_top $(addprefix ci-,$(CI_STEPS))
synth-fha_port: $(SYNTH_NETLIST_fha_port)
synth-fha_top: $(SYNTH_NETLIST_fha_top)

ci:
	@mkdir -p build/ci && rm -f build/ci/*.ok build/ci/times.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(addprefix ci-,$(CI_STEPS)); \
	echo "make ci: $$(( $$(date +%s) - start )) s" >> build/ci/times.txt; \
	cat build/ci/times.txt; \
	failed=""; \
	for step in $(CI_STEPS); do [ -f build/ci/$$step.ok ] || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

$(addprefix ci-,$(CI_STEPS)): ci-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j1 $*; status=$$?; \
	echo "$* $$(( $$(date +%s) - start )) s, exit $$status" >> build/ci/times.txt; \
	[ $$status -eq 0 ] && touch build/ci/$*.ok

# what each CI step needs built first
ci-early-fha_port ci-early-fha_top ci-check-router-fha_port ci-check-router-fha_top: ci-route-fha_top
ci-routed-fha_port ci-routed-fha_top ci-equiv-fha_port ci-equiv-fha_top: ci-route-fha_top
ci-flow-fha_port-check ci-flow-fha_top-check: ci-route-fha_top
ci-mutants-fha_port: ci-route-fha_top

# the sign-off lock, design and bench checks of both levels, one after the other, as one CI step
.PHONY: bench-checks
bench-checks:
	@$(MAKE) --no-print-directory checks-fha_port; port=$$?; \
	$(MAKE) --no-print-directory checks-fha_top; top=$$?; \
	[ $$port -eq 0 ] && [ $$top -eq 0 ]

# the sign-off coverage of both levels, one after the other, as one CI step
.PHONY: coverage
coverage:
	@$(MAKE) --no-print-directory coverage-fha_port; port=$$?; \
	$(MAKE) --no-print-directory coverage-fha_top; top=$$?; \
	[ $$port -eq 0 ] && [ $$top -eq 0 ]

# whole sign-off, one level at a time, on the routed layouts, then the own checks
# Every step runs even after a failure, so that one call reports all of them.
signoff: route-fha_port route-fha_top
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(CORES) --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory checks equiv-fha_port equiv-fha_top || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

lint:
	$(call lint,fha_port,$(MACRO_MODELS),$(RTL_fha_port))
	$(call lint,fha_top,$(MACRO_MODELS),$(RTL_fha_top))

# the testbench's twelve runs, as sign-off builds them
# The simulator's own report follows the bench's last line, so lines that begin with '- ' are passed over.
BENCH_BUILD = build/signoff-bench
bench: $(BENCH_BUILD)/Vfha_tb
	@for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/Vfha_tb $$(echo $$run | tr , ' ') +period_ns=0.678 > $(BENCH_BUILD)/$$run.log 2>&1; \
	  if grep -v '^- ' $(BENCH_BUILD)/$$run.log | grep -v '^$$' | tail -n 1 | grep -qx 'BENCH PASS' && \
	    ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; then echo "pass $$run"; else echo "FAIL $$run"; failed=1; fi; \
	done; \
	exit $${failed:-0}

# PORT_PEAK after the full rule on every port: the chapter Interface asks for exactly 63
check-full-rule: $(BENCH_BUILD)/Vfha_tb
	@$(BENCH_BUILD)/Vfha_tb +test=errors +period_ns=0.678 > $(BENCH_BUILD)/full_rule.log 2>&1; \
	grep 'PORT_PEAK after the full rule' $(BENCH_BUILD)/full_rule.log; \
	if grep -v '^- ' $(BENCH_BUILD)/full_rule.log | grep -v '^$$' | tail -n 1 | grep -qx 'BENCH PASS' && \
	  ! grep -q 'BENCH FAIL\|CHECK FAILED' $(BENCH_BUILD)/full_rule.log; then echo "PASS full_rule"; \
	else echo "FAIL full_rule: see $(BENCH_BUILD)/full_rule.log"; exit 1; fi

# the full rule's cuts traced inside every elastic buffer, which showed why the check above failed before run r6:
# each cut prints the words held in its cycle and one rx_clk cycle later, and how far the synchronized read pointer moved
TRACE_BUILD = build/trace-full-rule
TRACE_RUN = +test=errors
trace-full-rule: $(TRACE_BUILD)/Vfha_tb
	@$(TRACE_BUILD)/Vfha_tb $(TRACE_RUN) +period_ns=0.678 > $(TRACE_BUILD)/errors.log 2>&1; \
	grep '^TRACE \|PORT_PEAK after the full rule' $(TRACE_BUILD)/errors.log; \
	count=$$(grep -c '^TRACE ' $(TRACE_BUILD)/errors.log); \
	if [ $$count -lt 8 ]; then echo "FAIL trace-full-rule: $$count cuts traced, one on every port expected"; exit 1; fi; \
	echo "$$count cuts traced, see $(TRACE_BUILD)/errors.log"

$(TRACE_BUILD)/Vfha_tb: $(RTL_fha_top) $(MACRO_MODELS) $(BENCH) tb/trace/fha_eb_cut_trace.sv
	mkdir -p $(TRACE_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -j $(CORES) --top-module fha_tb -Wno-fatal -Mdir $(TRACE_BUILD)/obj -o ../Vfha_tb $^

$(BENCH_BUILD)/Vfha_tb: $(RTL_fha_top) $(MACRO_MODELS) $(BENCH)
	mkdir -p $(BENCH_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -j $(CORES) --top-module fha_tb -Wno-fatal -Mdir $(BENCH_BUILD)/obj -o ../Vfha_tb $^

.SECONDARY:

FORCE:
