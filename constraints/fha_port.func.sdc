source /opt/signoff/sdc.tcl
set here [file dirname [info script]]

# clocks
set core_period 678
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
create_clock -name rx_clk -period 2560 [get_ports rx_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# clock domain crossings
set clock_ports {core_clk rx_clk}
set reset_ports {rx_rst_n}
set crossing_bound 600
source $here/crossings.sdc

# functional mode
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# west: fronthaul on rx_clk
# The top's budget is 1.0 ns at its own pins, and its port buffer and the channel take up to 200 ps more.
set rx_outside [at_mean_arrival rx_clk]
set fronthaul [get_ports {fh_tdata* fh_tkeep* fh_tvalid fh_tlast fh_tuser}]
set_input_delay {*}$rx_outside -max 1200 $fronthaul
set_input_delay {*}$rx_outside -min 0 $fronthaul

# east: register bus, descriptors, grid port and core reset
# Each of these pins has a register behind it here and a spine register in the top, so each side takes half a period.
set half_period [expr {$core_period / 2.0}]
set core_outside [at_mean_arrival core_clk]
set east_inputs [get_ports {core_rst_n rb_valid rb_write rb_addr* rb_wdata* cs_grant gr_rd gr_slot* gr_rb* gr_clear gr_tab_*}]
set_input_delay {*}$core_outside -max $half_period $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set east_outputs [get_ports {cs_pending cs_valid cs_data* gr_rvalid gr_rdata*}]
set_output_delay {*}$core_outside -max $half_period $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs
# The read-back passes the spine's read-back chain and its hold delay before the spine's register, so the top takes
# 390 ps of the period and the partition 268 ps.
set readback_outputs [get_ports {rb_rvalid rb_rdata*}]
set_output_delay {*}$core_outside -max 390 $readback_outputs
set_output_delay {*}$core_outside -min 0 $readback_outputs

# scan ports in functional mode
# Chains are stitched after placement and only shift uses them, so in this mode their ports are bounded, not timed.
set_max_delay 600 -ignore_clock_latency -from [get_ports scan_in*]
# No launching clock exists for scan_in here, so hold is not checked.
set_false_path -hold -from [get_ports scan_in*]
# The last flop of each chain drives scan_out, which nothing samples in this mode.
set_max_delay 600 -ignore_clock_latency -to [get_ports scan_out*]
# No capturing clock exists for scan_out here, so hold is not checked.
set_false_path -hold -to [get_ports scan_out*]
