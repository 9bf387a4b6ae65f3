source $::env(FLOW_ROOT)/flow/lib/floorplan.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl

# port budgets against the built tree
set ::clock_tree_built 1
set shift_mode [info exists ::env(SHIFT_SDC)]
if {$shift_mode} {
  set_mode func
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# shift hold at the scan inputs
# Functional mode leaves scan_in without a hold check, while shift times it
# from an input delay of 0 against the mean clock arrival. The flow adds that
# check for every functional clock, so that hold repair pads the first link of
# each chain.
set scan_inputs [get_ports -quiet scan_in*]
if {[llength $scan_inputs]} {
  unset_path_exceptions -hold -from $scan_inputs
  foreach clock [all_clocks] {
    set_input_delay {*}[at_mean_arrival [get_name $clock]] -min 0 -add_delay $scan_inputs
  }
}

estimate_parasitics -placement
report_clock_figures

if {$shift_mode} {
  add_shift_mode $::env(SHIFT_SDC)
  estimate_parasitics -placement
}

if {$shift_mode && [info exists ::env(SHIFT_WINDOW_HOLD_MARGIN)]} {
  window_hold_margin $::env(SHIFT_WINDOW_HOLD_MARGIN)
}

repair_timing_helper

# port buffers that the repair took out
# Sign-off wants a buffer between every switching input and its logic. Those
# put back here are kept from later repairs.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] in $clock_sources} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_full_name $buffer]
    utl::info FLW 772 "[$bterm getName] buffered by [get_full_name $buffer]"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
