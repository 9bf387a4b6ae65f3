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
set core_net [[[lindex $partitions 0] findITerm core_clk] getNet]

# net after a link, past the buffers that synthesis put on it
proc past_buffers {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        return $net
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The RTL wires the partitions' chains and the lockup latches between them. Each chain
# is followed from its scan_in, and any other wiring stops the run.
proc check_chain {chain links} {
  set block [ord::get_db_block]
  set net [past_buffers [net_of_bterm "scan_in\[$chain\]"]]
  foreach link $links {
    lassign $link input output
    if {[$input getNet] != $net} {
      utl::error FLW 751 "chain $chain reaches [$net getName], not [pin_name $input]"
    }
    set net [$output getNet]
    if {$net == "NULL"} {
      utl::error FLW 752 "chain $chain stops at [pin_name $output]"
    }
    set net [past_buffers $net]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$net != $out_net} {
    utl::error FLW 753 "chain $chain ends on [$net getName], which scan_out\[$chain\] does not take"
  }
}

# lockup latch of the RTL after a partition segment
proc rtl_lockup_link {output clock_net} {
  set net [past_buffers [$output getNet]]
  set latch {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::scan_lockup_master} {
      lappend latch [$iterm getInst]
    }
  }
  if {[llength $latch] != 1} {
    utl::error FLW 754 "[pin_name $output] reaches [llength $latch] lockup latches, not one"
  }
  set latch [lindex $latch 0]
  if {[[$latch findITerm CLK] getNet] != $clock_net} {
    utl::error FLW 755 "lockup latch [$latch getName] is not on [$clock_net getName]"
  }
  return [list [$latch findITerm D] [$latch findITerm Q]]
}

# The top's own flops go between a chain's last link and its scan_out, on new nets
# and the flops' scan inputs alone.
proc stitch_tail {chain links} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {[llength $links] == 0} {
    utl::info FLW 756 "chain $chain: no flops of the top"
    return
  }
  # The old net keeps the port's name, which the netlist would read as a second driver of the port.
  $bterm disconnect
  $net rename "scan_tail_$chain"
  foreach link $links {
    lassign $link input output
    detach_iterm $input
    $input connect $net
    set net [net_of_iterm $output]
  }
  $bterm connect $net
  utl::info FLW 757 "chain $chain: [llength $links] links of the top before scan_out\[$chain\]"
}

# every partition pin with its net, to prove that stitching left them alone
proc partition_pins {partitions} {
  set pins {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [pin_name $iterm] [expr {$net == "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

# chains as the RTL wires them
set rtl_links {}
for {set p 0} {$p < $count} {incr p} {
  dict set rtl_links $p [list [partition_link [lindex $partitions $p] 0]]
}
for {set j 0} {$j < 3} {incr j} {
  set links {}
  foreach inst $partitions {
    set link [partition_link $inst [expr {$j + 1}]]
    lappend links $link [rtl_lockup_link [lindex $link 1] $core_net]
  }
  dict set rtl_links [expr {$count + $j}] $links
}
dict set rtl_links [expr {$count + 3}] {}
dict for {chain links} $rtl_links {
  check_chain $chain $links
}
set pins_before [partition_pins $partitions]

# rx chains: the top's rx flops after partition p, behind a lockup latch
for {set p 0} {$p < $count} {incr p} {
  set flops [dict get $domain_flops rx_clk$p]
  set links {}
  if {[llength $flops] > 0} {
    set rx_net [[[lindex $partitions $p] findITerm rx_clk] getNet]
    lappend links [lockup_link scan_lockup_rx_$p $rx_net]
    lappend links {*}[flop_links [keep_sync_off_end [serpentine_order $flops $::scan_band_um]]]
  }
  stitch_tail $p $links
}

# core chains: equal shares of the top's core flops after the last lockup latch
set shares [split_along [dict get $domain_flops core_clk] 3 $::scan_band_um 0]
for {set j 0} {$j < 3} {incr j} {
  stitch_tail [expr {$count + $j}] [flop_links [keep_sync_off_end [lindex $shares $j]]]
}

# register port chain
set flops [keep_sync_off_end [serpentine_order [dict get $domain_flops cfg_clk] $::scan_band_um]]
stitch_tail [expr {$count + 3}] [flop_links $flops]

if {[partition_pins $partitions] ne $pins_before} {
  utl::error FLW 758 "stitching moved a partition pin to another net"
}
