`timescale 1ps / 1ps

module fha_expand_tb;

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

  logic [8:0]       num_rb = 9'd50;
  logic [2:0]       mu = 3'd1;
  logic             head_valid = 1'b0;
  logic [63:0]      head_data = '0;
  logic             head_pop;
  logic [2:0][23:0] win_tag = '0;
  logic [2:0]       win_open = '0;
  logic [2:0]       win_loaded = '0;
  logic [1:0]       win_oldest = '0;
  logic             pause = 1'b0;
  logic             clr_write = 1'b0;
  logic [7:0]       clr_addr = '0;
  logic             ex_valid;
  logic [1:0]       ex_bank;
  logic [7:0]       ex_addr;
  logic [1:0]       ex_slot;
  logic [2:0]       ex_port;
  logic [11:0]      ex_mask;
  logic             requeue_valid;
  logic [63:0]      requeue_data;
  logic             ev_taken;
  logic             ev_dropped;
  logic [127:0]     map_word;

  fha_expand u_expand (
    .clk (clk), .rst_n (rst_n), .num_rb (num_rb), .mu (mu),
    .head_valid (head_valid), .head_data (head_data), .head_pop (head_pop),
    .win_tag (win_tag), .win_open (win_open), .win_loaded (win_loaded), .win_oldest (win_oldest),
    .pause (pause), .ex_valid (ex_valid), .ex_bank (ex_bank), .ex_addr (ex_addr), .ex_slot (ex_slot),
    .ex_port (ex_port), .ex_mask (ex_mask), .requeue_valid (requeue_valid), .requeue_data (requeue_data),
    .ev_taken (ev_taken), .ev_dropped (ev_dropped)
  );

  fha_map u_map (
    .clk (clk), .rst_n (rst_n), .sw_rd (1'b0), .sw_bank (2'd0), .sw_addr (8'd0),
    .clr_write (clr_write), .clr_addr (clr_addr), .writable (win_open),
    .ex_valid (ex_valid), .ex_bank (ex_bank), .ex_addr (ex_addr), .ex_slot (ex_slot),
    .ex_port (ex_port), .ex_mask (ex_mask), .map_word (map_word)
  );

  function automatic logic [23:0] successor(logic [23:0] s);
    logic [23:0] n;
    n = s;
    if (s[5:0] != 6'd13) begin
      n[5:0] = s[5:0] + 6'd1;
    end else begin
      n[5:0] = 6'd0;
      if (int'(s[11:6]) != (1 << mu) - 1) begin
        n[11:6] = s[11:6] + 6'd1;
      end else begin
        n[11:6] = 6'd0;
        if (s[15:12] != 4'd9) begin
          n[15:12] = s[15:12] + 4'd1;
        end else begin
          n[15:12] = 4'd0;
          n[23:16] = s[23:16] + 8'd1;
        end
      end
    end
    return n;
  endfunction

  function automatic logic [23:0] predecessor(logic [23:0] s, int n);
    logic [23:0] p;
    p = s;
    for (int i = 0; i < n; i++) begin
      if (p[5:0] != 6'd0) begin
        p[5:0] = p[5:0] - 6'd1;
      end else begin
        p[5:0] = 6'd13;
        if (p[11:6] != 6'd0) begin
          p[11:6] = p[11:6] - 6'd1;
        end else begin
          p[11:6] = 6'((1 << mu) - 1);
          if (p[15:12] != 4'd0) begin
            p[15:12] = p[15:12] - 4'd1;
          end else begin
            p[15:12] = 4'd9;
            p[23:16] = p[23:16] - 8'd1;
          end
        end
      end
    end
    return p;
  endfunction

  // model
  logic [15:0] model [3][512][8];
  int expect_taken = 0;
  int expect_dropped = 0;
  int seen_taken = 0;
  int seen_dropped = 0;

  always @(posedge clk) begin
    seen_taken <= seen_taken + int'(ev_taken);
    seen_dropped <= seen_dropped + int'(ev_dropped);
  end

  function automatic int position_of(logic [23:0] s);
    for (int o = 0; o < 3; o++) begin
      int slot;
      slot = (int'(win_oldest) + o) % 3;
      if (win_loaded[slot] && win_tag[slot] == s) begin
        return o;
      end
    end
    return -1;
  endfunction

  // write-backs the model expects, in order
  logic [63:0] requeue_expected[$];
  logic [63:0] requeue_seen[$];
  int          requeues_checked = 0;

  always @(posedge clk) begin
    if (requeue_valid) begin
      requeue_seen.push_back(requeue_data);
      if (requeue_expected.size() == 0) begin
        check(0, $sformatf("write-back %h not expected", requeue_data));
      end else begin
        logic [63:0] want;
        want = requeue_expected.pop_front();
        check(requeue_data == want, $sformatf("write-back %h, model %h", requeue_data, want));
        requeues_checked++;
      end
    end
  end

  task automatic model_descriptor(int port, logic [23:0] symbol, int start, int count, logic [11:0] mask, int nsym, bit partial_in = 0);
    logic [23:0] s;
    int last;
    int covered;
    int visited;
    bit remainder;
    last = (count == 0) ? int'(num_rb) : start + count;
    if (last > int'(num_rb)) begin
      last = int'(num_rb);
    end
    s = symbol;
    covered = 0;
    visited = 0;
    remainder = 0;
    for (int i = 0; i < nsym; i++) begin
      int o;
      o = position_of(s);
      visited++;
      if (o >= 0 && win_open[(int'(win_oldest) + o) % 3]) begin
        int slot;
        slot = (int'(win_oldest) + o) % 3;
        covered++;
        for (int r = start; r < last; r++) begin
          logic [15:0] f;
          f = model[slot][r][port];
          f[14] = f[15] | f[14];
          f[15] = 1'b1;
          f[11:0] = f[11:0] | mask;
          model[slot][r][port] = f;
        end
      end
      s = successor(s);
      if (o == 2 && i + 1 < nsym) begin
        remainder = 1;
        break;
      end
    end
    if (remainder) begin
      logic [63:0] d;
      d = '0;
      d[DESC_SYMBOL_LSB+:24] = s;
      d[DESC_START_LSB+:10] = 10'(start);
      d[DESC_NUM_LSB+:8] = 8'(count);
      d[DESC_MASK_LSB+:12] = mask;
      d[DESC_NSYM_LSB+:4] = 4'(nsym - visited);
      d[3] = partial_in || (covered != visited);
      d[2:0] = 3'(port);
      requeue_expected.push_back(d);
    end else if (nsym > 0 && covered == nsym && !partial_in) begin
      expect_taken++;
    end else begin
      expect_dropped++;
    end
  endtask

  task automatic push(int port, logic [23:0] symbol, int start, int count, logic [11:0] mask, int nsym);
    logic [63:0] d;
    d = '0;
    d[DESC_SYMBOL_LSB+:24] = symbol;
    d[DESC_START_LSB+:10] = 10'(start);
    d[DESC_NUM_LSB+:8] = 8'(count);
    d[DESC_MASK_LSB+:12] = mask;
    d[DESC_NSYM_LSB+:4] = 4'(nsym);
    d[2:0] = 3'(port);
    @(negedge clk);
    head_valid = 1'b1;
    head_data = d;
    @(posedge clk);
    while (!head_pop) begin
      @(posedge clk);
    end
    @(negedge clk);
    head_valid = 1'b0;
  endtask

  task automatic push_word(logic [63:0] d);
    @(negedge clk);
    head_valid = 1'b1;
    head_data = d;
    @(posedge clk);
    while (!head_pop) begin
      @(posedge clk);
    end
    @(negedge clk);
    head_valid = 1'b0;
  endtask

  task automatic clear_slot(int slot);
    for (int a = slot * 69; a < slot * 69 + 69; a++) begin
      @(negedge clk);
      clr_write = 1'b1;
      clr_addr = 8'(a);
    end
    @(negedge clk);
    clr_write = 1'b0;
    for (int r = 0; r < 512; r++) begin
      for (int p = 0; p < 8; p++) begin
        model[slot][r][p] = '0;
      end
    end
  endtask

  // the window advances by one symbol, as at the end of a sweep
  task automatic advance_window();
    int freed;
    logic [23:0] newest;
    freed = int'(win_oldest);
    newest = win_tag[(freed + 2) % 3];
    @(negedge clk);
    pause = 1'b1;
    clear_slot(freed);
    win_tag[freed] = successor(newest);
    win_oldest = 2'((freed + 1) % 3);
    @(negedge clk);
    pause = 1'b0;
  endtask

  task automatic clear_map();
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      clr_write = 1'b1;
      clr_addr = 8'(a);
    end
    @(negedge clk);
    clr_write = 1'b0;
    for (int t = 0; t < 3; t++) begin
      for (int r = 0; r < 512; r++) begin
        for (int p = 0; p < 8; p++) begin
          model[t][r][p] = '0;
        end
      end
    end
  endtask

  task automatic compare_map(string where);
    int errors;
    errors = 0;
    for (int t = 0; t < 3; t++) begin
      for (int r = 0; r < int'(num_rb); r++) begin
        logic [127:0] word;
        int address;
        address = (t == 0 ? 0 : (t == 1 ? 69 : 138)) + r / 4;
        case (r % 4)
          0: word = u_map.g_bank[0].u_ram.u_macro.mem[address];
          1: word = u_map.g_bank[1].u_ram.u_macro.mem[address];
          2: word = u_map.g_bank[2].u_ram.u_macro.mem[address];
          default: word = u_map.g_bank[3].u_ram.u_macro.mem[address];
        endcase
        for (int p = 0; p < 8; p++) begin
          if (word[16*p+:16] !== model[t][r][p]) begin
            errors++;
            if (errors < 5) begin
              $display("slot %0d rb %0d port %0d: map %h, model %h", t, r, p, word[16*p+:16], model[t][r][p]);
            end
          end
        end
      end
    end
    check(errors == 0, $sformatf("%s: %0d map fields differ", where, errors));
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while (u_expand.state != 2'd0 && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 5000, "expander finished");
    repeat (10) @(negedge clk);
  endtask

  task automatic load_window(logic [23:0] first, int oldest);
    logic [23:0] s;
    s = first;
    win_oldest = 2'(oldest);
    for (int o = 0; o < 3; o++) begin
      win_tag[(oldest + o) % 3] = s;
      s = successor(s);
    end
    win_loaded = 3'b111;
    win_open = 3'b111;
  endtask

  logic [23:0] w0;
  logic [23:0] s;
  logic [63:0] ahead;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 6; round++) begin
      mu = 3'($urandom_range(0, 4));
      num_rb = 9'($urandom_range(1, 273));
      clear_map();
      w0 = {8'($urandom()), 4'($urandom_range(0, 9)), 6'($urandom_range(0, (1 << mu) - 1)), 6'($urandom_range(0, 13))};
      if (round == 0) begin
        w0 = {8'd255, 4'd9, 6'((1 << mu) - 1), 6'd12};
      end
      load_window(w0, round % 3);
      if (round == 1) begin
        win_open[(int'(win_oldest)) % 3] = 1'b0;
      end

      // random descriptors from three behind to the newest symbol
      for (int n = 0; n < 120; n++) begin
        int back;
        int start;
        int count;
        int nsym;
        int port;
        logic [11:0] mask;
        back = $urandom_range(0, 5);
        s = (back <= 3) ? predecessor(w0, back) : w0;
        for (int i = 3; i < back; i++) begin
          s = successor(s);
        end
        start = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 300) : $urandom_range(0, int'(num_rb) - 1);
        count = ($urandom_range(0, 7) == 0) ? 0 : $urandom_range(1, 20);
        nsym = $urandom_range(0, 6);
        port = $urandom_range(0, 7);
        mask = 12'($urandom());
        model_descriptor(port, s, start, count, mask, nsym);
        push(port, s, start, count, mask, nsym);
        if ($urandom_range(0, 4) == 0) begin
          @(negedge clk);
          pause = 1'b1;
          repeat ($urandom_range(1, 20)) @(negedge clk);
          pause = 1'b0;
        end
      end
      wait_quiet();
      compare_map($sformatf("round %0d mu %0d num_rb %0d", round, mu, num_rb));
      check(seen_taken == expect_taken, $sformatf("taken %0d, model %0d", seen_taken, expect_taken));
      check(seen_dropped == expect_dropped, $sformatf("dropped %0d, model %0d", seen_dropped, expect_dropped));
      check(requeue_expected.size() == 0, $sformatf("round %0d: %0d write-backs missing", round, requeue_expected.size()));
      requeue_seen.delete();
    end
    check(requeues_checked > 0, "random rounds wrote descriptors back");

    // a 14-symbol section followed across eleven window moves
    clear_map();
    num_rb = 9'd60;
    mu = 3'd1;
    w0 = {8'd17, 4'd9, 6'd1, 6'd6};
    load_window(w0, 1);
    model_descriptor(3, w0, 10, 25, 12'h0F3, 14);
    push(3, w0, 10, 25, 12'h0F3, 14);
    wait_quiet();
    compare_map("long section, first window");
    for (int move = 0; move < 11; move++) begin
      logic [63:0] back;
      check(requeue_seen.size() == 1, $sformatf("long section, move %0d: one write-back", move));
      back = requeue_seen.pop_front();
      check(int'(back[DESC_NSYM_LSB+:4]) == 11 - move, $sformatf("long section, move %0d: %0d symbols left", move, back[DESC_NSYM_LSB+:4]));
      // the remainder is ahead of the window, so it goes back unchanged
      requeue_expected.push_back(back);
      push_word(back);
      repeat (60) @(negedge clk);
      check(requeue_seen.size() == 1 && !ex_valid, $sformatf("long section, move %0d: remainder written back unchanged", move));
      requeue_seen.delete();
      advance_window();
      model_descriptor(3, back[DESC_SYMBOL_LSB+:24], 10, 25, 12'h0F3, int'(back[DESC_NSYM_LSB+:4]), back[3]);
      push_word(back);
      wait_quiet();
      compare_map($sformatf("long section after move %0d", move));
    end
    check(requeue_seen.size() == 0 && requeue_expected.size() == 0, "long section: no write-back after the last symbol");
    check(seen_taken == expect_taken, $sformatf("long section: taken %0d, model %0d", seen_taken, expect_taken));
    check(seen_dropped == expect_dropped, $sformatf("long section: dropped %0d, model %0d", seen_dropped, expect_dropped));

    // a descriptor ahead of the window waits until its symbol enters
    clear_map();
    num_rb = 9'd40;
    mu = 3'd2;
    w0 = {8'd3, 4'd2, 6'd1, 6'd5};
    load_window(w0, 0);
    s = successor(successor(successor(w0)));
    ahead = '0;
    ahead[DESC_SYMBOL_LSB+:24] = s;
    ahead[DESC_START_LSB+:10] = 10'd4;
    ahead[DESC_NUM_LSB+:8] = 8'd8;
    ahead[DESC_MASK_LSB+:12] = 12'h3C3;
    ahead[DESC_NSYM_LSB+:4] = 4'd1;
    ahead[2:0] = 3'd6;
    requeue_expected.push_back(ahead);
    push_word(ahead);
    repeat (100) @(negedge clk);
    check(requeue_seen.size() == 1 && u_expand.state == 2'd0, "ahead descriptor written back, expander free");
    check(u_expand.ex_valid == 1'b0, "nothing written for it");
    requeue_seen.delete();
    pause = 1'b1;
    @(negedge clk);
    win_tag[0] = s;
    win_oldest = 2'd1;
    @(negedge clk);
    pause = 1'b0;
    model_descriptor(6, s, 4, 8, 12'h3C3, 1);
    push_word(ahead);
    wait_quiet();
    compare_map("ahead descriptor after the window moved");

    $display("taken %0d, dropped %0d", seen_taken, seen_dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fha_expand_tb failed");
    end
    $finish;
  end

endmodule
