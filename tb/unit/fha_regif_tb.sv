`timescale 1ps / 1ps

module fha_regif_tb;

  import fha_pkg::*;

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #5000 cfg_clk = ~cfg_clk;
  always #339 core_clk = ~core_clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  logic cfg_rst_sync_n;
  logic core_rst_sync_n;

  fha_reset_sync u_cfg_reset (.clk (cfg_clk), .rst_in_n (cfg_rst_n), .rst_out_n (cfg_rst_sync_n));
  fha_reset_sync u_core_reset (.clk (core_clk), .rst_in_n (core_rst_n), .rst_out_n (core_rst_sync_n));

  logic             reg_req = 1'b0;
  logic             reg_write = 1'b0;
  logic [11:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             rb_valid;
  logic [2:0]       rb_port;
  logic             rb_write;
  logic [7:0]       rb_addr;
  logic [31:0]      rb_wdata;
  logic             rb_rvalid;
  logic [31:0]      rb_rdata;
  logic [8:0]       num_rb;
  logic [2:0]       mu;
  logic             ev_strobe = 1'b0;
  logic             ev_stall = 1'b0;

  fha_regif u_regif (
    .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_sync_n), .reg_req (reg_req), .reg_write (reg_write),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .core_clk (core_clk), .core_rst_n (core_rst_sync_n), .rb_valid (rb_valid), .rb_port (rb_port), .rb_write (rb_write),
    .rb_addr (rb_addr), .rb_wdata (rb_wdata), .rb_rvalid (rb_rvalid), .rb_rdata (rb_rdata),
    .num_rb (num_rb), .mu (mu), .st_clearing (1'b0), .st_busy (1'b1), .st_loaded (3'b101),
    .ev_strobe (ev_strobe), .ev_resync (1'b0), .ev_overrun (1'b0), .ev_desc_taken (1'b0),
    .ev_desc_dropped (1'b0), .ev_stall (ev_stall)
  );

  // register bus chain through the spine, as in the top
  logic [8:0]       chain_valid;
  logic [8:0][2:0]  chain_port;
  logic [8:0]       chain_write;
  logic [8:0][7:0]  chain_addr;
  logic [8:0][31:0] chain_wdata;
  logic [8:0]       chain_rvalid;
  logic [8:0][31:0] chain_rdata;
  logic [7:0]       port_rb_valid;
  logic [7:0]       port_rb_write;
  logic [7:0][7:0]  port_rb_addr;
  logic [7:0][31:0] port_rb_wdata;
  logic [7:0]       port_rb_rvalid = '0;
  logic [7:0][31:0] port_rb_rdata;

  assign chain_valid[0] = rb_valid;
  assign chain_port[0] = rb_port;
  assign chain_write[0] = rb_write;
  assign chain_addr[0] = rb_addr;
  assign chain_wdata[0] = rb_wdata;
  assign chain_rvalid[8] = 1'b0;
  assign chain_rdata[8] = 32'd0;
  assign rb_rvalid = chain_rvalid[0];
  assign rb_rdata = chain_rdata[0];

  for (genvar p = 0; p < 8; p++) begin : g_spine
    assign chain_write[p+1] = port_rb_write[p];
    assign chain_addr[p+1] = port_rb_addr[p];
    assign chain_wdata[p+1] = port_rb_wdata[p];

    fha_top_spine #(.PORT_INDEX (3'(p)), .FORWARD (p != 7)) u_spine (
      .clk (core_clk), .rst_n (core_rst_sync_n),
      .chain_rb_valid (chain_valid[p]), .chain_rb_port (chain_port[p]), .chain_rb_write (chain_write[p]),
      .chain_rb_addr (chain_addr[p]), .chain_rb_wdata (chain_wdata[p]), .next_rb_valid (chain_valid[p+1]),
      .next_rb_port (chain_port[p+1]), .back_rb_rvalid (chain_rvalid[p+1]), .back_rb_rdata (chain_rdata[p+1]),
      .chain_rb_rvalid (chain_rvalid[p]), .chain_rb_rdata (chain_rdata[p]),
      .top_cs_grant (1'b0), .top_cs_pending (), .top_cs_valid (), .top_cs_data (),
      .top_gr_rd (1'b0), .top_gr_slot (2'd0), .top_gr_rb (9'd0), .top_gr_clear (1'b0), .top_gr_tab_we (1'b0),
      .top_gr_tab_slot (2'd0), .top_gr_tab_open (1'b0), .top_gr_tab_tag (24'd0), .top_gr_rvalid (),
      .top_gr_rdata (), .port_rst_n (),
      .port_rb_valid (port_rb_valid[p]), .port_rb_write (port_rb_write[p]), .port_rb_addr (port_rb_addr[p]),
      .port_rb_wdata (port_rb_wdata[p]), .port_rb_rvalid (port_rb_rvalid[p]), .port_rb_rdata (port_rb_rdata[p]),
      .port_cs_grant (), .port_cs_pending (1'b0), .port_cs_valid (1'b0), .port_cs_data (64'd0),
      .port_gr_rd (), .port_gr_slot (), .port_gr_rb (), .port_gr_clear (), .port_gr_tab_we (),
      .port_gr_tab_slot (), .port_gr_tab_open (), .port_gr_tab_tag (), .port_gr_rvalid (1'b0),
      .port_gr_rdata (64'd0)
    );
  end

  // partition register model
  // Edge register, decode and answer, as in the partition. Between answers
  // the read data is a marker word, which the chain must not pass on.
  logic [31:0] port_reg [8][256];
  int          port_writes [8][256];
  logic [1:0][7:0]       pipe_valid = '0;
  logic [1:0][7:0][31:0] pipe_data;
  int          requests_seen = 0;

  always @(posedge core_clk) begin
    logic [7:0][31:0] answer;
    for (int p = 0; p < 8; p++) begin
      answer[p] = 32'hdead_0000 | 32'(p);
      if (port_rb_valid[p]) begin
        requests_seen++;
        if (port_rb_write[p]) begin
          port_reg[p][port_rb_addr[p]] = port_rb_wdata[p];
          port_writes[p][port_rb_addr[p]]++;
        end
        answer[p] = port_reg[p][port_rb_addr[p]];
      end
    end
    pipe_valid <= {pipe_valid[0], port_rb_valid};
    pipe_data <= {pipe_data[0], answer};
    port_rb_rvalid <= pipe_valid[1];
    port_rb_rdata <= pipe_data[1];
  end

  // one partition at a time sees a request
  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      assert ($countones(port_rb_valid) <= 1) else $error("two partitions addressed at once");
    end
  end

  // requester on cfg_clk
  bit          abandon = 0;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit done);
    int guard;
    done = 0;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    guard = 0;
    while (!reg_ack && guard < 200 && !abandon) begin
      @(negedge cfg_clk);
      guard++;
    end
    if (reg_ack) begin
      rdata = reg_rdata;
      done = 1;
    end
    reg_req = 1'b0;
    guard = 0;
    while (reg_ack && guard < 200) begin
      @(negedge cfg_clk);
      guard++;
    end
    check(!reg_ack, "acknowledge falls");
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] r;
    bit done;
    access(1, addr, wdata, r, done);
    check(done, $sformatf("write %h completes", addr));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] value);
    logic [31:0] r;
    bit done;
    access(0, addr, 32'd0, r, done);
    check(done && r == value, $sformatf("read %h gave %h, expected %h", addr, r, value));
  endtask

  logic [31:0] r;
  bit done;
  int count;

  initial begin
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 256; a++) begin
        port_reg[p][a] = 32'(p * 1000 + a);
        port_writes[p][a] = 0;
      end
    end
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    // top registers
    read_expect(12'h000, 32'h46484131);
    read_expect(12'h001, 32'h00001111);
    read_expect(12'h002, 32'h00000016);
    write_reg(12'h001, 32'hFFFF_3064);
    read_expect(12'h001, 32'h00003064);
    check(num_rb == 9'h064 && mu == 3'd3, "TOP_CONFIG drives num_rb and mu");
    write_reg(12'h000, 32'h0);
    read_expect(12'h000, 32'h46484131);
    read_expect(12'h009, 32'h0);
    read_expect(12'h0FF, 32'h0);
    read_expect(12'h900, 32'h0);
    read_expect(12'hF05, 32'h0);

    // counters
    repeat (37) begin
      @(negedge core_clk);
      ev_strobe = 1'b1;
      @(negedge core_clk);
      ev_strobe = 1'b0;
    end
    @(negedge core_clk);
    ev_stall = 1'b1;
    repeat (100) @(negedge core_clk);
    ev_stall = 1'b0;
    read_expect(12'h003, 32'd37);
    read_expect(12'h008, 32'd100);

    // the lower half of a counter wraps into the upper half
    @(negedge core_clk);
    ev_stall = 1'b1;
    repeat (65500) @(negedge core_clk);
    ev_stall = 1'b0;
    read_expect(12'h008, 32'd65600);

    // every port
    for (int p = 0; p < 8; p++) begin
      logic [11:0] base;
      base = 12'(256 * (p + 1));
      read_expect(base + 12'h047, 32'(p * 1000 + 'h47));
      write_reg(base + 12'h010, 32'hA000_0000 + 32'(p));
      read_expect(base + 12'h010, 32'hA000_0000 + 32'(p));
      check(port_writes[p][8'h10] == 1, "one partition write");
    end

    // cfg reset alone, started at each cfg cycle of a transfer
    for (int offset = 0; offset < 12; offset++) begin
      int mark;
      mark = port_writes[2][8'h20];
      fork
        begin
          access(1, 12'h320, 32'(offset + 100), r, done);
        end
        begin
          repeat (offset) @(negedge cfg_clk);
          abandon = 1;
          cfg_rst_n = 1'b0;
          repeat (4) @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      join
      abandon = 0;
      check(port_writes[2][8'h20] - mark <= 1, $sformatf("cfg reset at %0d: write not repeated", offset));
      // access in the first cycle after the reset is released
      read_expect(12'h001, 32'h00003064);
      check(port_writes[2][8'h20] - mark <= 1, $sformatf("cfg reset at %0d: still not repeated", offset));
    end

    // core reset alone, at each cfg cycle of a transfer: the request waits
    // and completes after the reset
    for (int offset = 0; offset < 8; offset++) begin
      int mark;
      mark = port_writes[5][8'h31];
      fork
        begin
          access(1, 12'h631, 32'(offset + 500), r, done);
          check(done, $sformatf("core reset at %0d: transfer completes", offset));
        end
        begin
          repeat (offset) @(negedge cfg_clk);
          core_rst_n = 1'b0;
          repeat (4) @(negedge cfg_clk);
          core_rst_n = 1'b1;
        end
      join
      check(port_writes[5][8'h31] - mark >= 1, $sformatf("core reset at %0d: write done", offset));
      check(port_reg[5][8'h31] == 32'(offset + 500), $sformatf("core reset at %0d: value written", offset));
      read_expect(12'h631, 32'(offset + 500));
    end
    read_expect(12'h001, 32'h00001111);
    read_expect(12'h003, 32'd0);

    // a top register write held over a core reset takes effect after it
    fork
      begin
        access(1, 12'h001, 32'h0000_2020, r, done);
      end
      begin
        core_rst_n = 1'b0;
        repeat (4) @(negedge cfg_clk);
        core_rst_n = 1'b1;
      end
    join
    read_expect(12'h001, 32'h0000_2020);

    // both resets together, then an access right after
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    read_expect(12'h001, 32'h00001111);
    read_expect(12'h105, 32'd5);

    check(requests_seen > 0, "requests reached the partitions");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fha_regif_tb failed");
    end
    $finish;
  end

endmodule
