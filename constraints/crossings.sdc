# registers of each functional clock
# Shift mode runs every flop on scan_clk, so the former domains are found by tracing each clock port's network,
# not by clock name. This must run before case analysis, because scan_mode closes the clock muxes of the top.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set domains {}
foreach port $clock_ports {
  set members {}
  foreach cell [get_fanout -from [get_ports $port] -only_cells] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend members $cell
    }
  }
  if {[llength $members]} {
    dict set domains $port $members
  }
}

# A hardened partition or a two-clock register file is reached from several clock ports. Its own
# constraints or model time the crossings inside it, and its pins are timed on the clock of each, so it
# joins no domain here.
set seen {}
foreach port [dict keys $domains] {
  foreach cell [dict get $domains $port] {
    dict incr seen [get_full_name $cell]
  }
}
foreach port [dict keys $domains] {
  set members [lmap cell [dict get $domains $port] {
    if {[dict get $seen [get_full_name $cell]] > 1} continue
    set cell
  }]
  if {[llength $members]} {
    dict set domains $port $members
  } else {
    dict unset domains $port
  }
}

# crossings between domains
foreach launch [dict keys $domains] {
  foreach capture [dict keys $domains] {
    if {$launch eq $capture} {
      continue
    }
    # Gray pointers, synchronized levels and held words between asynchronous clocks, bounded so they settle within a core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from [dict get $domains $launch] -to [dict get $domains $capture]
    # No hold relation exists between asynchronous clocks, so hold is not checked on these paths.
    set_false_path -hold -from [dict get $domains $launch] -to [dict get $domains $capture]
  }
}

# asynchronous reset inputs
# Each reset enters only reset synchronizers, which take its assertion at any time, so its delay is bounded instead of timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $reset_ports]
# Assertion is asynchronous, so a hold check on these inputs means nothing.
set_false_path -hold -from [get_ports $reset_ports]
