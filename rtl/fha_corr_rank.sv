module fha_corr_rank
  import fha_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // accumulators at the end of a block
  input  logic                               hold_load,
  input  logic [HYPOTHESES-1:0][19:0]        corr_re,
  input  logic [HYPOTHESES-1:0][19:0]        corr_im,
  input  logic [HYPOTHESES-1:0][5:0]         block_config,

  // block identity, taken at its last element
  input  logic                               info_load,
  input  logic [23:0]                        info_symbol,
  input  logic [8:0]                         info_rb,
  input  logic [3:0]                         info_count,
  input  logic                               info_want,

  // power of the block, held at start
  input  logic                               start,
  input  logic [5:0][32:0]                   class_power,
  input  logic [34:0]                        total_power,

  output logic                               rec_valid,
  output logic [23:0]                        rec_symbol,
  output logic [8:0]                         rec_rb,
  output logic [63:0]                        rec_data
);

  localparam int PAIRS = (HYPOTHESES + 1) / 2;
  localparam int HOLD_SLOTS = 2 * PAIRS;
  localparam int PAIR_BITS = $clog2(PAIRS + 1);
  localparam int LANE_LATENCY = 6;

  logic [HOLD_SLOTS-1:0][19:0] hold_re;
  logic [HOLD_SLOTS-1:0][19:0] hold_im;
  logic [HOLD_SLOTS-1:0][5:0]  hold_config;
  logic                   hold_clk;
  logic                   active;
  logic [PAIR_BITS-1:0]   pair;
  logic                   last_pair;
  logic [1:0][8:0]        key;

  logic [LANE_LATENCY-1:0]                tag_valid;
  logic [LANE_LATENCY-1:0]                tag_first;
  logic [LANE_LATENCY-1:0]                tag_last;
  logic [LANE_LATENCY-1:0][PAIR_BITS-1:0] tag_pair;

  logic                   merge_valid;
  logic                   merge_first;
  logic                   merge_last;
  logic [8:0]             merge_best;
  logic [4:0]             merge_index;
  logic [8:0]             merge_second;
  logic                   lane_zero_wins;
  logic                   keep_running;
  logic [8:0]             run_best;
  logic [4:0]             run_index;
  logic [8:0]             run_second;
  logic [8:0]             new_best;
  logic [4:0]             new_index;
  logic [8:0]             new_second;

  logic [23:0]            info_symbol_q;
  logic [8:0]             info_rb_q;
  logic [3:0]             info_count_q;
  logic                   info_want_q;
  logic [23:0]            side_symbol;
  logic [8:0]             side_rb;
  logic [3:0]             side_count;
  logic                   side_want;
  logic [23:0]            out_symbol;
  logic [8:0]             out_rb;
  logic [3:0]             out_count;
  logic                   out_want;
  logic [15:0]            out_power;
  logic [5:0]             power_msb;
  logic [5:0]             power_msb_q;
  logic [44:0]            power_padded;
  logic [9:0]             power_fraction;

  // holding registers, shifted out two per cycle
  fha_icg u_hold_icg (
    .clk         (clk),
    .enable      (hold_load | active),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold_re <= (HOLD_SLOTS*20)'(corr_re);
      hold_im <= (HOLD_SLOTS*20)'(corr_im);
      hold_config <= (HOLD_SLOTS*6)'(block_config);
    end else begin
      hold_re <= hold_re >> 40;
      hold_im <= hold_im >> 40;
      hold_config <= hold_config >> 12;
    end
  end

  // pair sequence
  assign last_pair = pair == PAIR_BITS'(PAIRS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= '0;
    end else if (start) begin
      active <= 1'b1;
      pair <= '0;
    end else if (active) begin
      active <= !last_pair;
      pair <= pair + 1'b1;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    fha_corr_lane u_lane (
      .clk          (clk),
      .corr_re      (hold_re[l]),
      .corr_im      (hold_im[l]),
      .block_config (hold_config[l]),
      .class_power  (class_power),
      .key          (key[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LANE_LATENCY-2:0], active};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[LANE_LATENCY-2:0], pair == '0};
    tag_last <= {tag_last[LANE_LATENCY-2:0], last_pair};
    tag_pair <= {tag_pair[LANE_LATENCY-2:0], pair};
  end

  // best of the pair, lane 0 on a tie
  assign lane_zero_wins = key[0] >= key[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= tag_valid[LANE_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    merge_first <= tag_first[LANE_LATENCY-1];
    merge_last <= tag_last[LANE_LATENCY-1];
    merge_best <= lane_zero_wins ? key[0] : key[1];
    merge_second <= lane_zero_wins ? key[1] : key[0];
    merge_index <= {4'(tag_pair[LANE_LATENCY-1]), !lane_zero_wins};
  end

  // running best and runner-up, earlier pairs on a tie
  assign keep_running = run_best >= merge_best;

  always_comb begin
    if (merge_first) begin
      new_best = merge_best;
      new_index = merge_index;
      new_second = merge_second;
    end else if (keep_running) begin
      new_best = run_best;
      new_index = run_index;
      new_second = (run_second >= merge_best) ? run_second : merge_best;
    end else begin
      new_best = merge_best;
      new_index = merge_index;
      new_second = (run_best >= merge_second) ? run_best : merge_second;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      run_best <= new_best;
      run_index <= new_index;
      run_second <= new_second;
    end
  end

  // block identity and power, two deep to cover the ranking
  always_ff @(posedge clk) begin
    if (info_load) begin
      info_symbol_q <= info_symbol;
      info_rb_q <= info_rb;
      info_count_q <= info_count;
      info_want_q <= info_want;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      side_symbol <= info_symbol_q;
      side_rb <= info_rb_q;
      side_count <= info_count_q;
      side_want <= info_want_q;
    end
  end

  // record power field, leading one and then the ten bits below it
  // The two halves take a cycle each, so the field needs at least two pairs (three hypotheses).
  always_comb begin
    power_msb = '0;
    for (int i = 1; i < 35; i++) begin
      if (total_power[i]) begin
        power_msb = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    power_msb_q <= power_msb;
  end

  assign power_padded = {total_power, 10'd0};
  assign power_fraction = 10'((power_padded << (6'd34 - power_msb_q)) >> 34);

  always_ff @(posedge clk) begin
    if (active && last_pair) begin
      out_symbol <= side_symbol;
      out_rb <= side_rb;
      out_count <= side_count;
      out_want <= side_want;
      out_power <= {power_msb_q, power_fraction};
    end
  end

  // record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= merge_valid && merge_last && out_want;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid && merge_last) begin
      rec_symbol <= out_symbol;
      rec_rb <= out_rb;
      rec_data <= {1'b1, 1'b0, out_symbol[7:0], out_count, new_index, new_best[7:0], new_second[7:0], out_power, 13'd0};
    end
  end

endmodule
