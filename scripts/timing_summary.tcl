source $::env(FLOW_ROOT)/scripts/check_setup.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# one level from its own database, or both levels flat with every partition copy
if {[info exists ::env(CHECK_FLAT)]} {
  source $root/scripts/flat_load.tcl
  if {[catch {flat_inputs} reason]} {
    give_up timing_summary $reason
  }
  set stage $::env(CHECK_FLAT_STAGE)
  load_flat $corner $mode
  set view "flat across the hierarchy at $stage"
} else {
  if {![stage_has_tree]} {
    give_up timing_summary "no clock tree at $stage ($level)"
  }
  load_timing $corner $mode
  set view "$level at $stage"
}

proc slack_figures {paths} {
  set worst inf
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

say "Timing, $view, $mode mode, $corner corner, $parasitics"

# by clock
say [format "%-10s %-6s %10s %12s %9s %9s %8s" clock check worst_ps tns_ps failing endpoints result]
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach clock [concat [lsort -unique [lmap clock [all_clocks] {get_name $clock}]] all] {
    set group [expr {$clock eq "all" ? {} : [list -path_group $clock]}]
    set paths [find_timing_paths {*}$group -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    lassign [slack_figures $paths] worst total failing endpoints
    if {!$endpoints} {
      give_up timing_summary "no $check paths of $clock"
    }
    say [format "%-10s %-6s %10.1f %12.1f %9d %9d %8s" $clock $check $worst $total $failing $endpoints \
      [judge [expr {$failing == 0}]]]
  }
}

# worst paths
foreach check {setup hold} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  say "worst $check paths"
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    say [format "  %8.1f  %s -> %s" {*}$path]
  }
}

# ports, a bus to a row
# Clock ports and ports that no path starts or ends at are listed with a dash, so that every port is accounted for.
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} bus
  dict lappend buses $bus $port
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
say "ports"
say [format "%-16s %-6s %5s %10s %10s" port dir bits setup_ps hold_ps]
foreach bus [lsort [dict keys $buses]] {
  set ports [dict get $buses $bus]
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures {}
  foreach delay {max min} {
    if {$bus in $clock_ports} {
      lappend figures -
      continue
    }
    set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    lappend figures [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
  }
  say [format "%-16s %-6s %5d %10s %10s" $bus [expr {$direction eq "input" ? "in" : "out"}] [llength $ports] {*}$figures]
}
finish "timing_summary $mode $corner"
