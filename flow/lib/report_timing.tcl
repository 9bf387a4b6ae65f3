foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb
read_sdc $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# functional mode
# The flow leaves scan_en free for hold repair. Here it is held low, as
# sign-off does in this mode.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_design_area
foreach name [lsort -unique [lmap clock [all_clocks] {get_name $clock}]] {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "clock %-10s setup WNS %8.1f ps TNS %10.1f ps failing endpoints %d" $name $worst $total $failing]
}

# worst paths with their depth
puts "worst paths"
foreach path [find_timing_paths -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set points [get_property $path points]
  set cells {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output"} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  puts [format "%8.1f ps  %2d gates  %s -> %s" [get_property $path slack] [llength $cells] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "          [join $cells { }]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
