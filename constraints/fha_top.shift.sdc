source /opt/signoff/sdc.tcl
set here [file dirname [info script]]
set ports {0 1 2 3 4 5 6 7}

# shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# paths between the former domains
# During shift every scan flop captures its scan input, yet the D pins between former domains keep their checks.
# They repeat the functional crossing bounds, so that no hold repair lands on the Gray pointer paths.
set clock_ports [concat core_clk cfg_clk [lmap port $ports {string cat rx_clk $port}]]
set reset_ports [concat core_rst_n cfg_rst_n [lmap port $ports {string cat rx_rst_n $port}]]
set crossing_bound 600
source $here/crossings.sdc

# shift mode
# scan_mode high makes every clock mux select scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the scan input of every flop and the test enable of every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# every other port on scan_clk
set scan_outside [at_mean_arrival scan_clk]
set inputs [get_ports {fh* vd_tready win_* reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set_input_delay {*}$scan_outside -max 3000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$scan_outside -max 3000 $outputs
set_output_delay {*}$scan_outside -min 0 $outputs
