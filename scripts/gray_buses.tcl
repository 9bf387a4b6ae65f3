source $::env(FLOW_ROOT)/scripts/check_setup.tcl
set corner $::env(CHECK_CORNER)
set delay_limit 600.0
set skew_limit 100.0

# A flat session names each partition copy; a partition's own database has one.
if {[info exists ::env(CHECK_FLAT)]} {
  source $root/scripts/flat_load.tcl
  set stage $::env(CHECK_FLAT_STAGE)
  load_flat $corner func
  set copies {}
  foreach inst [get_cells u_port*] {
    lappend copies "[get_full_name $inst]/"
  }
} else {
  load_timing $corner func
  set copies {""}
}

# launching register and first synchronizer stage of each bus
set buses {
  write u_eb.write_gray u_eb.u_write_sync.stage1
  read u_eb.read_gray u_eb.u_read_sync.stage1
}

# one register a bit, found by the name the RTL gave it
proc bit_cells {pattern} {
  set bits {}
  foreach cell [get_cells -quiet $pattern*] {
    set name [get_full_name $cell]
    if {[regexp {\[(\d+)\]} [string range $name [string length $pattern] end] -> bit]} {
      dict set bits $bit $name
    }
  }
  return $bits
}

# launch clock pin to capture D pin, without clock latency
# Each bit gets its own set_max_delay -ignore_clock_latency, so that a path exists even where the design's crossing
# exceptions do not reach, as in a flat view. The delay is the arrival at D less the arrival at the launching clock
# pin, because a flat view still counts the top's and the partition's insertion into both.
proc bus_pins {launch capture} {
  set pins {}
  foreach bit [lsort -integer [dict keys $launch]] {
    if {![dict exists $capture $bit]} {
      error "no first stage for bit $bit of [dict get $launch $bit]"
    }
    lappend pins [get_pins [dict get $launch $bit]/CLK] [get_pins [dict get $capture $bit]/D]
  }
  return $pins
}

# delay from each launching clock pin, and arrival at D from the common clock edge
proc bus_delays {pins} {
  set delays {}
  set arrivals {}
  foreach {from to} $pins {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      error "no path from [get_full_name $from] to [get_full_name $to]"
    }
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    lappend delays [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    lappend arrivals $arrival
  }
  return [list $delays $arrivals]
}

set bus_list {}
foreach copy $copies {
  foreach {name register stage1} $buses {
    set launch [bit_cells $copy$register]
    set capture [bit_cells $copy$stage1]
    if {[dict size $launch] != 7 || [dict size $capture] != 7} {
      give_up gray_buses "$copy$name bus has [dict size $launch] registers and [dict size $capture] first stages, not 7 each"
    }
    set pins [bus_pins $launch $capture]
    foreach {from to} $pins {
      set_max_delay $delay_limit -ignore_clock_latency -from $from -to $to
    }
    lappend bus_list $copy$name $pins
  }
}

say "Gray pointer buses, $level at $stage, $corner corner, $parasitics"
say [format "%-22s %6s %10s %10s %10s %8s" bus bits shortest longest skew result]
foreach {name pins} $bus_list {
  lassign [bus_delays $pins] delays arrivals
  set longest [tcl::mathfunc::max {*}$delays]
  set shortest [tcl::mathfunc::min {*}$delays]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set result [judge [expr {$longest <= $delay_limit && $skew <= $skew_limit}]]
  say [format "%-22s %6d %10.1f %10.1f %10.1f %8s" $name 7 $shortest $longest $skew $result]
}
say "limits: delay $delay_limit ps, bit-to-bit skew $skew_limit ps (times in ps)"
say "delay runs from each bit's launching clock pin to its first stage's D pin; skew is the spread of the arrivals at D, launching clock skew included"
finish "gray_buses $level $corner"
