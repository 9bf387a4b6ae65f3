if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# layer adjustments
# M4 carries the horizontal wires that pile up over the grid banks, whose own
# obstructions close M1 to M4, so it keeps more of its tracks than the rest.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
