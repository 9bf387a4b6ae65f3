module fha_bfp_tb;
  import fha_pkg::*;

  typedef struct {
    logic [23:0] symbol;
    logic [9:0]  start;
    logic [8:0]  num;
    logic [4:0]  width;
    logic        bfp;
    logic        new_msg;
  } context_t;

  typedef struct {
    logic [63:0] data;
    logic [3:0]  count;
    logic        last;
    logic        abort;
  } chunk_t;

  typedef struct {
    logic [15:0] i;
    logic [15:0] q;
    logic [3:0]  sc;
    logic [9:0]  rb;
    logic        first;
    logic        last;
    logic        abort;
  } element_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic        sec_valid;
  logic        sec_ready;
  logic [23:0] sec_symbol;
  logic [9:0]  sec_start;
  logic [8:0]  sec_num;
  logic [4:0]  sec_width;
  logic        sec_bfp;
  logic        sec_new_msg;
  logic        pl_valid;
  logic        pl_ready;
  logic [63:0] pl_data;
  logic [3:0]  pl_count;
  logic        pl_end;
  logic        pl_abort;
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
  logic        ev_section;

  fha_bfp u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sec_valid   (sec_valid),
    .sec_ready   (sec_ready),
    .sec_symbol  (sec_symbol),
    .sec_start   (sec_start),
    .sec_num     (sec_num),
    .sec_width   (sec_width),
    .sec_bfp     (sec_bfp),
    .sec_new_msg (sec_new_msg),
    .pl_valid    (pl_valid),
    .pl_ready    (pl_ready),
    .pl_data     (pl_data),
    .pl_count    (pl_count),
    .pl_end      (pl_end),
    .pl_abort    (pl_abort),
    .ctx_valid   (ctx_valid),
    .ctx_ready   (ctx_ready),
    .ctx_symbol  (ctx_symbol),
    .ctx_start   (ctx_start),
    .ctx_num     (ctx_num),
    .ctx_new_msg (ctx_new_msg),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .re_i        (re_i),
    .re_q        (re_q),
    .re_sc       (re_sc),
    .re_rb       (re_rb),
    .re_first    (re_first),
    .re_last     (re_last),
    .re_abort    (re_abort),
    .ev_section  (ev_section)
  );

  // stimulus and expectations
  context_t context_queue [$];
  chunk_t   chunk_queue [$];
  context_t context_expected [$];
  element_t element_expected [$];
  int       sections_expected = 0;
  int       sections_sent = 0;

  int source_percent = 100;
  int sink_percent = 100;
  int errors = 0;

  function automatic int unsigned field_bits(ref logic [7:0] bytes [$], input int position, input int width);
    int unsigned value = 0;
    for (int b = 0; b < width; b++) begin
      int bit_index = position + b;
      value = (value << 1) | 32'(bytes[bit_index / 8][7 - bit_index % 8]);
    end
    return value;
  endfunction

  function automatic logic [15:0] scale(int unsigned mantissa, int width, int exponent);
    longint value = longint'(mantissa);
    if (mantissa >= (32'd1 << (width - 1))) begin
      value = value - (longint'(1) << width);
    end
    value = value * (longint'(1) << exponent);
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return value[15:0];
  endfunction

  // builds one section; abort_chunk >= 0 ends the payload early with pl_abort on that chunk
  task automatic add_section(input int width, input bit compressed, input int prbs, input int abort_chunk, input bit mostly_large);
    context_t section;
    logic [7:0] bytes [$];
    int prb_bits;
    int length;
    int chunks;
    int complete_bits;
    int good_bytes = 0;

    section.symbol = 24'($urandom);
    section.start = 10'($urandom_range(0, 700));
    section.num = 9'(prbs);
    section.width = 5'(compressed ? width : 16);
    section.bfp = compressed;
    section.new_msg = 1'($urandom);
    prb_bits = compressed ? 8 + 24 * width : 384;
    length = prbs * prb_bits / 8;

    for (int r = 0; r < prbs; r++) begin
      if (compressed) begin
        bytes.push_back(8'($urandom));
      end
      for (int k = 0; k < prb_bits / 8 - (compressed ? 1 : 0); k++) begin
        bytes.push_back(8'($urandom));
      end
    end

    // extreme mantissas so that saturation is exercised
    if (mostly_large && compressed) begin
      for (int r = 0; r < prbs; r++) begin
        bytes[r * prb_bits / 8] = {4'($urandom), 4'($urandom_range(8, 15))};
      end
    end

    context_queue.push_back(section);
    context_expected.push_back(section);

    chunks = (length + 7) / 8;
    for (int c = 0; c < chunks; c++) begin
      chunk_t chunk;
      chunk.data = 64'($urandom) | (64'($urandom) << 32);
      chunk.count = 4'(length - 8 * c > 8 ? 8 : length - 8 * c);
      for (int k = 0; k < chunk.count; k++) begin
        chunk.data[8*k +: 8] = bytes[8 * c + k];
      end
      chunk.last = c == chunks - 1;
      chunk.abort = 1'b0;
      // an aborted chunk keeps a few good bytes, whose whole elements are still decompressed
      if (abort_chunk == c) begin
        chunk.last = 1'b1;
        chunk.abort = 1'b1;
        good_bytes = $urandom_range(0, int'(chunk.count) - 1);
        chunk.count = 4'(good_bytes);
        chunk_queue.push_back(chunk);
        break;
      end
      chunk_queue.push_back(chunk);
    end

    complete_bits = abort_chunk >= 0 ? 64 * abort_chunk + 8 * good_bytes : length * 8;
    for (int r = 0; r < prbs; r++) begin
      int base = r * prb_bits;
      int exponent = compressed ? int'(bytes[base / 8][3:0]) : 0;
      for (int s = 0; s < 12; s++) begin
        element_t element;
        int bits = int'(section.width);
        int position = base + (compressed ? 8 : 0) + s * 2 * bits;
        if (position + 2 * bits > complete_bits) begin
          break;
        end
        element.i = scale(field_bits(bytes, position, bits), bits, exponent);
        element.q = scale(field_bits(bytes, position + bits, bits), bits, exponent);
        element.sc = 4'(s);
        element.rb = section.start + 10'(r);
        element.first = r == 0 && s == 0;
        element.last = r == prbs - 1 && s == 11;
        element.abort = 1'b0;
        element_expected.push_back(element);
      end
    end
    if (abort_chunk >= 0) begin
      element_t marker;
      marker = '{default: '0};
      marker.abort = 1'b1;
      element_expected.push_back(marker);
    end else begin
      sections_expected++;
    end
  endtask

  // parser side drivers
  always @(posedge clk) begin
    if (!rst_n) begin
      sec_valid <= 1'b0;
    end else if (!sec_valid || sec_ready) begin
      if (context_queue.size() > 0 && $urandom_range(0, 99) < source_percent) begin
        automatic context_t section = context_queue.pop_front();
        sec_valid <= 1'b1;
        sec_symbol <= section.symbol;
        sec_start <= section.start;
        sec_num <= section.num;
        sec_width <= section.width;
        sec_bfp <= section.bfp;
        sec_new_msg <= section.new_msg;
        sections_sent++;
      end else begin
        sec_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pl_valid <= 1'b0;
    end else if (!pl_valid || pl_ready) begin
      if (chunk_queue.size() > 0 && $urandom_range(0, 99) < source_percent) begin
        automatic chunk_t chunk = chunk_queue.pop_front();
        pl_valid <= 1'b1;
        pl_data <= chunk.data;
        pl_count <= chunk.count;
        pl_end <= chunk.last;
        pl_abort <= chunk.abort;
      end else begin
        pl_valid <= 1'b0;
      end
    end
  end

  // correlator side
  always @(posedge clk) begin
    ctx_ready <= $urandom_range(0, 99) < sink_percent;
    re_ready <= $urandom_range(0, 99) < sink_percent;
  end

  // checks
  always @(posedge clk) begin
    if (rst_n && $isunknown({sec_ready, pl_ready, ctx_valid, re_valid, re_abort, ev_section})) begin
      $error("control output unknown");
      errors++;
    end
  end

  int contexts_taken = 0;
  int sections_started = 0;
  int sections_counted = 0;
  int elements_seen = 0;
  bit in_section = 1'b0;
  longint first_cycle [$];
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (ctx_valid && ctx_ready) begin
        automatic context_t want = context_expected.pop_front();
        if (ctx_symbol !== want.symbol || ctx_start !== want.start || ctx_num !== want.num || ctx_new_msg !== want.new_msg) begin
          $error("context %0d: got %h %0d %0d %b, want %h %0d %0d %b", contexts_taken, ctx_symbol, ctx_start, ctx_num, ctx_new_msg,
                 want.symbol, want.start, want.num, want.new_msg);
          errors++;
        end
        contexts_taken++;
      end
      if (re_valid && re_abort) begin
        $error("re_abort with re_valid");
        errors++;
      end
      if ((re_valid && re_ready) || re_abort) begin
        automatic element_t want;
        if (element_expected.size() == 0) begin
          $error("unexpected element or abort");
          errors++;
        end else begin
          want = element_expected.pop_front();
          if (re_abort !== want.abort) begin
            $error("element %0d: abort %b, want %b", elements_seen, re_abort, want.abort);
            errors++;
          end else if (!re_abort && (re_i !== want.i || re_q !== want.q || re_sc !== want.sc || re_rb !== want.rb
                                    || re_first !== want.first || re_last !== want.last)) begin
            $error("element %0d: got %h %h sc %0d rb %0d f%b l%b, want %h %h sc %0d rb %0d f%b l%b", elements_seen,
                   re_i, re_q, re_sc, re_rb, re_first, re_last, want.i, want.q, want.sc, want.rb, want.first, want.last);
            errors++;
          end
        end
        if ((re_valid && re_first) || (re_abort && !in_section)) begin
          if (contexts_taken <= sections_started) begin
            $error("element of section %0d before its context", sections_started);
            errors++;
          end
          sections_started++;
          first_cycle.push_back(cycle);
        end
        in_section = re_valid && !re_last;
        elements_seen++;
      end
      if (ev_section) begin
        sections_counted++;
      end
    end
  end

  task automatic wait_drained();
    int idle = 0;
    while (idle < 50) begin
      @(posedge clk);
      if (element_expected.size() == 0 && context_queue.size() == 0 && chunk_queue.size() == 0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  initial begin
    int total;
    sec_valid = 1'b0;
    pl_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // every width, compressed and not
    for (int w = 1; w <= 16; w++) begin
      add_section(w, 1'b1, $urandom_range(1, 3), -1, 1'b0);
      add_section(w, 1'b1, 1, -1, 1'b1);
    end
    add_section(16, 1'b0, 2, -1, 1'b0);
    add_section(16, 1'b0, 1, -1, 1'b0);
    wait_drained();
    $display("widths: %0d elements", elements_seen);

    // random mix with stalls and aborted payloads
    source_percent = 60;
    sink_percent = 70;
    for (int n = 0; n < 400; n++) begin
      automatic int w = $urandom_range(1, 16);
      automatic bit compressed = $urandom_range(0, 5) != 0;
      automatic int prbs = $urandom_range(1, 4);
      automatic int length = prbs * (compressed ? 1 + 3 * w : 48);
      automatic int abort_chunk = $urandom_range(0, 9) == 0 ? $urandom_range(0, (length + 7) / 8 - 1) : -1;
      add_section(w, compressed, prbs, abort_chunk, $urandom_range(0, 3) == 0);
    end
    wait_drained();
    $display("random: %0d elements", elements_seen);

    // many PRBs in one section
    source_percent = 100;
    sink_percent = 100;
    add_section(9, 1'b1, 273, -1, 1'b0);
    add_section(16, 1'b0, 40, -1, 1'b0);
    wait_drained();

    // minimum sections at full input
    first_cycle.delete();
    for (int n = 0; n < 200; n++) begin
      add_section(9, 1'b1, 1, -1, 1'b0);
    end
    wait_drained();
    total = first_cycle.size();
    $display("minimum sections, input always ready: %0.2f cycles per section over %0d sections",
             real'(first_cycle[total - 1] - first_cycle[total - 101]) / 100.0, 100);
    if (first_cycle[total - 1] - first_cycle[total - 101] > 100 * 15) begin
      $error("section overhead above 3 cycles");
      errors++;
    end

    if (context_expected.size() != 0 || sections_counted != sections_expected) begin
      $error("contexts left %0d, ev_section %0d, want %0d", context_expected.size(), sections_counted, sections_expected);
      errors++;
    end
    $display("sections %0d, elements %0d, errors %0d", sections_counted, elements_seen, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "timeout");
  end

endmodule
