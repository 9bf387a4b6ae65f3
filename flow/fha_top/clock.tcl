source $::env(FLOW_ROOT)/flow/fha_top/setup.tcl
source $::env(FLOW_ROOT)/flow/lib/clock.tcl
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

# trunk wires priced on M7, where the spine's trunk runs
set_wire_rc -clock -layer M7

# Repair would otherwise copy a root multiplexer, and in shift mode the copy
# gets scan_clk from another point of its repeater chain than the original.
set_dont_touch [get_cells -quiet {*u_mux_cell *u_mux_select}]

set memory_clocks [detach_memory_clocks]
set partition_clocks [detach_block_clocks $::partition_master core_clk]

# spine trees from each clock's root multiplexer
# The partitions' core_clk pins are off the net, so the core_clk tree holds
# the spine's registers and gates alone. The skew bound keeps 60 ps of the
# 120 ps limit across the hierarchy for the partitions and for routing.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -max_skew 60 \
  -apply_ndr half

attach_memory_clocks $memory_clocks

# core_clk trunk
# Nodes run in the channel on the spine side, out of the spine's fences, and
# each tap stands beside its partition's clock pin. The root stands level with
# the middle of the pins, so that both halves of the trunk are equally long,
# and it also drives the spine's tree.
set partition_box [box_um [lindex [instances_of_master $::partition_master] 0]]
set trunk_x [expr {[lindex $partition_box 2] + 8.0}]
set tap_x [expr {[lindex $partition_box 2] + 2.0}]
set sinks {}
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  lassign [$inst getOrigin] origin_x origin_y
  set box [[$iterm getMTerm] getBBox]
  set pin_y [dbu_to_um [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
  lappend sinks [list $iterm $pin_y]
}
set sinks [lsort -real -decreasing -index 1 $sinks]
set root_y [mean [lmap sink $sinks {lindex $sink 1}]]

set block [ord::get_db_block]
set root_net [[[$block findInst u_core_clkmux.u_mux_cell] findITerm Y] getNet]
set spine_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_loads $iterm
  }
}
set trunk_net [clock_buffer clktrunk BUFx24_ASAP7_75t_L $trunk_x $root_y $root_net]
foreach iterm $spine_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}

set half [expr {[llength $sinks] / 2}]
set trunk_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk [concat \
  [build_trunk clktrunk_0 $trunk_net [lrange $sinks 0 $half-1] $trunk_x $tap_x $trunk_masters] \
  [build_trunk clktrunk_1 $trunk_net [lrange $sinks $half end] $trunk_x $tap_x $trunk_masters]]

create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
foreach node $trunk {
  assign_ndr -ndr clock_trunk -net [[[$node findITerm Y] getNet] getName]
}

# scan_clk feeds to the clock multiplexers
# scan_clk enters at the south edge, 400 um from the core_clk multiplexer, and
# placement's repair strings small buffers along it (520 ps at the slow
# corner). In shift mode that delay lies on the input ports' reference clock
# and on their capture clock alike, and no pessimism is removed between the
# two, so the derates count it twice against the window inputs' hold.
# The cfg_clk multiplexer had such a chain too: in run r6, 17 BUFx2 took
# scan_clk 1.2 ns to it at the slow corner, and the register interface's port
# registers came 559 ps after the mean of the port registers in shift mode
# (sign-off clocks, port skew at most 500 ps; 451 ps in run r5).
# The eight rx_clk multiplexers shared one chain of small buffers from scan_clk,
# which passed them from south to north: in run r6 it reached u_port0's at
# 553 ps at the fast corner and u_port7's at 187 ps, against 314 ps for
# core_clk. The top's hold repair then put 1.3 ns of hold buffers on the fh0
# inputs, which flat timing showed as a functional setup miss of 34 ps into
# u_port0. Each multiplexer now has a feed of its own.
set core_rows [core_box]
set feed_muxes {u_core_clkmux.u_mux_cell u_cfg_clkmux.u_mux_cell}
for {set port 0} {$port < 8} {incr port} {
  lappend feed_muxes "g_rx\[$port\].u_clkmux.u_mux_cell"
}
foreach mux $feed_muxes {
  # the timer reads brackets in a name as a pattern
  set mux_cell [get_cells [string map {[ \\[ ] \\]} $mux]]
  unset_dont_touch $mux_cell
  set feed [feed_chain scan_clk [port_input_pin $mux scan_clk] \
    {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L} 80.0 [expr {[lindex $core_rows 1] + 2.0}]]
  set feed_nets {}
  foreach node $feed {
    lappend feed_nets [[[[[ord::get_db_block] findInst $node] findITerm Y] getNet] getName]
  }
  foreach net $feed_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  set_dont_touch $feed
  set_dont_touch [get_nets $feed_nets]
  set_dont_touch $mux_cell
}

