`timescale 1ps / 1ps

module fha_cstore_tb;

  import fha_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #339 clk = ~clk;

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

  // core cycles per byte on a 25 Gb/s port
  localparam real CYCLES_PER_BYTE = 1474.56 / 3125.0;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // store under test
  logic [7:0]       cs_pending;
  logic [7:0]       cs_valid;
  logic [7:0][63:0] cs_data;
  logic [7:0]       cs_grant;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_pop;
  logic             requeue_valid = 1'b0;
  logic [63:0]      requeue_data = '0;
  logic             retire;

  fha_cstore u_cstore (
    .clk (clk), .rst_n (rst_n), .cs_pending (cs_pending), .cs_valid (cs_valid), .cs_data (cs_data),
    .cs_grant (cs_grant), .head_valid (head_valid), .head_data (head_data), .head_pop (head_pop),
    .requeue_valid (requeue_valid), .requeue_data (requeue_data), .retire (retire)
  );

  // eight partitions: spine register, edge register, the partition's own
  // descriptor fifo, spine register
  logic [7:0]       desc_valid = '0;
  logic [7:0][63:0] desc_data = '0;
  logic [7:0]       desc_commit = '0;
  logic [7:0]       spine_grant;
  logic [7:0]       edge_grant;
  logic [7:0]       port_pending;
  logic [7:0]       port_valid;
  logic [7:0][63:0] port_data;
  logic [7:0]       lost;
  int               lost_count [8];

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic cancelled_unused;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spine_grant[p] <= 1'b0;
        edge_grant[p] <= 1'b0;
        cs_pending[p] <= 1'b0;
        cs_valid[p] <= 1'b0;
      end else begin
        spine_grant[p] <= cs_grant[p];
        edge_grant[p] <= spine_grant[p];
        cs_pending[p] <= port_pending[p];
        cs_valid[p] <= port_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      cs_data[p] <= port_data[p];
    end

    fha_desc_fifo u_fifo (
      .clk (clk), .rst_n (rst_n), .desc_valid (desc_valid[p]), .desc_data (desc_data[p]),
      .desc_commit (desc_commit[p]), .desc_cancel (1'b0), .cs_grant (edge_grant[p]),
      .cs_pending (port_pending[p]), .cs_valid (port_valid[p]), .cs_data (port_data[p]),
      .ev_desc_dropped (lost[p]), .ev_desc_cancelled (cancelled_unused), .scan_en (1'b0)
    );

    always @(posedge clk) begin
      if (rst_n && lost[p]) begin
        lost_count[p]++;
      end
    end
  end

  // expander stand-in: takes the head at once and retires it a cycle later
  logic [63:0] sent [8][$];
  int          received = 0;
  int          first_arrival = -1;
  int          last_arrival = -1;

  assign head_pop = head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= 1'b0;
    end else begin
      retire <= head_pop;
    end
  end

  always @(posedge clk) begin
    if (rst_n && u_cstore.in_valid) begin
      if (first_arrival < 0) begin
        first_arrival = cycle;
      end
      last_arrival = cycle;
    end
    if (rst_n && head_pop) begin
      int port;
      port = int'(head_data[2:0]);
      received++;
      if (sent[port].size() == 0) begin
        check(0, $sformatf("descriptor %h from port %0d not sent", head_data, port));
      end else begin
        logic [63:0] want;
        want = sent[port].pop_front();
        check(head_data == {want[63:3], head_data[2:0]}, $sformatf("port %0d: %h, sent %h", port, head_data, want));
      end
    end
  end

  // one section per port, appended and committed at the same edge
  task automatic append(logic [7:0] ports, logic [7:0] commit, int serial);
    @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      desc_valid[p] = ports[p];
      desc_commit[p] = commit[p];
      desc_data[p] = {32'(serial), 8'(p), 18'($urandom()), 6'd0};
      if (ports[p] && !u_fifo_full(p)) begin
        sent[p].push_back(desc_data[p]);
      end
    end
    @(negedge clk);
    desc_valid = '0;
    desc_commit = '0;
  endtask

  function automatic bit u_fifo_full(int p);
    case (p)
      0: return g_port[0].u_fifo.full;
      1: return g_port[1].u_fifo.full;
      2: return g_port[2].u_fifo.full;
      3: return g_port[3].u_fifo.full;
      4: return g_port[4].u_fifo.full;
      5: return g_port[5].u_fifo.full;
      6: return g_port[6].u_fifo.full;
      default: return g_port[7].u_fifo.full;
    endcase
  endfunction

  task automatic drain(string where);
    int guard;
    guard = 0;
    while ((cs_pending != '0 || port_pending != '0 || head_valid || u_cstore.read_ptr != u_cstore.write_ptr) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    repeat (20) @(negedge clk);
    check(guard < 20000, $sformatf("%s: drained", where));
    for (int p = 0; p < 8; p++) begin
      check(sent[p].size() == 0, $sformatf("%s: port %0d has %0d descriptors outstanding", where, p, sent[p].size()));
    end
  endtask

  // C-plane frames of n sections, back to back on every port
  // A section completes every 8 bytes after a 30-byte header, and the frame
  // commits its sections at its last one. Returns the descriptors lost.
  task automatic burst(int sections, int frames, output int lost_total);
    real frame_start;
    real next_time;
    int  lost_before [8];
    int  frame;
    int  section;
    for (int p = 0; p < 8; p++) begin
      lost_before[p] = lost_count[p];
    end
    frame_start = real'(cycle) + 2.0;
    frame = 0;
    section = 0;
    while (frame < frames) begin
      next_time = frame_start + real'(30 + 8 * (section + 1)) * CYCLES_PER_BYTE;
      while (real'(cycle) < next_time) begin
        @(negedge clk);
      end
      append(8'hff, (section == sections - 1) ? 8'hff : 8'h00, frame * 64 + section);
      section++;
      if (section == sections) begin
        section = 0;
        frame++;
        frame_start = frame_start + real'(54 + 8 * sections) * CYCLES_PER_BYTE;
      end
    end
    repeat (10) @(negedge clk);
    lost_total = 0;
    for (int p = 0; p < 8; p++) begin
      lost_total += lost_count[p] - lost_before[p];
    end
  endtask

  initial begin
    int lost_total;
    int first_loss;
    int sizes [6] = '{7, 8, 12, 16, 24, 32};

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // intake rate: eight ports, 24 committed descriptors each
    for (int n = 0; n < 24; n++) begin
      append(8'hff, (n == 23) ? 8'hff : 8'h00, n);
    end
    drain("intake rate");
    $display("intake: 192 descriptors arrived in %0d cycles", last_arrival - first_arrival + 1);
    // each port is served once per 8-cycle round trip, so the last port's
    // final descriptor closes the run a few cycles after 24 rounds
    check(last_arrival - first_arrival + 1 <= 24 * 8 + 24, "eight pending ports give about one descriptor a cycle");

    // one port alone
    first_arrival = -1;
    for (int n = 0; n < 16; n++) begin
      append(8'h10, (n == 15) ? 8'h10 : 8'h00, 100 + n);
    end
    drain("one port");
    $display("one port: 16 descriptors arrived in %0d cycles", last_arrival - first_arrival + 1);
    check(last_arrival - first_arrival + 1 <= 16 * 8 + 8, "a lone port gets one descriptor per round trip");

    // longest burst carried in full, all eight ports busy
    foreach (sizes[i]) begin
      first_loss = 0;
      for (int k = 1; k <= 60 && first_loss == 0; k++) begin
        burst(sizes[i], k, lost_total);
        drain($sformatf("%0d sections, %0d frames", sizes[i], k));
        if (lost_total != 0) begin
          first_loss = k;
        end
      end
      if (first_loss == 0) begin
        $display("burst: %0d sections a frame, no loss up to 60 frames", sizes[i]);
      end else begin
        $display("burst: %0d sections a frame, %0d frames carried in full, loss at %0d", sizes[i], first_loss - 1, first_loss);
      end
    end

    $display("%0d descriptors received", received);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fha_cstore_tb failed");
    end
    $finish;
  end

endmodule
