source $::env(FLOW_ROOT)/flow/fha_port/setup.tcl

# a first placement to order the chains by
# The flow skips this placement when every pin is fixed, so it is run here.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set domain_flops [dict create rx_clk {} core_clk {}]
foreach inst [scan_flops] {
  dict lappend domain_flops [clock_port_of_inst $inst] $inst
}
foreach clock [dict keys $domain_flops] {
  if {[lsearch -exact $::scan_chain_clocks $clock] < 0} {
    utl::error FLW 730 "scan flops on $clock, which has no chain"
  }
}

set chains [list [serpentine_order [dict get $domain_flops rx_clk] $::scan_band_um]]
lappend chains {*}[split_along [dict get $domain_flops core_clk] 3 $::scan_band_um 0]

set index 0
foreach flops $chains {
  set flops [keep_sync_off_end $flops]
  stitch_chain "scan_in\[$index\]" [flop_links $flops] "scan_out\[$index\]"
  incr index
}
