module fha_expand_index (
  input  logic        clk,
  input  logic [23:0] symbol,
  input  logic [2:0]  mu,
  output logic [19:0] index
);

  // frame and subframe
  logic [11:0] subframe_index;
  logic [5:0]  slot_1;
  logic [5:0]  symbol_1;

  always_ff @(posedge clk) begin
    subframe_index <= {1'b0, symbol[23:16], 3'b000} + {3'b000, symbol[23:16], 1'b0} + {8'd0, symbol[15:12]};
    slot_1 <= symbol[11:6];
    symbol_1 <= symbol[5:0];
  end

  // slot
  logic [15:0] subframe_shifted;
  logic [5:0]  slot_2;
  logic [5:0]  symbol_2;
  logic [15:0] slot_index;
  logic [5:0]  symbol_3;

  always_ff @(posedge clk) begin
    subframe_shifted <= {4'd0, subframe_index} << mu;
    slot_2 <= slot_1;
    symbol_2 <= symbol_1;
  end

  always_ff @(posedge clk) begin
    slot_index <= subframe_shifted + {10'd0, slot_2};
    symbol_3 <= symbol_2;
  end

  // symbol, fourteen to a slot
  always_ff @(posedge clk) begin
    index <= {slot_index, 4'b0000} - {3'b000, slot_index, 1'b0} + {14'd0, symbol_3};
  end

endmodule
