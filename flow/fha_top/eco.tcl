source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_ROOT)/flow/lib/clock.tcl
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# both modes, from the committed constraints
# Sign-off holds scan_en low in functional mode, so the flow's free scan_en is
# dropped here to judge the same paths.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
add_shift_mode $::env(SHIFT_SDC)
if {[info exists ::env(SHIFT_WINDOW_HOLD_MARGIN)]} {
  window_hold_margin $::env(SHIFT_WINDOW_HOLD_MARGIN)
}

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/eco_$name.spef
  write_spef $spef
  read_spef $spef
}

proc report_scene_slack {label} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    utl::info FLW 780 [format "%s %-12s setup %7.1f ps  hold %7.1f ps" $label $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

extract_routed before

# window inputs against sign-off's reference register
# The constraints count the window's input delay from the register nearest the
# mean core_clk arrival. With both corners loaded, as here, that is the
# register nearest the mean at both corners at once; sign-off times one corner
# a session and takes the register nearest the slow corner's mean. In run r6
# the window inputs read +11.4 ps here after their repair and -8.7 ps in a
# one-corner session of the same layout. The difference of the two registers'
# slow-corner arrivals is added to the window's input delay for the whole ECO,
# so that its setup repairs and the setup guard of its hold rounds see the
# window as sign-off does, or later. The constraints themselves are not changed.
proc reference_offset {clock reference scene} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $scene]} {
    utl::error FLW 795 "no scene $scene among [dict keys $found]"
  }
  set pins [dict get $found $scene]
  set mean [::clock_arrival::mean $pins]
  set reference_name [get_full_name $reference]
  set best ""
  set reference_time ""
  dict for {pin time} $pins {
    set off [expr {abs($time - $mean)}]
    set pin_name [get_full_name $pin]
    if {$best == "" || $off < $best_off || ($off == $best_off && [string compare $pin_name $best] < 0)} {
      set best $pin_name
      set best_off $off
      set best_time $time
    }
    if {$pin_name == $reference_name} {
      set reference_time $time
    }
  }
  if {$best == "" || $reference_time == ""} {
    utl::error FLW 796 "no $scene arrival for the reference $reference_name or for any register"
  }
  # A reference that sign-off takes earlier is not used to relax the window.
  set offset [expr {max(0.0, $best_time - $reference_time)}]
  utl::info FLW 794 [format "window reference %s at %.1f ps; at the %s scene alone %s at %.1f ps (mean %.1f ps)" \
    $reference_name $reference_time $scene $best $best_time $mean]
  return $offset
}
set window_delay 340
set window_reference [at_mean_arrival core_clk]
set window_offset [reference_offset core_clk [lindex $window_reference end] slow]
set_input_delay {*}$window_reference -max [expr {$window_delay + $window_offset}] [get_ports win_*]

report_scene_slack before

# hold ends under their margin, each with its worst path over the scenes
# The verdict outputs are asked for on their own with a margin of their own
# (below), since over 10,000 ends in a group lie under it.
proc hold_misses {margin {output_margin ""}} {
  set queries [list [list $margin]]
  if {$output_margin != ""} {
    lappend queries [list $output_margin -to [get_ports -filter "direction == output" vd_*]]
  }
  set misses [dict create]
  foreach scene [get_scenes] {
    foreach query $queries {
      set query_margin [lindex $query 0]
      foreach path [find_timing_paths -path_delay min -scenes [get_name $scene] -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $query_margin -sort_by_slack {*}[lrange $query 1 end]] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set wanted $query_margin
        if {[dict exists $misses $endpoint]} {
          lassign [dict get $misses $endpoint] worst worst_path worst_wanted
          set wanted [expr {max($wanted, $worst_wanted)}]
          if {$slack >= $worst} {
            dict set misses $endpoint [list $worst $worst_path $wanted]
            continue
          }
        }
        dict set misses $endpoint [list $slack $path $wanted]
      }
    }
  }
  return $misses
}

