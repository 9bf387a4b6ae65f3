module fha_bfp
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // from the parser
  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [23:0] sec_symbol,
  input  logic [9:0]  sec_start,
  input  logic [8:0]  sec_num,
  input  logic [4:0]  sec_width,
  input  logic        sec_bfp,
  input  logic        sec_new_msg,
  input  logic        pl_valid,
  output logic        pl_ready,
  input  logic [63:0] pl_data,
  input  logic [3:0]  pl_count,
  input  logic        pl_end,
  input  logic        pl_abort,

  // section context to the correlator, ahead of its elements
  output logic        ctx_valid,
  input  logic        ctx_ready,
  output logic [23:0] ctx_symbol,
  output logic [9:0]  ctx_start,
  output logic [8:0]  ctx_num,
  output logic        ctx_new_msg,

  // resource elements
  output logic        re_valid,
  input  logic        re_ready,
  output logic [15:0] re_i,
  output logic [15:0] re_q,
  output logic [3:0]  re_sc,
  output logic [9:0]  re_rb,
  output logic        re_first,
  output logic        re_last,
  output logic        re_abort,

  output logic        ev_section
);

endmodule
