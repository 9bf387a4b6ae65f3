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
set config [read_settings $root/flow/$level/config.mk {^export\s+(\w+)\s*\??=\s*(.*)$}]
set limits [read_settings $root/signoff/$level.limits.toml {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"}]

# targets of the floorplan
# Each port takes the edge of the first pattern that it matches.
set targets [dict create \
  fha_port [dict create \
    utilization {0.55 0.70} \
    chains {rx_clk core_clk core_clk core_clk} \
    sides {fh_* west rx_clk west rx_rst_n west * east} \
    macros {fakeregfile_64x64 MY fakeram_256x64 R0}] \
  fha_top [dict create \
    utilization {0.40 0.75} \
    chains {} \
    sides {fh* west rx_clk* west rx_rst_n* west vd_* east core_clk east core_rst_n east
      win_* north reg_* north cfg_* north scan_* south} \
    macros {fha_port R0 fakeram_256x64 R0 fakeram_256x128 R0}]]
set target [dict get $targets $level]

set lefs [open $stage.lefs]
foreach lef [split [string trim [read $lefs]] \n] {
  read_lef $lef
}
close $lefs
read_def $stage.def
set block [ord::get_db_block]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1

# routing layers
set max_layer [dict get $config MAX_ROUTING_LAYER]
result [expr {$max_layer eq [dict get $limits top_layer]}] routing_layer \
  "MAX_ROUTING_LAYER $max_layer, limit [dict get $limits top_layer]"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [dict get $limits top_supply_layer]] getRoutingLevel]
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
  "highest grid layer M$supply_level, limit [dict get $limits top_supply_layer]"

# utilization of cells, taps and macros over the core
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
lassign [dict get $target utilization] low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%%, target %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# keep-outs round every macro
set halo_x [dict get $config MACRO_ROWS_HALO_X]
set halo_y [dict get $config MACRO_ROWS_HALO_Y]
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

