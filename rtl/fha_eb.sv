module fha_eb (
  // write side
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] fh_tdata,
  input  logic [7:0]  fh_tkeep,
  input  logic        fh_tvalid,
  input  logic        fh_tlast,
  input  logic        fh_tuser,

  // read side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        eb_valid,
  input  logic        eb_ready,
  output logic [63:0] eb_data,
  output logic [2:0]  eb_bytes,
  output logic        eb_last,
  output logic        eb_error,
  output logic        eb_abort,

  // status in the core domain
  output logic [6:0]  eb_level,
  output logic        ev_dropped,
  output logic        ev_reset_dropped,

  input  logic        scan_en
);

endmodule
