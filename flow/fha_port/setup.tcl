source $::env(FLOW_ROOT)/flow/lib/floorplan.tcl
source $::env(FLOW_ROOT)/flow/lib/scan.tcl

set ::scan_test_ports {scan_en}
set ::scan_sync_first_stage {*.stage1*}
set ::scan_band_um 4.32

# chain 0 on the rx clock, chains 1 to 3 on the core clock
set ::scan_chain_clocks {rx_clk core_clk core_clk core_clk}
