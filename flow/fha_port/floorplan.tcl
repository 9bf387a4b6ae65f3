source $::env(FLOW_ROOT)/flow/fha_port/setup.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set site 0.054
set grid_y 2.16

# elastic buffer
# The register file stands off the west edge by more than the 14 um that a
# row piece needs for its taps, and its pins face east toward the read side.
set regfiles [instances_of_master fakeregfile_64x64]
if {[llength $regfiles] != 1} {
  utl::error FLW 720 "expected one fakeregfile_64x64, found [llength $regfiles]"
}
set regfile [lindex $regfiles 0]
lassign [master_size $regfile] regfile_w regfile_h
set regfile_x [snap_down [expr {$core_x0 + 15.12}] $site]
set regfile_y [snap_down [expr {($core_y0 + $core_y1 - $regfile_h) / 2}] $grid_y]
place_block $regfile $regfile_x $regfile_y MY

# grid buffer
# Four banks along the south edge, the last flush with the east edge. Each
# bank keeps its pins on the west face, where a channel free of cells lets
# its 139 wires reach M3 and M5 and turn north.
set banks [instances_of_master fakeram_256x64]
if {[llength $banks] != 4} {
  utl::error FLW 721 "expected four fakeram_256x64, found [llength $banks]"
}
lassign [master_size [lindex $banks 0]] bank_w bank_h
set channel 6.48
set bank_x [snap_down [expr {$core_x1 - $bank_w}] $site]
set bank_top [expr {$core_y0 + $bank_h}]
foreach bank [lreverse $banks] {
  place_block $bank $bank_x $core_y0 R0
  cut_rows_in [expr {$bank_x - $channel}] $core_y0 $bank_x $bank_top
  set bank_x [snap_down [expr {$bank_x - $bank_w - $channel}] $site]
}

# channel mouths
# Above each channel the bank wires turn onto M2 and M4 beside the bank's top
# edge, where global routing overflowed. A soft blockage keeps global placement
# out of them and leaves the taps and end caps in place. DEF cannot hold a
# blockage that is both soft and partial, so it is soft alone.
set mouth_reach 4.32
foreach bank $banks {
  lassign [box_um $bank] x0 y0 x1 y1
  set mouth [odb::dbBlockage_create [ord::get_db_block] \
    [um_to_dbu [expr {$x0 - $channel - $mouth_reach}]] [um_to_dbu $bank_top] \
    [um_to_dbu [expr {$x0 + $mouth_reach}]] [um_to_dbu [expr {$bank_top + $mouth_reach}]]]
  $mouth setSoft
}

# west pins, north to south, clock and reset in the middle
set data [port_bits fh_tdata* 1]
set west [concat [lrange $data 0 31] rx_clk rx_rst_n [lrange $data 32 end] \
  [port_bits fh_tkeep* 1] fh_tvalid fh_tlast fh_tuser]
place_port_row [lreverse $west] west M4 [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# east pins above the grid banks, grid port lowest
set east [concat [port_bits gr_rdata* 1] gr_rvalid [port_bits gr_tab_tag* 1] \
  gr_tab_open [port_bits gr_tab_slot* 1] gr_tab_we gr_clear [port_bits gr_rb* 1] \
  [port_bits gr_slot* 1] gr_rd \
  [port_bits cs_data* 1] cs_valid cs_pending cs_grant \
  core_clk core_rst_n \
  [port_bits rb_rdata* 1] rb_rvalid [port_bits rb_wdata* 1] [port_bits rb_addr* 1] \
  rb_write rb_valid \
  scan_en [port_bits scan_in* 1] [port_bits scan_out* 1]]
place_port_row $east east M4 [expr {$bank_top + 1.08}] [expr {$die_y1 - 0.5}]
