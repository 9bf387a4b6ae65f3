source $::env(FLOW_ROOT)/scripts/check_setup.tcl
set start_target 62.0

# The specification states no routable figure for a partition, so the usual 75% stands in.
set limit 75.0

read_db $results/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Fill and decap cells only take up what is left after routing, so they are not counted.
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

say "Utilization, $level at $stage (standard cells with taps, and macros, over the core)"
say [format "%-12s %12s %12s %12s %12s" stage cells_um2 macros_um2 core_um2 utilization]
say [format "%-12s %12.1f %12.1f %12.1f %11.2f%%" $stage [expr {$cell_area / $scale}] [expr {$macro_area / $scale}] \
  [expr {$core_area / $scale}] $utilization]

# growth since the floorplan, from the report of the floorplan's own run
if {[info exists ::env(CHECK_REFERENCE)]} {
  set rows [read_rows $::env(CHECK_REFERENCE) 2_floorplan]
  if {[llength $rows] != 1} {
    give_up utilization "no floorplan row in $::env(CHECK_REFERENCE)"
  }
  set floorplan [string trimright [lindex [lindex $rows 0] end] %]
  say [format "growth since the floorplan: %+.2f points (floorplan %.2f%%, starting target %.0f%%)" \
    [expr {$utilization - $floorplan}] $floorplan $start_target]
}
say [format "result: %s" [judge [expr {$utilization < $limit}]]]
say "limit: below $limit%, the usual routable figure, because the specification states none for a partition"
finish "utilization $level $stage"
