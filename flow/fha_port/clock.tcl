source $::env(FLOW_ROOT)/flow/lib/floorplan.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# clock wires priced on M5, where the tree will run
set_wire_rc -clock -layer M5

set memory_clocks [detach_memory_clocks]

# core_clk and rx_clk, 300 ps and 380 ps of insertion at most, 60 ps of skew
# The skew bound leaves 20 ps of the limit to routing.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 40 \
  -apply_ndr half

attach_memory_clocks $memory_clocks
set memory_pads [pad_memory_clocks $memory_clocks]
if {[llength $memory_pads]} {
  set_dont_touch [get_cells $memory_pads]
}
global_connect
estimate_parasitics -placement
report_clock_figures
