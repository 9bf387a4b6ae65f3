module fha_corr
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [HYPOTHESES*32-1:0] cfg_hyp,
  input  logic [8:0]  cfg_num_rb,
  input  logic [2:0]  cfg_mu,

  // section context, ahead of its elements
  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [23:0] ctx_symbol,
  input  logic [9:0]  ctx_start,
  input  logic [8:0]  ctx_num,
  input  logic        ctx_new_msg,

  // resource elements
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [15:0] re_i,
  input  logic [15:0] re_q,
  input  logic [3:0]  re_sc,
  input  logic [9:0]  re_rb,
  input  logic        re_first,
  input  logic        re_last,
  input  logic        re_abort,

  // one record per RB
  output logic        rec_valid,
  output logic [23:0] rec_symbol,
  output logic [8:0]  rec_rb,
  output logic [63:0] rec_data
);

endmodule
