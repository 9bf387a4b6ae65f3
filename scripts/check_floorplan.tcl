set root $::env(FLOW_ROOT)
set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_RESULTS)/$::env(FLOW_STAGE)
source $root/flow/lib/floorplan.tcl
source $root/flow/lib/scan.tcl
source $root/flow/$level/setup.tcl

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# settings of the flow and the specification's limits
# A setting that cannot be found stops the script with an error, which fails the check.
proc read_settings {path pattern} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp $pattern $line -> key value]} {
      dict set settings $key [string trim $value]
    }
  }
  close $file
  return $settings
}

proc setting {settings key source} {
  if {![dict exists $settings $key]} {
    error "no setting $key in $source"
  }
  return [dict get $settings $key]
}

set config_path $root/flow/$level/config.mk
set config [read_settings $config_path {^export\s+(\w+)\s*\??=\s*(.*)$}]
set limits_path $root/signoff/$level.limits.toml
set limits [read_settings $limits_path {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"}]
set outline_path $root/flow/lib/outline.py
set outline [read_settings $outline_path {^([A-Z_]+) = (.*)$}]
set usage_path $root/scripts/utilization.tcl
set usage [read_settings $usage_path {^set (limit) ([0-9.]+)$}]

set file [open $limits_path]
set text [read $file]
close $file
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> area_goal]} {
  error "no die_area_um2 goal in $limits_path"
}

# targets of the floorplan
# Each port takes the edge of the first pattern that it matches. Each macro
# master has its count, orientation and the face that its signal pins must
# take, or {} where its pins lie on several faces.
set targets [dict create \
  fha_port [dict create \
    sides {fh_* west rx_clk west rx_rst_n west * east} \
    macros {fakeregfile_64x64 {1 MY east} fakeram_256x64 {4 R0 west}}] \
  fha_top [dict create \
    sides {fh* west rx_clk* west rx_rst_n* west vd_* east core_clk east core_rst_n east
      win_* north reg_* north cfg_* north scan_* south} \
    macros {fha_port {8 R0 {}} fakeram_256x64 {2 R0 west} fakeram_256x128 {4 R0 west}} \
    chains 12]]
set target [dict get $targets $level]
if {$level eq "fha_port"} {
  dict set target chains [llength $::scan_chain_clocks]
}

set lefs [open $stage.lefs]
foreach lef [split [string trim [read $lefs]] \n] {
  read_lef $lef
}
close $lefs
read_def $stage.def
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set row_site [[lindex [$block getRows] 0] getSite]
set site [dbu_to_um [$row_site getWidth]]
set row [dbu_to_um [$row_site getHeight]]

# outline
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
set die_area [expr {$die_w * $die_h}]
result [expr {$die_area <= $area_goal}] die_area [format "%.1f um2, goal at most %s" $die_area $area_goal]
if {$level eq "fha_top"} {
  result [expr {$die_h <= 3 * $die_w + 1e-3 && 3 * $die_w - $die_h < $row}] aspect \
    [format "%.3f x %.3f um, height %.4f times the width" $die_w $die_h [expr {$die_h / $die_w}]]
}

# routing layers
set max_layer [setting $config MAX_ROUTING_LAYER $config_path]
set top_layer [setting $limits top_layer $limits_path]
set top_supply_layer [setting $limits top_supply_layer $limits_path]
result [expr {$max_layer eq $top_layer}] routing_layer "MAX_ROUTING_LAYER $max_layer, limit $top_layer"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set signal_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_level : $signal_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pin_layers "pins above their top layer: [lrange $high_pins 0 4]"
set supply_level 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > $supply_level} {
        set supply_level [$layer getRoutingLevel]
      }
    }
  }
}
result [expr {$supply_level == $top_level}] supply_layer \
  "highest grid layer M$supply_level, limit $top_supply_layer"

# utilization
# Fill and decap cells only take up what routing leaves, so they are not counted.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set usage_limit [expr {[setting $usage limit $usage_path] / 100.0}]
result [expr {$utilization < $usage_limit}] utilization \
  [format "%.1f%% of the core, limit below %.0f%%" [expr {100 * $utilization}] [expr {100 * $usage_limit}]]
