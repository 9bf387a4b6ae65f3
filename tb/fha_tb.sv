`timescale 1ns/1ps

module fha_tb;
  import fha_tb_model::*;
  import fha_tb_frames::*;

  localparam int HYPOTHESES = fha_pkg::HYPOTHESES;
  localparam int LATENCY = 11;
  localparam int STROBE_PIPELINE = 202;
  localparam int CLEARING_CYCLES = 212;
  localparam int REGISTER_TIMEOUT = 2000;
  localparam int PEAK_LIMIT = 48;
  localparam int BURST_SECTIONS = 16;
  localparam int BURST_FRAMES_IN_FULL = 3;
  localparam int BURST_FRAMES_LONGER = 6;
  localparam int WIDE_FRAME_SECTIONS = 32;
  localparam int SECTION_EVALUATION = 9;
  localparam int NARROW_SECTION_CYCLES = 2;
  localparam int STALL_MARGIN = 60;
  localparam int EXPANSION_CUT_DELAY = 150;
  localparam int EXPANSION_CUT_FIRST = 80;
  localparam int EXPANSION_CUT_LAST = 160;
  localparam real RX_PERIOD = 2.56;
  localparam real CFG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // clocks and resets
  real core_period;
  real rx_period [PORTS];
  real rx_phase [PORTS];
  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  logic rx_clk [PORTS];
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n [PORTS];
  bit rx_clocks_stopped;

  // fronthaul
  logic [63:0] fh_tdata [PORTS];
  logic [7:0] fh_tkeep [PORTS];
  logic fh_tvalid [PORTS];
  logic fh_tlast [PORTS];
  logic fh_tuser [PORTS];

  // verdicts, window, registers, test
  logic [127:0] vd_tdata;
  logic vd_tvalid;
  logic vd_tready;
  logic vd_tlast;
  logic win_strobe;
  logic [23:0] win_symbol;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  fha_top dut (
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .fh0_tdata(fh_tdata[0]),
    .fh0_tkeep(fh_tkeep[0]),
    .fh0_tvalid(fh_tvalid[0]),
    .fh0_tlast(fh_tlast[0]),
    .fh0_tuser(fh_tuser[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .fh1_tdata(fh_tdata[1]),
    .fh1_tkeep(fh_tkeep[1]),
    .fh1_tvalid(fh_tvalid[1]),
    .fh1_tlast(fh_tlast[1]),
    .fh1_tuser(fh_tuser[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .fh2_tdata(fh_tdata[2]),
    .fh2_tkeep(fh_tkeep[2]),
    .fh2_tvalid(fh_tvalid[2]),
    .fh2_tlast(fh_tlast[2]),
    .fh2_tuser(fh_tuser[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .fh3_tdata(fh_tdata[3]),
    .fh3_tkeep(fh_tkeep[3]),
    .fh3_tvalid(fh_tvalid[3]),
    .fh3_tlast(fh_tlast[3]),
    .fh3_tuser(fh_tuser[3]),
    .rx_clk4(rx_clk[4]),
    .rx_rst_n4(rx_rst_n[4]),
    .fh4_tdata(fh_tdata[4]),
    .fh4_tkeep(fh_tkeep[4]),
    .fh4_tvalid(fh_tvalid[4]),
    .fh4_tlast(fh_tlast[4]),
    .fh4_tuser(fh_tuser[4]),
    .rx_clk5(rx_clk[5]),
    .rx_rst_n5(rx_rst_n[5]),
    .fh5_tdata(fh_tdata[5]),
    .fh5_tkeep(fh_tkeep[5]),
    .fh5_tvalid(fh_tvalid[5]),
    .fh5_tlast(fh_tlast[5]),
    .fh5_tuser(fh_tuser[5]),
    .rx_clk6(rx_clk[6]),
    .rx_rst_n6(rx_rst_n[6]),
    .fh6_tdata(fh_tdata[6]),
    .fh6_tkeep(fh_tkeep[6]),
    .fh6_tvalid(fh_tvalid[6]),
    .fh6_tlast(fh_tlast[6]),
    .fh6_tuser(fh_tuser[6]),
    .rx_clk7(rx_clk[7]),
    .rx_rst_n7(rx_rst_n[7]),
    .fh7_tdata(fh_tdata[7]),
    .fh7_tkeep(fh_tkeep[7]),
    .fh7_tvalid(fh_tvalid[7]),
    .fh7_tlast(fh_tlast[7]),
    .fh7_tuser(fh_tuser[7]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .vd_tdata(vd_tdata),
    .vd_tvalid(vd_tvalid),
    .vd_tready(vd_tready),
    .vd_tlast(vd_tlast),
    .win_strobe(win_strobe),
    .win_symbol(win_symbol),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  string step;
  int seed;
  int watchdog_us;
  int errors;
  int checks;
  int mismatch_reports;
  int verdict_reports;
  longint core_cycle;
  longint cfg_cycle;
  bit monitor_armed;

  // model state
  int num_rb;
  int mu;
  int port_rtcid [PORTS];
  hypothesis_t port_hyps [PORTS][$];
  logic [23:0] window [$];
  symbol_state states [int];
  bit drop_next_frame [PORTS];
  sweep_expect sweeps [$];
  logic [23:0] held_strobes [$];
  int pending_port [$];
  logic [23:0] pending_symbol [$];
  int pending_start [$];
  int pending_count [$];
  logic [11:0] pending_mask [$];
  int pending_symbols [$];
  bit pending_lost [$];
  bit core_in_reset;
  bit clearing_expected;

  // expected counters, as ranges
  longint top_low [TOP_REGISTERS];
  longint top_high [TOP_REGISTERS];
  longint port_low [PORTS][PORT_COUNTERS];
  longint port_high [PORTS][PORT_COUNTERS];

  // scoreboard figures
  longint strobe_sampled_cycle;
  longint tready_low_cycle;
  int latency_min;
  int latency_max;
  int latency_blocks;
  longint stall_bound;
  int sweeps_finished;
  longint last_strobe_cycle;
  longint core_reset_low_cycles;
  longint cfg_reset_low_cycles;

  // port drivers
  fh_frame port_queue [PORTS][$];
  fh_frame port_current [PORTS];
  bit port_hold [PORTS];
  bit port_abort [PORTS];
  int gate_open;
  int outstanding [int];
  longint last_end [int];
  int marked [int];
  longint port_started_cycle [PORTS];
  int port_beat [PORTS];
  bit garbage;
  int tready_mode;
  bit tready_pulse;
  // set here, because gate-level runs fill uninitialised variables before the port processes wait on it
  bit setup_done = 1'b0;

  // register port
  bit reg_abort;
  bit register_port_silent;
  longint reg_ack_cycle;

  function automatic void fail(string message);
    errors++;
    if (mismatch_reports < 200) begin
      $display("CHECK FAILED at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
    mismatch_reports++;
  endfunction

  // verdict mismatches are listed in detail up to a limit and summed up per sweep
  function automatic void verdict_mismatch(sweep_expect sweep, int port, string message);
    errors++;
    sweep.mismatches[port]++;
    if (verdict_reports < 12) begin
      $display("CHECK FAILED at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
    verdict_reports++;
  endfunction

  function automatic void expect_equal(longint actual, longint expected, string what);
    checks++;
    if (actual != expected) begin
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
    end
  endfunction

  function automatic void expect_range(longint actual, longint low, longint high, string what);
    checks++;
    if (actual < low || actual > high) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", what, actual, low, high));
    end
  endfunction

  // clocks
  task automatic run_clock_core();
    realtime next_edge;
    next_edge = 0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_clock_cfg();
    realtime next_edge;
    next_edge = 1.3;
    #(next_edge);
    forever begin
      next_edge += CFG_PERIOD / 2.0;
      #(next_edge - $realtime);
      cfg_clk = ~cfg_clk;
    end
  endtask

  task automatic run_clock_rx(int port);
    realtime next_edge;
    next_edge = rx_phase[port];
    #(next_edge);
    forever begin
      next_edge += rx_period[port] / 2.0;
      #(next_edge - $realtime);
      rx_clk[port] = ~rx_clk[port];

      // a link without traffic may stop its clock, low
      if (rx_clocks_stopped && !rx_clk[port]) begin
        wait (!rx_clocks_stopped);
        next_edge = $realtime;
      end
    end
  endtask

  function automatic void model_reset_counters();
    for (int a = 0; a < TOP_REGISTERS; a++) begin
      top_low[a] = 0;
      top_high[a] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        port_low[p][c] = 0;
        port_high[p][c] = 0;
      end
    end
  endfunction

  function automatic void count_top(logic [11:0] address, longint low, longint high);
    top_low[address] += low;
    top_high[address] += high;
  endfunction

  function automatic void count_port(int port, logic [11:0] offset, longint low, longint high);
    port_low[port][offset - PORT_FRAMES] += low;
    port_high[port][offset - PORT_FRAMES] += high;
  endfunction

  // core reset clears the core domain, its configuration and the window
  function automatic void model_core_reset();
    window.delete();
    states.delete();
    sweeps.delete();
    held_strobes.delete();
    pending_port.delete();
    pending_symbol.delete();
    pending_start.delete();
    pending_count.delete();
    pending_mask.delete();
    pending_symbols.delete();
    pending_lost.delete();
    num_rb = MAX_RB;
    mu = 1;
    for (int p = 0; p < PORTS; p++) begin
      port_rtcid[p] = 0;
      port_hyps[p].delete();
      for (int h = 0; h < HYPOTHESES; h++) begin
        port_hyps[p].push_back('0);
      end
      drop_next_frame[p] = 1;
    end
    model_reset_counters();
  endfunction

  // window
  function automatic bit in_window(logic [23:0] symbol);
    foreach (window[i]) begin
      if (window[i] == symbol) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic symbol_state open_state(logic [23:0] symbol);
    if (!in_window(symbol) || !states.exists(int'(symbol))) begin
      return null;
    end
    if (states[int'(symbol)].closed) begin
      return null;
    end
    return states[int'(symbol)];
  endfunction

  function automatic void mark_rbs(symbol_state state, int port, int start, int count, logic [11:0] mask);
    int last;
    last = count == 0 ? num_rb - 1 : start + count - 1;
    for (int rb = start; rb <= last; rb++) begin
      if (rb < num_rb) begin
        state.mark(port, rb, mask);
      end
    end
  endfunction

  function automatic void drop_pending(int i);
    pending_port.delete(i);
    pending_symbol.delete(i);
    pending_start.delete(i);
    pending_count.delete(i);
    pending_mask.delete(i);
    pending_symbols.delete(i);
    pending_lost.delete(i);
  endfunction

  // a section waiting for the symbol that enters, or written back with its later symbols
  function automatic void enter_window(logic [23:0] symbol);
    symbol_state state;
    state = new(symbol);
    states[int'(symbol)] = state;
    window.push_back(symbol);
    for (int i = 0; i < pending_symbol.size(); i++) begin
      if (pending_symbol[i] == symbol) begin
        mark_rbs(state, pending_port[i], pending_start[i], pending_count[i], pending_mask[i]);
        pending_symbols[i]--;
        pending_symbol[i] = symbol_next(symbol, mu);
        if (pending_symbols[i] == 0) begin
          count_top(pending_lost[i] ? TOP_DESC_DROPPED : TOP_DESC_TAKEN, 1, 1);
          drop_pending(i);
          i--;
        end
      end
    end
  endfunction

  // sections waiting for a symbol that a resynchronization skipped are lost
  function automatic void drop_stale_pending();
    for (int i = 0; i < pending_symbol.size(); i++) begin
      if (!in_window(pending_symbol[i]) && !future_symbol(pending_symbol[i])) begin
        count_top(TOP_DESC_DROPPED, 1, 1);
        drop_pending(i);
        i--;
      end
    end
  endfunction

  function automatic void start_sweep(logic [23:0] symbol, longint cycle, bit timed);
    sweep_expect sweep;
    symbol_state state;
    sweep = new(symbol, num_rb);
    sweep.strobe_cycle = cycle;
    sweep.timed = timed;
    if (window.size() == 3 && window[0] == symbol) begin
      state = states[int'(symbol)];
      for (int p = 0; p < PORTS; p++) begin
        for (int rb = 0; rb < num_rb; rb++) begin
          sweep.value[p][rb] = state.verdict(p, rb, 0);
          sweep.alternative[p][rb] = state.maybe_missing[p][rb] ? state.verdict(p, rb, 1) : sweep.value[p][rb];
        end
      end
    end else begin
      sweep.resync = 1;
      count_top(TOP_RESYNCS, 1, 1);
      for (int p = 0; p < PORTS; p++) begin
        for (int rb = 0; rb < num_rb; rb++) begin
          sweep.value[p][rb] = 16'hffff;
          sweep.alternative[p][rb] = 16'hffff;
        end
      end
    end
    sweeps.push_back(sweep);
  endfunction

  function automatic void model_strobe(logic [23:0] symbol, longint cycle);
    count_top(TOP_STROBES, 1, 1);
    if (clearing_expected) begin
      count_top(TOP_STROBE_OVERRUN, 1, 1);
      return;
    end
    if (in_window(symbol)) begin
      states[int'(symbol)].closed = 1;
    end
    if (sweeps.size() == 0) begin
      start_sweep(symbol, cycle, 1);
    end else if (held_strobes.size() == 0) begin
      held_strobes.push_back(symbol);
    end else begin
      count_top(TOP_STROBE_OVERRUN, 1, 1);
    end
  endfunction

  function automatic void end_sweep(longint cycle);
    sweep_expect sweep;
    logic [23:0] newest;
    sweep = sweeps.pop_front();
    sweeps_finished++;
    for (int p = 0; p < PORTS; p++) begin
      if (sweep.mismatches[p] > 0) begin
        $display("sweep %06h: port %0d differs in %0d of %0d blocks, first in block %0d", sweep.symbol, p,
                 sweep.mismatches[p], sweep.blocks, sweep.first_mismatch[p]);
      end
    end
    if (sweep.timed) begin
      stall_bound += cycle - sweep.strobe_cycle - LATENCY - (sweep.blocks - 1);
    end
    if (sweep.resync) begin
      window.delete();
      states.delete();
      newest = sweep.symbol;
      for (int i = 0; i < 3; i++) begin
        newest = symbol_next(newest, mu);
        enter_window(newest);
      end
      drop_stale_pending();
    end else begin
      states.delete(int'(window[0]));
      void'(window.pop_front());
      enter_window(symbol_next(window[window.size() - 1], mu));
    end
    if (held_strobes.size() > 0) begin
      start_sweep(held_strobes.pop_front(), cycle, 0);
    end
  endfunction

  // stream selection
  function automatic bit measured_stream(int port, fh_frame frame);
    if (frame.ethertype != 16'haefe || frame.revision != 1 || frame.concatenated) begin
      return 0;
    end
    if (frame.message_type != 0 && frame.message_type != 2) begin
      return 0;
    end
    return frame.rtcid == port_rtcid[port];
  endfunction

  function automatic void section_rbs(uplane_section section, output int start, output int count);
    start = section.start_prb;
    count = section.num_prb == 0 ? num_rb : section.num_prb;
  endfunction

  function automatic void uplane_values(uplane_section section, int prb, output int re_i [12], output int re_q [12]);
    for (int re = 0; re < 12; re++) begin
      re_i[re] = decompress(section.mantissa_i[12 * prb + re], section.exponent[prb], section.method);
      re_q[re] = decompress(section.mantissa_q[12 * prb + re], section.exponent[prb], section.method);
    end
  endfunction

  // what a frame leaves behind, once its last beat (or the last beat sent) is on the port
  function automatic void model_frame_end(int port, fh_frame frame, bit complete, int beats_sent);
    symbol_state state;
    int start;
    int count;
    int re_i [12];
    int re_q [12];
    int offset;
    int sections_total;
    int sections_whole;
    int usable_bytes;
    record_t record;

    if (frame.reset_dropped) begin
      count_port(port, PORT_RESET_DROPPED, 0, frame.beats());
      return;
    end
    if (!measured_stream(port, frame)) begin
      if (complete) begin
        count_port(port, PORT_SKIPPED, 1, 1);
      end else begin
        count_port(port, PORT_SKIPPED, 0, 1);
      end
      return;
    end

    // a frame cut by an abort is counted and errored, surely so when its beats reached the parser long before
    if (complete) begin
      count_port(port, PORT_FRAMES, 1, 1);
    end else begin
      count_port(port, PORT_FRAMES, frame.settled ? 1 : 0, 1);
      count_port(port, PORT_ERRORED, frame.settled ? 1 : 0, 1);
    end

    if (frame.message_type == 2) begin
      model_cplane_end(port, frame, complete);
      return;
    end

    // elements in the beat that carries the MAC error, or after an abort, are never decompressed
    state = open_state(frame.symbol);
    usable_bytes = complete ? frame.bytes.size() : 8 * beats_sent;
    if (complete && frame.tuser) begin
      usable_bytes = 8 * (frame.beats() - 1);
    end
    offset = frame.vlan ? UPLANE_HEADER_BYTES + 4 : UPLANE_HEADER_BYTES;
    sections_total = 0;
    sections_whole = 0;
    foreach (frame.usections[i]) begin
      if (i == frame.bad_section) begin
        break;
      end
      section_rbs(frame.usections[i], start, count);
      offset += 6;
      sections_total++;
      for (int prb = 0; prb < count; prb++) begin
        offset += frame.usections[i].prb_bytes();
        if (offset > usable_bytes) begin
          continue;
        end
        if (state == null) begin
          count_port(port, PORT_REC_DROPPED, complete ? 1 : 0, 1);
          continue;
        end
        if (start + prb >= num_rb) begin
          continue;
        end
        uplane_values(frame.usections[i], prb, re_i, re_q);
        record = record_of(port_hyps[port], frame.symbol, mu, num_rb, start + prb, re_i, re_q);
        state.record[port][start + prb] = record;
        state.maybe_missing[port][start + prb] = (!complete && !frame.settled) || frame.uncertain;
      end
      if (offset <= usable_bytes) begin
        sections_whole++;
      end
    end

    if (complete && !frame.uncertain && !frame.overflow) begin
      count_port(port, PORT_SECTIONS, sections_whole, sections_whole);
    end else begin
      count_port(port, PORT_SECTIONS, 0, sections_total);
    end

    if (frame.overflow) begin
      count_port(port, PORT_DROPPED, 1, frame.beats());
    end
    if (frame.tuser || !complete || frame.uncertain || frame.overflow || frame.cut_bytes > 0 ||
        frame.bad_section >= 0) begin
      if (complete) begin
        count_port(port, PORT_ERRORED, 1, 1);
      end
      if (state != null) begin
        state.errored[port] = 1;
      end
    end
  endfunction

  function automatic bit future_symbol(logic [23:0] symbol);
    logic [23:0] ahead;
    if (window.size() == 0) begin
      return 0;
    end
    ahead = window[window.size() - 1];
    for (int i = 0; i < 3; i++) begin
      ahead = symbol_next(ahead, mu);
      if (ahead == symbol) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void model_cplane_end(int port, fh_frame frame, bit complete);
    bit errored;
    bit lost;
    int remaining;
    logic [23:0] symbol;
    cplane_section section;
    if (frame.uncertain) begin
      count_top(TOP_DESC_TAKEN, 0, frame.csections.size());
      count_port(port, PORT_DESC_DROPPED, 0, frame.csections.size());
      return;
    end
    errored = frame.tuser || !complete || frame.section_type != 1 || frame.cut_bytes > 0;
    foreach (frame.csections[i]) begin
      if (frame.csections[i].extension) begin
        errored = 1;
      end
    end
    if (errored) begin
      if (complete) begin
        count_port(port, PORT_ERRORED, 1, 1);
      end
      if (frame.tuser && complete) begin
        count_port(port, PORT_DESC_CANCELLED, frame.csections.size(), frame.csections.size());
      end else begin
        count_port(port, PORT_DESC_CANCELLED, 0, frame.csections.size());
      end
      return;
    end
    foreach (frame.csections[i]) begin
      section = frame.csections[i];
      lost = 0;
      symbol = frame.symbol;
      remaining = section.num_symbol;
      while (remaining > 0 && !future_symbol(symbol)) begin
        if (open_state(symbol) != null) begin
          mark_rbs(states[int'(symbol)], port, section.start_prb, section.num_prb, 12'(section.re_mask));
        end else begin
          lost = 1;
        end
        symbol = symbol_next(symbol, mu);
        remaining--;
      end
      if (remaining == 0) begin
        count_top(lost ? TOP_DESC_DROPPED : TOP_DESC_TAKEN, 1, 1);
      end else begin
        pending_port.push_back(port);
        pending_symbol.push_back(symbol);
        pending_start.push_back(section.start_prb);
        pending_count.push_back(section.num_prb);
        pending_mask.push_back(12'(section.re_mask));
        pending_symbols.push_back(remaining);
        pending_lost.push_back(lost);
      end
    end
  endfunction

  // scoreboard
  function automatic void check_beat();
    sweep_expect sweep;
    int block;
    int latency;
    logic [15:0] actual;
    if (sweeps.size() == 0) begin
      fail($sformatf("verdict beat with no sweep expected: %032h", vd_tdata));
      return;
    end
    sweep = sweeps[0];
    block = sweep.taken;
    checks++;
    for (int p = 0; p < PORTS; p++) begin
      actual = vd_tdata[16 * p +: 16];
      if (actual !== sweep.value[p][block] && actual !== sweep.alternative[p][block]) begin
        if (sweep.value[p][block] == sweep.alternative[p][block]) begin
          verdict_mismatch(sweep, p, $sformatf("sweep %06h block %0d port %0d: verdict %04h, expected %04h",
                                               sweep.symbol, block, p, actual, sweep.value[p][block]));
        end else begin
          verdict_mismatch(sweep, p, $sformatf("sweep %06h block %0d port %0d: verdict %04h, expected %04h or %04h",
                                               sweep.symbol, block, p, actual, sweep.value[p][block],
                                               sweep.alternative[p][block]));
        end
        if (sweep.mismatches[p] == 1) begin
          sweep.first_mismatch[p] = block;
        end
      end
    end
    if (vd_tlast !== (block == sweep.blocks - 1)) begin
      fail($sformatf("sweep %06h block %0d: vd_tlast is %b", sweep.symbol, block, vd_tlast));
    end
    if (sweep.timed && tready_low_cycle < sweep.strobe_cycle) begin
      latency = int'(core_cycle - sweep.strobe_cycle) - block;
      latency_blocks++;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != LATENCY) begin
        fail($sformatf("sweep %06h block %0d left %0d + k cycles after its strobe, not %0d + k", sweep.symbol, block,
                       latency, LATENCY));
      end
    end
    sweep.taken++;
    if (sweep.taken == sweep.blocks) begin
      end_sweep(core_cycle);
    end
  endfunction

  always @(posedge core_clk) begin
    if (win_strobe === 1'b1) begin
      strobe_sampled_cycle = core_cycle;
    end
    if (vd_tready !== 1'b1) begin
      tready_low_cycle = core_cycle;
    end
    if (core_rst_n === 1'b0) begin
      core_reset_low_cycles++;
    end else begin
      core_reset_low_cycles = 0;
    end
    if (monitor_armed) begin
      if ($isunknown(vd_tvalid)) begin
        fail("vd_tvalid is unknown");
      end
      if (core_reset_low_cycles > 3 && vd_tvalid === 1'b1) begin
        fail("vd_tvalid is high during the core reset");
      end
      if (vd_tvalid === 1'b1 && vd_tready === 1'b1) begin
        check_beat();
      end
    end
    core_cycle++;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_reset_low_cycles++;
    end else begin
      cfg_reset_low_cycles = 0;
    end
    if (monitor_armed) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if (cfg_reset_low_cycles > 3 && reg_ack === 1'b1) begin
        fail("reg_ack is high during the cfg reset");
      end
    end
    cfg_cycle++;
  end

  // fronthaul drivers
  function automatic void frame_done(int port, fh_frame frame, bit complete, int beats_sent);
    if (frame.schedule_index >= 0) begin
      outstanding[frame.schedule_index]--;
      last_end[frame.schedule_index] = core_cycle;
    end
    model_frame_end(port, frame, complete, beats_sent);
  endfunction

  task automatic port_driver(int port);
    fh_frame frame;
    int beat;
    int idle;
    int beats;
    logic [63:0] data;
    logic [7:0] keep;
    idle = 3;
    frame = null;
    beat = 0;
    forever begin
      @(negedge rx_clk[port]);
      if (frame != null && port_abort[port]) begin
        frame_done(port, frame, 0, beat);
        frame = null;
        idle = 0;
      end
      port_abort[port] = 0;
      if (frame == null && port_queue[port].size() > 0 && !port_hold[port]) begin
        if (idle >= port_queue[port][0].idle_before && port_queue[port][0].gate_index <= gate_open) begin
          frame = port_queue[port].pop_front();
          beat = 0;
          if (drop_next_frame[port]) begin
            frame.reset_dropped = 1;
            drop_next_frame[port] = 0;
          end
          port_started_cycle[port] = core_cycle;
        end
      end
      port_current[port] = frame;
      if (frame != null) begin
        beats = frame.beats();
        data = {$urandom, $urandom};
        keep = '0;
        for (int j = 0; j < 8; j++) begin
          if (8 * beat + j < frame.bytes.size()) begin
            data[8 * j +: 8] = frame.bytes[8 * beat + j];
            keep[j] = 1;
          end
        end
        fh_tdata[port] = data;
        fh_tkeep[port] = keep;
        fh_tvalid[port] = 1;
        fh_tlast[port] = beat == beats - 1;
        fh_tuser[port] = frame.tuser && beat == beats - 1;
        beat++;
        port_beat[port] = beat;
        if (beat == beats) begin
          frame_done(port, frame, 1, beat);
          frame = null;
          idle = 0;
        end else if (frame.stop_after_beats >= 0 && beat >= frame.stop_after_beats) begin
          frame_done(port, frame, 0, beat);
          frame = null;
          idle = 0;
        end
      end else begin
        fh_tdata[port] = {$urandom, $urandom};
        fh_tkeep[port] = 8'($urandom);
        fh_tvalid[port] = garbage ? 1'($urandom) : 1'b0;
        fh_tlast[port] = 1'($urandom);
        fh_tuser[port] = 1'($urandom);
        idle++;
      end
    end
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0 || port_current[p] != null) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ports_idle();
    longint start;
    step = "draining the fronthaul";
    start = core_cycle;
    while (!ports_idle()) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) begin
        fail("fronthaul traffic did not drain");
        return;
      end
    end
  endtask

  task automatic wait_sweeps();
    longint start;
    step = "waiting for the sweeps";
    start = core_cycle;
    while (sweeps.size() > 0 || held_strobes.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 40000) begin
        fail($sformatf("%0d sweeps did not finish", sweeps.size() + held_strobes.size()));
        sweeps.delete();
        held_strobes.delete();
        return;
      end
    end
    wait_core(20);
  endtask

  // the strobe waits for the evaluation of every C-plane section of its symbol and every block it marks
  function automatic int marked_blocks(cplane_section section);
    int last;
    if (section.num_prb == 0) begin
      return num_rb - section.start_prb;
    end
    last = section.start_prb + section.num_prb;
    return (last > num_rb ? num_rb : last) - section.start_prb;
  endfunction

  // counted for every symbol of the section, because each may be a written-back evaluation
  function automatic int expansion_cycles(cplane_section section);
    int blocks;
    blocks = marked_blocks(section);
    return section.num_symbol * (SECTION_EVALUATION + blocks + (blocks <= 2 ? NARROW_SECTION_CYCLES : 0));
  endfunction

  function automatic void send(int port, fh_frame frame, int index, int gate);
    frame.schedule_index = index;
    frame.gate_index = gate;
    if (index >= 0) begin
      if (!outstanding.exists(index)) begin
        outstanding[index] = 0;
        last_end[index] = 0;
        marked[index] = 0;
      end
      outstanding[index]++;
      if (frame.message_type == 2) begin
        foreach (frame.csections[i]) begin
          marked[index] += expansion_cycles(frame.csections[i]);
        end
      end
    end
    port_queue[port].push_back(frame);
  endfunction

  // window strobes
  task automatic strobe(logic [23:0] symbol);
    @(negedge core_clk);
    win_strobe = 1;
    win_symbol = symbol;
    @(negedge core_clk);
    win_strobe = 0;
    win_symbol = 24'($urandom);
    last_strobe_cycle = strobe_sampled_cycle;
    model_strobe(symbol, strobe_sampled_cycle);
  endtask

  task automatic strobe_after(int index, logic [23:0] symbol, int extra);
    wait_strobe_time(index, extra);
    strobe(symbol);
  endtask

  task automatic strobe_spaced(logic [23:0] symbol);
    while (core_cycle < last_strobe_cycle + num_rb + 40) begin
      @(posedge core_clk);
    end
    strobe(symbol);
  endtask

  task automatic wait_strobe_time(int index, int extra);
    longint start;
    step = $sformatf("waiting to strobe entry %0d", index);
    start = core_cycle;
    while (!outstanding.exists(index) || outstanding[index] > 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) begin
        fail($sformatf("traffic of schedule entry %0d was not sent", index));
        break;
      end
    end
    while (core_cycle < last_end[index] + STROBE_PIPELINE + marked[index] + extra ||
           core_cycle < last_strobe_cycle + num_rb + 40) begin
      @(posedge core_clk);
    end
  endtask

  // register port
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] result,
                            input bit immediate = 0);
    int waited;
    if (register_port_silent) begin
      fail($sformatf("register access to 0x%03h skipped, the register port stopped answering", address));
      result = 'x;
      return;
    end
    if (!immediate) begin
      @(negedge cfg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    result = 'x;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT && !reg_abort);
    if (reg_abort) begin
      return;
    end
    if (waited >= REGISTER_TIMEOUT) begin
      fail($sformatf("register %s of 0x%03h got no acknowledge", write ? "write" : "read", address));
      register_port_silent = 1;
      reg_req = 0;
      return;
    end
    result = reg_rdata;
    reg_ack_cycle = core_cycle;
    @(negedge cfg_clk);
    reg_req = 0;
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REGISTER_TIMEOUT && !reg_abort);
    if (waited >= REGISTER_TIMEOUT) begin
      fail($sformatf("acknowledge of 0x%03h stayed high", address));
    end
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read_word(logic [11:0] address, output logic [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    checks++;
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  function automatic string top_name(int address);
    case (address)
      0: return "TOP_ID";
      1: return "TOP_CONFIG";
      2: return "TOP_STATUS";
      3: return "TOP_STROBES";
      4: return "TOP_RESYNCS";
      5: return "TOP_STROBE_OVERRUN";
      6: return "TOP_DESC_TAKEN";
      7: return "TOP_DESC_DROPPED";
      default: return "TOP_STALL_CYCLES";
    endcase
  endfunction

  function automatic string port_name(int offset);
    case (offset)
      12'h000: return "PORT_CONTROL";
      12'h001: return "PORT_CARRIER";
      12'h040: return "PORT_FRAMES";
      12'h041: return "PORT_ERRORED";
      12'h042: return "PORT_DROPPED";
      12'h043: return "PORT_SKIPPED";
      12'h044: return "PORT_REC_DROPPED";
      12'h045: return "PORT_DESC_DROPPED";
      12'h046: return "PORT_DESC_CANCELLED";
      12'h047: return "PORT_PEAK";
      12'h048: return "PORT_SECTIONS";
      12'h049: return "PORT_RESET_DROPPED";
      default: return $sformatf("PORT_HYP%0d", offset - 12'h010);
    endcase
  endfunction

  localparam logic [9:0] COUNT_FRAMES = 10'h001;
  localparam logic [9:0] COUNT_ERRORED = 10'h002;
  localparam logic [9:0] COUNT_DROPPED = 10'h004;
  localparam logic [9:0] COUNT_SKIPPED = 10'h008;
  localparam logic [9:0] COUNT_REC_DROPPED = 10'h010;
  localparam logic [9:0] COUNT_DESC_DROPPED = 10'h020;
  localparam logic [9:0] COUNT_DESC_CANCELLED = 10'h040;
  localparam logic [9:0] COUNT_SECTIONS = 10'h100;
  localparam logic [9:0] COUNT_RESET_DROPPED = 10'h200;
  localparam logic [9:0] COUNT_ALL = 10'h37f;

  // the top counters and the chosen port counters against their expected ranges; each reading becomes the new base
  task automatic check_counters(string where, logic [9:0] counters, logic [7:0] ports, bit with_top = 1);
    logic [31:0] value;
    step = $sformatf("counters %s", where);
    for (int a = 3; a < TOP_REGISTERS && with_top; a++) begin
      reg_read_word(12'(a), value);
      expect_range(value, top_low[a], top_high[a], $sformatf("%s: %s", where, top_name(a)));
      top_low[a] = value;
      top_high[a] = value;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        if (!ports[p] || !counters[c]) begin
          continue;
        end
        reg_read_word(port_address(p, PORT_FRAMES + 12'(c)), value);
        expect_range(value, port_low[p][c], port_high[p][c],
                     $sformatf("%s: port %0d %s", where, p, port_name(PORT_FRAMES + 12'(c))));
        port_low[p][c] = value;
        port_high[p][c] = value;
      end
    end
  endtask

  task automatic wait_clearing();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(TOP_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100 && !register_port_silent);
    if (polls >= 100) begin
      fail("the clearing pass did not end");
    end
  endtask

  // configuration
  function automatic hypothesis_t default_hypothesis(int port, int index);
    hypothesis_t h;
    int family;
    family = num_rb > 110 ? index % 2 : index % 3;
    h.enable = 1;
    h.family = 2'(family);
    case (family)
      0: h.offset = 3'((index / 3) % 2);
      1: h.offset = 3'(2 * (index % 3));
      default: h.offset = 3'(index % 6);
    endcase
    h.scrambling = 1'((index >> 1) & 1);
    h.nid = 16'((37 * port + 101 * index + 5) % 1008);
    return h;
  endfunction

  task automatic set_hypothesis(int port, int index, hypothesis_t h);
    port_hyps[port][index] = h;
    reg_write_word(port_address(port, PORT_HYP + 12'(index)), hypothesis_word(h));
  endtask

  // a new num_rb clears the map and every grid, and the window keeps its symbols
  task automatic write_carrier(int rbs, int numerology, bit check_pass = 0, bit strobe_in_pass = 0);
    logic [31:0] carrier;
    logic [31:0] status;
    bit changed;
    symbol_state state;
    carrier = 32'(numerology << 12) | 32'(rbs);
    changed = rbs != num_rb;
    fork
      reg_write_word(TOP_CONFIG, carrier);
      // reg_ack rises once the core has taken the write, so the strobe comes early in the pass
      if (strobe_in_pass) begin
        wait (reg_ack === 1'b1);
        clearing_expected = 1;
        strobe(window[0]);
        clearing_expected = 0;
      end
    join
    if (check_pass) begin
      reg_read_word(TOP_STATUS, status);
      expect_equal(status[0], 1, "TOP_STATUS clearing bit right after a num_rb change");
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_write_word(port_address(p, PORT_CARRIER), carrier);
    end
    mu = numerology;
    if (changed) begin
      num_rb = rbs;
      foreach (window[i]) begin
        state = new(window[i]);
        state.closed = states[int'(window[i])].closed;
        states[int'(window[i])] = state;
      end
      wait_clearing();
    end
  endtask

  // only registers that change are written, because every access takes about seven cfg_clk cycles
  task automatic configure(int rbs, int numerology, int hypotheses, bit own_streams = 0);
    int stream;
    hypothesis_t h;
    if (rbs != num_rb || numerology != mu) begin
      write_carrier(rbs, numerology);
    end
    for (int p = 0; p < PORTS; p++) begin
      stream = own_streams ? 16'h0100 + 16'h0011 * p : 0;
      if (stream != port_rtcid[p]) begin
        port_rtcid[p] = stream;
        reg_write_word(port_address(p, PORT_CONTROL), 32'h00010000 | 32'(stream));
      end
      for (int i = 0; i < HYPOTHESES; i++) begin
        h = i < hypotheses ? default_hypothesis(p, i) : '0;
        if (h != port_hyps[p][i]) begin
          set_hypothesis(p, i, h);
        end
      end
    end
  endtask

  // resource elements
  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(32'(high - low), 0));
  endfunction

  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_PILOT = 1;
  localparam int PATTERN_CLEAN = 2;
  localparam int PATTERN_EXTREME = 3;

  function automatic hypothesis_t pilot_for(int port, int rb);
    hypothesis_t enabled [$];
    hypothesis_t fallback;
    foreach (port_hyps[port][h]) begin
      if (port_hyps[port][h].enable) begin
        enabled.push_back(port_hyps[port][h]);
      end
    end
    if (enabled.size() == 0) begin
      fallback = '0;
      fallback.nid = 16'(rb);
      return fallback;
    end
    return enabled[rb % enabled.size()];
  endfunction

  function automatic void fill_prb(uplane_section section, int rb, logic [23:0] symbol, int pattern,
                                   hypothesis_t pilot, int exponent);
    int bits;
    int low;
    int high;
    int amplitude;
    int index;
    int a;
    int b;
    bit [30:0] c_init;
    bits = section.bits();
    low = -(1 << (bits - 1));
    high = (1 << (bits - 1)) - 1;
    amplitude = bits >= 2 ? 1 << (bits - 2) : 0;
    c_init = c_init_of(pilot, symbol, mu);
    section.exponent.push_back(exponent);
    for (int re = 0; re < 12; re++) begin
      if (pattern == PATTERN_RANDOM) begin
        section.mantissa_i.push_back(random_between(low, high));
        section.mantissa_q.push_back(random_between(low, high));
      end else if (pattern == PATTERN_EXTREME) begin
        section.mantissa_i.push_back(re % 2 == 0 ? high : low);
        section.mantissa_q.push_back(re % 3 == 0 ? low : high);
      end else if (is_pilot(pilot, re)) begin
        index = sequence_index(pilot, rb, re, num_rb);
        a = gold_bit(c_init, 2 * index) ? -1 : 1;
        b = gold_bit(c_init, 2 * index + 1) ? -1 : 1;
        if (bits == 1) begin
          section.mantissa_i.push_back(a > 0 ? 0 : -1);
          section.mantissa_q.push_back(b > 0 ? 0 : -1);
        end else begin
          section.mantissa_i.push_back(a * amplitude);
          section.mantissa_q.push_back(b * amplitude);
        end
      end else if (pattern == PATTERN_PILOT) begin
        section.mantissa_i.push_back(random_between(-(amplitude / 4), amplitude / 4));
        section.mantissa_q.push_back(random_between(-(amplitude / 4), amplitude / 4));
      end else begin
        section.mantissa_i.push_back(0);
        section.mantissa_q.push_back(0);
      end
    end
  endfunction

  int section_counter;

  function automatic uplane_section make_section(int port, logic [23:0] symbol, int start, int field, int width,
                                                 int method, int pattern, int exponent);
    uplane_section section;
    int count;
    count = field == 0 ? num_rb : field;
    section = new(section_counter % 4096, start, field, count, width, method);
    section_counter++;
    for (int prb = 0; prb < count; prb++) begin
      fill_prb(section, start + prb, symbol, pattern, pilot_for(port, start + prb),
               exponent < 0 ? random_between(0, 6) : exponent);
    end
    return section;
  endfunction

  function automatic void pack_uplane(int port, logic [23:0] symbol, uplane_section sections [$], int stream,
                                      ref fh_frame frames [$]);
    fh_frame frame;
    frame = null;
    foreach (sections[i]) begin
      if (frame == null || frame.byte_length() + sections[i].byte_length() > MAX_FRAME_BYTES) begin
        frame = new(0, stream, symbol);
        frames.push_back(frame);
      end
      frame.usections.push_back(sections[i]);
    end
    foreach (frames[i]) begin
      frames[i].build();
    end
  endfunction

  function automatic void pack_cplane(logic [23:0] symbol, cplane_section sections [$], int stream,
                                      ref fh_frame frames [$]);
    fh_frame frame;
    frame = null;
    foreach (sections[i]) begin
      if (frame == null || frame.byte_length() + 8 > MAX_FRAME_BYTES) begin
        frame = new(2, stream, symbol);
        frames.push_back(frame);
      end
      frame.csections.push_back(sections[i]);
    end
    foreach (frames[i]) begin
      frames[i].build();
    end
  endfunction

  // one-PRB sections over rbs first to last, and C-plane covering them
  task automatic queue_symbol(int port, logic [23:0] symbol, int first, int last, int width, int pattern,
                              int index, int gate, bit with_cplane);
    uplane_section sections [$];
    cplane_section descriptors [$];
    fh_frame frames [$];
    cplane_section descriptor;
    if (with_cplane) begin
      descriptor = new(port, first, last - first + 1 == num_rb && first == 0 ? 0 : last - first + 1, 12'hfff, 1);
      descriptors.push_back(descriptor);
      pack_cplane(symbol, descriptors, port_rtcid[port], frames);
    end
    for (int rb = first; rb <= last; rb++) begin
      sections.push_back(make_section(port, symbol, rb, 1, width, 1, pattern, -1));
    end
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    foreach (frames[i]) begin
      send(port, frames[i], index, gate);
    end
  endtask

  // a short frame of another stream that the reset rule takes
  task automatic queue_primer(int port);
    fh_frame frame;
    frame = new(2, 16'hfff0, 0);
    frame.build();
    send(port, frame, -1, -1);
  endtask

  task automatic prime_ports();
    for (int p = 0; p < PORTS; p++) begin
      queue_primer(p);
    end
    wait_ports_idle();
  endtask

  // the window is loaded only once every slot has been cleared, so traffic waits for TOP_STATUS to show it
  task automatic resync(logic [23:0] symbol);
    strobe(symbol);
    wait_sweeps();
    wait_window();
  endtask

  task automatic wait_window();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(TOP_STATUS, status);
      polls++;
    end while (status[4:2] !== 3'b111 && polls < 50 && !register_port_silent);
    if (status[4:2] !== 3'b111) begin
      fail($sformatf("TOP_STATUS is 0x%08h, the window slots were not loaded", status));
    end
  endtask

  // one symbol on every port, sent and swept in turn
  task automatic run_symbol(logic [23:0] symbol, int index, int first, int last, int width, int pattern);
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, symbol, first, last, width, pattern, index, -1, 1);
    end
    strobe_after(index, symbol, 0);
    wait_sweeps();
  endtask

  // self-checks of the reference model
  function automatic void gold_self_check();
    bit [30:0] values [$];
    bit [30:0] x1;
    bit [30:0] x2;
    int mismatches;
    hypothesis_t h;
    values.push_back(31'd0);
    values.push_back(31'd1);
    values.push_back(31'h7fffffff);
    values.push_back(31'h2aaaaaaa);
    h = '0;
    h.nid = 16'hffff;
    h.scrambling = 1;
    values.push_back(c_init_of(h, symbol_of(255, 9, 15, 13), 4));
    h.family = 2;
    h.nid = 503;
    values.push_back(c_init_of(h, symbol_of(0, 4, 0, 12), 0));
    for (int i = 0; i < 4; i++) begin
      values.push_back(31'($urandom));
    end
    mismatches = 0;
    foreach (values[v]) begin
      x1 = 31'd1;
      x2 = values[v];
      for (int n = 0; n < GOLD_NC + GOLD_LENGTH; n++) begin
        if (n >= GOLD_NC && (x1[0] ^ x2[0]) != gold_bit(values[v], n - GOLD_NC)) begin
          mismatches++;
        end
        x1 = {x1[3] ^ x1[0], x1[30:1]};
        x2 = {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
      end
    end
    expect_equal(mismatches, 0, "gold sequence bits that differ from the bit-serial generator");
    expect_equal(log_scale(1), 0, "lg(1)");
    expect_equal(log_scale(3), 24, "lg(3)");
    expect_equal(log_scale(12), 56, "lg(12)");
    expect_equal(log_scale(64'h18_0000), 328, "lg(0x180000)");
    h = '0;
    h.nid = 1;
    expect_equal(c_init_of(h, symbol_of(0, 0, 0, 0), 0), (1 << 17) * 3 + 2, "c_init of N_ID 1 in symbol 0");
  endfunction

  // start of every run: each reset together at its minimum length
  task automatic start_up(bit random_start);
    realtime rx_length;
    core_rst_n = random_start;
    cfg_rst_n = random_start;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = random_start;
    end
    if (random_start) begin
      garbage = 1;
      fork
        begin
          repeat (random_between(40, 200)) begin
            @(negedge core_clk);
            win_strobe = ($urandom % 30) == 0;
            win_symbol = 24'($urandom);
          end
        end
        begin
          repeat (random_between(4, 20)) begin
            @(negedge cfg_clk);
            reg_req = 1'($urandom);
            reg_write = 1'($urandom);
            reg_addr = 12'($urandom);
            reg_wdata = $urandom;
          end
        end
      join
      garbage = 0;
      win_strobe = 0;
      reg_req = 0;
      core_rst_n = 0;
      #(random_between(0, 3000) * 0.001);
      cfg_rst_n = 0;
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      port_hold[p] = 1;
    end

    // released in sequence, not in a fork, which Verilator's split coverage build cannot compile
    rx_length = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (8 * rx_period[p] > rx_length) begin
        rx_length = 8 * rx_period[p];
      end
    end
    if (rx_length < 4 * CFG_PERIOD) begin
      #(rx_length);
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 1;
      end
      #(4 * CFG_PERIOD - rx_length);
      core_rst_n = 1;
      cfg_rst_n = 1;
    end else begin
      #(4 * CFG_PERIOD);
      core_rst_n = 1;
      cfg_rst_n = 1;
      #(rx_length - 4 * CFG_PERIOD);
      for (int p = 0; p < PORTS; p++) begin
        rx_rst_n[p] = 1;
      end
    end
    model_core_reset();
    for (int p = 0; p < PORTS; p++) begin
      port_hold[p] = 0;
    end
    wait_core(4);
    monitor_armed = 1;
    wait_clearing();
  endtask

  task automatic finish_run();
    wait_sweeps();
    $display("FIGURE cycles %0d", core_cycle);
    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic drive_backpressure();
    int run;
    run = 0;
    forever begin
      @(negedge core_clk);
      if (tready_mode == 0) begin
        vd_tready = 1;
      end else if (tready_mode == 2) begin
        vd_tready = 0;
      end else if (tready_mode == 3) begin
        vd_tready = tready_pulse;
        tready_pulse = 0;
      end else if (run == 0) begin
        vd_tready = !vd_tready;
        run = vd_tready ? random_between(1, 12) : random_between(1, 24);
      end else begin
        run--;
      end
    end
  endtask

  function automatic fh_frame uplane_frame(int port, logic [23:0] symbol, int first, int last, int width,
                                           int pattern);
    uplane_section sections [$];
    fh_frame frames [$];
    for (int rb = first; rb <= last; rb++) begin
      sections.push_back(make_section(port, symbol, rb, 1, width, 1, pattern, -1));
    end
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    return frames[0];
  endfunction

  function automatic fh_frame cplane_frame(int port, logic [23:0] symbol, int start, int count, int mask,
                                           int symbols);
    cplane_section sections [$];
    cplane_section section;
    fh_frame frames [$];
    section = new(port, start, count, mask, symbols);
    sections.push_back(section);
    pack_cplane(symbol, sections, port_rtcid[port], frames);
    return frames[0];
  endfunction

  function automatic void flush_port(int port);
    foreach (port_queue[port][i]) begin
      if (port_queue[port][i].schedule_index >= 0) begin
        outstanding[port_queue[port][i].schedule_index]--;
      end
    end
    port_queue[port].delete();
  endfunction

  // resets
  task automatic cfg_reset_in_handshake(int offset, logic [11:0] address, logic [31:0] old_value,
                                        logic [31:0] new_value);
    logic [31:0] ignored;
    logic [31:0] value;
    fork
      reg_access(1, address, new_value, ignored);
    join_none
    do begin
      @(posedge cfg_clk);
    end while (reg_req !== 1'b1 && !register_port_silent);
    repeat (offset) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 0;
    reg_abort = 1;
    reg_req = 0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1;
    reg_abort = 0;
    reg_access(0, address, 0, value, 1);
    checks++;
    if (value !== old_value && value !== new_value) begin
      fail($sformatf("0x%03h reads 0x%08h after a cfg reset in its write, expected 0x%08h or 0x%08h", address, value,
                     old_value, new_value));
    end
    reg_write_word(address, new_value ^ 32'h000000ff);
    reg_expect(address, new_value ^ 32'h000000ff, "register written after a cfg reset");
  endtask

  task automatic rx_reset_in_frame(int port, logic [23:0] symbol, int index, int delay_ns);
    fh_frame first;
    fh_frame interrupted;
    fh_frame dropped;
    fh_frame last;
    #(delay_ns);
    step = $sformatf("rx reset of port %0d", port);
    send(port, cplane_frame(port, symbol, 0, 0, 12'hfff, 1), index, -1);
    first = uplane_frame(port, symbol, 0, 2, 9, PATTERN_PILOT);
    interrupted = uplane_frame(port, symbol, 3, 6, 9, PATTERN_PILOT);
    dropped = uplane_frame(port, symbol, 7, 8, 9, PATTERN_PILOT);
    last = uplane_frame(port, symbol, 9, 10, 9, PATTERN_PILOT);
    send(port, first, index, -1);
    send(port, interrupted, index, -1);
    do begin
      @(posedge rx_clk[port]);
    end while (port_current[port] != interrupted || port_beat[port] < 16);
    @(negedge rx_clk[port]);
    rx_rst_n[port] = 0;
    port_abort[port] = 1;
    port_hold[port] = 1;
    drop_next_frame[port] = 1;
    dropped.idle_before = 0;
    send(port, dropped, index, -1);
    send(port, last, index, -1);
    repeat (7) @(negedge rx_clk[port]);
    @(posedge rx_clk[port]);
    port_hold[port] = 0;
    @(negedge rx_clk[port]);
    rx_rst_n[port] = 1;
    port_low[port][PORT_RESET_DROPPED - PORT_FRAMES] += dropped.beats() - 4;
  endtask

  task automatic test_resets();
    logic [23:0] base;
    logic [23:0] symbols [8];
    logic [31:0] value;
    fh_frame frame;
    fh_frame first_beat;
    longint release_cycle;
    configure(11, 0, 2);
    prime_ports();
    base = symbol_of(3, 2, 0, 1);
    resync(base);
    for (int i = 0; i < 8; i++) begin
      symbols[i] = symbol_advance(base, i, mu);
    end

    // cfg reset alone, in a write and under traffic
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, symbols[1], 0, 10, 9, PATTERN_PILOT, 0, -1, 1);
    end
    wait_core(60);
    cfg_reset_in_handshake(2, port_address(0, PORT_HYP + 12'(HYPOTHESES - 1)), 0, 32'h00001234);
    strobe_after(0, symbols[1], 0);
    wait_sweeps();

    // each rx reset alone, in the middle of a frame, with a new frame in the first cycle after it
    fork
      rx_reset_in_frame(0, symbols[2], 1, 0);
      rx_reset_in_frame(1, symbols[2], 1, 60);
      rx_reset_in_frame(2, symbols[2], 1, 120);
      rx_reset_in_frame(3, symbols[2], 1, 180);
      rx_reset_in_frame(4, symbols[2], 1, 240);
      rx_reset_in_frame(5, symbols[2], 1, 300);
      rx_reset_in_frame(6, symbols[2], 1, 360);
      rx_reset_in_frame(7, symbols[2], 1, 420);
    join
    strobe_after(1, symbols[2], 0);
    wait_sweeps();
    check_counters("after the rx resets", COUNT_FRAMES | COUNT_ERRORED | COUNT_RESET_DROPPED, 8'hff);

    // every port counter moves, so that the core reset has something to clear
    step = "traffic for every counter";
    for (int p = 0; p < PORTS; p++) begin
      frame = uplane_frame(p, symbols[3], 0, 1, 9, PATTERN_RANDOM);
      frame.rtcid = port_rtcid[p] + 1;
      frame.build();
      send(p, frame, -1, -1);
      send(p, uplane_frame(p, symbols[0], 0, 0, 9, PATTERN_RANDOM), -1, -1);
      frame = cplane_frame(p, symbols[3], 0, 1, 12'hfff, 1);
      frame.tuser = 1;
      send(p, frame, -1, -1);
      frame = cplane_frame(p, symbols[3], 0, 1, 12'hfff, 1);
      for (int k = 1; k < 40; k++) begin
        frame.csections.push_back(frame.csections[0]);
      end
      frame.build();
      frame.uncertain = 1;
      send(p, frame, -1, -1);
      send(p, overflow_frame(p, symbols[3]), -1, -1);
    end
    wait_ports_idle();
    wait_core(STROBE_PIPELINE);

    // core reset in a stalled sweep and in the middle of frames
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, symbols[3], 0, 10, 9, PATTERN_PILOT, 2, -1, 1);
      queue_symbol(p, symbols[4], 0, 10, 9, PATTERN_PILOT, 2, -1, 1);
    end
    tready_mode = 2;
    strobe_after(2, symbols[3], 0);
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, symbols[5], 0, 10, 9, PATTERN_PILOT, 3, -1, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      while (port_current[p] == null || port_beat[p] < 4) begin
        @(posedge core_clk);
      end
    end
    core_rst_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_abort[p] = 1;
      port_hold[p] = 1;
    end
    wait_core(2);
    for (int p = 0; p < PORTS; p++) begin
      flush_port(p);
    end
    model_core_reset();
    tready_mode = 0;
    first_beat = uplane_frame(0, symbols[5], 0, 2, 9, PATTERN_PILOT);
    first_beat.idle_before = 0;
    send(0, first_beat, -1, -1);
    #(4 * CFG_PERIOD);
    core_rst_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      port_hold[p] = 0;
    end
    release_cycle = core_cycle;
    fork
      begin
        @(negedge core_clk);
        win_strobe = 1;
        win_symbol = symbols[2];
        @(negedge core_clk);
        win_strobe = 0;
        count_top(TOP_STROBES, 0, 1);
      end
      begin
        @(negedge cfg_clk);
        reg_access(1, TOP_CONFIG, 32'd11, value, 1);
      end
    join
    reg_expect(TOP_CONFIG, 32'd11, "TOP_CONFIG written in the first cycle after the core reset");
    reg_read_word(TOP_STATUS, value);
    if (reg_ack_cycle - release_cycle < CLEARING_CYCLES - 20) begin
      expect_equal(value[0], 1, "TOP_STATUS clearing bit during the clearing pass");
    end
    reg_expect(port_address(3, PORT_CONTROL), CONTROL_RESET, "PORT_CONTROL after the core reset");
    reg_expect(port_address(3, PORT_CARRIER), CONFIG_RESET, "PORT_CARRIER after the core reset");
    reg_expect(port_address(3, PORT_HYP), 0, "PORT_HYP0 after the core reset");
    wait_clearing();
    reg_expect(TOP_STATUS, 0, "TOP_STATUS after the clearing pass");
    wait_ports_idle();
    port_low[0][PORT_RESET_DROPPED - PORT_FRAMES] += first_beat.beats() - 8;
    check_counters("after the core reset", COUNT_ALL, 8'hff);

    // no record or map word of before the reset survives it
    configure(11, 0, 2);
    prime_ports();
    resync(symbols[2]);
    queue_symbol(0, symbols[3], 0, 3, 9, PATTERN_PILOT, 4, -1, 1);
    strobe_after(4, symbols[3], 0);
    wait_sweeps();
    check_counters("end", COUNT_FRAMES | COUNT_REC_DROPPED | COUNT_SECTIONS, 8'h03);
    records_before_rx_reset();
  endtask

  // an rx reset of the minimum length, eight rx_clk periods
  task automatic rx_reset_pulse(int port);
    @(negedge rx_clk[port]);
    rx_rst_n[port] = 0;
    repeat (8) @(negedge rx_clk[port]);
    rx_rst_n[port] = 1;
  endtask

  // udIqWidth of RB 0 by port, each putting the last byte of RB 5 in bytes 4 to 7 of its beat
  localparam int RESET_CUT_WIDTHS [PORTS] = '{2, 4, 5, 7, 10, 12, 13, 15};

  // On every port, a frame for the oldest window symbol sent up to and including the beat that holds the last byte of
  // RB 5, whose payload chunk ends four bytes later in the next beat; 400 cycles later an rx reset of the minimum
  // length, then a frame that the write side drops up to its tlast, and the strobe long after. RBs 0 to 5 get their
  // records, RBs 6 and 7 none, and the frame counts as errored.
  task automatic records_before_rx_reset();
    logic [23:0] base;
    logic [23:0] symbol;
    fh_frame dropped [PORTS];
    step = "records ahead of an rx reset";
    configure(40, 1, 2);
    prime_ports();
    base = symbol_of(7, 4, 1, 5);
    resync(base);
    symbol = window[0];
    step = "records ahead of an rx reset";
    for (int p = 0; p < PORTS; p++) begin
      send(p, rb_before_rx_reset(p, symbol, RESET_CUT_WIDTHS[p]), 6, -1);
    end
    wait_ports_idle();
    step = "records ahead of an rx reset";
    wait_core(400);
    fork
      rx_reset_pulse(0);
      rx_reset_pulse(1);
      rx_reset_pulse(2);
      rx_reset_pulse(3);
      rx_reset_pulse(4);
      rx_reset_pulse(5);
      rx_reset_pulse(6);
      rx_reset_pulse(7);
    join
    wait_core(40);
    for (int p = 0; p < PORTS; p++) begin
      dropped[p] = uplane_frame(p, window[1], 0, 3, 9, PATTERN_PILOT);
      drop_next_frame[p] = 1;
      send(p, dropped[p], 6, -1);
      port_low[p][PORT_RESET_DROPPED - PORT_FRAMES] += dropped[p].beats();
    end
    strobe_after(6, symbol, 2000);
    wait_sweeps();
    check_counters("after the records ahead of an rx reset", COUNT_FRAMES | COUNT_ERRORED | COUNT_RESET_DROPPED,
                   8'hff);
  endtask

  // RB 0 of the given width, RBs 1 to 4 uncompressed and RBs 5 to 7 of 9 bits, to stop after the beat that holds the
  // last byte of RB 5; its bytes reach the parser long before the reset, so none of its records may be missing
  function automatic fh_frame rb_before_rx_reset(int port, logic [23:0] symbol, int width);
    uplane_section sections [$];
    fh_frame frames [$];
    int rb_end;
    sections.push_back(make_section(port, symbol, 0, 1, width % 16, 1, PATTERN_PILOT, -1));
    sections.push_back(make_section(port, symbol, 1, 4, 0, 0, PATTERN_PILOT, -1));
    sections.push_back(make_section(port, symbol, 5, 3, 9, 1, PATTERN_PILOT, -1));
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    rb_end = frames[0].byte_length() - 2 * sections[2].prb_bytes() - 1;
    expect_range(rb_end % 8, 4, 7, $sformatf("port %0d: byte of the last byte of RB 5 in its beat", port));
    frames[0].stop_after_beats = rb_end / 8 + 1;
    frames[0].settled = 1;
    return frames[0];
  endfunction

  // random start state, resets alone and together, in each cycle of a crossing
  task automatic core_reset_now();
    core_rst_n = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_abort[p] = 1;
      port_hold[p] = 1;
    end
    model_core_reset();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    for (int p = 0; p < PORTS; p++) begin
      flush_port(p);
      port_hold[p] = 0;
    end
  endtask

  // a measured frame after a reset is counted once, with every section, and nothing else moves
  task automatic check_frame_path(int port, bit core_was_reset);
    if (core_was_reset) begin
      wait_clearing();
    end
    for (int p = 0; p < PORTS; p++) begin
      if (drop_next_frame[p]) begin
        queue_primer(p);
      end
    end
    send(port, uplane_frame(port, symbol_of(random_between(0, 255), 0, 0, 0), 0, 2, 9, PATTERN_RANDOM), -1, -1);
    wait_ports_idle();
    wait_core(120);
    check_counters("after a reset", COUNT_FRAMES | COUNT_SECTIONS | COUNT_REC_DROPPED, 8'(1 << port), 0);
  endtask

  task automatic test_reset_random();
    int iterations;
    int kind;
    int offset;
    int port;
    int second;
    bit with_core;
    bit with_cfg;
    bit reg_done;
    logic [31:0] value;
    logic [31:0] result;
    logic [11:0] address;
    logic [23:0] start;
    fh_frame frame;
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 29;
    end
    for (int it = 0; it < iterations; it++) begin
      kind = it < 8 ? 0 : it < 16 ? 1 : it < 21 ? 2 : it < 26 ? 3 : 4;
      offset = kind < 2 ? it % 8 : (it - 16) % 5;
      port = random_between(0, PORTS - 1);
      address = port_address(port, PORT_HYP + 12'(random_between(0, HYPOTHESES - 1)));
      value = $urandom & 32'h7e00ffff;
      with_core = kind == 1 || kind == 3;
      step = $sformatf("reset iteration %0d", it);
      case (kind)
        0: begin
          reg_write_word(address, value);
          cfg_reset_in_handshake(offset, address, value, value ^ 32'h00000f0f);
          reg_write_word(address, 0);
        end
        1: begin
          reg_done = 0;
          fork
            begin
              if (offset % 2 == 0) begin
                reg_access(0, TOP_ID, 0, result);
                expect_equal(result, TOP_ID_VALUE, "TOP_ID read across a core reset");
              end else begin
                reg_access(1, address, value, result);
              end
              reg_done = 1;
            end
          join_none
          do begin
            @(posedge cfg_clk);
          end while (reg_req !== 1'b1 && !register_port_silent);
          repeat (offset) @(posedge cfg_clk);
          #(random_between(0, 9999) * 0.001);
          core_reset_now();
          #(4 * CFG_PERIOD);
          core_reset_release();
          while (!reg_done) begin
            @(posedge cfg_clk);
          end
          if (offset % 2 == 1) begin
            reg_read_word(address, result);
            checks++;
            if (result !== 0 && result !== value) begin
              fail($sformatf("0x%03h reads 0x%08h after a core reset in its write", address, result));
            end
            reg_write_word(address, 0);
          end
          check_frame_path(port, 1);
        end
        2, 3: begin
          frame = new(2, 16'hfff0, 0);
          frame.build();
          send(port, frame, -1, -1);
          do begin
            @(posedge rx_clk[port]);
          end while (port_current[port] != frame);
          repeat (offset) @(posedge rx_clk[port]);
          #(random_between(0, 2559) * 0.001);
          if (kind == 2) begin
            rx_rst_n[port] = 0;
            port_abort[port] = 1;
            port_hold[port] = 1;
            drop_next_frame[port] = 1;
            #(8 * rx_period[port]);
            rx_rst_n[port] = 1;
            port_hold[port] = 0;
          end else begin
            core_reset_now();
            #(4 * CFG_PERIOD);
            core_reset_release();
          end
          check_frame_path(port, kind == 3);
        end
        default: begin
          second = (port + random_between(1, 7)) % PORTS;
          with_core = it % 2 == 0;
          with_cfg = 1;
          frame = new(2, 16'hfff0, 0);
          frame.build();
          send(port, frame, -1, -1);
          reg_done = 0;
          fork
            begin
              reg_access(1, address, value, result);
              reg_done = 1;
            end
          join_none
          #(random_between(0, 30000) * 0.001);
          rx_rst_n[port] = 0;
          rx_rst_n[second] = 0;
          port_abort[port] = 1;
          port_abort[second] = 1;
          port_hold[port] = 1;
          port_hold[second] = 1;
          drop_next_frame[port] = 1;
          drop_next_frame[second] = 1;
          cfg_rst_n = 0;
          reg_abort = 1;
          reg_req = 0;
          if (with_core) begin
            core_reset_now();
          end
          fork
            begin
              #(8 * rx_period[port]);
              rx_rst_n[port] = 1;
            end
            begin
              #(8 * rx_period[second]);
              rx_rst_n[second] = 1;
            end
            begin
              #(4 * CFG_PERIOD);
              if (with_core) begin
                core_reset_release();
              end
              cfg_rst_n = 1;
            end
          join
          port_hold[port] = 0;
          port_hold[second] = 0;
          wait_core(4);
          reg_abort = 0;
          reg_read_word(address, result);
          checks++;
          if (result !== 0 && result !== value) begin
            fail($sformatf("0x%03h reads 0x%08h after resets in its write", address, result));
          end
          reg_write_word(address, 0);
          check_frame_path(port, with_core);
        end
      endcase
    end

    // traffic through the window once more, on every port
    step = "final sweep";
    for (int p = 0; p < PORTS; p++) begin
      if (drop_next_frame[p]) begin
        queue_primer(p);
      end
    end
    wait_ports_idle();
    start = symbol_of(random_between(0, 255), random_between(0, 9), random_between(0, 1), random_between(0, 13));
    resync(start);
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, symbol_next(start, mu), 4 * p, 4 * p + 3, 9, PATTERN_RANDOM, 0, -1, 1);
    end
    strobe_after(0, symbol_next(start, mu), 0);
    wait_sweeps();
    check_counters("end", COUNT_FRAMES | COUNT_SECTIONS, 8'hff);
  endtask

  // sustained line rate on every port
  task automatic test_workload();
    localparam int SYMBOLS = 4;
    logic [23:0] base;
    logic [23:0] symbols [SYMBOLS];
    logic [31:0] value;
    int peak;
    longint dropped;
    configure(MAX_RB, 1, HYPOTHESES);
    prime_ports();
    base = symbol_of(17, 4, 1, 9);
    resync(base);
    gate_open = 2;
    for (int i = 0; i < SYMBOLS; i++) begin
      symbols[i] = symbol_advance(base, i + 1, mu);
      for (int p = 0; p < PORTS; p++) begin
        queue_symbol(p, symbols[i], 0, MAX_RB - 1, 9, PATTERN_PILOT, i, i, 1);
      end
    end
    for (int i = 0; i < SYMBOLS; i++) begin
      strobe_after(i, symbols[i], 0);
      wait_core(num_rb + 40);
      wait_sweeps();
      gate_open = i + 3;
    end
    peak = 0;
    dropped = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, PORT_PEAK), value);
      expect_range(value, 1, PEAK_LIMIT, $sformatf("port %0d PORT_PEAK after the sustained run", p));
      if (int'(value) > peak) begin
        peak = int'(value);
      end
      $write("port %0d sustained: PORT_PEAK %0d words", p, value);
      reg_read_word(port_address(p, PORT_DROPPED), value);
      $display(", PORT_DROPPED %0d words", value);
      dropped += value;
    end
    $display("FIGURE eb_peak_words %0d", peak);
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("FIGURE dropped_words %0d", dropped);
    expect_equal(latency_blocks, (SYMBOLS + 1) * MAX_RB, "blocks timed against their strobe");
    expect_equal(latency_max - latency_min, 0, "spread of the verdict latency");
    check_counters("end", COUNT_FRAMES | COUNT_DROPPED | COUNT_SECTIONS, 8'hff);
  endtask

  task automatic test_backpressure();
    logic [23:0] base;
    logic [23:0] symbol;
    longint bound_start;
    configure(48, 0, 2);
    prime_ports();
    bound_start = stall_bound;
    tready_mode = 1;
    base = symbol_of(99, 7, 0, 11);
    resync(base);
    symbol = base;
    for (int i = 0; i < 5; i++) begin
      symbol = symbol_next(symbol, mu);
      for (int p = 0; p < PORTS; p++) begin
        if (i != 3 || p != 3) begin
          queue_symbol(p, symbol, 0, num_rb - 1, 9, i == 3 ? PATTERN_RANDOM : PATTERN_PILOT, i, -1, 1);
        end
      end

      // a sweep held by vd_tready while port 3 sends two symbols ahead
      if (i == 1) begin
        strobe_after(i, symbol, 0);
        tready_mode = 2;
        queue_symbol(3, symbol_advance(symbol, 2, mu), 0, num_rb - 1, 9, PATTERN_PILOT, -1, -1, 1);
        wait_ports_idle();
        wait_core(num_rb + 60);
        tready_mode = 1;
      end else begin
        strobe_after(i, symbol, 0);
      end
      wait_sweeps();
    end
    tready_mode = 0;
    wait_core(40);
    count_top(TOP_STALL_CYCLES, 1, stall_bound - bound_start);
    check_counters("end", COUNT_FRAMES, 8'h03);
    stall_count_wrap();
  endtask

  // the stall counter runs in every cycle of a held sweep, and a one-cycle vd_tready pulse takes one cycle off.
  // Requests a whole phase period of cfg_clk and core_clk apart are snapshot exactly that many cycles apart, which
  // places the last read in the cycle in which the lower half wraps.
  task automatic stall_count_wrap();
    longint phase_ps;
    longint core_ps;
    longint phase_cycles;
    longint periods;
    longint deficit;
    longint pulses;
    int calibration;
    realtime first_request;
    logic [31:0] first;
    logic [31:0] value;
    step = "stall counter past 16 bits";
    core_ps = longint'(core_period * 1000.0);
    phase_ps = core_ps;
    while (phase_ps % longint'(CFG_PERIOD * 1000.0) != 0) begin
      phase_ps += core_ps;
    end
    phase_cycles = phase_ps / core_ps;
    configure(MAX_RB, 0, 2);
    resync(symbol_of(77, 3, 0, 4));
    reg_read_word(TOP_STALL_CYCLES, value);
    periods = (65536 + STALL_MARGIN - longint'(value) - 100) / phase_cycles;
    if (periods < 3 || periods > 20) begin
      fail($sformatf("core_clk and cfg_clk share a phase every %0d core cycles, too seldom for the test",
                     phase_cycles));
      return;
    end
    // the idle rx clocks stop for the 65,536 cycles, which saves most of the simulation time
    tready_mode = 3;
    rx_clocks_stopped = 1;
    strobe(window[0]);
    wait_core(int'(65536 + STALL_MARGIN - periods * phase_cycles - longint'(value)));
    @(negedge cfg_clk);
    first_request = $realtime;
    reg_access(0, TOP_STALL_CYCLES, 0, first, 1);
    deficit = longint'(first) + periods * phase_cycles - 65536;

    // pulses before and after a check of their effect
    calibration = STALL_MARGIN / 2;
    repeat (calibration) begin
      tready_pulse = 1;
      wait_core(8);
    end
    request_in_phase(first_request + phase_ps / 1000.0);
    reg_access(0, TOP_STALL_CYCLES, 0, value, 1);
    expect_equal(longint'(first) + phase_cycles - value, calibration, "stall cycles taken off by vd_tready pulses");
    pulses = deficit - calibration;
    expect_range(pulses, 1, 3 * STALL_MARGIN, "vd_tready pulses needed to reach the wrap");
    repeat (pulses) begin
      tready_pulse = 1;
      wait_core(8);
    end
    request_in_phase(first_request + 2 * phase_ps / 1000.0);
    reg_access(0, TOP_STALL_CYCLES, 0, value, 1);
    expect_equal(value, longint'(first) + 2 * phase_cycles - deficit, "TOP_STALL_CYCLES after the pulses");
    request_in_phase(first_request + periods * phase_ps / 1000.0);
    reg_access(0, TOP_STALL_CYCLES, 0, value, 1);
    expect_equal(value, 65536, "TOP_STALL_CYCLES read in the cycle in which its lower half wraps");
    request_in_phase(first_request + (periods + 1) * phase_ps / 1000.0);
    reg_access(0, TOP_STALL_CYCLES, 0, value, 1);
    expect_equal(value, 65536 + phase_cycles, "TOP_STALL_CYCLES one phase period after the wrap");
    rx_clocks_stopped = 0;
    tready_mode = 0;
    wait_sweeps();
  endtask

  // the time goes through a variable, because Verilator rounds $realtime to whole units inside an expression
  task automatic request_in_phase(realtime request);
    realtime now;
    #(request - $realtime - CFG_PERIOD / 4.0);
    @(negedge cfg_clk);
    now = $realtime;
    expect_equal(longint'(now * 1000.0), longint'(request * 1000.0), "time of a request in phase, in ps");
  endtask

  task automatic expect_port_defaults(int port, bit full);
    reg_expect(port_address(port, PORT_CONTROL), CONTROL_RESET, $sformatf("port %0d PORT_CONTROL", port));
    reg_expect(port_address(port, PORT_CARRIER), CONFIG_RESET, $sformatf("port %0d PORT_CARRIER", port));
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (full || h == 2 * port || h == 2 * port + 1) begin
        reg_expect(port_address(port, PORT_HYP + 12'(h)), 0, $sformatf("port %0d PORT_HYP%0d", port, h));
      end
    end
    for (int c = 0; c < PORT_COUNTERS; c++) begin
      if (full || PORT_FRAMES + 12'(c) == PORT_PEAK) begin
        reg_expect(port_address(port, PORT_FRAMES + 12'(c)), 0,
                   $sformatf("port %0d %s", port, port_name(PORT_FRAMES + 12'(c))));
      end
    end
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$];
    logic [11:0] address;
    logic [31:0] value;
    int last;

    // reset values: every register of ports 0 and 7, the configuration of the others
    step = "reset values";
    reg_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID");
    reg_expect(TOP_CONFIG, CONFIG_RESET, "TOP_CONFIG");
    reg_expect(TOP_STATUS, 0, "TOP_STATUS");
    for (int a = 3; a < TOP_REGISTERS; a++) begin
      reg_expect(12'(a), 0, top_name(a));
    end
    for (int p = 0; p < PORTS; p++) begin
      expect_port_defaults(p, p == 0 || p == PORTS - 1);
    end

    // unmapped addresses read 0 and ignore writes
    step = "unmapped addresses";
    unmapped = '{12'h009, 12'h0ff, 12'h900, 12'hfff};
    for (int p = 0; p < PORTS; p += 3) begin
      unmapped.push_back(port_address(p, 12'h002));
      unmapped.push_back(port_address(p, PORT_HYP + 12'(HYPOTHESES)));
      unmapped.push_back(port_address(p, 12'h04a));
      unmapped.push_back(port_address(p, 12'h0ff));
    end
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 0, "unmapped address");
      reg_write_word(unmapped[i], 32'hffffffff);
      reg_expect(unmapped[i], 0, "unmapped address after a write");
    end

    // read-only registers ignore writes
    step = "read-only registers";
    for (int a = 0; a < TOP_REGISTERS; a++) begin
      if (a != 1) begin
        reg_write_word(12'(a), 32'hffffffff);
      end
    end
    reg_write_word(port_address(4, PORT_FRAMES), 32'hffffffff);
    reg_write_word(port_address(4, PORT_SECTIONS), 32'hffffffff);
    reg_expect(TOP_ID, TOP_ID_VALUE, "TOP_ID after a write");
    reg_expect(TOP_STATUS, 0, "TOP_STATUS after a write");
    reg_expect(TOP_STROBES, 0, "TOP_STROBES after a write");
    reg_expect(TOP_STALL_CYCLES, 0, "TOP_STALL_CYCLES after a write");
    reg_expect(port_address(4, PORT_FRAMES), 0, "port 4 PORT_FRAMES after a write");
    reg_expect(port_address(4, PORT_SECTIONS), 0, "port 4 PORT_SECTIONS after a write");
    expect_port_defaults(0, 1);

    // read-write registers, every one written before any is read back, then the inverse on two ports
    for (int pass = 0; pass < 2; pass++) begin
      step = $sformatf("read-write pass %0d", pass);
      last = pass == 0 ? 1 + 4 * PORTS : 1 + 4 * 2;
      for (int a = 0; a < last; a++) begin
        address = rw_address(a);
        reg_write_word(address, rw_value(address, rw_pattern(a, pass)));
      end
      for (int a = 0; a < last; a++) begin
        address = rw_address(a);
        reg_expect(address, rw_value(address, rw_pattern(a, pass)), "read-write register");
      end
    end

    // back-to-back requests on one address
    step = "back-to-back requests";
    for (int p = 0; p < PORTS; p += 5) begin
      reg_write_word(port_address(p, PORT_CONTROL), 32'h0001a5a5);
      reg_write_word(port_address(p, PORT_CONTROL), 32'h00005a5a);
      reg_expect(port_address(p, PORT_CONTROL), 32'h00005a5a, "PORT_CONTROL after two writes in a row");
      reg_write_word(port_address(p, PORT_HYP), 32'h80000001);
      reg_expect(port_address(p, PORT_HYP), 32'h80000001, "PORT_HYP0 read right after its write");
      reg_expect(port_address(p, PORT_CONTROL), 32'h00005a5a, "PORT_CONTROL between other requests");
    end

    // defaults back, then traffic for the counters and the peak
    step = "restoring defaults";
    for (int a = 0; a < 1 + 4 * PORTS; a++) begin
      address = rw_address(a);
      reg_write_word(address, address[7:0] == PORT_CONTROL[7:0] ? CONTROL_RESET
                            : address[7:0] == PORT_CARRIER[7:0] ? CONFIG_RESET : 32'h0);
    end
    reg_write_word(port_address(5, PORT_HYP), 0);
    prime_ports();
    for (int p = 0; p < PORTS; p++) begin
      send(p, uplane_frame(p, symbol_of(1, 1, 0, 1), 0, 4, 9, PATTERN_RANDOM), -1, -1);
    end
    wait_ports_idle();
    wait_core(300);
    for (int p = 0; p < PORTS; p += 7) begin
      reg_read_word(port_address(p, PORT_PEAK), value);
      expect_range(value, 1, 63, $sformatf("port %0d PORT_PEAK after one frame", p));
      reg_write_word(port_address(p, PORT_PEAK), $urandom);
      reg_expect(port_address(p, PORT_PEAK), 0, $sformatf("port %0d PORT_PEAK after its write", p));
    end
    check_counters("end", COUNT_FRAMES | COUNT_SKIPPED | COUNT_REC_DROPPED | COUNT_SECTIONS, 8'h81);
  endtask

  function automatic logic [31:0] rw_pattern(int index, int pass);
    logic [31:0] pattern;
    pattern = 32'(index + 1) * 32'h9e3779b1;
    return pass == 0 ? pattern : ~pattern;
  endfunction

  // TOP_CONFIG, then per port PORT_CONTROL, PORT_CARRIER and two hypotheses, so that every hypothesis index is met
  function automatic logic [11:0] rw_address(int index);
    int port;
    int slot;
    if (index == 0) begin
      return TOP_CONFIG;
    end
    port = (index - 1) / 4;
    slot = (index - 1) % 4;
    if (slot < 2) begin
      return port_address(port, 12'(slot));
    end
    return port_address(port, PORT_HYP + 12'((2 * port + slot - 2) % HYPOTHESES));
  endfunction

  function automatic logic [31:0] rw_value(logic [11:0] address, logic [31:0] pattern);
    if (address == TOP_CONFIG || address[7:0] == PORT_CARRIER[7:0]) begin
      return 32'((pattern[14:12] % 5) << 12) | 32'(1 + pattern[8:0] % MAX_RB);
    end
    if (address[7:0] == PORT_CONTROL[7:0]) begin
      return pattern & 32'h0001ffff;
    end
    return pattern & 32'hfe00ffff;
  endfunction

  // carriers of 11, 106 and 273 blocks, whole-carrier sections, overlaps and multi-symbol sections
  task automatic test_carriers();
    int widths [3];
    int numerologies [3];
    logic [23:0] base;
    logic [23:0] symbol;
    uplane_section sections [$];
    cplane_section descriptors [$];
    cplane_section descriptor;
    fh_frame frames [$];
    int index;
    widths = '{11, 106, 273};
    numerologies = '{0, 0, 1};
    index = 0;
    for (int c = 0; c < 3; c++) begin
      configure(widths[c], numerologies[c], 3);
      if (c == 0) begin
        prime_ports();
      end
      base = symbol_of(20 + c, 5, 0, 6);
      resync(base);
      symbol = symbol_next(base, mu);

      // port 0: the whole carrier in each plane; in the U-plane numPrbu = 0 from RB 3, whose num_rb PRBs reach past
      // the carrier, then RBs 0 to 2, whose section header follows the last of those PRBs
      sections.delete();
      frames.delete();
      sections.push_back(make_section(0, symbol, 3, 0, 9, 1, PATTERN_PILOT, 3));
      sections.push_back(make_section(0, symbol, 0, 3, 9, 1, PATTERN_PILOT, 3));
      send(0, cplane_frame(0, symbol, 0, 0, 12'hfff, 1), index, -1);
      pack_uplane(0, symbol, sections, port_rtcid[0], frames);
      foreach (frames[i]) begin
        send(0, frames[i], index, -1);
      end

      // port 1: one-block sections everywhere, overlapping allocations
      descriptors.delete();
      frames.delete();
      descriptor = new(1, 0, num_rb / 2, 12'h0f0, 1);
      descriptors.push_back(descriptor);
      descriptor = new(2, num_rb / 4, num_rb / 2, 12'h00f, 1);
      descriptors.push_back(descriptor);
      descriptor = new(3, num_rb - 3, 3, 12'h800, 1);
      descriptors.push_back(descriptor);
      pack_cplane(symbol, descriptors, port_rtcid[1], frames);
      foreach (frames[i]) begin
        send(1, frames[i], index, -1);
      end
      queue_symbol(1, symbol, 0, num_rb - 1, 9, PATTERN_PILOT, index, -1, 0);

      // port 2: five-block sections on the lower half, allocation on a middle band
      sections.delete();
      frames.delete();
      for (int rb = 0; rb + 5 <= num_rb / 2; rb += 5) begin
        sections.push_back(make_section(2, symbol, rb, 5, 8, 1, PATTERN_PILOT, -1));
      end
      pack_uplane(2, symbol, sections, port_rtcid[2], frames);
      send(2, cplane_frame(2, symbol, num_rb / 4, num_rb / 2, 12'h555, 1), index, -1);
      foreach (frames[i]) begin
        send(2, frames[i], index, -1);
      end

      // port 3: a section of two symbols
      send(3, cplane_frame(3, symbol, 2, 5, 12'hfff, 2), index, -1);
      send(3, uplane_frame(3, symbol, 0, 4, 9, PATTERN_PILOT), index, -1);

      // port 4: allocation only, running past the carrier
      send(4, cplane_frame(4, symbol, num_rb - 3, 10, 12'h0a0, 1), index, -1);

      // port 5: data only, at the top of the carrier
      send(5, uplane_frame(5, symbol, num_rb - 4, num_rb - 1, 9, PATTERN_PILOT), index, -1);

      // port 6: uncompressed blocks
      sections.delete();
      frames.delete();
      sections.push_back(make_section(6, symbol, num_rb - 3, 3, 0, 0, PATTERN_PILOT, 0));
      pack_uplane(6, symbol, sections, port_rtcid[6], frames);
      send(6, cplane_frame(6, symbol, num_rb - 3, 3, 12'hfff, 1), index, -1);
      send(6, frames[0], index, -1);

      // port 7: one section that runs past RB 1023
      sections.delete();
      frames.delete();
      sections.push_back(make_section(7, symbol, 1000 + 10 * c, 30 + 10 * c, 9, 1, PATTERN_RANDOM, -1));
      pack_uplane(7, symbol, sections, port_rtcid[7], frames);
      send(7, frames[0], index, -1);

      strobe_after(index, symbol, 0);
      wait_sweeps();
      index++;

      // second symbol: only the two-symbol section of port 3
      symbol = symbol_next(symbol, mu);
      send(3, uplane_frame(3, symbol, 6, 6, 9, PATTERN_PILOT), index, -1);
      strobe_after(index, symbol, 0);
      wait_sweeps();
      index++;
    end
    strobe_in_expansion();
    carrier_narrowed();
    check_counters("end", COUNT_FRAMES | COUNT_SECTIONS, 8'hc7);
  endtask

  // allocations in s and records in s + 1 at 273 RBs, swept at 30 RBs and at 273 again
  task automatic carrier_narrowed();
    logic [23:0] base;
    step = "num_rb lowered and raised";
    base = window[0];
    for (int p = 0; p < PORTS; p++) begin
      send(p, cplane_frame(p, base, 200, 50, 12'hfff, 1), 20, -1);
      send(p, uplane_frame(p, window[1], 250 + p, 251 + p, 9, PATTERN_PILOT), 20, -1);
    end
    wait_strobe_time(20, 0);
    write_carrier(30, mu, 1);
    strobe(base);
    wait_sweeps();
    write_carrier(MAX_RB, mu, 1);
    for (int i = 1; i <= 3; i++) begin
      strobe_spaced(symbol_advance(base, i, mu));
    end
    wait_sweeps();

    step = "strobe in the clearing pass of a num_rb change";
    write_carrier(106, mu, 1, 1);
  endtask

  // strobes that come while the expander writes a section of their symbol. The blocks written before the strobe
  // stay allocated and the rest are not, while port 1 keeps its own allocation of every fourth block. The two
  // strobes are two cycles apart, so that the last blocks read before one of them lie in every map bank.
  task automatic strobe_in_expansion();
    logic [23:0] symbol;
    cplane_section descriptors [$];
    cplane_section descriptor;
    fh_frame frames [$];
    int wait_cycles;
    step = "strobe in an expansion";
    resync(symbol_of(30, 2, 0, 0));
    for (int attempt = 0; attempt < 2; attempt++) begin
      symbol = window[0];
      descriptors.delete();
      frames.delete();
      wait_cycles = STROBE_PIPELINE;
      for (int rb = EXPANSION_CUT_FIRST + 2; rb < EXPANSION_CUT_LAST; rb += 4) begin
        descriptor = new(rb, rb, 1, 12'h0f0, 1);
        descriptors.push_back(descriptor);
        wait_cycles += expansion_cycles(descriptor);
      end
      pack_cplane(symbol, descriptors, port_rtcid[1], frames);
      send(1, frames[0], -1, -1);
      wait_ports_idle();
      wait_core(wait_cycles);

      send(0, cplane_frame(0, symbol, 0, 0, 12'hfff, 1), -1, -1);
      wait_ports_idle();
      wait_core(EXPANSION_CUT_DELAY + 2 * attempt);
      strobe(symbol);
      foreach (sweeps[i]) begin
        if (sweeps[i].symbol == symbol) begin
          allow_unallocated(sweeps[i], 0);
        end
      end
      top_low[TOP_DESC_TAKEN]--;
      top_high[TOP_DESC_DROPPED]++;
      wait_sweeps();
    end

    // a resynchronization to an older symbol leaves the section ahead of the window, and it is dropped
    symbol = window[0];
    send(0, cplane_frame(0, symbol, 0, 0, 12'hfff, 1), -1, -1);
    wait_ports_idle();
    wait_core(EXPANSION_CUT_DELAY);
    strobe(symbol_of(29, 0, 0, 0));
    count_top(TOP_DESC_TAKEN, -1, -1);
    count_top(TOP_DESC_DROPPED, 1, 1);
    wait_sweeps();
    wait_window();
  endtask

  // through a handle, because Verilator cannot write an array element of a queue entry in place
  function automatic void allow_unallocated(sweep_expect sweep, int port);
    for (int rb = 0; rb < num_rb; rb++) begin
      sweep.alternative[port][rb] = 16'h0000;
    end
  endfunction

  // mantissa widths, exponents and saturation
  task automatic test_widths();
    logic [23:0] base;
    logic [23:0] symbol;
    uplane_section sections [$];
    fh_frame frames [$];
    int combination;
    int width;
    int method;
    configure(16, 0, 3);
    prime_ports();
    base = symbol_of(7, 1, 0, 2);
    resync(base);
    symbol = base;
    for (int s = 0; s < 3; s++) begin
      symbol = symbol_next(symbol, mu);
      for (int p = 0; p < PORTS; p++) begin
        sections.delete();
        frames.delete();
        for (int rb = 0; rb < num_rb; rb++) begin
          combination = s * PORTS * 16 + p * 16 + rb;
          width = combination % 17;
          method = width == 16 ? 0 : 1;
          sections.push_back(make_section(p, symbol, rb, 1, width == 16 ? 0 : width == 0 ? 0 : width, method,
                                          combination % 5 == 4 ? PATTERN_EXTREME : PATTERN_PILOT,
                                          (combination / 17) % 16));
        end
        pack_uplane(p, symbol, sections, port_rtcid[p], frames);
        send(p, cplane_frame(p, symbol, 0, 0, 12'hfff, 1), s, -1);
        foreach (frames[i]) begin
          send(p, frames[i], s, -1);
        end
      end
      strobe_after(s, symbol, 0);
      wait_sweeps();
    end

    // narrow sections whose widths alternate, while the parser runs several sections ahead
    symbol = symbol_next(symbol, mu);
    for (int p = 0; p < PORTS; p++) begin
      send(p, cplane_frame(p, symbol, 0, 0, 12'hfff, 1), 3, -1);
      send(p, narrow_frame(p, symbol, 1, 3), 3, -1);
      send(p, narrow_frame(p, symbol, 3, 1), 3, -1);
    end
    strobe_after(3, symbol, 0);
    wait_sweeps();
    check_counters("end", COUNT_SECTIONS | COUNT_ERRORED, 8'hff);
  endtask

  // symbols across 13 to 0 and the frame wrap, early and late sections, held strobes
  task automatic test_window();
    logic [23:0] base;
    logic [23:0] symbol;
    logic [23:0] s [13];
    uplane_section sections [$];
    fh_frame frames [$];
    longint bound_start;
    configure(24, 1, 2);
    prime_ports();
    base = symbol_of(255, 9, 1, 10);
    bound_start = stall_bound;
    resync(base);
    for (int i = 0; i < 13; i++) begin
      s[i] = symbol_advance(base, i, mu);
    end

    // port 2 a symbol ahead
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, s[1], 0, 23, 9, PATTERN_PILOT, 1, -1, 1);
    end
    queue_symbol(2, s[2], 0, 11, 9, PATTERN_PILOT, 1, -1, 1);
    strobe_after(1, s[1], 0);
    wait_sweeps();

    // pending s + 3 descriptors, then a stalled sweep with early and late sections
    for (int p = 0; p < PORTS; p++) begin
      if (p == 2) begin
        queue_symbol(p, s[2], 12, 23, 9, PATTERN_PILOT, 2, -1, 1);
      end else begin
        queue_symbol(p, s[2], 0, 23, 9, PATTERN_PILOT, 2, -1, 1);
      end
    end
    send(4, cplane_frame(4, s[5], 0, 8, 12'h3c3, 1), 2, -1);
    tready_mode = 2;
    strobe_after(2, s[2], 0);
    sections.delete();
    frames.delete();
    for (int rb = 20; rb >= 16; rb--) begin
      sections.push_back(make_section(5, s[5], rb, 1, 9, 1, PATTERN_PILOT, -1));
    end
    pack_uplane(5, s[5], sections, port_rtcid[5], frames);
    frames[0].idle_before = 0;
    send(5, frames[0], -1, -1);
    queue_symbol(6, s[4], 0, 23, 9, PATTERN_PILOT, -1, -1, 1);
    send(7, uplane_frame(7, s[2], 5, 5, 9, PATTERN_PILOT), -1, -1);
    wait_ports_idle();
    wait_core(200);
    tready_mode = 0;
    wait_sweeps();

    // s3, s4 (port 6 already in), s5 with the pending allocation of port 4
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, s[3], 0, 23, 9, PATTERN_PILOT, 3, -1, 1);
    end
    strobe_after(3, s[3], 0);
    wait_sweeps();
    for (int p = 0; p < PORTS; p++) begin
      if (p != 6) begin
        queue_symbol(p, s[4], 0, 23, 9, PATTERN_PILOT, 4, -1, 1);
      end
    end
    strobe_after(4, s[4], 0);
    wait_sweeps();
    queue_symbol(4, s[5], 0, 3, 9, PATTERN_PILOT, 5, -1, 0);
    strobe_after(5, s[5], 0);
    wait_sweeps();

    // a skipped symbol resynchronizes
    wait_core(num_rb + 40);
    resync(s[7]);

    // s8, then s9 with a held strobe for s10 and an ignored one for s11
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, s[8], 0, 23, 9, PATTERN_PILOT, 8, -1, 1);
    end
    strobe_after(8, s[8], 0);
    wait_sweeps();
    for (int p = 0; p < PORTS; p++) begin
      queue_symbol(p, s[9], 0, 11, 9, PATTERN_PILOT, 9, -1, 1);
      queue_symbol(p, s[10], 12, 23, 9, PATTERN_PILOT, 9, -1, 1);
    end
    strobe_after(9, s[9], 0);
    wait_core(3);
    strobe(s[10]);
    wait_core(3);
    strobe(s[11]);
    wait_sweeps();
    count_top(TOP_STALL_CYCLES, 0, stall_bound - bound_start);
    check_counters("after the held strobes", COUNT_FRAMES | COUNT_REC_DROPPED, 8'hf0);

    // sections carried across window moves: 14 symbols from the oldest, and 4 from one behind the window
    step = "written-back sections";
    wait_core(num_rb + 40);
    strobe(s[11]);
    wait_sweeps();
    send(2, cplane_frame(2, s[11], 20, 0, 12'h00f, 4), 10, -1);
    send(3, cplane_frame(3, s[12], 0, 3, 12'h801, 1), 10, -1);
    wait_ports_idle();
    wait_core(STROBE_PIPELINE);
    send(1, cplane_frame(1, s[12], 2, 6, 12'h0f0, 14), 10, -1);
    symbol = s[12];
    strobe_after(10, symbol, 0);
    for (int i = 0; i < 13; i++) begin
      wait_sweeps();
      symbol = symbol_next(symbol, mu);
      wait_core(num_rb + 40);
      strobe(symbol);
    end
    wait_sweeps();
    check_counters("after the written-back sections", 0, 8'h00);

    // a resynchronization leaves a written-back section behind the window
    symbol = symbol_next(symbol, mu);
    send(1, cplane_frame(1, symbol, 0, 2, 12'hfff, 9), 11, -1);
    strobe_after(11, symbol, 0);
    wait_sweeps();
    wait_core(num_rb + 40);
    resync(symbol_advance(symbol, 100, mu));
    wait_core(100);
    check_counters("after the resynchronization past a written-back section", COUNT_FRAMES | COUNT_DESC_DROPPED,
                   8'h0e);
    sections_ahead_of_window();
    strobes_after_resync();
  endtask

  // A section for s + 3, alone or written back after s to s + 2, waits for its symbol while a later one for s is
  // expanded. The two are sent 400 cycles apart, so that the waiting one is in the descriptor store first.
  task automatic sections_ahead_of_window();
    logic [23:0] base;
    step = "sections ahead of the window";
    base = window[0];
    send(0, cplane_frame(0, symbol_advance(base, 3, mu), 4, 4, 12'hfff, 1), 12, -1);
    wait_ports_idle();
    wait_core(400);
    send(1, cplane_frame(1, base, 16, 4, 12'hfff, 1), 12, -1);
    strobe_after(12, base, 0);
    for (int i = 1; i <= 3; i++) begin
      strobe_spaced(symbol_advance(base, i, mu));
    end
    wait_sweeps();

    base = window[0];
    send(0, cplane_frame(0, base, 0, 4, 12'hfff, 5), 13, -1);
    wait_ports_idle();
    wait_core(400);
    send(1, cplane_frame(1, base, 10, 4, 12'hfff, 1), 13, -1);
    strobe_after(13, base, 0);
    for (int i = 1; i <= 4; i++) begin
      strobe_spaced(symbol_advance(base, i, mu));
    end
    wait_sweeps();
    check_counters("after the sections ahead of the window", COUNT_FRAMES | COUNT_DESC_DROPPED, 8'h03);
  endtask

  // strobes num_rb + 40 apart from a resynchronization on, then a record of s + 3 whose first beat comes at the
  // earliest time that the strobe contract allows
  task automatic strobes_after_resync();
    logic [23:0] base;
    step = "strobes after a resynchronization";
    base = symbol_of(10, 4, 1, 2);
    strobe_spaced(base);
    for (int i = 1; i <= 3; i++) begin
      strobe_spaced(symbol_advance(base, i, mu));
    end
    wait_sweeps();
    check_counters("after strobes num_rb + 40 apart", 0, 8'h00);

    step = "record of s + 3 after a resynchronization";
    base = symbol_advance(base, 10, mu);
    strobe_spaced(base);
    while (core_cycle < last_strobe_cycle + num_rb + 40) begin
      @(posedge core_clk);
    end
    send(0, uplane_frame(0, symbol_advance(base, 3, mu), 5, 5, 9, PATTERN_PILOT), 14, -1);
    for (int i = 1; i <= 3; i++) begin
      strobe_after(14, symbol_advance(base, i, mu), 0);
    end
    wait_sweeps();
    check_counters("after a record of s + 3", COUNT_FRAMES | COUNT_REC_DROPPED | COUNT_SECTIONS, 8'h01);
  endtask

  // MAC errors, the full rule and an rx reset inside a frame
  task automatic test_errors();
    logic [23:0] base;
    logic [23:0] s1;
    logic [23:0] s2;
    logic [23:0] s3;
    logic [23:0] s4;
    uplane_section sections [$];
    cplane_section descriptors [$];
    cplane_section descriptor;
    fh_frame frames [$];
    fh_frame frame;
    logic [31:0] value;
    configure(11, 0, HYPOTHESES);
    prime_ports();
    base = symbol_of(40, 1, 0, 3);
    resync(base);
    s1 = symbol_next(base, mu);
    s2 = symbol_next(s1, mu);

    queue_symbol(0, s1, 0, 10, 9, PATTERN_PILOT, 0, -1, 1);
    queue_symbol(7, s1, 0, 10, 9, PATTERN_PILOT, 0, -1, 1);

    // port 1: U-plane with a MAC error on its last beat
    send(1, cplane_frame(1, s1, 0, 0, 12'hfff, 1), 0, -1);
    frame = uplane_frame(1, s1, 0, 10, 9, PATTERN_PILOT);
    frame.tuser = 1;
    send(1, frame, 0, -1);

    // port 2: C-plane with a MAC error, so its data is unexpected
    frame = cplane_frame(2, s1, 0, 0, 12'hfff, 1);
    frame.tuser = 1;
    send(2, frame, 0, -1);
    send(2, uplane_frame(2, s1, 0, 10, 9, PATTERN_PILOT), 0, -1);

    // port 3: one-bit sections at line rate fill the buffer
    send(3, cplane_frame(3, s1, 0, 0, 12'hfff, 1), 0, -1);
    send(3, overflow_frame(3, s1), 0, -1);

    // port 5: a section with ef set ends its C-plane frame as errored
    descriptors.delete();
    descriptor = new(1, 0, 4, 12'hfff, 1);
    descriptors.push_back(descriptor);
    descriptor = new(2, 4, 4, 12'hfff, 1);
    descriptor.extension = 1;
    descriptors.push_back(descriptor);
    frames.delete();
    pack_cplane(s1, descriptors, port_rtcid[5], frames);
    send(5, frames[0], 0, -1);
    send(5, uplane_frame(5, s1, 0, 7, 9, PATTERN_PILOT), 0, -1);

    // port 6: an errored C-plane frame between two good ones
    send(6, cplane_frame(6, s1, 0, 3, 12'hfff, 1), 0, -1);
    frame = cplane_frame(6, s1, 3, 4, 12'hfff, 1);
    frame.tuser = 1;
    send(6, frame, 0, -1);
    send(6, cplane_frame(6, s1, 8, 3, 12'h00f, 1), 0, -1);
    send(6, uplane_frame(6, s1, 0, 10, 9, PATTERN_PILOT), 0, -1);

    // port 4: rx reset inside a frame
    rx_reset_in_frame(4, s1, 0, 0);

    strobe_after(0, s1, 1500);
    wait_sweeps();

    // MAC errors next to section boundaries on every port
    step = "errors at section boundaries";
    for (int p = 0; p < PORTS; p++) begin
      send(p, cplane_frame(p, s2, 0, 0, 12'hfff, 1), 1, -1);
      send(p, narrow_frame(p, s2, 2, 2), 1, -1);
      frame = uplane_frame(p, s2, 0, 10, 9, PATTERN_RANDOM);
      frame.tuser = 1;
      send(p, frame, 1, -1);
      send(p, uplane_frame(p, symbol_next(s2, mu), 10, 10, 9, PATTERN_PILOT), 1, -1);
      send(p, header_before_error(p, s2), 1, -1);
      send(p, element_into_error(p, s2), 1, -1);
    end
    strobe_after(1, s2, 0);
    wait_sweeps();

    // frames cut short, one byte before their message ends or inside a section header, and unsupported sections
    step = "malformed frames";
    s3 = symbol_next(s2, mu);
    for (int p = 0; p < PORTS; p++) begin
      send(p, cut_cplane(p, s3), 2, -1);
      send(p, uplane_frame(p, s3, 0, 2, 9, PATTERN_RANDOM), 2, -1);
      send(p, cut_uplane(p, s3), 2, -1);
      send(p, malformed_uplane(p, s3, 0), 2, -1);
      send(p, malformed_uplane(p, s3, 1), 2, -1);
      send(p, malformed_uplane(p, s3, 2), 2, -1);
      frame = cplane_frame(p, s3, 8, 2, 12'hfff, 1);
      frame.section_type = 3;
      frame.build();
      send(p, frame, 2, -1);
    end
    strobe_after(2, s3, 0);
    wait_sweeps();

    // every port recovers in the next symbol
    run_symbol(symbol_next(s3, mu), 3, 0, 10, 9, PATTERN_PILOT);
    check_counters("end", COUNT_FRAMES | COUNT_ERRORED | COUNT_DROPPED | COUNT_DESC_CANCELLED | COUNT_SECTIONS |
                   COUNT_RESET_DROPPED, 8'hff);

    // the full rule on every port, then a clear while each buffer drains
    step = "full rule and peak clear on every port";
    s4 = symbol_advance(s3, 2, mu);
    for (int p = 0; p < PORTS; p++) begin
      reg_write_word(port_address(p, PORT_PEAK), 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      send(p, overflow_frame(p, s4), 4, -1);
    end
    wait_ports_idle();

    // each buffer that met the full rule reads exactly 63
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, PORT_PEAK), value);
      $display("port %0d buffer peak after the full rule: %0d words", p, value);
      expect_range(value, 63, 63, $sformatf("port %0d PORT_PEAK after the full rule", p));
    end

    for (int p = 0; p < PORTS; p++) begin
      reg_write_word(port_address(p, PORT_PEAK), $urandom);
    end
    strobe_after(4, s4, 0);
    wait_sweeps();

    // nothing is written after the cut and the parser keeps reading, so each clear found fewer than 63 words
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, PORT_PEAK), value);
      expect_range(value, 0, 62, $sformatf("port %0d PORT_PEAK after a clear in the drain", p));
      reg_write_word(port_address(p, PORT_PEAK), 0);
      reg_expect(port_address(p, PORT_PEAK), 0, $sformatf("port %0d PORT_PEAK after a clear when idle", p));
    end
    check_counters("full rule", COUNT_DROPPED, 8'hff, 0);
    records_before_error();
  endtask

  // RB 5 complete ahead of a cut (the first two window symbols, and ports 0 to 2 of the third) or of the errored
  // beat (ports 3 to 7 of the third), in the same eight payload bytes as elements that are lost. Then, on every port,
  // RB 10 complete in the last beat of a frame cut inside RB 11 (first and third symbols), and RB 10 cut short by 1 to
  // 7 bytes inside its last eight payload bytes, which gets no record (second symbol)
  task automatic records_before_error();
    logic [23:0] symbols [3];
    step = "records ahead of a cut or an errored beat";
    for (int i = 0; i < 3; i++) begin
      symbols[i] = window[i];
    end
    for (int p = 0; p < PORTS; p++) begin
      send(p, rb_before_cut(p, symbols[0], p + 1, 1 + p % 3), 5, -1);
      send(p, rb_before_cut(p, symbols[1], p + 9, 1 + (p + 1) % 3), 5, -1);
    end
    for (int p = 0; p < 3; p++) begin
      send(p, rb_before_cut(p, symbols[2], 0, p + 1), 5, -1);
    end
    send(3, rb_before_error(3, symbols[2], 9, 1), 5, -1);
    send(4, rb_before_error(4, symbols[2], 3, 1), 5, -1);
    send(5, rb_before_error(5, symbols[2], 14, 1), 5, -1);
    send(6, rb_before_error(6, symbols[2], 8, 2), 5, -1);
    send(7, rb_before_error(7, symbols[2], 16, 2), 5, -1);
    // with every buffer empty, the frames below reach the parser no faster than their beats, so the last beat of a
    // cut frame comes after the parser has waited for it
    wait_ports_idle();
    step = "records ahead of a cut or an errored beat";
    for (int p = 0; p < PORTS; p++) begin
      send(p, rb_end_in_last_beat(p, symbols[0], p), 5, -1);
      send(p, rb_cut_inside(p, symbols[1], CUT_WIDTHS[p], CUT_MISSING[p]), 5, -1);
      send(p, rb_end_in_last_beat(p, symbols[2], p + 3), 5, -1);
    end
    strobe_after(5, symbols[0], 0);
    strobe_spaced(symbols[1]);
    strobe_spaced(symbols[2]);
    wait_sweeps();
    check_counters("after the records ahead of an error", COUNT_SECTIONS, 8'hff, 0);
  endtask

  // RB 0, RBs 1 to 4 uncompressed and RBs 5 to 7 of 9 bits, behind one PRB on RB 8 when lead_width is not 0, cut
  // after the given bytes of RB 6
  function automatic fh_frame rb_before_cut(int port, logic [23:0] symbol, int lead_width, int kept);
    uplane_section sections [$];
    fh_frame frames [$];
    int rb_end;
    if (lead_width > 0) begin
      sections.push_back(make_section(port, symbol, 8, 1, lead_width % 16, 1, PATTERN_PILOT, -1));
    end
    sections.push_back(make_section(port, symbol, 0, 1, 0, 0, PATTERN_PILOT, -1));
    sections.push_back(make_section(port, symbol, 1, 4, 0, 0, PATTERN_PILOT, -1));
    sections.push_back(make_section(port, symbol, 5, 3, 9, 1, PATTERN_PILOT, -1));
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    rb_end = frames[0].byte_length() - 2 * sections[sections.size() - 1].prb_bytes();
    frames[0].cut_bytes = frames[0].byte_length() - rb_end - kept;
    frames[0].build();
    return frames[0];
  endfunction

  // widths and missing bytes of the cuts inside RB 10, by port, each keeping the cut and the end of RB 10 in the same
  // eight payload bytes
  localparam int CUT_WIDTHS [PORTS] = '{9, 5, 13, 2, 14, 6, 10, 3};
  localparam int CUT_MISSING [PORTS] = '{7, 1, 4, 5, 3, 2, 5, 3};

  // widths tried in turn for RB 10 ending in the last beat of a cut frame
  localparam int END_WIDTHS [10] = '{9, 16, 5, 13, 2, 14, 6, 10, 3, 12};

  // RBs 9 to 11 of the first width in the list from place first on for which the frame can be cut 1 to 7 bytes into
  // RB 11 with the end of RB 10 in the frame's last beat and in the same eight payload bytes as the cut, and not in
  // the section's first eight: RB 10 gets its record from the bytes that the last beat brings, RB 11 none
  function automatic fh_frame rb_end_in_last_beat(int port, logic [23:0] symbol, int first);
    uplane_section sections [$];
    fh_frame frames [$];
    int payload_start;
    int rb_end;
    for (int i = 0; i < 10; i++) begin
      sections.delete();
      frames.delete();
      sections.push_back(make_section(port, symbol, 9, 3, END_WIDTHS[(first + i) % 10], 1, PATTERN_PILOT, -1));
      pack_uplane(port, symbol, sections, port_rtcid[port], frames);
      payload_start = frames[0].byte_length() - sections[0].byte_length() + 6;
      rb_end = 2 * sections[0].prb_bytes() - 1;
      for (int kept = 1; kept < 8; kept++) begin
        if (rb_end / 8 >= 1 && (rb_end + kept) / 8 == rb_end / 8 && (payload_start + rb_end) % 8 + kept < 8) begin
          frames[0].cut_bytes = sections[0].prb_bytes() - kept;
          frames[0].build();
          return frames[0];
        end
      end
    end
    fail($sformatf("port %0d: no width puts the end of RB 10 in the last beat of a cut frame", port));
    return frames[0];
  endfunction

  // RBs 9 to 11 of the given width, cut so that RB 10 lacks its last bytes, which lie in the same eight payload bytes
  // as the last byte kept and not in the section's first eight: RB 9 gets its record, RB 10 none
  function automatic fh_frame rb_cut_inside(int port, logic [23:0] symbol, int width, int missing);
    uplane_section sections [$];
    fh_frame frames [$];
    int rb_end;
    sections.push_back(make_section(port, symbol, 9, 3, width, 1, PATTERN_PILOT, -1));
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    rb_end = 2 * sections[0].prb_bytes() - 1;
    expect_equal((rb_end - missing) / 8, rb_end / 8, "payload chunk of the cut inside RB 10 and of its end");
    expect_range((rb_end - missing) / 8, 1, 255, "payload chunk of the cut inside RB 10");
    frames[0].cut_bytes = sections[0].prb_bytes() + missing;
    frames[0].build();
    return frames[0];
  endfunction

  // RB 0 of 9 bits, RB 1 of lead_width bits, then RBs 5 and 6 of one or two bits with the MAC error, where RB 5
  // ends in the beat before the errored one
  function automatic fh_frame rb_before_error(int port, logic [23:0] symbol, int lead_width, int width);
    uplane_section sections [$];
    fh_frame frames [$];
    int rb_end;
    sections.push_back(make_section(port, symbol, 0, 1, 9, 1, PATTERN_PILOT, -1));
    sections.push_back(make_section(port, symbol, 1, 1, lead_width % 16, 1, PATTERN_PILOT, -1));
    sections.push_back(make_section(port, symbol, 5, 2, width, 1, PATTERN_PILOT, -1));
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    frames[0].tuser = 1;
    rb_end = frames[0].byte_length() - sections[2].prb_bytes();
    expect_equal((rb_end - 1) / 8, frames[0].beats() - 2, "beat of the last byte of RB 5 before the errored beat");
    return frames[0];
  endfunction

  // one-block sections of two alternating widths, which the decompressor takes slower than they arrive
  function automatic fh_frame narrow_frame(int port, logic [23:0] symbol, int first_width, int second_width);
    uplane_section sections [$];
    fh_frame frames [$];
    for (int rb = 0; rb < num_rb; rb++) begin
      sections.push_back(make_section(port, symbol, rb, 1, rb % 2 == 0 ? first_width : second_width, 1,
                                      PATTERN_RANDOM, -1));
    end
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    return frames[0];
  endfunction

  // one 11-bit block on block 10, whose last element starts in the beat before the errored one
  function automatic fh_frame element_into_error(int port, logic [23:0] symbol);
    uplane_section sections [$];
    fh_frame frames [$];
    sections.push_back(make_section(port, symbol, 10, 1, 11, 1, PATTERN_PILOT, -1));
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    frames[0].tuser = 1;
    expect_equal(frames[0].bytes.size(), UPLANE_HEADER_BYTES + 6 + 34, "bytes of the frame with its last element cut");
    return frames[0];
  endfunction

  // one-bit sections at line rate, more than the buffer takes
  function automatic fh_frame overflow_frame(int port, logic [23:0] symbol);
    uplane_section per_rb [$];
    uplane_section sections [$];
    fh_frame frames [$];
    for (int rb = 0; rb < num_rb; rb++) begin
      per_rb.push_back(make_section(port, symbol, rb, 1, 1, 1, PATTERN_PILOT, 5));
    end
    for (int i = 0; i < 147; i++) begin
      sections.push_back(per_rb[i % num_rb]);
    end
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    frames[0].overflow = 1;
    return frames[0];
  endfunction

  // the last section header ends with the beat before the errored one, so that section has no element
  function automatic fh_frame header_before_error(int port, logic [23:0] symbol);
    uplane_section sections [$];
    fh_frame frames [$];
    sections.push_back(make_section(port, symbol, 4, 1, 9, 1, PATTERN_RANDOM, -1));
    sections.push_back(make_section(port, symbol, 5, 1, 9, 1, PATTERN_RANDOM, -1));
    sections.push_back(make_section(port, symbol, 6, 1, 7, 1, PATTERN_RANDOM, -1));
    sections.push_back(make_section(port, symbol, 7, 1, 1, 1, PATTERN_RANDOM, -1));
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    frames[0].tuser = 1;
    expect_equal(8 * (frames[0].beats() - 1), frames[0].byte_length() - sections[3].byte_length() + 6,
                 "end of the last section header");
    return frames[0];
  endfunction

  // four sections behind a VLAN tag, 65 of 66 bytes
  function automatic fh_frame cut_cplane(int port, logic [23:0] symbol);
    cplane_section descriptors [$];
    cplane_section descriptor;
    fh_frame frames [$];
    for (int k = 0; k < 4; k++) begin
      descriptor = new(k, 2 * k, 1, 12'hfff, 1);
      descriptors.push_back(descriptor);
    end
    pack_cplane(symbol, descriptors, port_rtcid[port], frames);
    frames[0].vlan = 1;
    frames[0].cut_bytes = 1;
    frames[0].build();
    expect_equal(frames[0].bytes.size() % 8, 1, "bytes in the last beat of the C-plane frame cut short");
    return frames[0];
  endfunction

  // one 11-bit block, whose payload starts on a beat boundary, 65 of 66 bytes. The frame before it has only
  // full beats, and the parser takes every beat of this one as it comes.
  function automatic fh_frame cut_uplane(int port, logic [23:0] symbol);
    uplane_section sections [$];
    fh_frame frames [$];
    sections.push_back(make_section(port, symbol, 9, 1, 11, 1, PATTERN_PILOT, -1));
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    frames[0].cut_bytes = 1;
    frames[0].build();
    expect_equal(frames[0].bytes.size() % 8, 1, "bytes in the last beat of the U-plane frame cut short");
    return frames[0];
  endfunction

  // a good section on blocks 0 and 1, then one with symInc set (kind 0), one with udCompMeth 2 (kind 1), or the
  // frame ends inside the next section header (kind 2)
  function automatic fh_frame malformed_uplane(int port, logic [23:0] symbol, int kind);
    uplane_section sections [$];
    fh_frame frames [$];
    sections.push_back(make_section(port, symbol, 0, 2, 9, 1, PATTERN_RANDOM, -1));
    sections.push_back(make_section(port, symbol, 10, 1, 9, kind == 1 ? 2 : 1, PATTERN_RANDOM, -1));
    sections[1].sym_inc = kind == 0;
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
    if (kind == 2) begin
      frames[0].cut_bytes = sections[1].byte_length() - 3;
    end else begin
      frames[0].bad_section = 1;
    end
    frames[0].build();
    return frames[0];
  endfunction

  // back-to-back C-plane frames of eight-byte sections on every port
  task automatic burst(logic [23:0] symbol, int frames_per_port, int sections, int frames_known,
                       logic [23:0] later, int index);
    cplane_section descriptors [$];
    cplane_section descriptor;
    fh_frame frames [$];
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 0; f < frames_per_port; f++) begin
        descriptors.delete();
        frames.delete();
        for (int k = 0; k < sections; k++) begin
          descriptor = new(k, (sections * f + k + 7 * p) % num_rb, 1, 12'hfff, 1);
          descriptors.push_back(descriptor);
        end
        pack_cplane(f < frames_known ? symbol : later, descriptors, port_rtcid[p], frames);
        frames[0].uncertain = f >= frames_known;
        send(p, frames[0], f < frames_known ? index : -1, -1);
      end
    end
  endtask

  task automatic test_cplane_burst();
    logic [23:0] base;
    logic [23:0] s [6];
    logic [31:0] value;
    longint taken_before;
    longint dropped;
    int peak;
    configure(MAX_RB, 1, 0);
    prime_ports();
    base = symbol_of(128, 0, 0, 0);
    resync(base);
    for (int i = 0; i < 6; i++) begin
      s[i] = symbol_advance(base, i, mu);
    end

    // the longest burst of 16-section frames carried in full, then one frame of 32 sections on empty FIFOs
    step = "bursts carried in full";
    burst(s[1], BURST_FRAMES_IN_FULL, BURST_SECTIONS, BURST_FRAMES_IN_FULL, s[1], 0);
    wait_ports_idle();
    strobe_after(0, s[1], 0);
    wait_sweeps();
    burst(s[2], 1, WIDE_FRAME_SECTIONS, 1, s[2], 1);
    strobe_after(1, s[2], 0);
    wait_sweeps();
    check_counters("after the bursts carried in full", COUNT_DESC_DROPPED | COUNT_DROPPED, 8'hff);

    // a longer burst: its first frames are kept as before, the rest may be dropped
    step = "longer burst";
    reg_read_word(TOP_DESC_TAKEN, value);
    taken_before = value;
    burst(s[3], BURST_FRAMES_LONGER, BURST_SECTIONS, BURST_FRAMES_IN_FULL, s[4], 2);
    wait_ports_idle();
    wait_core(STROBE_PIPELINE + PORTS * BURST_FRAMES_LONGER * BURST_SECTIONS *
              (SECTION_EVALUATION + 1 + NARROW_SECTION_CYCLES));
    dropped = 0;
    peak = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read_word(port_address(p, PORT_DESC_DROPPED), value);
      value = value - 32'(port_low[p][PORT_DESC_DROPPED - PORT_FRAMES]);
      expect_range(value, 1, (BURST_FRAMES_LONGER - BURST_FRAMES_IN_FULL) * BURST_SECTIONS,
                   $sformatf("port %0d PORT_DESC_DROPPED after the longer burst", p));
      dropped += value;
      reg_read_word(port_address(p, PORT_PEAK), value);
      if (int'(value) > peak) begin
        peak = int'(value);
      end
      expect_range(value, 1, PEAK_LIMIT, $sformatf("port %0d PORT_PEAK in the bursts", p));
    end
    $display("largest buffer peak in the bursts: %0d words", peak);
    reg_read_word(TOP_DESC_TAKEN, value);
    expect_equal(value - taken_before + dropped, PORTS * BURST_FRAMES_LONGER * BURST_SECTIONS,
                 "descriptors taken and dropped in the longer burst");
    strobe_after(2, s[3], 0);
    wait_sweeps();

    // the window moves past the symbol whose allocation is not known
    wait_core(num_rb + 40);
    resync(s[5]);
    check_counters("end", COUNT_DROPPED | COUNT_FRAMES, 8'hff);
  endtask

  // pilots of one configured hypothesis among others
  task automatic test_pilots();
    logic [23:0] base;
    logic [23:0] symbol;
    hypothesis_t h;
    hypothesis_t set [$];
    hypothesis_t replacement [PORTS];
    int changed [PORTS];
    fh_frame frames [$];
    configure(24, 1, 0);
    for (int p = 0; p < PORTS; p++) begin
      set.delete();
      h = '0;
      h.enable = 1;
      h.family = 0;
      h.offset = 0;
      h.nid = 0;
      set.push_back(h);
      h.offset = 1;
      h.scrambling = 1;
      set.push_back(h);
      h.family = 1;
      h.offset = 0;
      h.nid = 16'hffff;
      h.scrambling = 0;
      set.push_back(h);
      h.offset = 2;
      h.nid = 16'(1 + p);
      h.scrambling = 1;
      set.push_back(h);
      h.offset = 4;
      h.nid = 16'hc3ef;
      set.push_back(h);
      h.family = 2;
      h.offset = 0;
      h.nid = 0;
      h.scrambling = 0;
      set.push_back(h);
      h.offset = 3;
      h.nid = 16'(503 - p);
      set.push_back(h);
      h.offset = 5;
      h.nid = 16'hffff;
      h.scrambling = 1;
      set.push_back(h);
      h.family = 0;
      h.offset = 0;
      h.nid = 16'(17 + 13 * p);
      set.push_back(h);
      h.enable = 0;
      h.nid = 16'(18 + 13 * p);
      set.push_back(h);
      for (int i = 0; i < set.size() && i < HYPOTHESES; i++) begin
        set_hypothesis(p, i, set[i]);
      end
    end
    prime_ports();
    base = symbol_of(3, 7, 1, 2);
    resync(base);
    symbol = base;
    for (int n = 0; n < 2; n++) begin
      symbol = symbol_next(symbol, mu);
      for (int p = 0; p < PORTS; p++) begin
        pilot_message(p, symbol, n, frames);
        send(p, cplane_frame(p, symbol, 0, 0, 12'hfff, 1), n, -1);
        foreach (frames[i]) begin
          send(p, frames[i], n, -1);
        end
      end
      strobe_after(n, symbol, 0);
      wait_sweeps();
    end

    // a hypothesis written while a U-plane message is received takes effect at the next message
    step = "hypothesis written during a message";
    symbol = symbol_next(symbol, mu);
    for (int p = 0; p < PORTS; p++) begin
      changed[p] = (num_rb - 1 + 5 * p + 6) % HYPOTHESES;
      h = port_hyps[p][changed[p]];
      h.family = 2'((h.family + 1) % 3);
      h.offset = h.family == 0 ? 3'(p % 2) : h.family == 1 ? 3'(2 * (p % 3)) : 3'((p + 1) % 6);
      h.scrambling = ~h.scrambling;
      h.nid = 16'(611 + 29 * p);
      replacement[p] = h;
      pilot_message(p, symbol, 2, frames);
      send(p, cplane_frame(p, symbol, 0, 0, 12'hfff, 1), 2, -1);
      foreach (frames[i]) begin
        send(p, frames[i], 2, -1);
      end
      while (port_current[p] != frames[0] || port_beat[p] < 16) begin
        @(posedge core_clk);
      end
      reg_write_word(port_address(p, PORT_HYP + 12'(changed[p])), hypothesis_word(replacement[p]));
      if (port_current[p] != frames[0]) begin
        fail($sformatf("port %0d: the U-plane message ended before its hypothesis write", p));
      end
    end
    wait_ports_idle();
    for (int p = 0; p < PORTS; p++) begin
      port_hyps[p][changed[p]] = replacement[p];
    end
    strobe_after(2, symbol, 0);
    wait_sweeps();

    step = "message after the hypothesis write";
    symbol = symbol_next(symbol, mu);
    for (int p = 0; p < PORTS; p++) begin
      pilot_message(p, symbol, 3, frames);
      send(p, cplane_frame(p, symbol, 0, 0, 12'hfff, 1), 3, -1);
      foreach (frames[i]) begin
        send(p, frames[i], 3, -1);
      end
    end
    strobe_after(3, symbol, 0);
    wait_sweeps();
    check_counters("end", COUNT_FRAMES | COUNT_SECTIONS, 8'h81);
  endtask

  // one section per block, each of clean pilots of a hypothesis that wins alone in it
  function automatic void pilot_message(int port, logic [23:0] symbol, int n, ref fh_frame frames [$]);
    uplane_section sections [$];
    uplane_section section;
    record_t record;
    int re_i [12];
    int re_q [12];
    int target;
    bit found;
    frames.delete();
    for (int rb = 0; rb < num_rb; rb++) begin
      found = 0;
      for (int k = 0; k < HYPOTHESES && !found; k++) begin
        target = (rb + 5 * port + 3 * n + k) % HYPOTHESES;
        if (!port_hyps[port][target].enable) begin
          continue;
        end
        section = new(section_counter % 4096, rb, 1, 1, n == 0 ? 9 : 12, 1);
        section_counter++;
        fill_prb(section, rb, symbol, PATTERN_CLEAN, port_hyps[port][target], 2);
        uplane_values(section, 0, re_i, re_q);
        record = record_of(port_hyps[port], symbol, mu, num_rb, rb, re_i, re_q);
        found = record.best == target && record.metric > record.second;
      end
      if (!found) begin
        fail($sformatf("no configured hypothesis of port %0d wins alone in block %0d", port, rb));
      end
      sections.push_back(section);
    end
    pack_uplane(port, symbol, sections, port_rtcid[port], frames);
  endfunction

  // two eAxC streams on one port, and kinds that are skipped
  task automatic test_streams();
    logic [23:0] base;
    logic [23:0] symbol;
    fh_frame frame;
    int other;
    configure(24, 0, 2, 1);
    prime_ports();
    base = symbol_of(61, 3, 0, 8);
    resync(base);
    symbol = symbol_next(base, mu);
    other = port_rtcid[0] ^ 16'h0001;

    // port 0: the measured stream and another, interleaved
    send(0, cplane_frame(0, symbol, 0, 10, 12'hfff, 1), 0, -1);
    frame = cplane_frame(0, symbol, 10, 11, 12'hfff, 1);
    frame.rtcid = other;
    frame.build();
    send(0, frame, 0, -1);
    for (int k = 0; k < 4; k++) begin
      send(0, uplane_frame(0, symbol, 3 * k, 3 * k + 1, 9, PATTERN_PILOT), 0, -1);
      frame = uplane_frame(0, symbol, 5 + 4 * k, 8 + 4 * k, 9, PATTERN_PILOT);
      frame.rtcid = other;
      frame.build();
      send(0, frame, 0, -1);
    end

    // port 1: frames of unsupported kinds
    queue_symbol(1, symbol, 0, 11, 9, PATTERN_PILOT, 0, -1, 1);
    for (int k = 0; k < 4; k++) begin
      frame = uplane_frame(1, symbol, 12 + k, 14 + k, 9, PATTERN_PILOT);
      case (k)
        0: frame.ethertype = 16'h0800;
        1: frame.revision = 2;
        2: frame.message_type = 5;
        default: frame.concatenated = 1;
      endcase
      frame.build();
      send(1, frame, 0, -1);
    end

    // port 2: VLAN-tagged frames of the measured stream
    frame = cplane_frame(2, symbol, 0, 0, 12'hfff, 1);
    frame.vlan = 1;
    frame.build();
    send(2, frame, 0, -1);
    frame = uplane_frame(2, symbol, 0, 23, 9, PATTERN_PILOT);
    frame.vlan = 1;
    frame.build();
    send(2, frame, 0, -1);

    // port 3: only another stream
    frame = cplane_frame(3, symbol, 0, 0, 12'hfff, 1);
    frame.rtcid = port_rtcid[3] + 1;
    frame.build();
    send(3, frame, 0, -1);
    frame = uplane_frame(3, symbol, 0, 23, 9, PATTERN_PILOT);
    frame.rtcid = port_rtcid[3] + 1;
    frame.build();
    send(3, frame, 0, -1);

    for (int p = 4; p < PORTS; p++) begin
      queue_symbol(p, symbol, 0, 23, 9, PATTERN_PILOT, 0, -1, 1);
    end
    strobe_after(0, symbol, 0);
    wait_sweeps();
    check_counters("end", COUNT_FRAMES | COUNT_SKIPPED | COUNT_SECTIONS, 8'h0f);
  endtask

  for (genvar g = 0; g < PORTS; g++) begin : port_processes
    initial begin
      wait (setup_done == 1'b1);
      fork
        run_clock_rx(g);
      join_none
      port_driver(g);
    end
  end

  initial begin
    errors = 0;
    checks = 0;
    mismatch_reports = 0;
    verdict_reports = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    monitor_armed = 0;
    latency_min = 1 << 30;
    latency_max = -(1 << 30);
    latency_blocks = 0;
    stall_bound = 0;
    sweeps_finished = 0;
    last_strobe_cycle = -1000;
    strobe_sampled_cycle = 0;
    tready_low_cycle = -1;
    core_reset_low_cycles = 0;
    cfg_reset_low_cycles = 0;
    gate_open = 0;
    section_counter = 0;
    garbage = 0;
    tready_mode = 0;
    reg_abort = 0;
    register_port_silent = 0;
    core_in_reset = 0;
    clearing_expected = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.678;
    end
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = test_name == "reset_random" ? 400 : 200;
    end
    void'($urandom(seed));

    // clocks: the rx clocks of the sustained and the random run are a few hundred ppm apart
    core_clk = 0;
    cfg_clk = 0;
    scan_clk = 0;
    rx_clocks_stopped = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_clk[p] = 0;
      rx_phase[p] = 0.1 + 0.29 * p;
      rx_period[p] = RX_PERIOD;
      if (test_name == "workload" || test_name == "reset_random") begin
        rx_period[p] = RX_PERIOD * (1.0 + 1.0e-6 * (p % 2 == 0 ? 50.0 * p : -60.0 * p));
      end
    end

    // functional mode, inputs idle
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    vd_tready = 1;
    win_strobe = 0;
    win_symbol = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    for (int p = 0; p < PORTS; p++) begin
      fh_tdata[p] = 0;
      fh_tkeep[p] = 0;
      fh_tvalid[p] = 0;
      fh_tlast[p] = 0;
      fh_tuser[p] = 0;
      port_current[p] = null;
      port_hold[p] = 1;
      port_abort[p] = 0;
      port_beat[p] = 0;
      drop_next_frame[p] = 1;
      port_hyps[p].delete();
      for (int h = 0; h < HYPOTHESES; h++) begin
        port_hyps[p].push_back('0);
      end
    end
    model_core_reset();

    fork
      run_clock_core();
      run_clock_cfg();
      drive_backpressure();
    join_none
    setup_done = 1;
    fork
      begin
        #(watchdog_us * 1000.0);
        errors++;
        $display("CHECK FAILED at %0.3f ns: watchdog, the run did not end (last step: %s, %0d sweeps open)", $realtime,
                 step, sweeps.size());
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    gold_prepare();
    gold_self_check();
    start_up(test_name == "reset_random");
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_random": test_reset_random();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "carriers": test_carriers();
      "widths": test_widths();
      "window": test_window();
      "errors": test_errors();
      "cplane_burst": test_cplane_burst();
      "pilots": test_pilots();
      "streams": test_streams();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
