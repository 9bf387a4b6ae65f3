module fha_corr_residue #(
  parameter logic [3:0] TAPS = 4'b1001,
  parameter int STEP = 12,
  parameter int ROW_BITS = 31
) (
  input  logic                clk,

  // jump to x^K mod p, K = 256 high + 16 middle + low
  input  logic                load,
  input  logic [5:0]          load_exponent,
  input  logic                iterate,
  input  logic [3:0]          digit,

  // current resource block
  input  logic                take,
  input  logic                advance,
  input  logic [3:0]          shift,
  output logic [ROW_BITS-1:0] even_row,
  output logic [ROW_BITS-1:0] odd_row
);

  logic [30:0] pending;
  logic [30:0] base;
  logic [30:0] pending_power;
  logic [30:0] even_full;

  function automatic logic [30:0] reduce(input logic [63:0] wide);
    logic [63:0] work;
    work = wide;
    for (int i = 63; i >= 31; i--) begin
      work[i-31 +: 4] = work[i-31 +: 4] ^ (TAPS & {4{work[i]}});
    end
    return work[30:0];
  endfunction

  function automatic logic [30:0] square(input logic [30:0] value);
    logic [63:0] spread;
    spread = '0;
    for (int i = 0; i < 31; i++) begin
      spread[2*i] = value[i];
    end
    return reduce(spread);
  endfunction

  // pending jump result
  assign pending_power = square(square(square(square(pending))));

  always_ff @(posedge clk) begin
    if (load) begin
      pending <= reduce(64'd1 << load_exponent);
    end else if (iterate) begin
      pending <= reduce({33'd0, pending_power} << digit);
    end
  end

  // residue at the first element of the current block
  always_ff @(posedge clk) begin
    if (take) begin
      base <= pending;
    end else if (advance) begin
      base <= reduce({33'd0, base} << STEP);
    end
  end

  // rows of the element's pilot pair
  assign even_full = reduce({33'd0, base} << shift);
  assign even_row = ROW_BITS'(even_full);
  assign odd_row = ROW_BITS'(reduce({32'd0, even_full, 1'b0}));

endmodule