set density [expr {$cell_area / ($core_area - $macro_area)}]
set density_limit [setting $config PLACE_DENSITY $config_path]
result [expr {$density <= $density_limit}] cell_density \
  [format "%.1f%% of the core outside macros, PLACE_DENSITY %s" [expr {100 * $density}] $density_limit]

# The outline of RTL freeze must still hold the synthesized netlist, every
# register as its scan twin, at the starting utilization that the outline allows.
if {$level eq "fha_port"} {
  set synthesis [read_settings $root/build/synth/$level/results.txt {^(area|registers)\s+([0-9.]+)}]
  set scan_area [expr [setting $outline SCAN_AREA_PER_REGISTER $outline_path]]
  set start_area [expr {[setting $synthesis area results.txt] + [setting $synthesis registers results.txt] * $scan_area}]
  set start [expr {$start_area / $core_area}]
  set start_limit [setting $outline MAX_UTILIZATION $outline_path]
  result [expr {$start <= $start_limit}] start_utilization \
    [format "%.2f%% at the start, limit %.0f%% (62%% at RTL freeze)" [expr {100 * $start}] [expr {100 * $start_limit}]]
}

# keep-outs round every macro
set halo_x [setting $config MACRO_ROWS_HALO_X $config_path]
set halo_y [setting $config MACRO_ROWS_HALO_Y $config_path]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - [um_to_dbu $halo_x]}]
  set y0 [expr {[$box yMin] - [um_to_dbu $halo_y]}]
  set x1 [expr {[$box xMax] + [um_to_dbu $halo_x]}]
  set y1 [expr {[$box yMax] + [um_to_dbu $halo_y]}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders [$inst getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] keep_out "[llength $intruders] cells within $halo_x by $halo_y um of a macro"

# macro count, orientation and pin face
proc pin_face {inst} {
  lassign [box_um $inst] x0 y0 x1 y1
  set counts [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list [expr {$x - $x0}] west [expr {$x1 - $x}] east [expr {$y - $y0}] south [expr {$y1 - $y}] north]
    dict incr counts [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  if {[lindex $ranked 1] == 0} {
    return none
  }
  return [lindex $ranked 0]
}

set wrong {}
foreach {master plan} [dict get $target macros] {
  lassign $plan count orientation face
  set insts [instances_of_master $master]
  if {[llength $insts] != $count} {
    lappend wrong "[llength $insts] $master, $count planned"
  }
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [dbu_to_um [$box xMin]] < $core_x0 - 1e-3 || [dbu_to_um [$box xMax]] > $core_x1 + 1e-3
        || [dbu_to_um [$box yMin]] < $core_y0 - 1e-3 || [dbu_to_um [$box yMax]] > $core_y1 + 1e-3} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
    if {$face ne "" && [pin_face $inst] ne $face} {
      lappend wrong "[$inst getName] pins face [pin_face $inst], not $face"
    }
  }
}
result [expr {[llength $wrong] == 0}] macro_orientation "counted, fixed, inside the core, oriented and facing as planned: [lrange $wrong 0 4]"

