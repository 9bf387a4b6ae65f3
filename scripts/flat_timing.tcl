source $::env(FLOW_ROOT)/scripts/check_setup.tcl
source $root/scripts/flat_load.tcl
set mode $::env(CHECK_MODE)
# One corner a session, as sign-off times each corner. With the slow and fast corners loaded together, the
# constraints' at_mean_arrival takes one reference register for both corners, the one nearest both corners'
# means, and on the r4 layouts the window inputs' slow-corner setup read +11.7 ps that way against -0.7 ps with
# the slow corner alone.
set corners [list $::env(CHECK_CORNER)]
if {$corners ni {slow fast}} {
  give_up flat_timing "CHECK_CORNER must be slow or fast, not $corners"
}

if {[catch {flat_inputs} reason]} {
  give_up flat_timing $reason
}
load_flat $corners $mode

say "Flat timing across the hierarchy, $mode mode, $parasitics"
say [format "%-10s %-6s %-6s %10s %12s %9s %8s" clock corner check wns_ps tns_ps failing result]
foreach corner $corners {
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach clock [lsort -unique [lmap clock [all_clocks] {get_name $clock}]] {
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $clock -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      say [format "%-10s %-6s %-6s %10.1f %12.1f %9d %8s" $clock $corner $check $worst $total $failing [judge [expr {$failing == 0}]]]
    }

    # every endpoint, so that bounded paths between clocks and from ports are judged too
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    say [format "%-10s %-6s %-6s %10.1f %12.1f %9d %8s" "all" $corner $check $worst $total $failing [judge [expr {$failing == 0}]]]
  }
}

# worst paths of each corner and check
foreach corner $corners {
  foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    say "worst $check paths, $corner corner"
    set paths {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
      lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
      say [format "  %8.1f  %s -> %s" {*}$path]
    }
  }
}
finish "flat_timing $mode $corners"
