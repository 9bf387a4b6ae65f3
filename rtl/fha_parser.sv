module fha_parser
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [15:0] cfg_rtcid,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_num_rb,

  // from the elastic buffer
  input  logic        eb_valid,
  output logic        eb_ready,
  input  logic [63:0] eb_data,
  input  logic [2:0]  eb_bytes,
  input  logic        eb_last,
  input  logic        eb_error,
  input  logic        eb_abort,

  // U-plane section contexts
  output logic        sec_valid,
  input  logic        sec_ready,
  output logic [23:0] sec_symbol,
  output logic [9:0]  sec_start,
  output logic [8:0]  sec_num,
  output logic [4:0]  sec_width,
  output logic        sec_bfp,
  output logic        sec_new_msg,

  // section payload, realigned to byte 0
  output logic        pl_valid,
  input  logic        pl_ready,
  output logic [63:0] pl_data,
  output logic [3:0]  pl_count,
  output logic        pl_end,
  output logic        pl_abort,

  // C-plane descriptors
  output logic        desc_valid,
  output logic [63:0] desc_data,
  output logic        desc_commit,
  output logic        desc_cancel,

  // errored U-plane symbol
  output logic        err_valid,
  output logic [23:0] err_symbol,

  // counter events
  output logic        ev_frame,
  output logic        ev_errored,
  output logic        ev_skipped
);

endmodule
