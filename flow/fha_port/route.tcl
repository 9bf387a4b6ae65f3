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

# shift hold at the scan outputs
# Functional mode leaves scan_out without a hold check, and shift times it to
# an output delay of 0 against the mean scan_clk arrival, which the core_clk
# registers set. A chain may end on an rx_clk register, whose tree is about
# 80 ps shorter: in run r6 the output hold of scan_out[0] in shift mode missed
# by 4.9 ps at the fast corner (sign-off slack, on u_eb.dropped_gray[0]). A
# delay cell ahead of each scan_out port's buffer covers that on every layout;
# shift has a 10 ns period, and functional mode bounds scan_out at 600 ps.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] == "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 797 "[$bterm getName] is not driven by a port buffer"
  }
  set delay [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins [get_full_name $driver]/A] \
    -buffer_name scan_out_delay -net_name scan_out_delay_net]
  set_dont_touch $delay
  utl::info FLW 798 "[$bterm getName]: [get_full_name $delay] ahead of [get_full_name $driver]"
}
detailed_placement
check_placement -verbose
