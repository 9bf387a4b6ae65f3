source $::env(FLOW_ROOT)/scripts/check_setup.tcl
set corner $::env(CHECK_CORNER)

# insertion and skew limits by clock; skew is within a partition at that level, across the hierarchy at the top
# The top's rows for each partition copy take the partition's limits, since their skew is the copy's own.
set limits [dict create \
  fha_port {core_clk {650 60} rx_clk* {380 60}} \
  fha_top {core_clk {650 120} rx_clk* {380 60}}]

if {![stage_has_tree]} {
  give_up clock_tree "no clock tree at $stage ($level), so there is no insertion to report"
}
load_timing $corner func

# Insertion is judged without the OCV derates, which would count into skew twice.
unset_timing_derate

proc limit_of {clock {level ""}} {
  if {$level eq ""} {
    set level $::level
  }
  dict for {pattern pair} [dict get $::limits $level] {
    if {[string match $pattern $clock]} {
      return $pair
    }
  }
  return {}
}

# arrival at each rising-edge register clock pin
# SRAM and register-file clock pins count as well. The partition copies' own
# clock pins do not: the timer lists them as registers of every clock that
# reaches the copy, and the copy rows below count their registers.
proc register_arrivals {clock} {
  set arrivals {}
  set largest 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fha_port"} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
    set largest [expr {max($largest, [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]])}]
  }
  # A leaf net that still drives hundreds of registers is a clock that was never built.
  if {$largest > 100} {
    give_up clock_tree "no clock tree on $clock: one net drives $largest register clock pins"
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

say "Clock insertion and skew, $level at $stage, $corner corner, propagated clocks without derates, $parasitics"
say [format "%-10s %-10s %8s %9s %9s %9s %9s %8s" clock part registers min max mean skew result]

proc row {clock part count low high average {level ""}} {
  lassign [limit_of $clock $level] insertion_limit skew_limit
  if {$insertion_limit eq ""} {
    set result "no limit"
  } else {
    set result [judge [expr {$high <= $insertion_limit && $high - $low <= $skew_limit}]]
  }
  say [format "%-10s %-10s %8d %9.1f %9.1f %9.1f %9.1f %8s" $clock $part $count $low $high $average [expr {$high - $low}] $result]
}

if {$level eq "fha_port"} {
  foreach clock {core_clk rx_clk} {
    set arrivals [register_arrivals $clock]
    row $clock partition [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]
  }
} else {
  # The partition's own report gives its insertion, which adds to the top tree's arrival at each copy's clock pin.
  set partition_report $checks_dir/fha_port/clocks_$corner.txt
  set partition [dict create]
  foreach row [concat [read_rows $partition_report core_clk] [read_rows $partition_report rx_clk]] {
    lassign $row clock part count low high average
    dict set partition $clock [list $count $low $high $average]
  }
  if {[dict size $partition] != 2} {
    give_up clock_tree "no partition rows for both clocks in $partition_report"
  }

  set copies [get_cells u_port*]
  foreach clock [concat core_clk [lmap p {0 1 2 3 4 5 6 7} {string cat rx_clk $p}] cfg_clk] {
    set arrivals [register_arrivals $clock]
    set count [llength $arrivals]
    set low [expr {$count ? [tcl::mathfunc::min {*}$arrivals] : 1e9}]
    set high [expr {$count ? [tcl::mathfunc::max {*}$arrivals] : -1e9}]
    set sum [tcl::mathop::+ 0.0 {*}$arrivals]
    if {$count} {
      row $clock top $count $low $high [expr {$sum / $count}]
    }

    # flat figures: the top tree to each copy's pin plus the partition's own insertion
    foreach copy $copies {
      foreach pin [get_pins -quiet [get_full_name $copy]/*clk] {
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
          continue
        }
        set port [get_property [get_property $pin liberty_port] name]
        lassign [dict get $partition $port] inner_count inner_low inner_high inner_mean
        set tap [get_property $pin arrival_max_rise]
        row $clock [get_full_name $copy] $inner_count [expr {$tap + $inner_low}] [expr {$tap + $inner_high}] \
          [expr {$tap + $inner_mean}] fha_port
        set low [expr {min($low, $tap + $inner_low)}]
        set high [expr {max($high, $tap + $inner_high)}]
        set sum [expr {$sum + $inner_count * ($tap + $inner_mean)}]
        incr count $inner_count
      }
    }
    if {$count == 0} {
      give_up clock_tree "$clock reaches no register"
    }
    row $clock flat $count $low $high [expr {$sum / $count}]
  }
}
say "limits: core_clk insertion 650 ps, skew 60 ps in a partition and 120 ps across the hierarchy; rx_clk 380 ps and 60 ps"
finish "clock_tree $level $corner"
