module fha_corr_lane
  import fha_pkg::*;
(
  input  logic               clk,

  input  logic signed [19:0] corr_re,
  input  logic signed [19:0] corr_im,
  input  logic [5:0]         block_config,
  input  logic [5:0][32:0]   class_power,

  // {enabled, metric}, six cycles later
  output logic [8:0]         key
);

  logic        enable;
  logic [1:0]  family;
  logic [2:0]  offset;
  logic [32:0] power_a;
  logic [32:0] power_b;
  logic [32:0] power_c;

  logic [19:0] abs_re_1;
  logic [19:0] abs_im_1;
  logic [32:0] power_a_1;
  logic [32:0] power_b_1;
  logic [32:0] power_c_1;
  logic        enable_1;
  logic [1:0]  family_1;

  logic [19:0] large_2;
  logic [18:0] half_small_2;
  logic [34:0] power_2;
  logic        enable_2;
  logic [1:0]  family_2;

  logic [20:0] magnitude_3;
  logic [9:0]  lg_power_3;
  logic        power_zero_3;
  logic        enable_3;
  logic [1:0]  family_3;
  logic [5:0]  power_msb;
  logic [3:0]  power_fraction;

  logic [8:0]  lg_magnitude_4;
  logic [9:0]  lg_power_4;
  logic        power_zero_4;
  logic        enable_4;
  logic [1:0]  family_4;
  logic [4:0]  magnitude_msb;
  logic [3:0]  magnitude_fraction;
  logic [7:0]  bias;

  logic signed [11:0] score_5;
  logic        power_zero_5;
  logic        enable_5;

  assign enable = block_config[5];
  assign family = block_config[4:3];
  assign offset = block_config[2:0];

  // pilot classes of the hypothesis
  always_comb begin
    power_a = '0;
    power_b = '0;
    power_c = '0;
    case (family)
      FAMILY_DMRS1: begin
        if (offset == 3'd0) begin
          power_a = class_power[0];
          power_b = class_power[2];
          power_c = class_power[4];
        end else if (offset == 3'd1) begin
          power_a = class_power[1];
          power_b = class_power[3];
          power_c = class_power[5];
        end
      end
      FAMILY_DMRS2: begin
        for (int k = 0; k < 6; k++) begin
          if (offset == 3'(k)) begin
            power_a = class_power[k];
          end
        end
        for (int k = 1; k < 6; k++) begin
          if (offset == 3'(k - 1)) begin
            power_b = class_power[k];
          end
        end
      end
      FAMILY_CRS: begin
        for (int k = 0; k < 6; k++) begin
          if (offset == 3'(k)) begin
            power_a = class_power[k];
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    abs_re_1 <= corr_re[19] ? 20'(-corr_re) : corr_re;
    abs_im_1 <= corr_im[19] ? 20'(-corr_im) : corr_im;
    power_a_1 <= power_a;
    power_b_1 <= power_b;
    power_c_1 <= power_c;
    enable_1 <= enable;
    family_1 <= family;
  end

  always_ff @(posedge clk) begin
    large_2 <= (abs_re_1 > abs_im_1) ? abs_re_1 : abs_im_1;
    half_small_2 <= (abs_re_1 > abs_im_1) ? abs_im_1[19:1] : abs_re_1[19:1];
    power_2 <= {2'd0, power_a_1} + {2'd0, power_b_1} + {2'd0, power_c_1};
    enable_2 <= enable_1;
    family_2 <= family_1;
  end

  fha_corr_lg #(
    .WIDTH    (35),
    .FRACTION (4),
    .MSB_BITS (6)
  ) u_lg_power (
    .value    (power_2),
    .msb      (power_msb),
    .fraction (power_fraction)
  );

  always_ff @(posedge clk) begin
    magnitude_3 <= {1'b0, large_2} + {2'd0, half_small_2};
    lg_power_3 <= {power_msb, power_fraction};
    power_zero_3 <= power_2 == '0;
    enable_3 <= enable_2;
    family_3 <= family_2;
  end

  fha_corr_lg #(
    .WIDTH    (21),
    .FRACTION (4),
    .MSB_BITS (5)
  ) u_lg_magnitude (
    .value    (magnitude_3),
    .msb      (magnitude_msb),
    .fraction (magnitude_fraction)
  );

  always_ff @(posedge clk) begin
    lg_magnitude_4 <= {magnitude_msb, magnitude_fraction};
    lg_power_4 <= lg_power_3;
    power_zero_4 <= power_zero_3;
    enable_4 <= enable_3;
    family_4 <= family_3;
  end

  // 192 - lg(2n): n = 6, 4 and 2 pilots per block
  always_comb begin
    case (family_4)
      FAMILY_DMRS1: bias = 8'd136;
      FAMILY_DMRS2: bias = 8'd144;
      default:      bias = 8'd160;
    endcase
  end

  always_ff @(posedge clk) begin
    score_5 <= {2'd0, lg_magnitude_4, 1'b0} + {4'd0, bias} - {2'd0, lg_power_4};
    power_zero_5 <= power_zero_4;
    enable_5 <= enable_4;
  end

  // clamp to 0..255
  always_ff @(posedge clk) begin
    if (!enable_5 || power_zero_5 || score_5 < 0) begin
      key <= {enable_5, 8'd0};
    end else if (score_5 > 12'sd255) begin
      key <= {1'b1, 8'd255};
    end else begin
      key <= {1'b1, score_5[7:0]};
    end
  end

endmodule
