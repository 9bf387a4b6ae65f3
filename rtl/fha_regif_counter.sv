module fha_regif_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_in,
  output logic [31:0] count,
  output logic        carry
);

  // the upper half counts one cycle after the lower half wraps. A read adds
  // the carry still pending, so that every read is exact
  logic        event_q;
  logic [15:0] low;
  logic [15:0] high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      low <= 16'd0;
      high <= 16'd0;
      carry <= 1'b0;
    end else begin
      event_q <= event_in;
      if (event_q) begin
        low <= low + 16'd1;
      end
      carry <= event_q && (low == 16'hffff);
      if (carry) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
