`timescale 1ps / 1ps

module fha_sweep_tb;

  import fha_pkg::*;

  localparam int HALF_PERIOD = 339;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  int unsigned cycle = 0;

  // edges counted from 1; a process woken by an edge still sees the count
  // before it, so that edge is cycle + 1
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %0d: %s", cycle, what);
    end
  endtask

  // symbol numbers
  logic [2:0] mu = 3'd1;
  logic [8:0] num_rb = 9'd24;

  function automatic logic [23:0] symbol_of(int frame, int subframe, int slot, int symbol);
    return {8'(frame), 4'(subframe), 6'(slot), 6'(symbol)};
  endfunction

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

  // design
  logic             win_strobe = 1'b0;
  logic [23:0]      win_symbol = '0;
  logic             vd_tready = 1'b1;
  logic [127:0]     vd_tdata;
  logic             vd_tvalid;
  logic             vd_tlast;

  logic             gr_rd;
  logic [1:0]       gr_slot;
  logic [8:0]       gr_rb;
  logic             gr_clear;
  logic             gr_tab_we;
  logic [1:0]       gr_tab_slot;
  logic             gr_tab_open;
  logic [23:0]      gr_tab_tag;
  logic             map_rd;
  logic [7:0]       map_addr;
  logic             clr_write;
  logic [7:0]       clr_addr;
  logic [2:0]       map_writable;
  logic [2:0][23:0] win_tag;
  logic [2:0]       win_open;
  logic [2:0]       win_loaded;
  logic [1:0]       win_oldest;
  logic             pause;
  logic             blk_valid;
  logic             blk_last;
  logic             blk_resync;
  logic [7:0]       blk_tag;
  logic             credit;
  logic             issue;
  logic             st_clearing;
  logic             st_busy;
  logic             ev_strobe;
  logic             ev_resync;
  logic             ev_overrun;
  logic             ev_stall;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_pop;
  logic             ex_valid;
  logic [1:0]       ex_bank;
  logic [7:0]       ex_addr;
  logic [1:0]       ex_slot;
  logic [2:0]       ex_port;
  logic [11:0]      ex_mask;
  logic             ev_taken;
  logic             ev_dropped;
  logic [127:0]     map_word;
  logic             verdict_valid;
  logic             verdict_last;
  logic [127:0]     verdict_data;

  logic [7:0]       cs_grant;
  logic [7:0]       cs_pending;
  logic [7:0]       cs_valid;
  logic [7:0][63:0] cs_data;
  logic [7:0]       gr_rvalid;
  logic [7:0][63:0] gr_rdata;
  logic [7:0]       rb_rvalid_unused;
  logic [7:0][31:0] rb_rdata_unused;

  logic [7:0]       port_rst_n;
  logic [7:0]       port_rb_valid;
  logic [7:0]       port_rb_write;
  logic [7:0][7:0]  port_rb_addr;
  logic [7:0][31:0] port_rb_wdata;
  logic [7:0]       port_cs_grant;
  logic [7:0]       port_cs_pending = '0;
  logic [7:0]       port_cs_valid = '0;
  logic [7:0][63:0] port_cs_data;
  logic [7:0]       port_gr_rd;
  logic [7:0][1:0]  port_gr_slot;
  logic [7:0][8:0]  port_gr_rb;
  logic [7:0]       port_gr_clear;
  logic [7:0]       port_gr_tab_we;
  logic [7:0][1:0]  port_gr_tab_slot;
  logic [7:0]       port_gr_tab_open;
  logic [7:0][23:0] port_gr_tab_tag;
  logic [7:0]       port_gr_rvalid = '0;
  logic [7:0][63:0] port_gr_rdata;

  fha_sweep u_sweep (
    .clk (clk), .rst_n (rst_n), .num_rb (num_rb), .mu (mu),
    .win_strobe (win_strobe), .win_symbol (win_symbol),
    .gr_rd (gr_rd), .gr_slot (gr_slot), .gr_rb (gr_rb), .gr_clear (gr_clear),
    .gr_tab_we (gr_tab_we), .gr_tab_slot (gr_tab_slot), .gr_tab_open (gr_tab_open), .gr_tab_tag (gr_tab_tag),
    .map_rd (map_rd), .map_addr (map_addr), .clr_write (clr_write), .clr_addr (clr_addr),
    .map_writable (map_writable), .win_tag (win_tag), .win_open (win_open), .win_loaded (win_loaded),
    .win_oldest (win_oldest), .pause (pause), .blk_valid (blk_valid), .blk_last (blk_last),
    .blk_resync (blk_resync), .blk_tag (blk_tag), .credit (credit), .issue (issue),
    .st_clearing (st_clearing), .st_busy (st_busy), .ev_strobe (ev_strobe), .ev_resync (ev_resync),
    .ev_overrun (ev_overrun), .ev_stall (ev_stall)
  );

  logic        requeue_valid;
  logic [63:0] requeue_data;

  fha_cstore u_cstore (
    .clk (clk), .rst_n (rst_n), .cs_pending (cs_pending), .cs_valid (cs_valid), .cs_data (cs_data),
    .cs_grant (cs_grant), .head_valid (head_valid), .head_data (head_data), .head_pop (head_pop),
    .requeue_valid (requeue_valid), .requeue_data (requeue_data), .retire (ev_taken || ev_dropped)
  );

  fha_expand u_expand (
    .clk (clk), .rst_n (rst_n), .num_rb (num_rb), .mu (mu),
    .head_valid (head_valid), .head_data (head_data), .head_pop (head_pop),
    .win_tag (win_tag), .win_open (win_open), .win_loaded (win_loaded), .win_oldest (win_oldest),
    .pause (pause), .ex_valid (ex_valid), .ex_bank (ex_bank), .ex_addr (ex_addr), .ex_slot (ex_slot),
    .ex_port (ex_port), .ex_mask (ex_mask), .requeue_valid (requeue_valid), .requeue_data (requeue_data),
    .ev_taken (ev_taken), .ev_dropped (ev_dropped)
  );

  fha_map u_map (
    .clk (clk), .rst_n (rst_n), .sw_rd (map_rd), .sw_bank (gr_rb[1:0]), .sw_addr (map_addr),
    .clr_write (clr_write), .clr_addr (clr_addr), .writable (map_writable),
    .ex_valid (ex_valid), .ex_bank (ex_bank), .ex_addr (ex_addr), .ex_slot (ex_slot),
    .ex_port (ex_port), .ex_mask (ex_mask), .map_word (map_word)
  );

  fha_recon u_recon (
    .clk (clk), .rst_n (rst_n), .blk_valid (blk_valid), .blk_last (blk_last), .blk_resync (blk_resync),
    .blk_tag (blk_tag), .gr_rvalid (gr_rvalid), .gr_rdata (gr_rdata), .map_word (map_word),
    .vd_valid (verdict_valid), .vd_last (verdict_last), .vd_data (verdict_data)
  );

  fha_vout u_vout (
    .clk (clk), .rst_n (rst_n), .in_valid (verdict_valid), .in_last (verdict_last), .in_data (verdict_data),
    .issue (issue), .credit (credit), .vd_tdata (vd_tdata), .vd_tvalid (vd_tvalid), .vd_tready (vd_tready),
    .vd_tlast (vd_tlast), .scan_en (1'b0)
  );

  for (genvar p = 0; p < 8; p++) begin : g_spine
    fha_top_spine u_spine (
      .clk (clk), .rst_n (rst_n),
      .chain_rb_valid (1'b0), .chain_rb_port (3'd0), .chain_rb_write (1'b0), .chain_rb_addr (8'd0),
      .chain_rb_wdata (32'd0), .next_rb_valid (), .next_rb_port (), .back_rb_rvalid (1'b0),
      .back_rb_rdata (32'd0), .chain_rb_rvalid (rb_rvalid_unused[p]), .chain_rb_rdata (rb_rdata_unused[p]),
      .top_cs_grant (cs_grant[p]), .top_cs_pending (cs_pending[p]), .top_cs_valid (cs_valid[p]),
      .top_cs_data (cs_data[p]), .top_gr_rd (gr_rd), .top_gr_slot (gr_slot), .top_gr_rb (gr_rb),
      .top_gr_clear (gr_clear), .top_gr_tab_we (gr_tab_we), .top_gr_tab_slot (gr_tab_slot),
      .top_gr_tab_open (gr_tab_open), .top_gr_tab_tag (gr_tab_tag), .top_gr_rvalid (gr_rvalid[p]),
      .top_gr_rdata (gr_rdata[p]), .port_rst_n (port_rst_n[p]), .port_rb_valid (port_rb_valid[p]),
      .port_rb_write (port_rb_write[p]), .port_rb_addr (port_rb_addr[p]), .port_rb_wdata (port_rb_wdata[p]),
      .port_rb_rvalid (1'b0), .port_rb_rdata (32'd0), .port_cs_grant (port_cs_grant[p]),
      .port_cs_pending (port_cs_pending[p]), .port_cs_valid (port_cs_valid[p]), .port_cs_data (port_cs_data[p]),
      .port_gr_rd (port_gr_rd[p]), .port_gr_slot (port_gr_slot[p]), .port_gr_rb (port_gr_rb[p]),
      .port_gr_clear (port_gr_clear[p]), .port_gr_tab_we (port_gr_tab_we[p]),
      .port_gr_tab_slot (port_gr_tab_slot[p]), .port_gr_tab_open (port_gr_tab_open[p]),
      .port_gr_tab_tag (port_gr_tab_tag[p]), .port_gr_rvalid (port_gr_rvalid[p]),
      .port_gr_rdata (port_gr_rdata[p])
    );
  end

  // partition model
  // Input register at the edge E that samples a command, answer from a
  // register loaded at E + 2, as the partition contract states.
  typedef struct {
    int          port;
    logic [23:0] symbol;
    int          rb;
    logic [63:0] data;
    bit          raw;
    int          slot;
  } record_write_t;

  record_write_t record_queue[$];
  logic [63:0]   desc_queue[8][$];

  logic [63:0] grid [8][3][512];
  logic        table_open [8][3];
  logic [23:0] table_tag [8][3];
  int          records_dropped = 0;
  int          clears_seen = 0;

  // Clears and verdict beats are judged from the fifth edge of the first reset on. The design and this
  // partition model can start from random state, and the partitions' reset is registered on the way.
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n && reset_edges < 4) begin
      reset_edges <= reset_edges + 1;
    end
  end

  logic [7:0]       in_rd;
  logic [7:0][1:0]  in_slot;
  logic [7:0][8:0]  in_rb;
  logic [7:0]       in_clear;
  logic [7:0]       in_tab_we;
  logic [7:0][1:0]  in_tab_slot;
  logic [7:0]       in_tab_open;
  logic [7:0][23:0] in_tab_tag;
  logic [7:0]       in_grant;
  logic [7:0]       mid_rvalid;
  logic [7:0][63:0] mid_rdata;
  logic [7:0]       mid_cs_valid;
  logic [7:0][63:0] mid_cs_data;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      port_gr_rvalid[p] <= mid_rvalid[p];
      port_gr_rdata[p] <= mid_rdata[p];
      port_cs_valid[p] <= mid_cs_valid[p];
      port_cs_data[p] <= mid_cs_data[p];

      mid_rvalid[p] <= in_rd[p];
      mid_cs_valid[p] <= 1'b0;
      if (in_rd[p]) begin
        mid_rdata[p] <= grid[p][in_slot[p]][in_rb[p]];
        grid[p][in_slot[p]][in_rb[p]] = 64'd0;
      end
      if (in_grant[p] && desc_queue[p].size() > 0) begin
        mid_cs_valid[p] <= 1'b1;
        mid_cs_data[p] <= desc_queue[p].pop_front();
      end
      if (in_tab_we[p]) begin
        table_open[p][in_tab_slot[p]] = in_tab_open[p];
        table_tag[p][in_tab_slot[p]] = in_tab_tag[p];
      end
      // a pass clears the words of blocks up to gr_rb and leaves the table, as the grid does
      if (in_clear[p] && reset_edges == 4) begin
        clears_seen++;
        for (int s = 0; s < 3; s++) begin
          for (int r = 0; r < 4 * (int'(in_rb[p][8:2]) + 1); r++) begin
            grid[p][s][r] = 64'd0;
          end
        end
      end
      port_cs_pending[p] <= (desc_queue[p].size() > 0);

      if (port_rst_n[p]) begin
        in_rd[p] <= port_gr_rd[p];
        in_clear[p] <= port_gr_clear[p];
        in_tab_we[p] <= port_gr_tab_we[p];
        in_grant[p] <= port_cs_grant[p];
      end else begin
        in_rd[p] <= 1'b0;
        in_clear[p] <= 1'b0;
        in_tab_we[p] <= 1'b0;
        in_grant[p] <= 1'b0;
      end
      in_slot[p] <= port_gr_slot[p];
      in_rb[p] <= port_gr_rb[p];
      in_tab_slot[p] <= port_gr_tab_slot[p];
      in_tab_open[p] <= port_gr_tab_open[p];
      in_tab_tag[p] <= port_gr_tab_tag[p];
    end

    while (record_queue.size() > 0) begin
      record_write_t w;
      bit stored;
      w = record_queue.pop_front();
      stored = 0;
      if (w.raw) begin
        grid[w.port][w.slot][w.rb] = w.data;
        stored = 1;
      end else begin
        for (int s = 0; s < 3; s++) begin
          if (table_open[w.port][s] && table_tag[w.port][s] == w.symbol) begin
            grid[w.port][s][w.rb] = w.data;
            stored = 1;
          end
        end
      end
      if (!stored) begin
        records_dropped++;
      end
    end
  end

  // expected allocation, keyed by symbol and block
  logic [15:0] map_model [8][logic [32:0]];

  function automatic logic [32:0] key_of(logic [23:0] symbol, int rb);
    return {symbol, 9'(rb)};
  endfunction

  task automatic send_descriptor(int port, logic [23:0] symbol, int start, int count, logic [11:0] mask, int nsym, bit expect_expanded);
    logic [63:0] d;
    logic [23:0] s;
    int last;
    d = '0;
    d[DESC_SYMBOL_LSB+:24] = symbol;
    d[DESC_START_LSB+:10] = 10'(start);
    d[DESC_NUM_LSB+:8] = 8'(count);
    d[DESC_MASK_LSB+:12] = mask;
    d[DESC_NSYM_LSB+:4] = 4'(nsym);
    desc_queue[port].push_back(d);
    if (!expect_expanded) begin
      return;
    end
    last = (count == 0) ? int'(num_rb) : start + count;
    if (last > int'(num_rb)) begin
      last = int'(num_rb);
    end
    s = symbol;
    for (int i = 0; i < nsym; i++) begin
      for (int r = start; r < last; r++) begin
        logic [15:0] f;
        f = map_model[port].exists(key_of(s, r)) ? map_model[port][key_of(s, r)] : 16'd0;
        f[14] = f[15] | f[14];
        f[15] = 1'b1;
        f[11:0] = f[11:0] | mask;
        map_model[port][key_of(s, r)] = f;
      end
      s = successor(s);
    end
  endtask

  function automatic logic [63:0] make_record(logic [23:0] symbol, bit errored);
    logic [63:0] r;
    r = 64'(unsigned'($urandom())) << 32 | 64'(unsigned'($urandom()));
    r[REC_VALID] = 1'b1;
    r[REC_ERRORED] = errored;
    r[REC_TAG_MSB:REC_TAG_LSB] = symbol[7:0];
    r[12:0] = '0;
    return r;
  endfunction

  task automatic send_record(int port, logic [23:0] symbol, int rb, logic [63:0] data);
    record_write_t w;
    w.port = port;
    w.symbol = symbol;
    w.rb = rb;
    w.data = data;
    w.raw = 0;
    w.slot = 0;
    record_queue.push_back(w);
  endtask

  task automatic send_raw_record(int port, int slot, int rb, logic [63:0] data);
    record_write_t w;
    w.port = port;
    w.symbol = '0;
    w.rb = rb;
    w.data = data;
    w.raw = 1;
    w.slot = slot;
    record_queue.push_back(w);
  endtask

  // verdict reference
  typedef struct {
    logic [127:0] data;
    bit           last;
    int           block;
    int unsigned  due;
  } beat_t;

  beat_t expected[$];
  int    beats_seen = 0;
  int    latency_checked = 0;

  function automatic logic [15:0] verdict_of(int port, logic [23:0] symbol, int rb, logic [63:0] rec);
    logic [15:0] v;
    logic [15:0] f;
    bit received;
    int margin;
    f = map_model[port].exists(key_of(symbol, rb)) ? map_model[port][key_of(symbol, rb)] : 16'd0;
    received = rec[REC_VALID] && (rec[REC_TAG_MSB:REC_TAG_LSB] == symbol[7:0]);
    v = '0;
    v[15:14] = received ? (f[15] ? 2'd1 : 2'd3) : (f[15] ? 2'd2 : 2'd0);
    v[13] = rec[REC_ERRORED];
    v[12] = f[14];
    if (received) begin
      v[11:7] = rec[REC_BEST_MSB:REC_BEST_LSB];
      margin = int'(rec[REC_METRIC_MSB:REC_METRIC_LSB]) - int'(rec[REC_SECOND_MSB:REC_SECOND_LSB]);
      v[6:0] = (margin < 0) ? 7'd0 : ((margin > 127) ? 7'd127 : 7'(margin));
    end
    return v;
  endfunction

  int slot_of_symbol;

  // The strobe is driven after an edge, so the next edge samples it; the
  // beat of block k is due 11 + k edges after that one.
  task automatic strobe(logic [23:0] symbol, bit expect_match, bit timed, bit held = 0);
    int unsigned sample_cycle;
    int slot;
    @(negedge clk);
    win_strobe = 1'b1;
    win_symbol = symbol;
    sample_cycle = cycle + 1;
    slot = -1;
    for (int s = 0; s < 3; s++) begin
      if (win_loaded[s] && win_open[s] && win_tag[s] == symbol && (held || win_oldest == 2'(s))) begin
        slot = s;
      end
    end
    check((slot >= 0) == expect_match, $sformatf("strobe %h match expected %0d", symbol, expect_match));
    for (int k = 0; k < int'(num_rb); k++) begin
      beat_t b;
      b.block = k;
      b.last = (k == int'(num_rb) - 1);
      b.due = timed ? sample_cycle + 11 + k : 0;
      b.data = '1;
      if (slot >= 0) begin
        for (int p = 0; p < 8; p++) begin
          b.data[16*p+:16] = verdict_of(p, symbol, k, grid[p][slot][k]);
        end
      end
      expected.push_back(b);
    end
    @(negedge clk);
    win_strobe = 1'b0;
  endtask

  always @(posedge clk) begin
    if (reset_edges == 4 && vd_tvalid && vd_tready) begin
      beat_t b;
      beats_seen++;
      if (expected.size() == 0) begin
        check(0, "unexpected verdict beat");
      end else begin
        b = expected.pop_front();
        check(vd_tdata == b.data, $sformatf("block %0d verdict %h expected %h", b.block, vd_tdata, b.data));
        check(vd_tlast == b.last, $sformatf("block %0d tlast %0d", b.block, vd_tlast));
        if (b.due != 0) begin
          latency_checked++;
          check(cycle + 1 == b.due, $sformatf("block %0d taken at edge %0d, due %0d", b.block, cycle + 1, b.due));
        end
      end
    end
  end

  // events
  int strobes = 0;
  int resyncs = 0;
  int overruns = 0;
  int stalls = 0;
  int taken = 0;
  int dropped = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      strobes <= strobes + int'(ev_strobe);
      resyncs <= resyncs + int'(ev_resync);
      overruns <= overruns + int'(ev_overrun);
      stalls <= stalls + int'(ev_stall);
      taken <= taken + int'(ev_taken);
      dropped <= dropped + int'(ev_dropped);
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((st_busy || st_clearing || expected.size() > 0) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    check(guard < 20000, "sweep did not finish");
    wait_cycles(4);
  endtask

  // a new num_rb clears the map and the grids, and the window stays
  task automatic change_num_rb(logic [8:0] value);
    num_rb = value;
    wait_cycles(2);
    check(st_clearing, "clearing pass after a change of num_rb");
    wait_idle();
    for (int p = 0; p < 8; p++) begin
      map_model[p].delete();
    end
  endtask

  task automatic check_window(logic [23:0] first);
    logic [23:0] s;
    s = first;
    for (int i = 0; i < 3; i++) begin
      int slot;
      slot = (int'(win_oldest) + i) % 3;
      check(win_loaded[slot] && win_open[slot] && win_tag[slot] == s, $sformatf("window position %0d holds %h, expected %h", i, win_tag[slot], s));
      for (int p = 0; p < 8; p++) begin
        check(table_open[p][slot] && table_tag[p][slot] == s, $sformatf("port %0d table slot %0d", p, slot));
      end
      s = successor(s);
    end
  endtask

  // fill a symbol with records and allocations on every port
  task automatic fill_symbol(logic [23:0] symbol, int density);
    for (int p = 0; p < 8; p++) begin
      int start;
      int count;
      start = $urandom_range(0, int'(num_rb) - 1);
      count = $urandom_range(1, 8);
      send_descriptor(p, symbol, start, count, 12'($urandom()), 1, 1);
      if ($urandom_range(0, 3) == 0) begin
        send_descriptor(p, symbol, $urandom_range(0, int'(num_rb) - 1), $urandom_range(1, 4), 12'($urandom()), 1, 1);
      end
      for (int r = 0; r < int'(num_rb); r++) begin
        if ($urandom_range(0, 99) < density) begin
          send_record(p, symbol, r, make_record(symbol, $urandom_range(0, 9) == 0));
        end
      end
    end
  endtask

  // sweep a window position normally with ready high and check everything
  task automatic sweep_timed(logic [23:0] symbol);
    wait_cycles(700);
    strobe(symbol, 1, 1);
    wait_idle();
  endtask

  logic [23:0] s0;
  logic [23:0] s;
  int mark;

  // map write at the edge of a strobe
  // A write to the closing slot is placed in the map's last write stage in
  // the cycle of the start decision, while the slot is still open. Only the
  // same-cycle closure of map_writable can hold it back.
  int edge_writes_tried = 0;

  always @(negedge clk) begin
    if (rst_n && edge_writes_tried < 3 && u_sweep.start && u_sweep.match && !u_map.ex2_valid) begin
      logic [1:0] closing;
      closing = u_sweep.oldest;
      check(u_sweep.open[closing] == 1'b1, "edge write: closing slot still open");
      force u_map.ex2_valid = 1'b1;
      force u_map.ex2_slot = closing;
      force u_map.ex2_bank = 2'd0;
      force u_map.ex2_addr = 8'(69 * int'(closing));
      #1;
      check(u_map.ex_write == 1'b0, "edge write: held back in the cycle of the start decision");
      edge_writes_tried++;
      @(posedge clk);
      #1;
      release u_map.ex2_valid;
      release u_map.ex2_slot;
      release u_map.ex2_bank;
      release u_map.ex2_addr;
    end
  end

  initial begin
    for (int p = 0; p < 8; p++) begin
      for (int t = 0; t < 3; t++) begin
        table_open[p][t] = 1'b0;
        table_tag[p][t] = '0;
        for (int r = 0; r < 512; r++) begin
          grid[p][t][r] = '0;
        end
      end
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // a strobe during the clearing pass is ignored
    wait_cycles(20);
    check(st_clearing == 1'b1, "clearing pass after reset");
    mark = overruns;
    @(negedge clk);
    win_strobe = 1'b1;
    win_symbol = 24'h123456;
    @(negedge clk);
    win_strobe = 1'b0;
    wait_cycles(2);
    check(overruns == mark + 1, "strobe in clearing pass counted as overrun");
    check(!st_busy, "no sweep from a strobe in the clearing pass");
    wait_idle();
    check(clears_seen == 8, $sformatf("grid clear after reset, seen %0d", clears_seen));

    // first strobe resynchronizes, timed
    s0 = symbol_of(7, 3, 1, 10);
    mark = resyncs;
    strobe(s0, 0, 1);
    wait_idle();
    check(resyncs == mark + 1, "first strobe resynchronizes");
    check_window(successor(s0));

    // three normal sweeps across symbol 13 to the next slot's 0
    s = successor(s0);
    fill_symbol(s, 60);
    fill_symbol(successor(s), 60);
    sweep_timed(s);
    check_window(successor(s));
    s = successor(s);
    fill_symbol(successor(successor(s)), 60);
    sweep_timed(s);
    s = successor(s);
    check(s == symbol_of(7, 3, 1, 13), "symbol 13 reached");
    sweep_timed(s);
    s = successor(s);
    check(s == symbol_of(7, 4, 0, 0), "successor of 13 is the next slot's 0");
    check_window(s);

    // a stale record with a matching position but a wrong tag is not a match
    fill_symbol(s, 50);
    for (int p = 0; p < 8; p++) begin
      int slot;
      logic [63:0] r;
      slot = int'(win_oldest);
      r = make_record(s + 24'd3, 0);
      send_raw_record(p, slot, 2, r);
    end
    sweep_timed(s);
    s = successor(s);

    // vd_tready low and random: nothing lost, stall counted
    change_num_rb(9'd40);
    fill_symbol(s, 80);
    wait_cycles(700);
    mark = stalls;
    fork
      begin
        strobe(s, 1, 0);
      end
      begin
        repeat (600) begin
          @(negedge clk);
          vd_tready = ($urandom_range(0, 2) == 0);
        end
        vd_tready = 1'b1;
      end
      begin
        // port 3 two symbols ahead while the sweep stalls, and a record of
        // s + 3 that has no slot yet
        wait_cycles(40);
        fill_symbol(successor(successor(s)), 50);
        send_descriptor(3, successor(successor(successor(s))), 0, 6, 12'h00F, 1, 1);
        send_record(3, successor(successor(successor(s))), 1, make_record(successor(successor(successor(s))), 0));
      end
    join
    wait_idle();
    check(stalls > mark, "stall cycles counted");
    check(records_dropped == 1, "record without a slot dropped");
    s = successor(s);

    // a held strobe: the next symbol strobed during the running sweep
    fill_symbol(s, 30);
    fill_symbol(successor(s), 30);
    wait_cycles(700);
    vd_tready = 1'b0;
    strobe(s, 1, 0);
    wait_cycles(30);
    mark = overruns;
    strobe(successor(s), 1, 0, 1);
    wait_cycles(5);
    check(u_sweep.queue_valid == 1'b1, "second strobe held");
    @(negedge clk);
    win_strobe = 1'b1;
    win_symbol = 24'hABCDEF;
    @(negedge clk);
    win_strobe = 1'b0;
    wait_cycles(2);
    check(overruns == mark + 1, "third strobe counted as overrun");
    vd_tready = 1'b1;
    wait_idle();
    s = successor(s);
    s = successor(s);

    // descriptor of s + 3 waits, then lands in the slot freed by s
    change_num_rb(9'd24);
    fill_symbol(s, 40);
    mark = taken;
    wait_cycles(700);
    strobe(s, 1, 1);
    wait_cycles(2);
    send_descriptor(5, successor(successor(successor(s))), 3, 5, 12'h0F0, 1, 1);
    wait_cycles(30);
    check(u_expand.state != 2'd0 && head_valid == 1'b0, "descriptor of s + 3 held during the sweep");
    wait_idle();
    wait_cycles(40);
    check(taken > mark, "descriptors taken");
    s = successor(s);
    sweep_timed(s);
    s = successor(s);
    sweep_timed(s);
    s = successor(s);
    fill_symbol(s, 20);
    sweep_timed(s);
    s = successor(s);

    // descriptor of a symbol behind the window is dropped
    mark = dropped;
    send_descriptor(1, s0, 0, 4, 12'hFFF, 1, 0);
    wait_cycles(100);
    check(dropped == mark + 1, "descriptor behind the window dropped");

    // a skipped symbol resynchronizes
    mark = resyncs;
    strobe(successor(s), 0, 1);
    wait_idle();
    check(resyncs == mark + 1, "skipped symbol resynchronizes");
    s = successor(successor(s));
    check_window(s);

    // frame wrap at mu = 1
    mu = 3'd1;
    mark = resyncs;
    s0 = symbol_of(255, 9, 1, 10);
    strobe(s0, 0, 1);
    wait_idle();
    s = successor(s0);
    check_window(s);
    repeat (5) begin
      fill_symbol(successor(successor(s)), 50);
      fill_symbol(s, 50);
      sweep_timed(s);
      s = successor(s);
    end
    check(s == symbol_of(0, 0, 0, 2), $sformatf("frame wrap reached %h", s));

    // full carrier, timed
    change_num_rb(9'd273);
    fill_symbol(s, 70);
    fill_symbol(successor(s), 70);
    sweep_timed(s);
    s = successor(s);
    sweep_timed(s);

    // core reset in the middle of a sweep with ready low, then an
    // immediate strobe after the clearing pass
    s = successor(s);
    fill_symbol(s, 60);
    wait_cycles(700);
    vd_tready = 1'b0;
    strobe(s, 1, 0);
    wait_cycles(100);
    rst_n = 1'b0;
    wait_cycles(2);
    check(vd_tvalid == 1'b0, "no verdict while in reset");
    expected.delete();
    mark = clears_seen;
    wait_cycles(60);
    vd_tready = 1'b1;
    rst_n = 1'b1;
    wait_cycles(1);
    check(st_clearing && !st_busy, "clearing pass after a reset in a sweep");
    check(win_loaded == 3'b000, "window empty after reset");
    wait_idle();
    check(clears_seen == mark + 8, "grids cleared after the reset");
    check(u_map.g_bank[1].u_ram.u_macro.mem[70] == 128'd0, "map cleared after the reset");
    change_num_rb(9'd30);
    strobe(s, 0, 1);
    wait_idle();
    check_window(successor(s));

    wait_cycles(20);
    check(expected.size() == 0, "every expected beat seen");
    $display("beats %0d, latency checked %0d, strobes %0d, resyncs %0d, overruns %0d, stalls %0d, taken %0d, dropped %0d, records dropped %0d",
             beats_seen, latency_checked, strobes, resyncs, overruns, stalls, taken, dropped, records_dropped);
    check(edge_writes_tried > 0, "edge write tried");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fha_sweep_tb failed");
    end
    $finish;
  end

endmodule