# macro positions
if {$level eq "fha_port"} {
  # Rows narrower than 14 um beside a macro get no taps in this kit.
  set regfile [lindex [instances_of_master fakeregfile_64x64] 0]
  lassign [box_um $regfile] x0 y0 x1 y1
  set offset [expr {$x0 - $core_x0}]
  result [expr {$offset >= 14.0 && $x1 < ($core_x0 + $core_x1) / 2}] regfile_west \
    [format "register file %.2f um from the west edge of the core, at least 14, in the west half" $offset]
  set banks [instances_of_master fakeram_256x64]
  set position_ok [expr {[llength $banks] == 4}]
  set previous -1
  foreach bank $banks {
    lassign [box_um $bank] x0 y0 x1 y1
    set position_ok [expr {$position_ok && [near $y0 $core_y0 1e-3] && $x0 > $previous}]
    set previous $x1
  }
  set position_ok [expr {$position_ok && $previous <= $core_x1 + 1e-3 && $core_x1 - $previous < $site}]
  result $position_ok grid_banks "four banks in bank order on the south edge, the last flush east"
  set floorplan [read_settings $root/flow/$level/floorplan.tcl {^set (channel) ([0-9.]+)$}]
  set pin_channel [setting $floorplan channel floorplan.tcl]
  set channel_cells 0
  foreach bank $banks {
    lassign [box_um $bank] x0 y0 x1 y1
    foreach inst $cells {
      lassign [box_um $inst] cx0 cy0 cx1 cy1
      if {$cx1 > $x0 - $pin_channel + 1e-3 && $cx0 < $x0 && $cy0 < $y1} {
        incr channel_cells
      }
    }
  }
  result [expr {$channel_cells == 0}] bank_channels "$channel_cells cells in the $pin_channel um pin channels west of the banks"
} else {
  set channel [setting $outline CHANNEL $outline_path]
  set partitions [instances_of_master $::partition_master]
  set ok [expr {[llength $partitions] == 8}]
  lassign [box_um [lindex $partitions 0]] column_x0 y0 column_x1 y1
  set previous_bottom $die_y1
  set gaps {}
  set inner_boxes {}
  foreach partition $partitions {
    lassign [box_um $partition] x0 y0 x1 y1
    lappend gaps [format %.2f [expr {$previous_bottom - $y1}]]
    if {$previous_bottom < $die_y1} {
      lappend inner_boxes [list $x0 $y1 $x1 $previous_bottom]
    }
    set ok [expr {$ok && [near $x0 $column_x0 1e-3] && [near $x1 $column_x1 1e-3] && $y1 < $previous_bottom}]
    set previous_bottom $y0
  }
  lappend gaps [format %.2f [expr {$previous_bottom - $die_y0}]]
  set inner [lrange $gaps 1 end-1]
  set west [expr {$column_x0 - $die_x0}]
  set ok [expr {$ok && [tcl::mathfunc::max {*}$inner] <= $channel
    && [lindex $gaps 0] >= $channel && [lindex $gaps end] >= $channel && $west >= $channel}]
  result $ok partition_column [format "one column, u_port0 north, %.3f um from the west edge, channels %s um, inner ones %s um at most" \
    $west $gaps $channel]

  # Only repeaters, clock buffers and taps may stand between two partitions.
  set logic {}
  foreach inst $cells {
    if {[regexp {^(BUF|INV|HB|CKINV|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [box_um $inst] cx0 cy0 cx1 cy1
    foreach box $inner_boxes {
      lassign $box x0 y0 x1 y1
      if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
        lappend logic "[$inst getName] ([[$inst getMaster] getName])"
        break
      }
    }
  }
  result [expr {[llength $logic] == 0}] plain_channels "[llength $logic] cells other than repeaters between partitions: [lrange $logic 0 4]"

  set spine_x0 [expr {$column_x1 + $channel}]
  set middle [expr {($core_y0 + $core_y1) / 2}]
  set ok 1
  set below $core_y0
  set above $core_y1
  foreach master {fakeram_256x64 fakeram_256x128} {
    foreach ram [instances_of_master $master] {
      lassign [box_um $ram] x0 y0 x1 y1
      set ok [expr {$ok && $x0 >= $spine_x0 && $x1 <= $core_x1 + 1e-3 && $core_x1 - $x1 < $site}]
      if {$y0 >= $middle} {
        set above [expr {min($above, $y0)}]
      } elseif {$y1 <= $middle} {
        set below [expr {max($below, $y1)}]
      } else {
        set ok 0
      }
    }
  }
  result $ok spine_srams [format "SRAMs in the spine, flush east, stacks open from %.2f to %.2f um round mid-height %.2f" $below $above $middle]

  set astray {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(fh|rx_clk|rx_rst_n)(\d)} [$bterm getName] -> kind port]} {
      lassign [box_um [lindex $partitions $port]] x0 y0 x1 y1
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set y [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$y < $y0 || $y > $y1} {
        lappend astray [$bterm getName]
      }
    }
  }
  result [expr {[llength $astray] == 0}] fronthaul_rows "[llength $astray] fronthaul pins beside another partition: [lrange $astray 0 4]"

  # The verdict stream, core clock and reset enter between the two SRAM stacks.
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[string match vd_* [$bterm getName]] || [$bterm getName] in {core_clk core_rst_n}} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[dbu_to_um [$box yMin]] < $below || [dbu_to_um [$box yMax]] > $above} {
        lappend astray [$bterm getName]
      }
    }
  }
  result [expr {[llength $astray] == 0}] verdict_pins "[llength $astray] east pins outside the gap between the SRAM stacks: [lrange $astray 0 4]"
}