# spine against partitions
# The partition's pins are off the tree, so the tree builder cannot balance
# the two levels. The partition's views come with the mean insertion of its
# registers at the slow corner, read from its routed layout with an ideal
# clock edge at the pin. The tap's edge is slower, and the taps come out
# later once routed than this estimate gives, so the spine aims past that
# mean. With 30 ps, flat timing of run r3 put the spine's registers 10.3 ps
# after the partitions' (mean 528.8 against 518.5 ps at the slow corner), so
# the aim is 20 ps. Pad buffers delay whichever side is early. Insertion is
# compared without the OCV derates, and the repair reads the constraints
# again.
unset_timing_derate
estimate_parasitics -placement
set file [open $::env(PARTITION_VIEWS)/${::partition_master}_insertion_slow.txt]
set partition_insertion [expr {[string trim [read $file]] + 20}]
close $file
utl::info FLW 774 [format "partition insertion %.1f ps with the routing allowance" $partition_insertion]
set tap_pins [lmap iterm $partition_clocks {get_pins [[$iterm getInst] getName]/core_clk}]
set taps [lmap pin $tap_pins {get_property $pin arrival_max_rise}]
set gap [expr {[mean $taps] + $partition_insertion - [mean [register_arrivals core_clk]]}]
utl::info FLW 770 [format "taps %.1f to %.1f ps, spine %.1f ps early" \
  [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $gap]
if {$gap > 0} {
  set late_pins [lmap iterm $spine_loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set pad_location [lmap value [iterm_center [lindex $spine_loads 0]] {dbu_to_um $value}]
} else {
  set late_pins [list [get_pins clktrunk_0/A] [get_pins clktrunk_1/A]]
  set pad_location [list $trunk_x $root_y]
}
set direction [expr {$gap > 0 ? 1 : -1}]
set step 10.0
set pads {}
while {$gap * $direction > $step / 2 && [llength $pads] < 12} {
  lappend pads [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $late_pins \
    -location $pad_location -buffer_name clkpad -net_name clknet_pad]
  estimate_parasitics -placement
  set taps [lmap pin $tap_pins {get_property $pin arrival_max_rise}]
  set previous $gap
  set gap [expr {[mean $taps] + $partition_insertion - [mean [register_arrivals core_clk]]}]
  set step [expr {abs($previous - $gap)}]
}
utl::info FLW 771 [format "%d pad buffers, spine %.1f ps early" [llength $pads] $gap]
set_dont_touch [concat [list clktrunk] [lmap node $trunk {$node getName}] [lmap pad $pads {get_full_name $pad}]]

# verdict registers at the mean arrival
# Their output budget counts from the mean arrival of the core_clk registers,
# and sign-off holds every port register within 34 ps of that mean.
set gate_pads [move_clock_gate u_vout.u_output_icg.u_icg_cell core_clk [mean [register_arrivals core_clk]]]
if {[llength $gate_pads]} {
  set_dont_touch [get_cells $gate_pads]
}


global_connect
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_figures
