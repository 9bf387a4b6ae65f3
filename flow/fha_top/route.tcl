if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# layer adjustments
# The wires of the spine SRAMs leave their west faces on M2 to M5, where global
# routing overflowed beside the stacks, so those layers keep more tracks.
set_global_routing_layer_adjustment M2-M5 0.05
set_global_routing_layer_adjustment M6-M7 0.20

# both modes for the repair after global routing
# The repair after the tree mended shift hold on placement estimates, which
# left a few window inputs 40 ps short once routed.
if {[info exists ::env(SHIFT_SDC)]} {
  source $::env(FLOW_ROOT)/flow/lib/clock.tcl
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(RESULTS_DIR)/4_cts.sdc
  set_propagated_clock [all_clocks]
  add_shift_mode $::env(SHIFT_SDC)
}
