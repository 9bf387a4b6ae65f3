module fha_corr_tb;
  import fha_pkg::*;

  localparam int NC = 1600;
  localparam int TOP_RB = 1023;
  localparam int SEQUENCE_LENGTH = NC + 12 * (TOP_RB + 2);
  localparam int CHECK_CINITS = 4;
  localparam int MAX_LATENCY = 30;

  typedef struct {
    logic [23:0] symbol;
    logic [9:0]  start;
    logic [8:0]  num;
    logic        new_msg;
  } context_t;

  typedef struct {
    int          section;
    logic [15:0] i;
    logic [15:0] q;
    logic [3:0]  sc;
    logic [9:0]  rb;
    logic        first;
    logic        last;
    logic        abort_after;
    int          gap;
    int          record_id;
  } element_t;

  typedef struct {
    logic [23:0] symbol;
    logic [8:0]  rb;
    logic [63:0] data;
    int          exact;
    int          exact_metric;
    int          id;
  } record_t;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [HYPOTHESES*32-1:0] cfg_hyp;
  logic [8:0]  cfg_num_rb;
  logic [2:0]  cfg_mu;
  logic        ctx_valid;
  logic        ctx_ready;
  logic [23:0] ctx_symbol;
  logic [9:0]  ctx_start;
  logic [8:0]  ctx_num;
  logic        ctx_new_msg;
  logic        re_valid;
  logic        re_ready;
  logic [15:0] re_i;
  logic [15:0] re_q;
  logic [3:0]  re_sc;
  logic [9:0]  re_rb;
  logic        re_first;
  logic        re_last;
  logic        re_abort;
  logic        rec_valid;
  logic [23:0] rec_symbol;
  logic [8:0]  rec_rb;
  logic [63:0] rec_data;

  fha_corr dut (.*);

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // reference Gold sequence, bit-serial as in TS 38.211 section 5.2.1
  bit x1_sequence[SEQUENCE_LENGTH];
  bit check_x2[CHECK_CINITS][SEQUENCE_LENGTH];
  bit hyp_x2[HYPOTHESES][SEQUENCE_LENGTH];
  logic [30:0] check_cinit[CHECK_CINITS];

  function automatic void fill_x1();
    for (int n = 0; n < SEQUENCE_LENGTH; n++) begin
      if (n < 31) begin
        x1_sequence[n] = (n == 0);
      end else begin
        x1_sequence[n] = x1_sequence[n-28] ^ x1_sequence[n-31];
      end
    end
  endfunction

  function automatic void fill_x2(input logic [30:0] cinit, ref bit bits[SEQUENCE_LENGTH]);
    for (int n = 0; n < SEQUENCE_LENGTH; n++) begin
      if (n < 31) begin
        bits[n] = cinit[n];
      end else begin
        bits[n] = bits[n-28] ^ bits[n-29] ^ bits[n-30] ^ bits[n-31];
      end
    end
  endfunction

  // test state
  int errors;
  int records_checked;
  int exact_checked;
  int exact_best;
  int rows_checked;
  int inner_stalls;
  int first_stalls;
  int latency;
  longint cycle;
  int contexts_taken;
  bit driver_busy;
  int records_made;
  int blocks_dropped;
  longint last_ranked;
  bit dropped_ids[int];

  context_t context_queue[$];
  element_t element_queue[$];
  record_t  expected_queue[$];
  longint   end_cycles[$];
  logic [9:0] row_rb_queue[$];
  logic [3:0] row_sc_queue[$];

  // configuration of the message being generated
  logic [31:0] msg_hyp[HYPOTHESES];
  logic [30:0] msg_cinit[HYPOTHESES];
  logic [23:0] msg_symbol;
  int          section_count;

  function automatic logic [30:0] model_cinit(input logic [31:0] word, input logic [23:0] symbol, input int mu);
    longint id;
    longint slot;
    longint sym;
    longint value;
    id = longint'(word[15:0]);
    if (word[30:29] == 2'd2) begin
      slot = 2 * longint'(symbol[15:12]) + longint'(symbol[5:0]) / 7;
      sym = longint'(symbol[5:0]) % 7;
      value = 1024 * (7 * (slot + 1) + sym + 1) * (2 * id + 1) + 2 * id + 1;
    end else begin
      slot = longint'(symbol[15:12]) * (longint'(1) << mu) + longint'(symbol[11:6]);
      sym = longint'(symbol[5:0]);
      value = 131072 * (14 * slot + sym + 1) * (2 * id + 1) + 2 * id + longint'(word[25]);
    end
    return value[30:0];
  endfunction

  function automatic bit model_pilot(input logic [31:0] word, input int sc);
    int offset;
    offset = int'(word[28:26]);
    if (!word[31]) begin
      return 0;
    end
    case (word[30:29])
      2'd0: return (sc % 2) == offset;
      2'd1: return (sc % 6) == offset || (sc % 6) == offset + 1;
      2'd2: return (sc % 6) == offset;
      default: return 0;
    endcase
  endfunction

  // sequence position 2m + Nc of the element for a family
  function automatic int model_position(input int family, input int rb, input int sc, input int num_rb);
    case (family)
      0: return NC + 2 * (6 * rb + sc / 2);
      1: return NC + 2 * (4 * rb + 2 * (sc / 6) + sc % 2);
      default: return NC + 2 * (2 * rb + sc / 6 + 110 - num_rb);
    endcase
  endfunction

  function automatic int family_pilots(input int family);
    return (family == 0) ? 6 : (family == 1) ? 4 : 2;
  endfunction

  function automatic int lg(input longint value);
    int msb;
    if (value <= 0) begin
      return 0;
    end
    msb = 0;
    for (int k = 0; k < 63; k++) begin
      if (value >= (longint'(1) << k)) begin
        msb = k;
      end
    end
    return 16 * msb + int'(((value << 4) >> msb) & 15);
  endfunction

  function automatic int model_metric(input longint corr_re, input longint corr_im, input longint power, input int family);
    longint re_abs;
    longint im_abs;
    longint magnitude;
    int pilots;
    int value;
    if (power == 0) begin
      return 0;
    end
    re_abs = corr_re < 0 ? -corr_re : corr_re;
    im_abs = corr_im < 0 ? -corr_im : corr_im;
    magnitude = (re_abs > im_abs) ? re_abs + im_abs / 2 : im_abs + re_abs / 2;
    pilots = family_pilots(family);
    value = 2 * lg(magnitude) - lg(power) - lg(2 * pilots) + 192;
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  function automatic logic [15:0] model_power_field(input longint total);
    int msb;
    if (total == 0) begin
      return '0;
    end
    msb = 0;
    for (int k = 0; k < 63; k++) begin
      if (total >= (longint'(1) << k)) begin
        msb = k;
      end
    end
    return {6'(msb), 10'(((total << 10) >> msb) & 1023)};
  endfunction

  function automatic logic [31:0] random_hypothesis();
    logic [31:0] word;
    int family;
    int offset;
    family = ($urandom_range(0, 19) == 0) ? 3 : $urandom_range(0, 2);
    case (family)
      0: offset = $urandom_range(0, 1);
      1: offset = 2 * $urandom_range(0, 2);
      2: offset = $urandom_range(0, 5);
      default: offset = $urandom_range(0, 7);
    endcase
    if ($urandom_range(0, 19) == 0) begin
      offset = $urandom_range(0, 7);
    end
    word = '0;
    word[15:0] = (family == 2) ? 16'($urandom_range(0, 503)) : 16'($urandom);
    word[25] = 1'($urandom);
    word[28:26] = 3'(offset);
    word[30:29] = 2'(family);
    word[31] = $urandom_range(0, 4) != 0;
    return word;
  endfunction

  function automatic logic [15:0] random_sample();
    case ($urandom_range(0, 3))
      0: return 16'($urandom);
      1: return 16'($signed($urandom_range(0, 255)) - 128);
      2: return ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7fff;
      default: return 16'($signed($urandom_range(0, 8191)) - 4096);
    endcase
  endfunction

  // a new message: symbol, c_init and sequences of every hypothesis
  function automatic void new_message(input int mu);
    logic [23:0] symbol;
    symbol[23:16] = 8'($urandom);
    symbol[15:12] = 4'($urandom_range(0, 9));
    symbol[11:6] = 6'($urandom_range(0, (1 << mu) - 1));
    symbol[5:0] = 6'($urandom_range(0, 13));
    msg_symbol = symbol;
    for (int h = 0; h < HYPOTHESES; h++) begin
      msg_hyp[h] = cfg_hyp[h*32 +: 32];
      msg_cinit[h] = model_cinit(msg_hyp[h], symbol, mu);
      fill_x2(msg_cinit[h], hyp_x2[h]);
    end
  endfunction

  // one section with its expected records
  function automatic void new_section(input bit first_of_msg, input int num_rb, input int start, input int blocks,
                                      input int abort_at, input int truncate_at, input int gap_before,
                                      input bit full_scale);
    context_t ctx;
    element_t element;
    int exact;
    int amplitude;
    int index;
    int position;
    int family;
    bit stop;
    longint corr_re[HYPOTHESES];
    longint corr_im[HYPOTHESES];
    longint power[HYPOTHESES];
    longint total;
    int count;
    int metric[HYPOTHESES];
    int best;
    int second;
    bit any_enabled;
    record_t record;
    int re_value;
    int im_value;
    int sign_even;
    int sign_odd;

    ctx.symbol = msg_symbol;
    ctx.start = 10'(start);
    ctx.num = 9'(blocks);
    ctx.new_msg = first_of_msg;
    context_queue.push_back(ctx);

    index = 0;
    stop = 0;
    for (int r = 0; r < blocks && !stop; r++) begin
      // pick a hypothesis whose pilots this block carries exactly
      exact = -1;
      if ($urandom_range(0, 2) == 0 && truncate_at < 0) begin
        for (int tries = 0; tries < 8 && exact < 0; tries++) begin
          int h;
          h = $urandom_range(0, HYPOTHESES - 1);
          if (msg_hyp[h][31] && msg_hyp[h][30:29] != 2'd3) begin
            int pilots;
            pilots = 0;
            for (int sc = 0; sc < 12; sc++) begin
              pilots += int'(model_pilot(msg_hyp[h], sc));
            end
            if (pilots == family_pilots(int'(msg_hyp[h][30:29]))) begin
              exact = h;
            end
          end
        end
      end
      amplitude = full_scale ? 32767 - $urandom_range(0, 1) * 7 : $urandom_range(64, 32767);
      for (int h = 0; h < HYPOTHESES; h++) begin
        corr_re[h] = 0;
        corr_im[h] = 0;
        power[h] = 0;
      end
      total = 0;
      count = 0;
      for (int sc = 0; sc < 12 && !stop; sc++) begin
        element.section = section_count;
        element.sc = 4'(sc);
        element.rb = 10'(start + r);
        element.first = (index == 0);
        element.last = (r == blocks - 1 && (sc == 11 || sc == truncate_at));
        element.abort_after = (index == abort_at);
        element.gap = (index == 0) ? gap_before : (($urandom_range(0, 7) == 0) ? $urandom_range(1, 3) : 0);
        element.record_id = (start + r < num_rb) ? records_made : -1;
        if (exact >= 0 && model_pilot(msg_hyp[exact], sc)) begin
          family = int'(msg_hyp[exact][30:29]);
          position = model_position(family, start + r, sc, num_rb);
          element.i = 16'((x1_sequence[position] ^ hyp_x2[exact][position]) ? -amplitude : amplitude);
          element.q = 16'((x1_sequence[position+1] ^ hyp_x2[exact][position+1]) ? -amplitude : amplitude);
        end else if (full_scale) begin
          element.i = (sc % 2 == 0) ? 16'sd32760 : -16'sd32768;
          element.q = (sc % 3 == 0) ? -16'sd32768 : 16'sd32760;
          if ($urandom_range(0, 1) != 0) begin
            element.i = ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7fff;
            element.q = ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7fff;
          end
        end else if (exact >= 0) begin
          element.i = 16'($signed($urandom_range(0, 63)) - 32);
          element.q = 16'($signed($urandom_range(0, 63)) - 32);
        end else begin
          element.i = random_sample();
          element.q = random_sample();
        end
        element_queue.push_back(element);
        count++;
        index++;
        re_value = int'($signed(element.i));
        im_value = int'($signed(element.q));
        total += longint'(re_value) * re_value + longint'(im_value) * im_value;
        for (int h = 0; h < HYPOTHESES; h++) begin
          if (model_pilot(msg_hyp[h], sc)) begin
            family = int'(msg_hyp[h][30:29]);
            position = model_position(family, start + r, sc, num_rb);
            sign_even = (x1_sequence[position] ^ hyp_x2[h][position]) ? -1 : 1;
            sign_odd = (x1_sequence[position+1] ^ hyp_x2[h][position+1]) ? -1 : 1;
            corr_re[h] += longint'(re_value * sign_even + im_value * sign_odd);
            corr_im[h] += longint'(im_value * sign_even - re_value * sign_odd);
            power[h] += longint'(re_value) * re_value + longint'(im_value) * im_value;
          end
        end
        // an abort discards the block in progress and ends the section
        if (element.abort_after) begin
          stop = 1;
          if (sc != 11) begin
            count = 0;
          end
        end
        if (element.last) begin
          stop = 1;
        end
      end
      if (count > 0 && start + r < num_rb) begin
        any_enabled = 0;
        best = 0;
        for (int h = 0; h < HYPOTHESES; h++) begin
          metric[h] = msg_hyp[h][31] ? model_metric(corr_re[h], corr_im[h], power[h], int'(msg_hyp[h][30:29])) : 0;
          if (msg_hyp[h][31] && (!any_enabled || metric[h] > metric[best])) begin
            best = h;
            any_enabled = 1;
          end
        end
        second = 0;
        for (int h = 0; h < HYPOTHESES; h++) begin
          if (h != best && metric[h] > second) begin
            second = metric[h];
          end
        end
        record.symbol = msg_symbol;
        record.rb = 9'(start + r);
        record.data = {1'b1, 1'b0, msg_symbol[7:0], 4'(count), 5'(best), 8'(metric[best]), 8'(second),
                       model_power_field(total), 13'd0};
        record.exact = exact;
        record.exact_metric = (exact >= 0) ? metric[exact] : 0;
        record.id = records_made;
        records_made++;
        expected_queue.push_back(record);
      end
    end
    section_count++;
  endfunction

  // drivers and monitors work on the falling edge, so every handshake is decided by
  // values that are stable for the next rising edge
  initial begin
    ctx_valid = 1'b0;
    ctx_symbol = '0;
    ctx_start = '0;
    ctx_num = '0;
    ctx_new_msg = 1'b0;
    contexts_taken = 0;
    @(negedge clk);
    forever begin
      if (context_queue.size() == 0 || !rst_n) begin
        ctx_valid = 1'b0;
        @(negedge clk);
      end else begin
        ctx_valid = 1'b1;
        ctx_symbol = context_queue[0].symbol;
        ctx_start = context_queue[0].start;
        ctx_num = context_queue[0].num;
        ctx_new_msg = context_queue[0].new_msg;
        void'(context_queue.pop_front());
        while (!ctx_ready) begin
          @(negedge clk);
        end
        // count the context only after the edge that takes it, so that no abort
        // meant for it can reach the design in that same cycle
        @(negedge clk);
        contexts_taken++;
      end
    end
  end

  // element driver
  initial begin
    element_t element;
    re_valid = 1'b0;
    re_abort = 1'b0;
    re_i = '0;
    re_q = '0;
    re_sc = '0;
    re_rb = '0;
    re_first = 1'b0;
    re_last = 1'b0;
    driver_busy = 1'b0;
    @(negedge clk);
    forever begin
      if (element_queue.size() == 0 || !rst_n) begin
        re_valid = 1'b0;
        @(negedge clk);
      end else begin
        element = element_queue.pop_front();
        driver_busy = 1'b1;
        if (element.gap > 0) begin
          re_valid = 1'b0;
          repeat (element.gap) @(negedge clk);
        end
        while (contexts_taken <= element.section) begin
          re_valid = 1'b0;
          @(negedge clk);
        end
        re_valid = 1'b1;
        re_i = element.i;
        re_q = element.q;
        re_sc = element.sc;
        re_rb = element.rb;
        re_first = element.first;
        re_last = element.last;
        while (!re_ready) begin
          if (element.first) begin
            first_stalls++;
          end else begin
            inner_stalls++;
          end
          @(negedge clk);
        end
        row_rb_queue.push_back(element.rb);
        row_sc_queue.push_back(element.sc);
        // the design ranks a block only 12 cycles or more after the last ranked one
        if (element.sc == 4'd11 || element.last) begin
          if (last_ranked >= 0 && cycle - last_ranked < 12) begin
            if (element.record_id >= 0) begin
              dropped_ids[element.record_id] = 1;
            end
            blocks_dropped++;
          end else begin
            last_ranked = cycle;
            if (element.record_id >= 0) begin
              end_cycles.push_back(cycle);
            end
          end
        end
        @(negedge clk);
        if (element.abort_after) begin
          re_valid = 1'b0;
          re_abort = 1'b1;
          @(negedge clk);
          re_abort = 1'b0;
        end
        driver_busy = 1'b0;
      end
    end
  end

  // dropped sections abort before their first element
  task automatic drop_section(input bit first_of_msg);
    context_t ctx;
    ctx.symbol = msg_symbol;
    ctx.start = 10'($urandom_range(0, 300));
    ctx.num = 9'd1;
    ctx.new_msg = first_of_msg;
    context_queue.push_back(ctx);
    while (element_queue.size() > 0 || contexts_taken <= section_count || driver_busy) begin
      @(negedge clk);
    end
    re_abort = 1'b1;
    @(negedge clk);
    re_abort = 1'b0;
    section_count++;
  endtask

  // watchdog on the element stream
  longint last_progress;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n || (re_valid && re_ready) || element_queue.size() == 0) begin
      last_progress <= cycle;
    end else if (cycle - last_progress > 5000) begin
      $fatal(1, "FAIL: element stream stuck, valid %0b ready %0b taken %0d queue %0d pending %0b jump %0b cinit %0b open %0b", re_valid, re_ready, contexts_taken, element_queue.size(),
             dut.pending_full, dut.jump_done, dut.cinit_done, dut.section_open);
    end
  end

  // generator rows against the reference sequence
  always @(negedge clk) begin
    if (rst_n && dut.valid_pipe[0]) begin
      logic [9:0] rb;
      logic [3:0] sc;
      rb = row_rb_queue.pop_front();
      sc = row_sc_queue.pop_front();
      if (sc < 4'd12) begin
        for (int f = 0; f < 3; f++) begin
          int position;
          position = model_position(f, int'(rb), int'(sc), int'(cfg_num_rb));
          for (int c = 0; c < CHECK_CINITS; c++) begin
            bit even_dut;
            bit odd_dut;
            even_dut = (^(dut.u_rowgen.even_row[f] & check_cinit[c])) ^ dut.u_rowgen.even_x1[f];
            odd_dut = (^(dut.u_rowgen.odd_row[f] & check_cinit[c])) ^ dut.u_rowgen.odd_x1[f];
            if (even_dut != (x1_sequence[position] ^ check_x2[c][position]) ||
                odd_dut != (x1_sequence[position+1] ^ check_x2[c][position+1])) begin
              $error("row mismatch: family %0d rb %0d sc %0d c_init %h", f, rb, sc, check_cinit[c]);
              errors++;
            end
            rows_checked++;
          end
        end
      end
    end
  end

  // records against the model
  always @(negedge clk) begin
    if (rst_n && rec_valid) begin
      record_t expected;
      longint ended;
      if (expected_queue.size() == 0) begin
        $error("unexpected record: rb %0d data %h", rec_rb, rec_data);
        errors++;
      end else begin
        expected = expected_queue.pop_front();
        while (dropped_ids.exists(expected.id) && expected_queue.size() > 0) begin
          expected = expected_queue.pop_front();
        end
        ended = end_cycles.pop_front();
        if (latency < 0) begin
          latency = int'(cycle - ended);
        end else if (latency != int'(cycle - ended)) begin
          $error("record latency %0d, earlier %0d", cycle - ended, latency);
          errors++;
        end
        if (rec_symbol != expected.symbol || rec_rb != expected.rb || rec_data != expected.data) begin
          $error("record mismatch: rb %0d symbol %h data %h, expected rb %0d symbol %h data %h",
                 rec_rb, rec_symbol, rec_data, expected.rb, expected.symbol, expected.data);
          errors++;
        end
        if (expected.exact >= 0) begin
          // a hypothesis sharing a few of those elements can tie or win by chance
          if (expected.exact_metric < 180 || rec_data[REC_METRIC_MSB:REC_METRIC_LSB] < 8'(expected.exact_metric)) begin
            $error("exact pilots of hypothesis %0d (metric %0d): best %0d metric %0d", expected.exact,
                   expected.exact_metric, rec_data[REC_BEST_MSB:REC_BEST_LSB], rec_data[REC_METRIC_MSB:REC_METRIC_LSB]);
            errors++;
          end
          exact_checked++;
          exact_best += int'(int'(rec_data[REC_BEST_MSB:REC_BEST_LSB]) == expected.exact);
        end
        records_checked++;
      end
    end
  end

  function automatic int live_records();
    int live;
    live = 0;
    foreach (expected_queue[k]) begin
      live += int'(!dropped_ids.exists(expected_queue[k].id));
    end
    return live;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (element_queue.size() > 0 || context_queue.size() > 0 || ctx_valid || driver_busy || live_records() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        $fatal(1, "FAIL: no progress, %0d elements and %0d records outstanding", element_queue.size(), expected_queue.size());
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic configure(input int num_rb, input int mu);
    cfg_num_rb = 9'(num_rb);
    cfg_mu = 3'(mu);
    for (int h = 0; h < HYPOTHESES; h++) begin
      cfg_hyp[h*32 +: 32] = random_hypothesis();
    end
  endtask

  initial begin
    int messages;
    int num_rb;
    int mu;
    int sections;
    int start;
    int blocks;
    int abort_at;
    int truncate_at;
    int gap;
    int batch;
    int burst;
    int dropped;
    int truncated;
    int full_sections;
    bit full;

    if (!$value$plusargs("messages=%d", messages)) begin
      messages = 400;
    end
    errors = 0;
    records_checked = 0;
    exact_checked = 0;
    exact_best = 0;
    rows_checked = 0;
    inner_stalls = 0;
    first_stalls = 0;
    latency = -1;
    cycle = 0;
    section_count = 0;
    records_made = 0;
    blocks_dropped = 0;
    last_ranked = -1;
    dropped = 0;
    truncated = 0;
    full_sections = 0;

    fill_x1();
    check_cinit[0] = '0;
    for (int c = 1; c < CHECK_CINITS; c++) begin
      check_cinit[c] = 31'($urandom);
    end
    for (int c = 0; c < CHECK_CINITS; c++) begin
      fill_x2(check_cinit[c], check_x2[c]);
    end

    scan_en = 1'b0;
    rst_n = 1'b0;
    configure(273, 1);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    batch = 0;
    for (int m = 0; m < messages; m++) begin
      // carrier and hypotheses change only with traffic stopped
      if (m % 25 == 0) begin
        wait_idle();
        case (batch % 4)
          0: num_rb = 273;
          1: num_rb = 106;
          2: num_rb = 52;
          default: num_rb = $urandom_range(1, 273);
        endcase
        mu = $urandom_range(0, 4);
        configure(num_rb, mu);
        batch++;
      end
      new_message(mu);
      sections = $urandom_range(1, 4);
      burst = $urandom_range(0, 3);
      for (int s = 0; s < sections; s++) begin
        if ($urandom_range(0, 24) == 0) begin
          drop_section(s == 0);
          dropped++;
          continue;
        end
        case ($urandom_range(0, 9))
          0: start = $urandom_range(0, TOP_RB - 4);
          1: start = num_rb - $urandom_range(0, 2);
          default: start = $urandom_range(0, num_rb - 1);
        endcase
        if (start < 0) begin
          start = 0;
        end
        blocks = $urandom_range(1, 4);
        if (start + blocks > TOP_RB + 1) begin
          blocks = TOP_RB + 1 - start;
        end
        abort_at = ($urandom_range(0, 14) == 0) ? $urandom_range(0, 12 * blocks - 2) : -1;
        truncate_at = -1;
        gap = (burst == 0) ? 0 : $urandom_range(0, 2);
        if (abort_at < 0 && $urandom_range(0, 19) == 0) begin
          truncate_at = $urandom_range(0, 10);
          blocks = 1;
          gap = ($urandom_range(0, 1) != 0) ? 16 : 0;
          truncated++;
        end
        full = $urandom_range(0, 7) == 0;
        full_sections += int'(full);
        new_section(s == 0, num_rb, start, blocks, abort_at, truncate_at, gap, full);
        // keep the generator a few sections ahead
        while (element_queue.size() > 200) begin
          @(posedge clk);
        end
      end
    end
    wait_idle();
    repeat (100) @(posedge clk);

    if (live_records() != 0) begin
      $error("%0d records missing", live_records());
      errors++;
    end
    if (records_checked == 0 || exact_checked == 0 || rows_checked == 0 || full_sections == 0 || blocks_dropped == 0) begin
      $error("nothing checked: records %0d exact %0d rows %0d full scale %0d dropped %0d", records_checked,
             exact_checked, rows_checked, full_sections, blocks_dropped);
      errors++;
    end
    if (latency < 0 || latency >= MAX_LATENCY) begin
      $error("record latency %0d", latency);
      errors++;
    end
    if (inner_stalls != 0) begin
      $error("re_ready low inside a section for %0d cycles", inner_stalls);
      errors++;
    end
    $display("sections %0d (dropped %0d, truncated %0d, full scale %0d), records %0d, exact %0d (best %0d), row checks %0d",
             section_count, dropped, truncated, full_sections, records_checked, exact_checked, exact_best, rows_checked);
    $display("blocks ended too close and dropped %0d", blocks_dropped);
    $display("record latency %0d cycles, stalls on first elements %0d, inside sections %0d",
             latency, first_stalls, inner_stalls);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
