module fha_corr_lg #(
  parameter int WIDTH = 20,
  parameter int FRACTION = 4,
  parameter int MSB_BITS = 5
) (
  input  logic [WIDTH-1:0]    value,
  output logic [MSB_BITS-1:0] msb,
  output logic [FRACTION-1:0] fraction
);

  logic [WIDTH+FRACTION-1:0] padded;

  // leading one
  always_comb begin
    msb = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        msb = MSB_BITS'(i);
      end
    end
  end

  // bits below the leading one, zeros past bit 0
  assign padded = {value, {FRACTION{1'b0}}};
  assign fraction = FRACTION'((padded << (MSB_BITS'(WIDTH - 1) - msb)) >> (WIDTH - 1));

endmodule
