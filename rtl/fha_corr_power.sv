module fha_corr_power (
  input  logic              clk,

  // first stage
  input  logic signed [15:0] re_i,
  input  logic signed [15:0] re_q,

  // fifth stage
  input  logic              valid,
  input  logic              rb_start,
  input  logic              rb_end,
  input  logic [2:0]        sc_class,

  // held at the end of each block
  output logic [5:0][32:0]  class_power,
  output logic [34:0]       total_power
);

  logic [15:0]      magnitude_i;
  logic [15:0]      magnitude_q;
  logic [15:0]      high_i;
  logic [15:0]      cross_i;
  logic [15:0]      low_i;
  logic [15:0]      high_q;
  logic [15:0]      cross_q;
  logic [15:0]      low_q;
  logic [31:0]      square_i;
  logic [31:0]      square_q;
  logic [31:0]      energy;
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

  // byte products
  always_ff @(posedge clk) begin
    high_i <= magnitude_i[15:8] * magnitude_i[15:8];
    cross_i <= magnitude_i[15:8] * magnitude_i[7:0];
    low_i <= magnitude_i[7:0] * magnitude_i[7:0];
    high_q <= magnitude_q[15:8] * magnitude_q[15:8];
    cross_q <= magnitude_q[15:8] * magnitude_q[7:0];
    low_q <= magnitude_q[7:0] * magnitude_q[7:0];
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
  always_comb begin
    class_sel = '0;
    for (int k = 0; k < 6; k++) begin
      if (sc_class == 3'(k)) begin
        class_sel = class_acc[k];
      end
    end
  end

  assign class_sum = (rb_start ? 33'd0 : class_sel) + {1'b0, energy};
  assign total_next = (rb_start ? 35'd0 : total_acc) + {3'd0, energy};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (sc_class == 3'(k)) begin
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