# macro orientation, and every macro inside the core
set wrong {}
foreach {master orientation} [dict get $target macros] {
  foreach inst [instances_of_master $master] {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [dbu_to_um [$box xMin]] < $core_x0 - 1e-3 || [dbu_to_um [$box xMax]] > $core_x1 + 1e-3
        || [dbu_to_um [$box yMin]] < $core_y0 - 1e-3 || [dbu_to_um [$box yMax]] > $core_y1 + 1e-3} {
      lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
}
result [expr {[llength $wrong] == 0}] macro_orientation "fixed, inside the core, as planned: $wrong"

proc pin_location {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {}
}

# macro positions
if {$level eq "fha_port"} {
  set regfile [lindex [instances_of_master fakeregfile_64x64] 0]
  lassign [box_um $regfile] x0 y0 x1 y1
  result [expr {$x0 - $core_x0 >= 14.0 && $x0 - $core_x0 <= 20.0}] regfile_west \
    "register file [format %.2f [expr {$x0 - $core_x0}]] um from the west edge of the core, target 14 to 20"
  set banks [instances_of_master fakeram_256x64]
  set position_ok [expr {[llength $banks] == 4}]
  set previous -1
  foreach bank $banks {
    lassign [box_um $bank] x0 y0 x1 y1
    set position_ok [expr {$position_ok && [near $y0 $core_y0 1e-3] && $x0 > $previous}]
    set previous $x1
  }
  set position_ok [expr {$position_ok && [near $previous $core_x1 0.06]}]
  result $position_ok grid_banks "four banks in bank order on the south edge, the last flush east"
  set channel_cells 0
  foreach bank $banks {
    lassign [box_um $bank] x0 y0 x1 y1
    foreach inst $cells {
      lassign [box_um $inst] cx0 cy0 cx1 cy1
      if {$cx1 > $x0 - 6.48 + 1e-3 && $cx0 < $x0 && $cy0 < $y1} {
        incr channel_cells
      }
    }
  }
  result [expr {$channel_cells == 0}] bank_channels "$channel_cells cells in the pin channels west of the banks"
} else {
  set partitions [instances_of_master $::partition_master]
  set ok [expr {[llength $partitions] == 8}]
  set previous_bottom $die_y1
  set gaps {}
  foreach partition $partitions {
    lassign [box_um $partition] x0 y0 x1 y1
    lappend gaps [format %.2f [expr {$previous_bottom - $y1}]]
    set ok [expr {$ok && [near $x0 12.096 0.01] && $y1 < $previous_bottom}]
    set previous_bottom $y0
  }
  lappend gaps [format %.2f $previous_bottom]
  set inner [lrange $gaps 1 end-1]
  set ok [expr {$ok && [tcl::mathfunc::max {*}$inner] <= 12.0 && [tcl::mathfunc::min {*}$gaps] >= 11.0}]
  result $ok partition_column "one column, u_port0 north, channels $gaps um, inner ones 12 um at most"
  set spine_x0 [expr {12.096 + [lindex [master_size [lindex $partitions 0]] 0] + 12.096}]
  set middle [expr {($core_y0 + $core_y1) / 2}]
  set ok 1
  set low $core_y1
  set high $core_y0
  foreach master {fakeram_256x64 fakeram_256x128} {
    foreach ram [instances_of_master $master] {
      lassign [box_um $ram] x0 y0 x1 y1
      set ok [expr {$ok && $x0 >= $spine_x0 && [near $x1 $core_x1 0.06]}]
      set low [expr {min($low, $y0)}]
      set high [expr {max($high, $y1)}]
    }
  }
  set ok [expr {$ok && [near [expr {($low + $high) / 2}] $middle 5.0]}]
  result $ok spine_srams [format "SRAMs in the spine, flush east, stacks centred %.1f um from mid-height" [expr {($low + $high) / 2 - $middle}]]
}

# pin sides
set sides [dict get $target sides]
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
  set placed [pin_location $bterm]
  if {$placed eq {} || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign $placed x y
  set on [dict create west [near $x $die_x0 0.2] east [near $x $die_x1 0.2] \
    south [near $y $die_y0 0.2] north [near $y $die_y1 0.2]]
  if {$side eq "" || ![dict get $on $side]} {
    lappend misplaced "$name at $x $y"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] off their edge: [lrange $misplaced 0 4]"

if {$level eq "fha_top"} {
  set partitions [instances_of_master $::partition_master]
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(fh|rx_clk|rx_rst_n)(\d)} [$bterm getName] -> kind port]} {
      lassign [box_um [lindex $partitions $port]] x0 y0 x1 y1
      set y [lindex [pin_location $bterm] 1]
      if {$y < $y0 || $y > $y1} {
        lappend astray [$bterm getName]
      }
    }
  }
  result [expr {[llength $astray] == 0}] fronthaul_rows "[llength $astray] fronthaul pins beside another partition: [lrange $astray 0 4]"
  set middle [expr {($die_y0 + $die_y1) / 2}]
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[string match vd_* [$bterm getName]] || [$bterm getName] in {core_clk core_rst_n}} {
      set y [lindex [pin_location $bterm] 1]
      if {abs($y - $middle) > 0.05 * ($die_y1 - $die_y0)} {
        lappend astray [$bterm getName]
      }
    }
  }
  result [expr {[llength $astray] == 0}] verdict_pins "[llength $astray] east pins away from mid-height: [lrange $astray 0 4]"
}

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
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] state links
  set clocks {}
  set flops {}
  set passes {}
  foreach link $links {
    lassign $link inst pin
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      lappend clocks [clock_port_of_inst $inst]
    } elseif {[$inst getMaster] != "NULL" && [[$inst getMaster] isBlock]} {
      lappend passes "[$inst getName]/$pin"
    }
  }
  incr chained [llength $flops]
  set clocks [lsort -unique $clocks]
  set ok [expr {$state eq "complete" && [llength $clocks] <= 1}]
  set last [lindex $links end]
  if {[llength $last] && [string match $::scan_sync_first_stage [[lindex $last 0] getName]]} {
    set ok 0
  }
  set expected [lindex [dict get $target chains] $index]
  if {$expected ne "" && $clocks ne $expected} {
    set ok 0
  }
  if {$level eq "fha_top"} {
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
    if {$index >= 8 && $index < 11} {
      set latches 0
      foreach link $links {
        if {[string match DLL* [[[lindex $link 0] getMaster] getName]]} {
          incr latches
        }
      }
      set ok [expr {$ok && $latches == [llength $partitions]}]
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
  result $ok chain_$index "$state, [llength $flops] flops on '$clocks', through [llength $passes] partitions"
}
result [expr {$chained == $total}] chain_cover "$chained of $total scan flops on a chain"

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