# pin sides
# A pin is on its edge when its shape touches that side of the die.
set sides [dict get $target sides]
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {$side eq "" || ![dict get $on $side]} {
    lappend misplaced "$name at [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] off their edge: [lrange $misplaced 0 4]"

# scan chains, traced through buffers from each scan_in to its scan_out
proc scan_inputs_from {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
        || [string match scan_in* $pin]} {
      lappend found $iterm
    } elseif {$depth < 64 && [regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        lappend found {*}[scan_inputs_from [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth >= 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output != "NULL" && [$output getNet] != "NULL" && [reaches_port [$output getNet] $name [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set links {}
  while {![reaches_port $net "scan_out\[$index\]" 0]} {
    set next [scan_inputs_from $net 0]
    if {[llength $next] != 1 || [llength $links] > 100000} {
      return [list broken $links]
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lappend links [list $inst $pin]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set output [$inst findITerm QN]
    } elseif {[string match DLL* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Q]
    } else {
      set output [$inst findITerm [string map {scan_in scan_out} $pin]]
    }
    set net [$output getNet]
    if {$net == "NULL"} {
      return [list broken $links]
    }
  }
  return [list complete $links]
}

set plain 0
set total 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  }
  if {[string match SDFH* $name]} {
    incr total
  }
}
result [expr {$plain == 0}] scan_swap "$plain flops without scan, $total scan flops"

set chain_count [llength [port_bits scan_in*]]
set planned_chains [dict get $target chains]
result [expr {$chain_count == $planned_chains && [llength [port_bits scan_out*]] == $planned_chains}] chain_count \
  "$chain_count scan_in and [llength [port_bits scan_out*]] scan_out bits, $planned_chains chains planned"

set chained 0
set lengths [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] state links
  set clocks {}
  set flops {}
  set passes {}
  set latches {}
  foreach link $links {
    lassign $link inst pin
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      lappend clocks [clock_port_of_inst $inst]
    } elseif {[string match DLL* $master]} {
      lappend latches $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend passes "[$inst getName]/$pin"
    }
  }
  incr chained [llength $flops]
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 1} {
    dict lappend lengths $clocks [llength $flops]
  }
  set ok [expr {$state eq "complete" && [llength $clocks] <= 1}]
  set last [lindex $links end]
  if {[llength $last] && [string match $::scan_sync_first_stage [[lindex $last 0] getName]]} {
    set ok 0
  }
  if {$level eq "fha_port"} {
    set ok [expr {$ok && $clocks eq [lindex $::scan_chain_clocks $index] && [llength $latches] == 0}]
  } else {
    set partitions [instances_of_master $::partition_master]
    if {$index < 8} {
      set want [list "[[lindex $partitions $index] getName]/scan_in\[0\]"]
    } elseif {$index < 11} {
      set want {}
      foreach partition $partitions {
        lappend want "[$partition getName]/scan_in\[[expr {$index - 7}]\]"
      }
    } else {
      set want {}
    }
    set ok [expr {$ok && $passes eq $want}]

    # lockup latches on core_clk, one after every partition segment of a core chain
    set latch_clocks {}
    foreach latch $latches {
      lappend latch_clocks {*}[clock_ports_of [$latch findITerm CLK]]
    }
    set latch_clocks [lsort -unique $latch_clocks]
    if {$index >= 8 && $index < 11} {
      set ok [expr {$ok && [llength $latches] == [llength $partitions] && $latch_clocks eq "core_clk"}]
    } elseif {[llength $latches]} {
      set ok 0
    }
    if {$index < 8 && $clocks ni [list {} rx_clk$index]} {
      set ok 0
    }
    if {$index == 11 && $clocks ne "cfg_clk"} {
      set ok 0
    }
    if {$index >= 8 && $index < 11 && $clocks ni {core_clk {}}} {
      set ok 0
    }
  }
  result $ok chain_$index "$state, [llength $flops] flops on '$clocks', [llength $latches] lockup latches, through [llength $passes] partitions"
}
result [expr {$chained == $total}] chain_cover "$chained of $total scan flops on a chain"

# chains of one clock take equal shares of its flops
set uneven {}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend uneven "$clock: $counts"
  }
}
result [expr {[llength $uneven] == 0}] chain_shares "flops per chain on each clock: $lengths"

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
