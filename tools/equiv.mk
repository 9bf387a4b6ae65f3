# equivalence of the flow's last netlist with the RTL, through the synthesized netlist
EQUIV_BUILD ?= $(FLOW_ROOT)/build/equiv
EQUIV_THREADS ?= 2
EQUIV_BUDGET_RTL ?= 1800
EQUIV_BUDGET_FINAL ?= 600
EQUIV_FINAL_fha_port ?= $(call flow_results,fha_port)/6_final.v
EQUIV_FINAL_fha_top ?= $(call flow_results,fha_top)/6_final.v

# the slow libraries that synthesis maps to, and every SRAM view
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# levels
EQUIV_CLOCKS_fha_port = core_clk rx_clk
EQUIV_CLOCKS_fha_top = core_clk cfg_clk scan_clk $(addprefix rx_clk,0 1 2 3 4 5 6 7)
EQUIV_REF_fha_top = --blackbox fha_port
EQUIV_PAIRED_fha_port = --paired

# At the top the checker finds no partner for the clock gate's latch behind a clock mux. There the
# reference reads the kit cells that synthesis put in place of both clock wrappers, so these cells are
# taken as given, while the partition still proves the wrapper's own model.
EQUIV_CLOCK_CELLS_fha_top = yes
equiv_rtl = $(abspath $(if $(EQUIV_CLOCK_CELLS_$(1)), \
  $(filter-out %/fha_icg.sv %/fha_clkmux.sv,$(RTL_$(1))) $(dir $(SYNTH_NETLIST_$(1)))clock_cells.v,$(RTL_$(1))))

# Scan outputs follow the top's own flops in the netlists but not in the RTL, so they are left out of both sides,
# and scan_en is held at 0 so that the scan muxes pass functional data. The partitions' scan inputs
# are wired in the RTL as in the netlists and are compared with the other box pins.
equiv_job = $(PYTHON) $(FLOW_ROOT)/tools/equiv_job.py job --top $(1) --boxes in/ref.v.boxes \
  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) --constant scan_en=0 \
  --threads $(EQUIV_THREADS)
equiv_copy = $(PYTHON) $(FLOW_ROOT)/tools/equiv_job.py copy --top $(1) --remove-port scan_out

# one job: $(call equiv_run,NAME,WHAT); only exit 0 passes, and 2 is no answer
equiv_run = ( start=$$(date +%s); eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  grep -h 'Verdict:' $(1).out | tail -n 1 | sed 's/^.*Verdict: /  /' | cut -c1-400; \
  if [ $$status = 0 ]; then echo "PASS equiv $(2) in $$seconds s"; \
  else echo "FAIL equiv $(2): exit $$status in $$seconds s, see $$PWD/$(1).out"; fi; \
  [ $$status = 0 ] )

.PHONY: equiv equiv-fha_port equiv-fha_top
equiv: equiv-fha_port equiv-fha_top

# The checker refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with every input copied one folder below.
equiv-fha_port equiv-fha_top: equiv-%:
	@for input in $(EQUIV_FINAL_$*) $(SYNTH_NETLIST_$*) $(dir $(SYNTH_NETLIST_$*))stages/hints.lec $(call equiv_rtl,$*); do \
	  [ -f $$input ] || { echo "FAIL equiv $*: no $$input"; exit 1; }; \
	done
	@rm -rf $(EQUIV_BUILD)/$* && mkdir -p $(EQUIV_BUILD)/$*/in
	@work=$$(cd $(EQUIV_BUILD)/$* && pwd -P) && cd "$$work" && \
	gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_REF_$*) --remove-port scan_out \
	  --ignore-assertions --threads $(EQUIV_THREADS) --findings in/ref.findings -o in/ref.v \
	  $(call equiv_rtl,$*) > ref.log 2>&1 || { echo "FAIL equiv $*: no reference, see $$PWD/ref.log"; exit 1; }; \
	cp -r $(abspath $(dir $(SYNTH_NETLIST_$*))stages) in/stages && \
	$(call equiv_copy,$*) --netlist $(abspath $(SYNTH_NETLIST_$*)) --copy in/synth.v && \
	$(call equiv_copy,$*) --netlist $(abspath $(EQUIV_FINAL_$*)) --copy in/final.v && \
	$(call equiv_job,$*) --name rtl --golden in/ref.v --reference --candidate in/synth.v --hints in/stages \
	  --budget-wall-s $(EQUIV_BUDGET_RTL) && \
	$(call equiv_job,$*) --name final --golden in/synth.v --candidate in/final.v $(EQUIV_PAIRED_$*) \
	  --budget-wall-s $(EQUIV_BUDGET_FINAL) || exit 1; \
	{ $(call equiv_run,rtl,$* synthesized netlist against the RTL); rtl=$$?; \
	  $(call equiv_run,final,$* final netlist against the synthesized netlist); final=$$?; \
	  if [ $$rtl = 0 ] && [ $$final = 0 ]; then echo "PASS equiv $*: $(notdir $(EQUIV_FINAL_$*)) equals the RTL"; \
	  else echo "FAIL equiv $*: $(notdir $(EQUIV_FINAL_$*)) is not proved equal to the RTL"; fi; } > equiv.txt; \
	cat equiv.txt; tail -n 1 equiv.txt | grep -q '^PASS '