# the input pin on a hold path with the most setup slack, nearest the end on a tie
# Delay placed there slows only the paths through that one branch.
proc hold_branch {path refused} {
  set best ""
  set best_slack 0
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] != "input" || ![string match */* [get_full_name $pin]]} {
      continue
    }
    # A delay cell of an earlier round is dont_touch, so no cell can go ahead of it.
    if {[dict exists $refused [get_full_name $pin]] || [string match eco_hold*/* [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack == "INF" || $slack == ""} {
      continue
    }
    if {$best == "" || $slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  return [list $best $best_slack]
}

# delay cells by their delay at the fast corner, longest last
# The slow corner takes two to four times these, so each cell is checked once
# placed and made smaller or taken out where it costs setup.
set delay_cells {
  {HB1xp67_ASAP7_75t_R 13}
  {HB2xp67_ASAP7_75t_R 20}
  {HB3xp67_ASAP7_75t_R 28}
  {HB4xp67_ASAP7_75t_R 36}
}

# A plain buffer is tried last where the smallest delay cell costs too much
# setup. It delays about as much, with a sharper edge at the pin behind it. In
# run r7 most of the window strobe's branches into the symbol registers kept
# no delay for that reason, and they missed shift hold by up to 5.4 ps in
# one-corner sessions with about 50 ps of setup slack.
set edge_cell BUFx2_ASAP7_75t_R

proc delay_cell_for {need delay_cells} {
  foreach entry $delay_cells {
    lassign $entry cell delay
    if {$delay >= $need} {
      return $entry
    }
  }
  return [lindex $delay_cells end]
}

# masters and connections as routed, to tell the changes afterwards
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# setup by sizing and buffering
# Cell moves and the tree's last-gasp changes would move cells that the
# locked placement below keeps in place.
# The ECO repairs to 15 ps more than the flow's margin. Sign-off's timer gave
# the core_clk trunk more delay than the flow's on the same extraction: in run
# r6 u_port0's clock pin read 287.1 ps here and 307.9 ps in sign-off (the
# stage from the trunk's root to its first northern node, 126 ps of slew at
# its far end), and rb_rvalid from u_port0 into the spine +8.2 ps here against
# -6.7 ps in sign-off.
set setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 15}]
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_gate_cloning -verbose

# window inputs repaired toward the flat view
# The flow times the window inputs against the mean core_clk arrival at the
# top's own registers. Flat timing takes the mean over every register, most of
# them in the partitions, which the tree reaches later, and sign-off times the
# top on parasitics of its own. In run r4 the worst window input read +6.5 ps
# here, +2.8 ps in sign-off and -1.1 ps flat at the slow corner. For one more
# setup repair the window's input delay is taken window_setup_margin ps later,
# and then set back. Buffers stay in, since the shift-mode hold padding on
# these inputs sits on the same paths.
set window_setup_margin 8
proc window_setup_slack {} {
  set worst INF
  foreach path [find_timing_paths -from [get_ports win_*] -path_delay max -group_path_count 100 \
    -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst == "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set window_before [window_setup_slack]
set_input_delay {*}$window_reference -max [expr {$window_delay + $window_offset + $window_setup_margin}] \
  [get_ports win_*]
utl::info FLW 791 [format "window inputs timed %d ps late: setup %.1f ps, was %.1f ps" $window_setup_margin \
  [window_setup_slack] $window_before]
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_gate_cloning \
  -skip_buffer_removal -verbose
set_input_delay {*}$window_reference -max [expr {$window_delay + $window_offset}] [get_ports win_*]
utl::info FLW 792 [format "window inputs timed as constrained again: setup %.1f ps" [window_setup_slack]]

# repeaters on long wires that still miss setup
# The spine SRAMs face a column of logic up to 330 um away, and a wire of that
# length took up to 380 ps at the slow corner, more than sizing can win back.
# A repeater at the middle of the wire roughly halves its delay.
proc long_wires {threshold} {
  set wires [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
    set driver ""
    set longest ""
    set longest_delay $threshold
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] == "output"} {
        set driver [list $pin $arrival]
      } elseif {$driver != ""} {
        set delay [expr {$arrival - [lindex $driver 1]}]
        if {$delay > $longest_delay} {
          set longest [list [get_full_name [lindex $driver 0]] [get_full_name $pin]]
          set longest_delay $delay
        }
      }
    }
    if {$longest != ""} {
      dict set wires [lindex $longest 1] [list [lindex $longest 0] $longest_delay]
    }
  }
  return $wires
}

proc pin_center {block pin_name} {
  set iterm [$block findITerm $pin_name]
  if {$iterm == "NULL"} {
    return {}
  }
  return [lrange [$iterm getAvgXY] 1 2]
}

