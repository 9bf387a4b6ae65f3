# memory clock pins, taken off their nets until the register tree stands
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that write them, which costs hold buffers.
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] != "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        continue
      }
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 760 "[llength $detached] memory clock pins detached"
  return $detached
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [lrange $found 1 2]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets of a tree that drive register clock pins, through buffers only
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] == "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# each memory clock pin on a leaf buffer of its own, beside the nearest leaf of
# its clock's register tree and driven from the same branch
# A memory clock pin loads as much as 50 register clock pins, so sharing a
# leaf would make that leaf's registers late.
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  foreach item $detached {
    lassign $item iterm root_name
    set root [$block findNet $root_name]
    lassign [iterm_center $iterm] pin_x pin_y
    set best "NULL"
    set best_distance 0
    foreach leaf [leaf_nets $root] {
      set center [net_driver_center $leaf]
      if {$center == {}} {
        continue
      }
      lassign $center x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best == "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best == "NULL"} {
      utl::error FLW 761 "no register leaf on $root_name for [[$iterm getInst] getName]"
    }
    set leaf_driver "NULL"
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf_driver [$driver getInst]
      }
    }
    set branch [[$leaf_driver findITerm A] getNet]
    if {$leaf_driver == "NULL" || $branch == "NULL"} {
      set branch $best
    }
    set pin_name "[regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]"
    set name "clkbuf_memory_$pin_name"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    lassign [$leaf_driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    set net [odb::dbNet_create $block "clknet_memory_$pin_name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::info FLW 762 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name ([[$leaf_driver getMaster] getName]) from [$branch getName]"
  }
}

# memory clock pins padded toward their clock's register mean
# The nearest leaf can lie in a shallow part of the tree: run r6 clocked the
# register file's read port at 165.3 ps against registers at 237.0 to 258.8 ps,
# which put the partition's core_clk skew at 96.3 ps, over the 60 ps that the
# specification allows. Pad buffers go ahead of each early pin, one at a time,
# while the pin is more than tolerance ps ahead of the mean; a pad that leaves
# the pin further from the mean than before is taken out again. Insertion is
# compared without the OCV derates, as the clock check does; the repair reads
# the constraints again. Returns the pad buffers.
proc pad_memory_clocks {detached {tolerance 8.0} {most 10}} {
  unset_timing_derate
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set all_pads {}
  foreach item $detached {
    lassign $item iterm root_name
    set inst_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set pin [get_pins $inst_name/$pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      utl::error FLW 777 "$inst_name/$pin_name has [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    set target [mean [register_arrivals $clock]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival == "" || $arrival == "INF"} {
      utl::error FLW 778 "$inst_name/$pin_name has no clock arrival"
    }
    set error [expr {$arrival - $target}]
    set before $error
    set location [lmap value [iterm_center $iterm] {dbu_to_um $value}]
    set tag [regsub -all {[^A-Za-z0-9]} $inst_name _]_$pin_name
    set pads {}
    while {$error < -$tolerance && [llength $pads] < $most} {
      set pad [get_full_name [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] \
        -location $location -buffer_name clkpad_memory_$tag -net_name clknet_pad_memory_$tag]]
      estimate_parasitics -placement
      set padded [expr {[get_property $pin arrival_max_rise] - $target}]
      if {abs($padded) >= abs($error)} {
        set inst [$block findInst $pad]
        set feed [[$inst findITerm A] getNet]
        set padded_net [[$inst findITerm Y] getNet]
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $padded_net
        $iterm connect $feed
        estimate_parasitics -placement
        break
      }
      lappend pads $pad
      set error $padded
    }
    utl::info FLW 799 [format "%s/%s (%s): %d pad buffers, %+.1f ps from the register mean %.1f ps (was %+.1f ps)" \
      $inst_name $pin_name $clock [llength $pads] $error $target $before]
    lappend all_pads {*}$pads
  }
  return $all_pads
}

# arrivals at the register clock pins of one clock, macros aside
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival != "" && $arrival != "INF"} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# insertion and skew at the register clock pins of each clock
proc report_clock_figures {} {
  foreach clock [all_clocks] {
    set arrivals [register_arrivals $clock]
    if {[llength $arrivals] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    utl::info FLW 763 [format "clock %s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      [get_name $clock] $low $high [mean $arrivals] [expr {$high - $low}]]
  }
}

# mean arrival of the registers behind a clock gate
proc gated_register_mean {gate} {
  set arrivals {}
  foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] != "CLK"} {
        continue
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
      if {$arrival != "" && $arrival != "INF"} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 767 "no timed register behind [$gate getName]"
  }
  return [mean $arrivals]
}

