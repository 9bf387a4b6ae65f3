source $::env(FLOW_ROOT)/flow/lib/floorplan.tcl
source $::env(FLOW_ROOT)/flow/lib/scan.tcl

set ::scan_test_ports {scan_clk scan_mode scan_en}
set ::scan_sync_first_stage {*.stage1*}
set ::scan_band_um 8.64
set ::scan_lockup_master DLLx1_ASAP7_75t_R

set ::partition_master fha_port
