module fha_port
  import fha_pkg::*;
(
  // west: fronthaul
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] fh_tdata,
  input  logic [7:0]  fh_tkeep,
  input  logic        fh_tvalid,
  input  logic        fh_tlast,
  input  logic        fh_tuser,

  // east: core clock and reset (reset already synchronized by the top)
  input  logic        core_clk,
  input  logic        core_rst_n,

  // register bus
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_rvalid,
  output logic [31:0] rb_rdata,

  // descriptor stream
  input  logic        cs_grant,
  output logic        cs_pending,
  output logic        cs_valid,
  output logic [63:0] cs_data,

  // grid read port and window table
  input  logic        gr_rd,
  input  logic [1:0]  gr_slot,
  input  logic [8:0]  gr_rb,
  input  logic        gr_clear,
  input  logic        gr_tab_we,
  input  logic [1:0]  gr_tab_slot,
  input  logic        gr_tab_open,
  input  logic [23:0] gr_tab_tag,
  output logic        gr_rvalid,
  output logic [63:0] gr_rdata,

  // scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