# nets of the ungated buffer tree that a clock net belongs to
# The walk goes back through buffers to the net that a non-buffer drives (the
# root multiplexer), then forward through buffers only, so that no net behind
# a clock gate is counted.
proc buffer_tree_nets {net} {
  while 1 {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$next == "NULL"} {
      break
    }
    set net $next
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] != "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# a clock gate moved to the tree branch that clocks its registers at the target
# The tree builder balances a gated branch only coarsely, and the registers
# behind the verdict gate are port registers, held near the mean arrival.
# A branch far from the gate adds a long wire, so the nearest candidates by
# arrival are tried in turn. A branch that leaves the registers early is
# preferred, since pad buffers ahead of the gate's clock pin then bring them
# to the target; no branch can make late registers earlier. Run r3 kept the
# branch nearest the target, which left the registers 30.7 ps late here and
# 34.5 ps from the mean once routed. Only branches of the ungated tree that
# the gate hangs on are candidates. Returns the pad buffers.
proc move_clock_gate {gate_name clock target {tries 16}} {
  set gate [[ord::get_db_block] findInst $gate_name]
  if {$gate == "NULL"} {
    utl::error FLW 764 "no clock gate $gate_name"
  }
  set gate_clock [$gate findITerm CLK]
  set gate_pin [get_pins [$gate getName]/CLK]
  set behind [expr {[gated_register_mean $gate] - [get_property $gate_pin arrival_max_rise]}]
  set wanted [expr {$target - $behind}]
  set original [$gate_clock getNet]
  set candidates {}
  foreach net [buffer_tree_nets $original] {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_memory_* [$driver getName]]} {
      continue
    }
    set pin [get_pins -quiet [$driver getName]/Y]
    if {$pin == "" || [get_property $pin arrival_max_rise] == "INF"} {
      continue
    }
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    lappend candidates [list [get_property $pin arrival_max_rise] $net]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 765 "no branch of $clock near $wanted ps for $gate_name"
  }
  # signed errors, registers' mean less the target
  set tried {}
  # half of the tries on the branches just ahead of the wanted arrival, half just after it
  set ahead [lsort -real -decreasing -index 0 [lmap item $candidates {
    if {[lindex $item 0] > $wanted} continue
    set item
  }]]
  set after [lsort -real -index 0 [lmap item $candidates {
    if {[lindex $item 0] <= $wanted} continue
    set item
  }]]
  set half [expr {$tries / 2}]
  foreach candidate [concat [lrange $ahead 0 $half-1] [lrange $after 0 $half-1]] {
    set net [lindex $candidate 1]
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    lappend tried [list [expr {[gated_register_mean $gate] - $target}] $net]
  }
  set early {}
  foreach item $tried {
    if {[lindex $item 0] <= 2.0} {
      lappend early $item
    }
  }
  if {[llength $early]} {
    set best [lindex [lsort -real -decreasing -index 0 $early] 0]
  } else {
    set best [lindex [lsort -real -index 0 [lmap item $tried {list [expr {abs([lindex $item 0])}] [lindex $item 1]}]] 0]
  }
  set net [lindex $best 1]
  $gate_clock disconnect
  $gate_clock connect $net
  estimate_parasitics -placement
  set error [expr {[gated_register_mean $gate] - $target}]
  utl::info FLW 766 [format "%s on %s, registers %.1f ps behind it, %+.1f ps from the target %.1f ps (was on %s)" \
    $gate_name [$net getName] $behind $error $target [$original getName]]

  # pad buffers beside the gate while its registers are early
  # A pad that leaves the registers further from the target than before is
  # taken out again.
  set location [lmap value [iterm_center $gate_clock] {dbu_to_um $value}]
  set pads {}
  while {$error < 0 && [llength $pads] < 10} {
    set pad [get_full_name [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $gate_pin] \
      -location $location -buffer_name clkpad_gate -net_name clknet_pad_gate]]
    estimate_parasitics -placement
    set padded [expr {[gated_register_mean $gate] - $target}]
    if {abs($padded) >= abs($error)} {
      set inst [[ord::get_db_block] findInst $pad]
      set feed [[$inst findITerm A] getNet]
      set padded_net [[$inst findITerm Y] getNet]
      $gate_clock disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $padded_net
      $gate_clock connect $feed
      estimate_parasitics -placement
      break
    }
    lappend pads $pad
    set error $padded
  }
  utl::info FLW 775 [format "%s: %d pad buffers, registers %+.1f ps from the target" $gate_name [llength $pads] $error]
  return $pads
}

