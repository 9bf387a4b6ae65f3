if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# layer adjustments
# The wires of the spine SRAMs leave their west faces on M2 to M5, where global
# routing overflowed beside the stacks, so those layers keep more tracks.
set_global_routing_layer_adjustment M2-M5 0.05
set_global_routing_layer_adjustment M6-M7 0.20
