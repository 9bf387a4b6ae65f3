`timescale 1ps / 1ps

module fha_port_regs_tb;

  import fha_pkg::*;

  localparam int COUNTERS = 9;
  localparam logic [7:0] COUNTER_ADDRESS [COUNTERS] = '{8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h48, 8'h49};
  localparam logic [31:0] HYP_FIELDS = 32'hfe00_ffff;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     rb_valid = 1'b0;
  logic                     rb_write = 1'b0;
  logic [7:0]               rb_addr = '0;
  logic [31:0]              rb_wdata = '0;
  logic                     rb_rvalid;
  logic [31:0]              rb_rdata;
  logic [15:0]              cfg_rtcid;
  logic                     cfg_enable;
  logic [8:0]               cfg_num_rb;
  logic [HYPOTHESES*32-1:0] cfg_hyp;
  logic [2:0]               cfg_mu;
  logic [6:0]               eb_peak = '0;
  logic                     eb_peak_clear;
  logic [COUNTERS-1:0]      events = '0;

  fha_port_regs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rb_valid          (rb_valid),
    .rb_write          (rb_write),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_rvalid         (rb_rvalid),
    .rb_rdata          (rb_rdata),
    .cfg_rtcid         (cfg_rtcid),
    .cfg_enable        (cfg_enable),
    .cfg_num_rb        (cfg_num_rb),
    .cfg_hyp           (cfg_hyp),
    .cfg_mu            (cfg_mu),
    .eb_peak           (eb_peak),
    .eb_peak_clear     (eb_peak_clear),
    .ev_frame          (events[0]),
    .ev_errored        (events[1]),
    .ev_dropped        (events[2]),
    .ev_skipped        (events[3]),
    .ev_rec_dropped    (events[4]),
    .ev_desc_dropped   (events[5]),
    .ev_desc_cancelled (events[6]),
    .ev_section        (events[7]),
    .ev_reset_dropped  (events[8]),
    .scan_en           (1'b0)
  );

  initial begin
    forever begin
      #339 clk = ~clk;
    end
  end

  int errors = 0;

  task automatic report(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // the bus inputs here are the partition's edge registers, so the answer
  // comes one edge after the access is sampled and lasts one cycle
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    @(negedge clk);
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = address;
    rb_wdata = data;
    @(negedge clk);
    rb_valid = 1'b0;
    if (rb_rvalid) begin
      report($sformatf("answer to %h one cycle early", address));
    end
    @(negedge clk);
    if (!rb_rvalid) begin
      report($sformatf("no answer to %h", address));
    end
    result = rb_rdata;
    @(negedge clk);
    if (rb_rvalid) begin
      report($sformatf("answer to %h longer than a cycle", address));
    end
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      report($sformatf("read of %h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic pulse(int counter);
    @(negedge clk);
    events = COUNTERS'(1) << counter;
    @(negedge clk);
    events = '0;
  endtask

  function automatic logic [31:0] hyp_word(int h);
    return 32'h9e37_79b9 * 32'(h + 3);
  endfunction

  initial begin
    int counts [COUNTERS];
    int clears;

    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // reset values at the outputs and on the bus
    if (cfg_enable !== 1'b1 || cfg_rtcid !== '0 || cfg_num_rb !== 9'd273 || cfg_mu !== 3'd1 || cfg_hyp !== '0) begin
      report("configuration outputs after reset");
    end
    expect_read(8'h00, 32'h0001_0000);
    expect_read(8'h01, 32'h0000_1111);
    expect_read(8'h10, '0);

    // read and write, reserved bits read 0
    write(8'h00, 32'hfffe_1234);
    expect_read(8'h00, 32'h0000_1234);
    if (cfg_enable !== 1'b0 || cfg_rtcid !== 16'h1234) begin
      report("PORT_CONTROL outputs");
    end
    write(8'h01, 32'hffff_ffff);
    expect_read(8'h01, 32'h0000_71ff);
    if (cfg_num_rb !== 9'h1ff || cfg_mu !== 3'd7) begin
      report("PORT_CARRIER outputs");
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      write(8'h10 + 8'(h), hyp_word(h));
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      expect_read(8'h10 + 8'(h), hyp_word(h) & HYP_FIELDS);
      if (cfg_hyp[h*32 +: 32] !== (hyp_word(h) & HYP_FIELDS)) begin
        report($sformatf("cfg_hyp of hypothesis %0d", h));
      end
    end

    // counters count events and ignore writes
    for (int c = 0; c < COUNTERS; c++) begin
      counts[c] = $urandom_range(12, 1);
      repeat (counts[c]) begin
        pulse(c);
      end
    end
    repeat (2) begin
      pulse(8);
    end
    counts[8] += 2;
    for (int c = 0; c < COUNTERS; c++) begin
      write(COUNTER_ADDRESS[c], 32'hffff_ffff);
      expect_read(COUNTER_ADDRESS[c], 32'(counts[c]));
    end

    // events on consecutive cycles, each counted
    @(negedge clk);
    events = '1;
    repeat (5) begin
      @(negedge clk);
    end
    events = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      expect_read(COUNTER_ADDRESS[c], 32'(counts[c] + 5));
    end

    // peak occupancy as the elastic buffer keeps it, and the clear strobe of a write
    @(negedge clk);
    eb_peak = 7'd37;
    expect_read(8'h47, 32'd37);
    if (eb_peak_clear) begin
      $display("ERROR: peak clear on a read");
      errors++;
    end
    fork
      write(8'h47, '0);
      begin
        clears = 0;
        repeat (4) begin
          @(posedge clk);
          clears += int'(eb_peak_clear);
        end
      end
    join
    if (clears != 1) begin
      $display("ERROR: %0d peak clear strobes for one write", clears);
      errors++;
    end
    eb_peak = 7'd12;
    expect_read(8'h47, 32'd12);

    // unmapped addresses read 0 and ignore writes
    write(8'h02, 32'hffff_ffff);
    write(8'h4a, 32'hffff_ffff);
    write(8'h10 + 8'(HYPOTHESES), 32'hffff_ffff);
    expect_read(8'h02, '0);
    expect_read(8'h4a, '0);
    expect_read(8'h10 + 8'(HYPOTHESES), '0);
    expect_read(8'hff, '0);

    // reset clears counters and configuration
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    expect_read(8'h40, '0);
    expect_read(8'h00, 32'h0001_0000);
    expect_read(8'h1f, '0);
    expect_read(8'h47, 32'd12);

    if (errors != 0) begin
      $fatal(1, "fha_port_regs_tb: %0d errors", errors);
    end
    $display("fha_port_regs_tb: PASS");
    $finish;
  end

endmodule
