source $::env(FLOW_ROOT)/flow/lib/floorplan.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl

# port budgets against the built tree
set ::clock_tree_built 1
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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
