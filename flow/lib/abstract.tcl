set corner $::env(FLOW_CORNER)
set out $::env(FLOW_ABSTRACT)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/6_final.odb
read_sdc $out/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# routed parasitics, as flat timing reads them
# An extraction alone reaches the timer only through a SPEF. Without one the
# views were written from bare wires, and their clock paths came out 70 to
# 90 ps short of what the registers see.
read_spef $::env(FLOW_RESULTS)/6_final.spef

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$corner.lib

# mean core_clk insertion of the registers, for the top's tree
# The view gives only the earliest and latest clock path, and the top balances
# its spine against the mean. Derates are off, as the top compares insertion.
if {$corner == "slow"} {
  unset_timing_derate
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival != "" && $arrival != "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no core_clk register arrivals in $::env(DESIGN_NAME)"
  }
  set file [open $out/$::env(DESIGN_NAME)_insertion_slow.txt w]
  puts $file [format "%.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $file
}
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
