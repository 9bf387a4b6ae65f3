source $::env(FLOW_ROOT)/scripts/check_setup.tcl
set limit 35.0

read_db $results/$stage.odb

# cells by kind; the threshold voltage is the last word of an ASAP7 cell name
set counts [dict create fill 0 tap 0 decap 0 macro 0 standard 0 slvt 0 lvt 0 rvt 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match FILLER* $name]} {
    dict incr counts fill
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[string match DECAP* $name]} {
    dict incr counts decap
  } else {
    dict incr counts standard
    switch -glob $name {
      *_ASAP7_75t_SL { dict incr counts slvt }
      *_ASAP7_75t_L { dict incr counts lvt }
      *_ASAP7_75t_R { dict incr counts rvt }
      default { give_up slvt_share "$name has no threshold voltage in its name" }
    }
  }
}

proc share {slvt standard} {
  return [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]
}

say "SLVT share, $level at $stage (fill, tap and decap cells and macros are not counted)"
say [format "%-12s %8s %8s %8s %8s %8s %6s %6s %6s %8s %8s" level copies standard slvt lvt rvt fill tap decap share result]
proc row {name copies counts} {
  set percent [share [dict get $counts slvt] [dict get $counts standard]]
  set result [judge [expr {$percent <= $::limit}]]
  say [format "%-12s %8d %8d %8d %8d %8d %6d %6d %6d %7.2f%% %8s" $name $copies \
    {*}[lmap key {standard slvt lvt rvt fill tap decap} {dict get $counts $key}] $percent $result]
}
row $level 1 $counts

# The whole chip is the top with every partition copy, so the partition's own report is read back.
if {$level eq "fha_top"} {
  set partition_report $checks_dir/fha_port/slvt.txt
  set rows [read_rows $partition_report fha_port]
  if {[llength $rows] != 1} {
    give_up slvt_share "no partition row in $partition_report"
  }
  set copies 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fha_port"} {
      incr copies
    }
  }
  lassign [lindex $rows 0] name one standard slvt lvt rvt fill tap decap
  set partition [dict create standard $standard slvt $slvt lvt $lvt rvt $rvt fill $fill tap $tap decap $decap]
  row fha_port $copies $partition
  set chip $counts
  foreach key {standard slvt lvt rvt fill tap decap} {
    dict set chip $key [expr {[dict get $counts $key] + $copies * [dict get $partition $key]}]
  }
  row chip 1 $chip
}
say "limit: SLVT at most $limit% of standard cells"
finish "slvt_share $level"