proc place_repeaters {block label wires} {
  set count 0
  dict for {load_name wire} $wires {
    lassign $wire driver_name delay
    set driver_center [pin_center $block $driver_name]
    set load_center [pin_center $block $load_name]
    if {$driver_center == {} || $load_center == {}} {
      continue
    }
    set x [expr {([lindex $driver_center 0] + [lindex $load_center 0]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([lindex $driver_center 1] + [lindex $load_center 1]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $load_name] -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    incr count
    utl::info FLW 788 [format "%s: repeater at (%.1f, %.1f) um between %s and %s (wire %.1f ps)" \
      $label $x $y $driver_name $load_name $delay]
  }
  return $count
}
if {[place_repeaters $block "pass 1" [long_wires 100]] > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_gate_cloning -verbose
}

# hold delay on single branches
# Blanket hold repair pads the vd_tready paths, whose functional setup slack is
# small, and setup repair then takes the buffers out again. Each end here gets
# one delay cell a round, ahead of the pin on its path with the most setup slack.
set hold_margin 5
# The verdict outputs are timed here against the mean core_clk arrival at the
# top's own registers. Flat timing takes the mean over every register, most of
# them in the partitions, which the tree reaches later, and the layout tool's
# timer takes that register's clock late for hold. On the layouts of run r7
# vd_tdata[66] read +56.3 ps at the fast corner against the top's registers
# and -5.4 ps flat, so the verdict outputs are held to 70 ps here. In
# one-corner sessions of that layout they had over 70 ps of setup slack at the
# slow corner.
set output_hold_margin 70
# setup kept in hand by the delay cells: 20 ps, the repair's margin included
set setup_guard [expr {20 - $setup_margin}]
set delay_count 0
set refused [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set misses [hold_misses $hold_margin $output_hold_margin]
  if {[dict size $misses] == 0} {
    break
  }
  set wanted [dict create]
  dict for {endpoint miss} $misses {
    lassign $miss slack path margin
    lassign [hold_branch $path $refused] pin pin_slack
    set need [expr {$margin - $slack}]
    lassign [delay_cell_for $need $delay_cells] cell delay
    # A branch without setup slack for the cell that the miss needs takes a
    # smaller one, and the next round adds to it.
    set index [lsearch -index 0 $delay_cells $cell]
    while {$pin != "" && $pin_slack - 2 * $delay < $setup_margin && $index > 0} {
      incr index -1
      lassign [lindex $delay_cells $index] cell delay
    }
    if {$pin == "" || $pin_slack - 2 * $delay < $setup_margin} {
      utl::warn FLW 781 [format "%s: hold %.1f ps, no branch with setup slack for %s" $endpoint $slack $cell]
      continue
    }
    set pin_name [get_full_name $pin]
    if {![dict exists $wanted $pin_name] || $delay > [lindex [dict get $wanted $pin_name] 1]} {
      dict set wanted $pin_name [list $cell $delay $endpoint $slack]
    }
  }
  if {[dict size $wanted] == 0} {
    break
  }
  foreach pin_name [lsort [dict keys $wanted]] {
    lassign [dict get $wanted $pin_name] cell delay endpoint slack
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
      -buffer_name eco_hold -net_name eco_hold_net]]
    set smaller {}
    foreach entry $delay_cells {
      if {[lindex $entry 1] < $delay} {
        set smaller [linsert $smaller 0 $entry]
      }
    }
    lappend smaller [list $edge_cell 0]
    while {[get_property [get_pins $buffer/A] slack_max] < $setup_margin + $setup_guard && [llength $smaller]} {
      set cell [lindex $smaller 0 0]
      set smaller [lrange $smaller 1 end]
      replace_cell [get_cells $buffer] $cell
    }
    set setup_slack [get_property [get_pins $buffer/A] slack_max]
    if {$setup_slack < $setup_margin + $setup_guard} {
      remove_buffers [list $buffer]
      dict set refused $pin_name 1
      utl::info FLW 789 [format "round %d: no delay ahead of %s, setup %.1f ps" $round $pin_name $setup_slack]
      continue
    }
    set_dont_touch $buffer
    incr delay_count
    utl::info FLW 782 [format "round %d: %s ahead of %s for %s (hold %.1f ps, setup %.1f ps)" \
      $round $cell $pin_name $endpoint $slack $setup_slack]
  }
}
utl::info FLW 783 "$delay_count delay cells placed"

# the few ends left, by the repair itself
# It keeps the same setup reserve as the delay cells, so it sizes or pads only
# where setup allows.
if {[dict size [hold_misses 0]] > 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$setup_margin + $setup_guard}] \
    -skip_cell_moves -verbose
}

