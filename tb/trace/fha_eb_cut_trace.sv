// Trace of the elastic buffer's full rule, bound into every fha_eb by make trace-full-rule.
// For each frame cut by the full rule it prints the write side's occupancy (write pointer minus the
// synchronized read pointer) in the cycle of the cut and one rx_clk cycle later, and how far the
// synchronized read pointer moved in that cycle. It is a diagnostic that names the internal signals of the
// buffer; the bench itself reads only the register interface.
module fha_eb_cut_trace (
  input logic       rx_clk,
  input logic       cut_frame,
  input logic [6:0] write_fill,
  input logic [6:0] read_pointer_rx
);
  logic       cut_seen = 1'b0;
  logic [6:0] fill_at_cut;
  logic [6:0] read_at_cut;

  always @(posedge rx_clk) begin
    cut_seen <= cut_frame;
    if (cut_frame) begin
      fill_at_cut <= write_fill;
      read_at_cut <= read_pointer_rx;
    end
    if (cut_seen) begin
      $display("TRACE %m at %0t ps: full-rule cut with %0d words held, %0d one rx_clk cycle later, read pointer moved %0d",
               $time, fill_at_cut, write_fill, 7'(read_pointer_rx - read_at_cut));
    end
  end
endmodule

bind fha_eb fha_eb_cut_trace u_cut_trace (
  .rx_clk          (rx_clk),
  .cut_frame       (cut_frame),
  .write_fill      (write_fill),
  .read_pointer_rx (read_pointer_rx)
);
