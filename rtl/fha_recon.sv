module fha_recon
  import fha_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // block stage from the sweep command register
  input  logic            blk_valid,
  input  logic            blk_last,
  input  logic            blk_resync,
  input  logic [7:0]      blk_tag,

  // records from the spine and the delayed map word
  input  logic [7:0]      gr_rvalid,
  input  logic [7:0][63:0] gr_rdata,
  input  logic [127:0]    map_word,

  output logic            vd_valid,
  output logic            vd_last,
  output logic [127:0]    vd_data
);

  // six stages from the command register to the input register: spine,
  // partition input, two in the partition, spine, reconciler input
  localparam int BLOCK_DELAY = 6;

  logic [BLOCK_DELAY-1:0]      delay_valid;
  logic [BLOCK_DELAY-1:0]      delay_last;
  logic [BLOCK_DELAY-1:0]      delay_resync;
  logic [BLOCK_DELAY-1:0][7:0] delay_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[BLOCK_DELAY-2:0], blk_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_last <= {delay_last[BLOCK_DELAY-2:0], blk_last};
    delay_resync <= {delay_resync[BLOCK_DELAY-2:0], blk_resync};
    delay_tag <= {delay_tag[BLOCK_DELAY-2:0], blk_tag};
  end

  // input register
  logic [7:0]       rec_valid;
  logic [7:0][63:0] rec_data;
  logic [127:0]     expected;

  always_ff @(posedge clk) begin
    rec_valid <= gr_rvalid;
    rec_data <= gr_rdata;
    expected <= map_word;
  end

  // verdicts
  logic            in_valid;
  logic            in_resync;
  logic [7:0]      in_tag;
  logic [7:0][15:0] verdict;

  assign in_valid = delay_valid[BLOCK_DELAY-1];
  assign in_resync = delay_resync[BLOCK_DELAY-1];
  assign in_tag = delay_tag[BLOCK_DELAY-1];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic        received;
      logic        allocated;
      logic [8:0]  margin;
      logic [15:0] field;

      field = expected[16*p+:16];
      received = rec_valid[p] && rec_data[p][REC_VALID] && (rec_data[p][REC_TAG_MSB:REC_TAG_LSB] == in_tag);
      allocated = field[MAP_ALLOC];
      margin = {1'b0, rec_data[p][REC_METRIC_MSB:REC_METRIC_LSB]} - {1'b0, rec_data[p][REC_SECOND_MSB:REC_SECOND_LSB]};

      if (received) begin
        verdict[p][15:14] = allocated ? VD_MATCH : VD_UNEXPECTED;
      end else begin
        verdict[p][15:14] = allocated ? VD_MISSING : VD_IDLE;
      end
      verdict[p][13] = rec_valid[p] && rec_data[p][REC_ERRORED];
      verdict[p][12] = field[MAP_MULTIPLE];
      verdict[p][11:7] = received ? rec_data[p][REC_BEST_MSB:REC_BEST_LSB] : 5'd0;
      if (!received || margin[8]) begin
        verdict[p][6:0] = 7'd0;
      end else if (margin[7]) begin
        verdict[p][6:0] = 7'd127;
      end else begin
        verdict[p][6:0] = margin[6:0];
      end

      if (in_resync) begin
        verdict[p] = VD_NO_WINDOW;
      end
    end
  end

  // verdict register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      vd_last <= delay_last[BLOCK_DELAY-1];
      vd_data <= verdict;
    end
  end

endmodule
