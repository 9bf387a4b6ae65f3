module fha_grid
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // records from the correlator
  input  logic        rec_valid,
  input  logic [23:0] rec_symbol,
  input  logic [8:0]  rec_rb,
  input  logic [63:0] rec_data,

  // errored U-plane symbol from the parser
  input  logic        err_valid,
  input  logic [23:0] err_symbol,

  // sweep port, already registered at the partition edge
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

  output logic        ev_rec_dropped
);

endmodule
