module fha_desc_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // from the parser
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  input  logic        desc_commit,
  input  logic        desc_cancel,

  // to the top, already registered at the partition edge
  input  logic        cs_grant,
  output logic        cs_pending,
  output logic        cs_valid,
  output logic [63:0] cs_data,

  output logic        ev_desc_dropped,
  output logic        ev_desc_cancelled
);

endmodule
