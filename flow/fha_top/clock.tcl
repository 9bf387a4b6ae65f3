source $::env(FLOW_ROOT)/flow/lib/floorplan.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# trunk wires priced on M7, where the spine's trunk runs
set_wire_rc -clock -layer M7

set memory_clocks [detach_memory_clocks]

# one tree for each clock from its root multiplexer
# The partitions' views carry their own insertion, so the tree balances their
# clock pins against the spine's registers. The skew bound keeps 60 ps of the
# 120 ps limit across the hierarchy for the partitions and for routing.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 60 \
  -apply_ndr half

attach_memory_clocks $memory_clocks
global_connect
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# verdict outputs clocked early
# A 300 ps output delay and 20 ps of uncertainty leave 358 ps of the period, so
# the vd_ registers behind their own clock gate are clocked at about 270 ps.
clock_gate_early u_vout.u_output_icg.u_icg_cell core_clk 270
estimate_parasitics -placement
report_clock_figures