# repeaters where a far pin's slew nears the limit
# Setup repair can leave a small driver on a long net. In run r4 one such net
# reached 350 ps at its far pin, against the 320 ps limit at the slow corner.
# A repeater midway drives the pins over the threshold.
set slew_threshold 290
proc far_pins {block threshold} {
  set far_pins [dict create]
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew == "" || $slew == "INF" || $slew < $threshold} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net == "" || [[$block findNet [get_full_name $net]] getSigType] == "CLOCK"} {
      continue
    }
    dict lappend far_pins [get_full_name $net] [get_full_name $pin]
  }
  return $far_pins
}
proc place_slew_repeaters {block label far_pins} {
  dict for {net_name pin_names} $far_pins {
    set driver_center {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_center [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set load_center [pin_center $block [lindex $pin_names 0]]
    if {$driver_center == {} || $load_center == {}} {
      continue
    }
    set x [expr {([lindex $driver_center 0] + [lindex $load_center 0]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([lindex $driver_center 1] + [lindex $load_center 1]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_names] -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew_net
    utl::info FLW 779 [format "%s: repeater at (%.1f, %.1f) um on %s for %s" $label $x $y $net_name [join $pin_names]]
  }
}
place_slew_repeaters $block "pass 1" [far_pins $block $slew_threshold]

# legalize new and resized cells only, then route the nets that changed
proc reroute_changes {block masters connections} {
  # legalize new and resized cells only
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
      if {[dict get $masters $name] == [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] == "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
        continue
      }
    }
    lappend changed $inst
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  utl::info FLW 784 "[llength $changed] cells new or resized"

  # new wires for every net whose pins changed or moved
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $connections $name] || [dict get $connections $name] != [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 785 "[dict size $touched] nets rerouted"

  global_route -end_incremental

  # detailed routing
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  # A pin without an access point (DRT-1231) can stop the router on a net that
  # the ECO did not touch. Its wires are destroyed too and the router runs again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {$attempt > 3 || ![regexp {No access point for (\S+?)\.? } $message -> pin_name]} {
      error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL"} {
      error $message
    }
    utl::warn FLW 787 "no access point for $pin_name, its net [[$iterm getNet] getName] is routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 786 "$violations router DRC violations after the ECO, see $::env(REPORTS_DIR)/5_route_drc.rpt"
  }
}
reroute_changes $block $masters $connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routed after
report_scene_slack after

# later passes on long wires that still miss setup and on far pins whose slew
# nears the limit, each judged on the extraction of the pass before
# The first pass sees only the wires as routed before the ECO, not the wires
# that its repeaters and the router gave. In run r6 a bank-select input still
# took 217 ps after one repeater, on 166 um of wire that the router had laid
# as a staircase of short M7 and M6 pieces beside the spine SRAMs, and setup
# ended at -7.3 ps: its wire from the repeater took 99.6 ps, just under the
# first pass's threshold, and left a slew of 300 ps at the far pin, which
# slowed the gate behind it by a further 80 ps. These passes take wires from
# 60 ps.
# A slew repeater's own input can end a long wire too: in run r6 two of them
# read 351 and 328 ps at their input in sign-off, behind 162 and 177 um of wire,
# and in run r10 a repeater of the second pass on an SRAM data input read 431 ps
# at its input behind a staircase of 128 um. So a pass follows as long as one
# finds such pins or wires, up to the fourth.
for {set pass 2} {$pass <= 4} {incr pass} {
  set wires [long_wires 60]
  set slew_pins [far_pins $block $slew_threshold]
  if {[dict size $wires] == 0 && [dict size $slew_pins] == 0} {
    break
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  remove_fillers
  global_route -start_incremental
  place_repeaters $block "pass $pass" $wires
  if {[dict size $wires] > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_gate_cloning -verbose
  }
  place_slew_repeaters $block "pass $pass" $slew_pins
  reroute_changes $block $masters $connections
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed after_pass$pass
  report_scene_slack "after pass $pass"
}
set slew_pins [far_pins $block $slew_threshold]
if {[dict size $slew_pins] > 0} {
  utl::warn FLW 797 "far pins over $slew_threshold ps after the last pass: [join [dict values $slew_pins]]"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
