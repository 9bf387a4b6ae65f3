`timescale 1ns / 1ps

module fha_reset_x_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [7:0] rx_rst_n = '0;
  logic skip_reset;
  int unsigned checks;
  int unsigned failures;

  wire [127:0] vd_tdata;
  wire vd_tvalid;
  wire vd_tlast;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  // clocks
  always #0.339 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;
  always #1.28 rx_clk[0] = ~rx_clk[0];
  always #1.2801 rx_clk[1] = ~rx_clk[1];
  always #1.2802 rx_clk[2] = ~rx_clk[2];
  always #1.2799 rx_clk[3] = ~rx_clk[3];
  always #1.2798 rx_clk[4] = ~rx_clk[4];
  always #1.2803 rx_clk[5] = ~rx_clk[5];
  always #1.2797 rx_clk[6] = ~rx_clk[6];
  always #1.2804 rx_clk[7] = ~rx_clk[7];

  fha_top dut (
    .rx_clk0 (rx_clk[0]), .rx_rst_n0 (rx_rst_n[0]),
    .fh0_tdata ('0), .fh0_tkeep ('0), .fh0_tvalid (1'b0), .fh0_tlast (1'b0), .fh0_tuser (1'b0),
    .rx_clk1 (rx_clk[1]), .rx_rst_n1 (rx_rst_n[1]),
    .fh1_tdata ('0), .fh1_tkeep ('0), .fh1_tvalid (1'b0), .fh1_tlast (1'b0), .fh1_tuser (1'b0),
    .rx_clk2 (rx_clk[2]), .rx_rst_n2 (rx_rst_n[2]),
    .fh2_tdata ('0), .fh2_tkeep ('0), .fh2_tvalid (1'b0), .fh2_tlast (1'b0), .fh2_tuser (1'b0),
    .rx_clk3 (rx_clk[3]), .rx_rst_n3 (rx_rst_n[3]),
    .fh3_tdata ('0), .fh3_tkeep ('0), .fh3_tvalid (1'b0), .fh3_tlast (1'b0), .fh3_tuser (1'b0),
    .rx_clk4 (rx_clk[4]), .rx_rst_n4 (rx_rst_n[4]),
    .fh4_tdata ('0), .fh4_tkeep ('0), .fh4_tvalid (1'b0), .fh4_tlast (1'b0), .fh4_tuser (1'b0),
    .rx_clk5 (rx_clk[5]), .rx_rst_n5 (rx_rst_n[5]),
    .fh5_tdata ('0), .fh5_tkeep ('0), .fh5_tvalid (1'b0), .fh5_tlast (1'b0), .fh5_tuser (1'b0),
    .rx_clk6 (rx_clk[6]), .rx_rst_n6 (rx_rst_n[6]),
    .fh6_tdata ('0), .fh6_tkeep ('0), .fh6_tvalid (1'b0), .fh6_tlast (1'b0), .fh6_tuser (1'b0),
    .rx_clk7 (rx_clk[7]), .rx_rst_n7 (rx_rst_n[7]),
    .fh7_tdata ('0), .fh7_tkeep ('0), .fh7_tvalid (1'b0), .fh7_tlast (1'b0), .fh7_tuser (1'b0),
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .vd_tdata (vd_tdata), .vd_tvalid (vd_tvalid), .vd_tready (1'b1), .vd_tlast (vd_tlast),
    .win_strobe (1'b0), .win_symbol ('0),
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .reg_req (1'b0), .reg_write (1'b0), .reg_addr ('0), .reg_wdata ('0),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .scan_clk (scan_clk), .scan_mode (1'b0), .scan_en (1'b0), .scan_in ('0),
    .scan_out (scan_out)
  );

  // control outputs must be 0 or 1 once the resets have acted
  task automatic check_known(input string when);
    checks++;
    if ($isunknown({vd_tvalid, vd_tlast, reg_ack, scan_out})) begin
      failures++;
      $display("X at %s (%0t): vd_tvalid=%b vd_tlast=%b reg_ack=%b scan_out=%b",
               when, $time, vd_tvalid, vd_tlast, reg_ack, scan_out);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // minimum lengths, taken twice over
    if (!skip_reset) begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      rx_rst_n = '0;
    end else begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      rx_rst_n = '1;
    end
    #80;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = '1;

    // synchronizer stages and spine registers
    repeat (20) @(posedge core_clk);
    repeat (4) @(posedge cfg_clk);
    check_known("release");

    // through the clearing pass and beyond
    repeat (1000) begin
      @(negedge core_clk);
      check_known("idle");
    end

    $display("reset four-state check: %0d samples, %0d unknown", checks, failures);
    if (failures != 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
