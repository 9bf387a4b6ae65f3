`timescale 1ps / 1ps

module fha_desc_fifo_tb;

  localparam int DEPTH = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_commit = 1'b0;
  logic        desc_cancel = 1'b0;
  logic        cs_grant = 1'b0;
  logic        cs_pending;
  logic        cs_valid;
  logic [63:0] cs_data;
  logic        ev_desc_dropped;
  logic        ev_desc_cancelled;

  fha_desc_fifo dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_commit       (desc_commit),
    .desc_cancel       (desc_cancel),
    .cs_grant          (cs_grant),
    .cs_pending        (cs_pending),
    .cs_valid          (cs_valid),
    .cs_data           (cs_data),
    .ev_desc_dropped   (ev_desc_dropped),
    .ev_desc_cancelled (ev_desc_cancelled),
    .scan_en           (1'b0)
  );

  initial begin
    forever begin
      #339 clk = ~clk;
    end
  end

  // reference model, updated with the inputs sampled at each edge
  typedef struct {
    longint      issued;
    bit          valid;
    logic [63:0] data;
  } grant_t;

  logic [63:0] committed [$];
  logic [63:0] open_frame [$];
  grant_t      grants [$];
  bit          pending_expected = 1'b0;
  longint      edge_number = 0;
  int          dropped_expected = 0;
  int          cancelled_expected = 0;
  int          dropped_seen = 0;
  int          cancelled_seen = 0;
  int          delivered = 0;
  int          empty_grants = 0;
  int          errors = 0;
  bit          powered = 1'b0;

  task automatic report(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  always @(posedge clk) begin
    edge_number++;
    if (powered) begin
      check_outputs();
    end
    apply_inputs();
  end

  task automatic check_outputs();
    if ($isunknown({cs_pending, cs_valid, ev_desc_dropped, ev_desc_cancelled}) || (cs_valid && $isunknown(cs_data))) begin
      report("unknown value on an output");
    end
    if (ev_desc_dropped) begin
      dropped_seen++;
    end
    if (ev_desc_cancelled) begin
      cancelled_seen++;
    end
    if (cs_pending !== pending_expected) begin
      report($sformatf("cs_pending %b, expected %b", cs_pending, pending_expected));
    end
    if (grants.size() != 0 && grants[0].issued == edge_number - 2) begin
      if (cs_valid !== grants[0].valid) begin
        report($sformatf("grant %0d answered with cs_valid %b", grants[0].issued, cs_valid));
      end else if (cs_valid && cs_data !== grants[0].data) begin
        report($sformatf("grant %0d returned %h, expected %h", grants[0].issued, cs_data, grants[0].data));
      end
      if (cs_valid) begin
        delivered++;
      end else begin
        empty_grants++;
      end
      void'(grants.pop_front());
    end else if (cs_valid) begin
      report("cs_valid without a grant");
    end
  endtask

  task automatic apply_inputs();
    bit full;

    if (!rst_n) begin
      committed.delete();
      open_frame.delete();
      grants.delete();
      pending_expected = 1'b0;
      return;
    end

    full = committed.size() + open_frame.size() == DEPTH;

    if (cs_grant) begin
      if (committed.size() != 0) begin
        grants.push_back('{issued: edge_number, valid: 1'b1, data: committed.pop_front()});
      end else begin
        grants.push_back('{issued: edge_number, valid: 1'b0, data: '0});
      end
    end

    if (desc_valid) begin
      if (full) begin
        dropped_expected++;
      end else begin
        open_frame.push_back(desc_data);
      end
    end

    if (desc_commit) begin
      while (open_frame.size() != 0) begin
        committed.push_back(open_frame.pop_front());
      end
    end

    if (desc_cancel) begin
      cancelled_expected += open_frame.size();
      open_frame.delete();
    end

    pending_expected = committed.size() != 0;
  endtask

  // stimulus, driven on the falling edge
  int grant_percent = 50;
  bit granting = 1'b0;

  always @(negedge clk) begin
    cs_grant = granting && $urandom_range(99) < grant_percent;
  end

  // a frame of descriptors, closed by a commit or a cancel on its last
  // descriptor or a few cycles later
  task automatic frame(int count, bit cancel, int spacing);
    int close_gap;
    close_gap = $urandom_range(2);
    for (int d = 0; d < count; d++) begin
      @(negedge clk);
      desc_valid = 1'b1;
      desc_data = {$urandom, $urandom};
      if (d == count - 1 && close_gap == 0) begin
        desc_commit = !cancel;
        desc_cancel = cancel;
      end
      if (spacing != 0) begin
        @(negedge clk);
        desc_valid = 1'b0;
        desc_commit = 1'b0;
        desc_cancel = 1'b0;
        repeat ($urandom_range(spacing - 1)) begin
          @(negedge clk);
        end
      end
    end
    @(negedge clk);
    desc_valid = 1'b0;
    desc_commit = 1'b0;
    desc_cancel = 1'b0;
    if (close_gap != 0) begin
      repeat (close_gap - 1) begin
        @(negedge clk);
      end
      desc_commit = !cancel;
      desc_cancel = cancel;
      @(negedge clk);
      desc_commit = 1'b0;
      desc_cancel = 1'b0;
    end
  endtask

  task automatic settle(string phase);
    granting = 1'b1;
    grant_percent = 100;
    repeat (80) begin
      @(negedge clk);
    end
    if (dropped_seen != dropped_expected || cancelled_seen != cancelled_expected) begin
      report($sformatf("%s: dropped %0d cancelled %0d, expected %0d %0d", phase, dropped_seen, cancelled_seen, dropped_expected, cancelled_expected));
    end
    if (committed.size() != 0 || cs_pending) begin
      report($sformatf("%s: %0d committed descriptors left", phase, committed.size()));
    end
  endtask

  initial begin
    repeat (3) begin
      @(negedge clk);
    end
    powered = 1'b1;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // grant in the first cycle after reset, and commits of single frames
    granting = 1'b1;
    grant_percent = 100;
    frame(1, 1'b0, 0);
    frame(5, 1'b0, 2);
    settle("single frames");

    // back-to-back frames while the top grants at random
    grant_percent = 40;
    repeat (200) begin
      frame($urandom_range(12, 1), $urandom_range(4) == 0, $urandom_range(3));
    end
    settle("random frames");

    // a burst longer than the queue with no grants: the rest is dropped
    granting = 1'b0;
    frame(40, 1'b0, 0);
    settle("overflow");
    if (delivered == 0 || dropped_seen < 8) begin
      report("overflow case dropped nothing");
    end

    // a full frame cancelled at once
    granting = 1'b0;
    frame(32, 1'b1, 0);
    frame(3, 1'b1, 0);
    frame(32, 1'b1, 1);
    settle("cancel of a full queue");

    // committed entries behind an open frame, granted while it grows
    granting = 1'b0;
    frame(10, 1'b0, 0);
    grant_percent = 30;
    granting = 1'b1;
    frame(30, 1'b1, 0);
    frame(30, 1'b0, 1);
    settle("grants against an open frame");

    // reset with entries in every state, then a grant at once
    granting = 1'b0;
    frame(6, 1'b0, 0);
    fork
      frame(10, 1'b0, 1);
      begin
        repeat (5) begin
          @(negedge clk);
        end
        rst_n = 1'b0;
        repeat (2) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        granting = 1'b1;
        grant_percent = 100;
      end
    join
    frame(4, 1'b0, 0);
    settle("after reset");

    $display("delivered %0d, empty grants %0d, dropped %0d, cancelled %0d", delivered, empty_grants, dropped_seen, cancelled_seen);
    if (errors != 0) begin
      $fatal(1, "fha_desc_fifo_tb: %0d errors", errors);
    end
    $display("fha_desc_fifo_tb: PASS");
    $finish;
  end

endmodule
