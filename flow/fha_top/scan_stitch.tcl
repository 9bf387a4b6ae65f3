source $::env(FLOW_ROOT)/flow/fha_top/setup.tcl

# a first placement to order the chains by
global_placement -skip_io -density $::env(PLACE_DENSITY)

set partitions [instances_of_master $::partition_master]
set count [llength $partitions]
set domain_flops [dict create core_clk {} cfg_clk {}]
for {set p 0} {$p < $count} {incr p} {
  dict set domain_flops rx_clk$p {}
}
foreach inst [scan_flops] {
  set clock [clock_port_of_inst $inst]
  if {![dict exists $domain_flops $clock]} {
    utl::error FLW 750 "[$inst getName] is on $clock, which has no chain"
  }
  dict lappend domain_flops $clock $inst
}

# rx chain p runs through partition p's chain 0
for {set p 0} {$p < $count} {incr p} {
  set links [flop_links [serpentine_order [dict get $domain_flops rx_clk$p] $::scan_band_um]]
  lappend links [partition_link [lindex $partitions $p] 0]
  stitch_chain "scan_in\[$p\]" $links "scan_out\[$p\]"
}

# core chains through every partition, north to south, then the spine's own flops
set core_net [[[lindex $partitions 0] findITerm core_clk] getNet]
set shares [split_along [dict get $domain_flops core_clk] 3 $::scan_band_um 0]
for {set j 0} {$j < 3} {incr j} {
  set chain [expr {$count + $j}]
  set links {}
  for {set p 0} {$p < $count} {incr p} {
    lappend links [partition_link [lindex $partitions $p] [expr {$j + 1}]]
    lappend links [lockup_link scan_lockup_${chain}_$p $core_net]
  }
  lappend links {*}[flop_links [keep_sync_off_end [lindex $shares $j]]]
  stitch_chain "scan_in\[$chain\]" $links "scan_out\[$chain\]"
}

# register port chain
set chain [expr {$count + 3}]
set flops [keep_sync_off_end [serpentine_order [dict get $domain_flops cfg_clk] $::scan_band_um]]
stitch_chain "scan_in\[$chain\]" [flop_links $flops] "scan_out\[$chain\]"