# clock pins of every instance of a block, taken off their nets for a trunk of their own
proc detach_block_clocks {master pin_name} {
  set detached {}
  foreach inst [instances_of_master $master] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      utl::error FLW 768 "[$inst getName]/$pin_name is not connected"
    }
    lappend detached $iterm
    $iterm disconnect
  }
  utl::info FLW 769 "[llength $detached] $master $pin_name pins detached"
  return $detached
}

# one placed clock buffer and the net it drives
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# binary trunk over sinks given as {iterm y}, north to south
# Each node stands midway between the two halves it drives, so every sink is
# reached through the same length of trunk. masters gives one cell for each
# level, the taps last.
proc build_trunk {name input sinks x tap_x masters} {
  set master [lindex $masters 0]
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] iterm y
    set net [clock_buffer $name $master $tap_x $y $input]
    $iterm connect $net
    return [list [[ord::get_db_block] findInst $name]]
  }
  set y [mean [lmap sink $sinks {lindex $sink 1}]]
  set net [clock_buffer $name $master $x $y $input]
  set half [expr {[llength $sinks] / 2}]
  set nodes [list [[ord::get_db_block] findInst $name]]
  lappend nodes {*}[build_trunk ${name}_0 $net [lrange $sinks 0 $half-1] $x $tap_x [lrange $masters 1 end]]
  lappend nodes {*}[build_trunk ${name}_1 $net [lrange $sinks $half end] $x $tap_x [lrange $masters 1 end]]
  return $nodes
}

# shift mode beside the functional one, which must already be named func
# In shift every register runs on scan_clk, which reaches each root
# multiplexer through repeaters of its own, so the port registers of one
# former domain can sit far from the mean scan_clk arrival that the port
# budgets count from. With both modes loaded, a repair mends shift hold where
# functional setup allows. The scenes must exist before the constraints are
# read, because the port budgets measure the tree in them.
proc add_shift_mode {sdc} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  estimate_parasitics -placement
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_mode func
  utl::info FLW 773 "modes func and shift loaded"
}

# shift hold at the window inputs, with room for flat timing
# Across the hierarchy the inputs count from a partition's register, and the
# window inputs' shift hold came out 18.4 ps worse there than in the top's own
# timing (run r3). Repairs see those inputs that much earlier.
proc window_hold_margin {margin} {
  set_mode shift
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$margin}] [get_ports win_*]
  set_mode func
  utl::info FLW 776 "window inputs timed $margin ps early for shift hold"
}

# a clock pin taken off a repeated input net and fed by a chain of its own
# The chain runs from the port along the core's edge and then straight to the
# pin, one buffer every step um, and later repairs leave it alone. Buffers of
# the old feed that drive nothing afterwards are removed.
proc feed_chain {port iterm masters step edge_y} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 790 "no port $port"
  }
  set old [$iterm getNet]
  $iterm disconnect
  set removed 0
  set queue [list $old]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net == "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend queue [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  set box [$bterm getBBox]
  set pin_x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  lassign [lmap value [iterm_center $iterm] {dbu_to_um $value}] sink_x sink_y
  set points [list [list $pin_x $edge_y] [list $sink_x $edge_y] [list $sink_x $sink_y]]
  set length [expr {abs($sink_x - $pin_x) + abs($sink_y - $edge_y)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]

  set name [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
  set net [$bterm getNet]
  set nodes {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($sink_x - $pin_x)} {
      set x [expr {$pin_x + ($sink_x > $pin_x ? $along : -$along)}]
      set y $edge_y
    } else {
      set x $sink_x
      set y [expr {$edge_y + ($sink_y > $edge_y ? 1 : -1) * ($along - abs($sink_x - $pin_x))}]
    }
    set master [lindex $masters [expr {min($stage, [llength $masters] - 1)}]]
    set net [clock_buffer ${port}_feed_${name}_$stage $master $x $y $net]
    lappend nodes ${port}_feed_${name}_$stage
  }
  $iterm connect $net
  utl::info FLW 791 [format "%s feed to %s: %d buffers over %.0f um, %d old buffers removed" \
    $port [[$iterm getInst] getName] $stages $length $removed]
  return $nodes
}

# input pin of an instance whose net comes from a port, through buffers only
proc port_input_pin {inst_name port} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 792 "no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    while {$net != "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] == $port} {
          return $iterm
        }
      }
      set next "NULL"
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set next [[[$driver getInst] findITerm A] getNet]
        }
      }
      set net $next
    }
  }
  utl::error FLW 793 "no input of $inst_name comes from $port"
}

