module fha_corr_power (
  input  logic              clk,

  // first stage
  input  logic signed [15:0] re_i,
  input  logic signed [15:0] re_q,

  // sixth stage
  input  logic              valid,
  input  logic              rb_start,
  input  logic              rb_end,
  input  logic [5:0]        sc_class,

  // held at the end of each block
  output logic [5:0][32:0]  class_power,
  output logic [34:0]       total_power
);

  logic [15:0]      magnitude_i;
  logic [15:0]      magnitude_q;
  logic [11:0]      high_upper_i;
  logic [11:0]      high_lower_i;
  logic [11:0]      cross_upper_i;
  logic [11:0]      cross_lower_i;
  logic [11:0]      low_upper_i;
  logic [11:0]      low_lower_i;
  logic [11:0]      high_upper_q;
  logic [11:0]      high_lower_q;
  logic [11:0]      cross_upper_q;
  logic [11:0]      cross_lower_q;
  logic [11:0]      low_upper_q;
  logic [11:0]      low_lower_q;
  logic [15:0]      high_i;
  logic [15:0]      cross_i;
  logic [15:0]      low_i;
  logic [15:0]      high_q;
  logic [15:0]      cross_q;
  logic [15:0]      low_q;
  logic [31:0]      square_i;
  logic [31:0]      square_q;
  logic [31:0]      energy;
  logic [5:0]       class_keep;
  logic [5:0][32:0] class_acc;
  logic [5:0][32:0] class_next;
  logic [34:0]      total_acc;
  logic [34:0]      total_next;
  logic [32:0]      class_sum;
  logic [32:0]      class_sel;

  // magnitudes
  always_ff @(posedge clk) begin
    magnitude_i <= re_i[15] ? 16'(-re_i) : re_i;
    magnitude_q <= re_q[15] ? 16'(-re_q) : re_q;
  end

  // byte by nibble products
  always_ff @(posedge clk) begin
    high_upper_i <= magnitude_i[15:8] * magnitude_i[15:12];
    high_lower_i <= magnitude_i[15:8] * magnitude_i[11:8];
    cross_upper_i <= magnitude_i[15:8] * magnitude_i[7:4];
    cross_lower_i <= magnitude_i[15:8] * magnitude_i[3:0];
    low_upper_i <= magnitude_i[7:0] * magnitude_i[7:4];
    low_lower_i <= magnitude_i[7:0] * magnitude_i[3:0];
    high_upper_q <= magnitude_q[15:8] * magnitude_q[15:12];
    high_lower_q <= magnitude_q[15:8] * magnitude_q[11:8];
    cross_upper_q <= magnitude_q[15:8] * magnitude_q[7:4];
    cross_lower_q <= magnitude_q[15:8] * magnitude_q[3:0];
    low_upper_q <= magnitude_q[7:0] * magnitude_q[7:4];
    low_lower_q <= magnitude_q[7:0] * magnitude_q[3:0];
  end

  // byte products
  always_ff @(posedge clk) begin
    high_i <= {high_upper_i, 4'd0} + 16'(high_lower_i);
    cross_i <= {cross_upper_i, 4'd0} + 16'(cross_lower_i);
    low_i <= {low_upper_i, 4'd0} + 16'(low_lower_i);
    high_q <= {high_upper_q, 4'd0} + 16'(high_lower_q);
    cross_q <= {cross_upper_q, 4'd0} + 16'(cross_lower_q);
    low_q <= {low_upper_q, 4'd0} + 16'(low_lower_q);
  end

  // I^2 and Q^2
  always_ff @(posedge clk) begin
    square_i <= {high_i, 16'd0} + {7'd0, cross_i, 9'd0} + {16'd0, low_i};
    square_q <= {high_q, 16'd0} + {7'd0, cross_q, 9'd0} + {16'd0, low_q};
  end

  always_ff @(posedge clk) begin
    energy <= square_i + square_q;
  end

  // power per class sc mod 6 and over the block
  // The class arrives one-hot, so the select is an AND-OR ahead of the adder in the loop.
  assign class_keep = rb_start ? 6'd0 : sc_class;

  always_comb begin
    class_sel = '0;
    for (int k = 0; k < 6; k++) begin
      class_sel = class_sel | (class_acc[k] & {33{class_keep[k]}});
    end
  end

  assign class_sum = class_sel + {1'b0, energy};
  assign total_next = (rb_start ? 35'd0 : total_acc) + {3'd0, energy};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (sc_class[k]) begin
        class_next[k] = class_sum;
      end else if (rb_start) begin
        class_next[k] = '0;
      end else begin
        class_next[k] = class_acc[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      class_acc <= class_next;
      total_acc <= total_next;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && rb_end) begin
      class_power <= class_next;
      total_power <= total_next;
    end
  end

endmodule
