module fha_corr_hyp
  import fha_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bank_clk,
  input  logic               acc_clk,

  // message bank
  input  logic [5:0]         next_config,
  input  logic [30:0]        next_cinit,
  input  logic               swap_config,

  // pilot rows and element position (second stage)
  input  logic [2:0][30:0]   even_row,
  input  logic [2:0][30:0]   odd_row,
  input  logic [2:0]         even_x1,
  input  logic [2:0]         odd_x1,
  input  logic [5:0]         sc_class,

  // element terms (third stage)
  input  logic               rb_start,
  input  logic signed [17:0] sum_iq,
  input  logic signed [17:0] diff_iq,
  input  logic signed [17:0] neg_sum_iq,
  input  logic signed [17:0] neg_diff_iq,

  output logic signed [19:0] corr_re,
  output logic signed [19:0] corr_im,
  output logic [5:0]         block_config
);

  logic [5:0]         config_word;
  logic [30:0]        cinit;
  logic               enable;
  logic [1:0]         family;
  logic [2:0]         offset;
  logic [5:0]         pattern;
  logic [30:0]        even_sel;
  logic [30:0]        odd_sel;
  logic               even_x1_sel;
  logic               odd_x1_sel;
  logic               pilot;
  logic               even_bit;
  logic               odd_bit;
  logic signed [17:0] term_re;
  logic signed [17:0] term_im;
  logic signed [19:0] acc_re;
  logic signed [19:0] acc_im;

  // bank of the running message, clocked on a swap or in reset
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      config_word <= '0;
    end else begin
      config_word <= next_config;
      cinit <= next_cinit;
    end
  end

  assign enable = config_word[5];
  assign family = config_word[4:3];
  assign offset = config_word[2:0];

  // pilot classes sc mod 6, matched against the one-hot class of the element
  always_comb begin
    case (family)
      FAMILY_DMRS1: pattern = (offset == 3'd0) ? 6'b010101 : (offset == 3'd1) ? 6'b101010 : 6'd0;
      FAMILY_DMRS2: pattern = 6'd3 << offset;
      FAMILY_CRS:   pattern = 6'd1 << offset;
      default:      pattern = 6'd0;
    endcase
  end

  assign even_sel = family[1] ? even_row[2] : family[0] ? even_row[1] : even_row[0];
  assign odd_sel = family[1] ? odd_row[2] : family[0] ? odd_row[1] : odd_row[0];
  assign even_x1_sel = family[1] ? even_x1[2] : family[0] ? even_x1[1] : even_x1[0];
  assign odd_x1_sel = family[1] ? odd_x1[2] : family[0] ? odd_x1[1] : odd_x1[0];

  // c(2m) and c(2m + 1)
  always_ff @(posedge clk) begin
    pilot <= enable && |(sc_class & pattern);
    even_bit <= ^(even_sel & cinit) ^ even_x1_sel;
    odd_bit <= ^(odd_sel & cinit) ^ odd_x1_sel;
  end

  // x conj(r) with r = (1 - 2 even) + j (1 - 2 odd)
  always_comb begin
    case ({pilot, even_bit, odd_bit})
      3'b100:  term_re = sum_iq;
      3'b101:  term_re = diff_iq;
      3'b110:  term_re = neg_diff_iq;
      3'b111:  term_re = neg_sum_iq;
      default: term_re = '0;
    endcase
    case ({pilot, even_bit, odd_bit})
      3'b100:  term_im = neg_diff_iq;
      3'b101:  term_im = sum_iq;
      3'b110:  term_im = neg_sum_iq;
      3'b111:  term_im = diff_iq;
      default: term_im = '0;
    endcase
  end

  assign corr_re = (rb_start ? 20'sd0 : acc_re) + {{2{term_re[17]}}, term_re};
  assign corr_im = (rb_start ? 20'sd0 : acc_im) + {{2{term_im[17]}}, term_im};

  // accumulators, clocked on valid elements
  always_ff @(posedge acc_clk) begin
    acc_re <= corr_re;
    acc_im <= corr_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_config <= '0;
    end else if (swap_config) begin
      block_config <= config_word;
    end
  end

endmodule
