# layout on laypnr, which takes OpenROAD's command line and scripts
export OPENROAD_EXE = /usr/local/bin/laypnr

# the flow's input, in place of its own synthesis
FLOW_VARIABLES_fha_port += SYNTH_NETLIST_FILES=$(FLOW_ROOT)/build/synth/fha_port/synth.v
FLOW_VARIABLES_fha_top += SYNTH_NETLIST_FILES=$(FLOW_ROOT)/build/synth/fha_top/synth.v

# synthesis: $(call synthesize,LEVEL,SDC,RTL)
synthesize = gatesyn --run-record build/synth/$(1)/run.json tools/synth.tcl $(1) build/synth/$(1) $(2) $(3) > build/synth/$(1)/synth.log 2>&1
synthesis_summary = grep -h 'FLOW-040' build/synth/$(1)/synth.log

# lint: $(call lint,TOP,MODELS,RTL)
lint = gatesyn lint --top $(1) --rules chip $(addprefix --ours ,$(2)) $(3)

# settings of the layout tool's own, sourced by the flow's hooks
export LAYOUT_TOOL_TCL = $(FLOW_ROOT)/tools/layout.tcl

# equivalence of the last netlist of the flow with the RTL
include tools/equiv.mk
