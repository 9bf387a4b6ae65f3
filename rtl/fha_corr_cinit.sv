module fha_corr_cinit
  import fha_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           start,
  input  logic [15:0]                    symbol,
  input  logic [2:0]                     mu,
  input  logic [HYPOTHESES*32-1:0]       cfg_hyp,
  output logic                           done,

  // bank for the next message: {enable, family, offset} and c_init
  output logic [HYPOTHESES-1:0][5:0]     next_config,
  output logic [HYPOTHESES-1:0][30:0]    next_cinit
);

  localparam int INDEX_BITS = $clog2(HYPOTHESES);

  logic [11:0]           nr_slot;
  logic [5:0]            nr_symbol;
  logic [5:0]            lte_slot;
  logic [2:0]            lte_symbol;
  logic [13:0]           nr_factor;
  logic [8:0]            lte_factor;

  logic                  running;
  logic [INDEX_BITS-1:0] index;
  logic                  read_valid;
  logic [INDEX_BITS-1:0] read_index;
  logic [22:0]           read_word;
  logic                  product_valid;
  logic [INDEX_BITS-1:0] product_index;
  logic [20:0]           partial_low;
  logic [15:0]           partial_middle;
  logic [10:0]           partial_high;
  logic [22:0]           product_word;
  logic                  sum_valid;
  logic [INDEX_BITS-1:0] sum_index;
  logic [20:0]           sum;
  logic [22:0]           sum_word;
  logic [13:0]           factor;
  logic [16:0]           odd_id;
  logic [30:0]           cinit;
  logic [20:0]           lte_high;

  // slot and symbol numbers of the message
  always_ff @(posedge clk) begin
    if (start) begin
      nr_slot <= (12'(symbol[15:12]) << mu) + 12'(symbol[11:6]);
      nr_symbol <= symbol[5:0];
      lte_slot <= {1'b0, symbol[15:12], 1'b0} + 6'(symbol[5:0] / 6'd7);
      lte_symbol <= 3'(symbol[5:0] % 6'd7);
    end
  end

  // 14 n_s + l + 1 and 7 (n_s + 1) + l + 1
  always_ff @(posedge clk) begin
    nr_factor <= 14'({nr_slot, 4'd0}) - 14'({nr_slot, 1'b0}) + 14'(nr_symbol) + 14'd1;
    lte_factor <= {lte_slot, 3'd0} - 9'(lte_slot) + 9'(lte_symbol) + 9'd8;
  end

  // one hypothesis per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
      read_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        index <= '0;
      end else if (running && index == INDEX_BITS'(HYPOTHESES - 1)) begin
        running <= 1'b0;
      end else if (running) begin
        index <= index + 1'b1;
      end
      read_valid <= running && !start;
      product_valid <= read_valid && !start;
      sum_valid <= product_valid && !start;
      if (start) begin
        done <= 1'b0;
      end else if (sum_valid && sum_index == INDEX_BITS'(HYPOTHESES - 1)) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index <= index;
    read_word <= {cfg_hyp[index*32+25 +: 7], cfg_hyp[index*32 +: 16]};
  end

  // (factor x (2 N_ID + 1)) mod 2^21 in three partial products
  assign factor = (read_word[21:20] == FAMILY_CRS) ? {5'd0, lte_factor} : nr_factor;
  assign odd_id = {read_word[15:0], 1'b1};

  always_ff @(posedge clk) begin
    product_index <= read_index;
    product_word <= read_word;
    partial_low <= 21'(factor[4:0] * odd_id);
    partial_middle <= 16'(factor[9:5] * odd_id);
    partial_high <= 11'(factor[13:10] * odd_id);
  end

  always_ff @(posedge clk) begin
    sum_index <= product_index;
    sum_word <= product_word;
    sum <= partial_low + {partial_middle, 5'd0} + {partial_high, 10'd0};
  end

  // NR: product in 30:17, 2 N_ID + n_SCID below; CRS: product << 10 plus 2 N_ID + 1
  assign lte_high = sum + 21'(sum_word[15:9]);

  always_comb begin
    if (sum_word[21:20] == FAMILY_CRS) begin
      cinit = {lte_high, sum_word[8:0], 1'b1};
    end else begin
      cinit = {sum[13:0], sum_word[15:0], sum_word[16]};
    end
  end

  // bank write, one clock gate per hypothesis
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_bank
    logic        write;
    logic        bank_clk;
    logic [5:0]  config_word;
    logic [30:0] cinit_word;

    assign write = sum_valid && sum_index == INDEX_BITS'(h);

    fha_icg u_icg (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      config_word <= {sum_word[22:20], sum_word[19:17]};
      cinit_word <= cinit;
    end

    assign next_config[h] = config_word;
    assign next_cinit[h] = cinit_word;
  end

endmodule
