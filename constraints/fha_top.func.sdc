source /opt/signoff/sdc.tcl
set here [file dirname [info script]]
set ports {0 1 2 3 4 5 6 7}

# clocks
create_clock -name core_clk -period 678 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
foreach port $ports {
  create_clock -name rx_clk$port -period 2560 [get_ports rx_clk$port]
  set_clock_uncertainty -setup 60 [get_clocks rx_clk$port]
}
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# clock domain crossings
set clock_ports [concat core_clk cfg_clk [lmap port $ports {string cat rx_clk $port}]]
set reset_ports [concat core_rst_n cfg_rst_n [lmap port $ports {string cat rx_rst_n $port}]]
set crossing_bound 600
source $here/crossings.sdc

# functional mode
# scan_mode low lets every clock mux pass its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# The flow sets SCAN_EN_FREE so that shift paths get hold repair too. Sign-off holds scan_en low.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# west: fronthaul ports
foreach port $ports {
  set rx_outside [at_mean_arrival rx_clk$port]
  set fronthaul [get_ports "fh${port}_*"]
  set_input_delay {*}$rx_outside -max 1000 $fronthaul
  set_input_delay {*}$rx_outside -min 0 $fronthaul
}

# east: verdict stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 300 [get_ports vd_tready]
set_input_delay {*}$core_outside -min 0 [get_ports vd_tready]
set verdicts [get_ports {vd_tdata* vd_tvalid vd_tlast}]
set_output_delay {*}$core_outside -max 300 $verdicts
set_output_delay {*}$core_outside -min 0 $verdicts

# north: window strobe
set window [get_ports {win_strobe win_symbol*}]
set_input_delay {*}$core_outside -max 340 $window
set_input_delay {*}$core_outside -min 0 $window

# north: register port
set cfg_outside [at_mean_arrival cfg_clk]
set requests [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -max 5000 $requests
set_input_delay {*}$cfg_outside -min 0 $requests
set answers [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -max 5000 $answers
set_output_delay {*}$cfg_outside -min 0 $answers

# south: scan ports in functional mode
# Chains are stitched after placement and only shift uses them, so in this mode their ports are bounded, not timed.
set_max_delay 3000 -ignore_clock_latency -from [get_ports scan_in*]
# No launching clock exists for scan_in here, so hold is not checked.
set_false_path -hold -from [get_ports scan_in*]
# The last flop of each chain drives scan_out, which nothing samples in this mode.
set_max_delay 3000 -ignore_clock_latency -to [get_ports scan_out*]
# No capturing clock exists for scan_out here, so hold is not checked.
set_false_path -hold -to [get_ports scan_out*]

# chain links through the partitions in functional mode
# With scan_en low a partition's scan inputs reach no register, as its equivalence proof shows (scan_in left free,
# scan_en held at 0), and nothing samples its scan outputs. The links between the top's lockup latches and the
# partitions are bounded as the partition bounds its own scan ports, and shift mode times them in full.
set partition_scan_in [get_pins u_port*/scan_in*]
set_max_delay 600 -ignore_clock_latency -through $partition_scan_in
set_false_path -hold -through $partition_scan_in
# A partition's timing view counts its own clock tree, up to 300 ps at the slow corner, into every arc from its clock
# pin, and -ignore_clock_latency cannot take that part out, so the links out of the partitions get 300 ps more.
set partition_scan_out [get_pins u_port*/scan_out*]
set_max_delay 900 -ignore_clock_latency -through $partition_scan_out
set_false_path -hold -through $partition_scan_out
