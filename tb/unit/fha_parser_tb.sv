module fha_parser_tb;
  import fha_pkg::*;

  typedef struct {
    int   kind;
    logic [63:0] data;
    logic [2:0]  bytes;
    logic last;
    logic error;
    int   value;
  } source_t;

  localparam int BEAT = 0;
  localparam int ABORT = 1;
  localparam int IDLE = 2;
  localparam int ENABLE = 3;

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

  typedef struct {
    int start;
    int num;
    int width;
    int method;
    bit sym_inc;
  } usection_t;

  typedef struct {
    int start;
    int num;
    int mask;
    int symbols;
    bit ef;
  } csection_t;

  localparam int CPLANE_DESC = 0;
  localparam int CPLANE_COMMIT = 1;
  localparam int CPLANE_CANCEL = 2;

  typedef struct {
    int kind;
    logic [63:0] data;
  } cplane_t;

  localparam int END_CLEAN = 0;
  localparam int END_ERROR = 1;
  localparam int END_CUT = 2;
  localparam int END_ABORT = 3;
  localparam int END_SIZE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [15:0] cfg_rtcid;
  logic        cfg_enable;
  logic [8:0]  cfg_num_rb;

  logic        eb_valid;
  logic        eb_ready;
  logic [63:0] eb_data;
  logic [2:0]  eb_bytes;
  logic        eb_last;
  logic        eb_error;
  logic        eb_abort;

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
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_commit;
  logic        desc_cancel;
  logic        err_valid;
  logic [23:0] err_symbol;
  logic        ev_frame;
  logic        ev_errored;
  logic        ev_skipped;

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

  fha_parser u_parser (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_rtcid   (cfg_rtcid),
    .cfg_enable  (cfg_enable),
    .cfg_num_rb  (cfg_num_rb),
    .eb_valid    (eb_valid),
    .eb_ready    (eb_ready),
    .eb_data     (eb_data),
    .eb_bytes    (eb_bytes),
    .eb_last     (eb_last),
    .eb_error    (eb_error),
    .eb_abort    (eb_abort),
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
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_commit (desc_commit),
    .desc_cancel (desc_cancel),
    .err_valid   (err_valid),
    .err_symbol  (err_symbol),
    .ev_frame    (ev_frame),
    .ev_errored  (ev_errored),
    .ev_skipped  (ev_skipped)
  );

  fha_bfp u_bfp (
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

  // expectations
  source_t   source [$];
  context_t  context_expected [$];
  chunk_t    chunk_expected [$];
  element_t  element_expected [$];
  cplane_t   cplane_expected [$];
  logic [23:0] error_expected [$];
  int frames_expected = 0;
  int errored_expected = 0;
  int skipped_expected = 0;
  int sections_expected = 0;

  int errors = 0;
  int sink_percent = 100;
  int source_percent = 100;
  bit line_rate = 1'b0;

  logic [7:0] frame [$];

  // loose phase: aborts at any point, checked for consistency only
  bit loose = 1'b0;
  int abort_beat = -1;
  int frames_sent = 0;

  // frame building
  task automatic put(input int value);
    frame.push_back(8'(value));
  endtask

  task automatic put16(input int value);
    put(value >> 8);
    put(value);
  endtask

  task automatic ethernet(input bit vlan, input int ethertype);
    frame.delete();
    for (int k = 0; k < 12; k++) begin
      put($urandom);
    end
    if (vlan) begin
      put16('h8100);
      put16($urandom);
    end
    put16(ethertype);
  endtask

  task automatic ecpri(input int revision, input bit concatenated, input int message, input int size, input int stream);
    put((revision << 4) | int'(concatenated));
    put(message);
    put16(size);
    put16(stream);
    put16($urandom);
  endtask

  task automatic pad();
    while (frame.size() < 60) begin
      put(0);
    end
  endtask

  // splits the first length bytes into beats
  task automatic send(input int length, input bit error, input bit aborted);
    int beats = (length + 7) / 8;
    for (int b = 0; b < beats; b++) begin
      source_t item;
      frames_sent += int'(b == 0 && !(loose && abort_beat == 0));
      if (loose && b == abort_beat) begin
        item = '{default: '0};
        item.kind = ABORT;
        source.push_back(item);
        return;
      end
      item.kind = BEAT;
      item.data = 64'd0;
      item.bytes = 3'd7;
      for (int k = 0; k < 8 && 8 * b + k < length; k++) begin
        item.data[8*k +: 8] = frame[8 * b + k];
        item.bytes = 3'(k);
      end
      item.last = !aborted && b == beats - 1;
      item.error = item.last && error;
      item.value = 0;
      source.push_back(item);
    end
    if (aborted || (loose && abort_beat == beats)) begin
      source_t item;
      item = '{default: '0};
      item.kind = IDLE;
      item.value = loose ? 0 : 400;
      source.push_back(item);
      item.kind = ABORT;
      source.push_back(item);
    end
  endtask

  task automatic set_enable(input bit value);
    source_t item;
    item = '{default: '0};
    item.kind = ENABLE;
    item.value = int'(value);
    source.push_back(item);
  endtask

  function automatic int unsigned field_bits(input int first, input int position, input int width);
    int unsigned value = 0;
    for (int b = 0; b < width; b++) begin
      int bit_index = position + b;
      value = (value << 1) | 32'(frame[first + bit_index / 8][7 - bit_index % 8]);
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

  task automatic expect_elements(input int first, input int start, input int prbs, input int width, input bit compressed,
                                 input int complete_bits);
    int prb_bits = compressed ? 8 + 24 * width : 384;
    for (int r = 0; r < prbs; r++) begin
      int base = r * prb_bits;
      int exponent = compressed ? int'(frame[first + base / 8][3:0]) : 0;
      for (int s = 0; s < 12; s++) begin
        element_t element;
        int position = base + (compressed ? 8 : 0) + s * 2 * width;
        if (position + 2 * width > complete_bits) begin
          return;
        end
        element.i = scale(field_bits(first, position, width), width, exponent);
        element.q = scale(field_bits(first, position + width, width), width, exponent);
        element.sc = 4'(s);
        element.rb = 10'(start + r);
        element.first = r == 0 && s == 0;
        element.last = r == prbs - 1 && s == 11;
        element.abort = 1'b0;
        element_expected.push_back(element);
      end
    end
  endtask

  function automatic int section_bytes(usection_t section);
    int prbs = section.num == 0 ? int'(cfg_num_rb) : section.num;
    int width = section.width == 0 ? 16 : section.width;
    return prbs * (section.method == 1 ? 1 + 3 * width : 48);
  endfunction

  // U-plane frame; cut is the bytes delivered for END_CUT and END_ABORT
  task automatic uplane(input bit vlan, input logic [23:0] symbol, input usection_t sections [$], input int ending,
                        input int cut);
    int size = 8;
    int first_section;
    int message_end;
    int length;
    int available;
    int last_beat;
    int position;
    bit fault = 1'b0;
    bit first = 1'b1;

    foreach (sections[n]) begin
      size += 6 + section_bytes(sections[n]);
    end
    ethernet(vlan, 'haefe);
    ecpri(1, 1'b0, 0, ending == END_SIZE ? cut - 18 - (vlan ? 4 : 0) : size, int'(cfg_rtcid));
    put('h90);
    put(int'(symbol[23:16]));
    put(int'(symbol[15:8]));
    put(int'(symbol[7:0]));
    first_section = frame.size();
    foreach (sections[n]) begin
      int id = $urandom_range(0, 4095);
      put(id >> 4);
      put(((id & 15) << 4) | (int'(sections[n].sym_inc) << 2) | ((sections[n].start >> 8) & 3));
      put(sections[n].start);
      put(sections[n].num);
      put((sections[n].width << 4) | sections[n].method);
      put(0);
      for (int k = 0; k < section_bytes(sections[n]); k++) begin
        put($urandom);
      end
    end
    message_end = frame.size();
    pad();
    length = frame.size();
    available = (ending == END_CUT || ending == END_ABORT || ending == END_SIZE) && cut < length ? cut : length;
    last_beat = (length - 1) / 8 * 8;

    position = first_section;
    foreach (sections[n]) begin
      int prbs = sections[n].num == 0 ? int'(cfg_num_rb) : sections[n].num;
      int width = sections[n].method == 1 && sections[n].width != 0 ? sections[n].width : 16;
      bit compressed = sections[n].method == 1;
      int bytes = section_bytes(sections[n]);
      int payload;
      bit stopped = 1'b0;
      context_t section;

      // a payload size that ends between two sections leaves the rest as padding
      if (ending == END_SIZE && position == available) begin
        break;
      end
      if (position + 6 > available || sections[n].method > 1 || sections[n].sym_inc || prbs == 0) begin
        fault = 1'b1;
        break;
      end
      section.symbol = symbol;
      section.start = 10'(sections[n].start);
      section.num = 9'(prbs);
      section.width = 5'(width);
      section.bfp = compressed;
      section.new_msg = first;
      context_expected.push_back(section);
      first = 1'b0;
      payload = position + 6;
      for (int c = 0; 8 * c < bytes; c++) begin
        chunk_t chunk;
        int at = payload + 8 * c;
        int count = bytes - 8 * c > 8 ? 8 : bytes - 8 * c;
        int good;
        bit bad = at + count > available || (ending == END_ERROR && at + count - 1 >= last_beat);
        chunk.data = 64'd0;
        for (int k = 0; k < count; k++) begin
          chunk.data[8*k +: 8] = frame[at + k];
        end
        // a bad chunk counts its bytes ahead of the cut or the abort, the error beat and the message's end
        good = count;
        if (bad) begin
          if (at + good > available) begin
            good = available - at;
          end
          if (ending == END_ERROR && at + good > last_beat) begin
            good = last_beat - at;
          end
          if (good < 0) begin
            good = 0;
          end
        end
        chunk.count = 4'(good);
        chunk.last = bad || 8 * c + count == bytes;
        chunk.abort = bad;
        chunk_expected.push_back(chunk);
        if (bad) begin
          element_t marker;
          expect_elements(payload, sections[n].start, prbs, width, compressed, 64 * c + 8 * good);
          marker = '{default: '0};
          marker.abort = 1'b1;
          element_expected.push_back(marker);
          fault = 1'b1;
          stopped = 1'b1;
          break;
        end
      end
      if (stopped) begin
        break;
      end
      expect_elements(payload, sections[n].start, prbs, width, compressed, 8 * bytes);
      sections_expected++;
      position = payload + bytes;
    end
    if (ending == END_ABORT && cut >= message_end) begin
      $fatal(1, "abort cut past the message");
    end

    frames_expected++;
    if (fault || ending == END_ERROR || ending == END_ABORT) begin
      errored_expected++;
      error_expected.push_back(symbol);
    end
    send(ending == END_SIZE ? length : available, ending == END_ERROR, ending == END_ABORT);
  endtask

  task automatic cplane(input bit vlan, input logic [23:0] symbol, input csection_t sections [$], input int section_type,
                        input int ending, input int cut);
    int first_section;
    int available;
    int position;
    bit fault = 1'b0;

    ethernet(vlan, 'haefe);
    ecpri(1, 1'b0, 2, 12 + 8 * sections.size(), int'(cfg_rtcid));
    put('h90);
    put(int'(symbol[23:16]));
    put(int'(symbol[15:8]));
    put(int'(symbol[7:0]));
    put(sections.size());
    put(section_type);
    put('h91);
    put(0);
    first_section = frame.size();
    foreach (sections[n]) begin
      int id = $urandom_range(0, 4095);
      int beam = $urandom_range(0, 32767);
      put(id >> 4);
      put(((id & 15) << 4) | ((sections[n].start >> 8) & 3));
      put(sections[n].start);
      put(sections[n].num);
      put(sections[n].mask >> 4);
      put(((sections[n].mask & 15) << 4) | sections[n].symbols);
      put((int'(sections[n].ef) << 7) | (beam >> 8));
      put(beam);
    end
    pad();
    available = (ending == END_CUT || ending == END_ABORT) ? cut : frame.size();

    if (first_section > available || section_type != 1) begin
      fault = 1'b1;
    end else begin
      position = first_section;
      foreach (sections[n]) begin
        cplane_t item;
        if (position + 8 > available || sections[n].ef) begin
          fault = 1'b1;
          break;
        end
        item.kind = CPLANE_DESC;
        item.data = {symbol, 10'(sections[n].start), 8'(sections[n].num), 12'(sections[n].mask), 4'(sections[n].symbols), 6'd0};
        cplane_expected.push_back(item);
        position += 8;
      end
    end

    frames_expected++;
    begin
      cplane_t item;
      item.data = 64'd0;
      if (fault || ending == END_ERROR || ending == END_ABORT) begin
        errored_expected++;
        item.kind = CPLANE_CANCEL;
      end else begin
        item.kind = CPLANE_COMMIT;
      end
      cplane_expected.push_back(item);
    end
    send(available, ending == END_ERROR, ending == END_ABORT);
  endtask

  // a frame that must be skipped whole
  task automatic other(input bit vlan, input int ethertype, input int revision, input bit concatenated, input int message,
                       input int stream);
    ethernet(vlan, ethertype);
    ecpri(revision, concatenated, message, 40, stream);
    for (int k = 0; k < 36; k++) begin
      put($urandom);
    end
    pad();
    skipped_expected++;
    send(frame.size(), 1'b0, 1'b0);
  endtask

  function automatic usection_t usection(int start, int num, int width, int method);
    usection_t section;
    section.start = start;
    section.num = num;
    section.width = width;
    section.method = method;
    section.sym_inc = 1'b0;
    return section;
  endfunction

  function automatic csection_t csection(int start, int num, int mask, int symbols, bit ef);
    csection_t section;
    section.start = start;
    section.num = num;
    section.mask = mask;
    section.symbols = symbols;
    section.ef = ef;
    return section;
  endfunction

  function automatic usection_t random_usection();
    int method = $urandom_range(0, 4) == 0 ? 0 : 1;
    return usection($urandom_range(0, 1000), $urandom_range(0, 3), $urandom_range(0, 15), method);
  endfunction

  // elastic buffer model
  int  credit = 0;
  int  arrived = 0;
  int  taken = 0;
  int  peak = 0;
  int  idle_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      eb_valid <= 1'b0;
      eb_abort <= 1'b0;
    end else begin
      eb_abort <= 1'b0;
      if (eb_valid && eb_ready) begin
        taken++;
      end
      if (line_rate) begin
        credit += 1000;
        if (credit >= 3775) begin
          credit -= 3775;
          arrived++;
        end
        if (arrived - taken > source.size()) begin
          arrived = taken + source.size();
        end
        if (arrived - taken > peak) begin
          peak = arrived - taken;
        end
      end
      if (!eb_valid || eb_ready) begin
        eb_valid <= 1'b0;
        if (idle_left > 0) begin
          idle_left--;
        end else if (source.size() > 0) begin
          case (source[0].kind)
            BEAT: begin
              if (line_rate ? taken < arrived : $urandom_range(0, 99) < source_percent) begin
                automatic source_t item = source.pop_front();
                eb_valid <= 1'b1;
                eb_data <= item.data;
                eb_bytes <= item.bytes;
                eb_last <= item.last;
                eb_error <= item.error;
              end
            end
            ABORT: begin
              void'(source.pop_front());
              eb_abort <= 1'b1;
            end
            IDLE: begin
              idle_left = source.pop_front().value;
            end
            default: begin
              cfg_enable <= source.pop_front().value != 0;
            end
          endcase
        end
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
    if (rst_n && $isunknown({eb_ready, sec_valid, pl_valid, desc_valid, desc_commit, desc_cancel, err_valid, ev_frame,
                             ev_errored, ev_skipped, sec_ready, pl_ready, ctx_valid, re_valid, re_abort, ev_section})) begin
      $error("control output unknown");
      errors++;
    end
  end

  int frames_seen = 0;
  int errored_seen = 0;
  int skipped_seen = 0;
  int sections_seen = 0;
  int chunks_seen = 0;
  int elements_seen = 0;
  longint cycle = 0;
  longint first_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && !loose) begin
      if (sec_valid && sec_ready) begin
        if (context_expected.size() == 0) begin
          $error("unexpected section context");
          errors++;
        end else begin
          automatic context_t want = context_expected.pop_front();
          if (sec_symbol !== want.symbol || sec_start !== want.start || sec_num !== want.num || sec_width !== want.width
              || sec_bfp !== want.bfp || sec_new_msg !== want.new_msg) begin
            $error("context: got %h %0d %0d w%0d b%b n%b, want %h %0d %0d w%0d b%b n%b", sec_symbol, sec_start, sec_num,
                   sec_width, sec_bfp, sec_new_msg, want.symbol, want.start, want.num, want.width, want.bfp, want.new_msg);
            errors++;
          end
        end
      end

      if (pl_valid && pl_ready) begin
        if (chunk_expected.size() == 0) begin
          $error("unexpected payload chunk");
          errors++;
        end else begin
          automatic chunk_t want = chunk_expected.pop_front();
          automatic logic [63:0] mask = want.count == 8 ? '1 : (64'd1 << (8 * want.count)) - 1;
          if (pl_count !== want.count || pl_end !== want.last || pl_abort !== want.abort
              || (!want.abort && (pl_data & mask) !== want.data)) begin
            $error("chunk %0d: got %h n%0d e%b a%b, want %h n%0d e%b a%b", chunks_seen, pl_data & mask, pl_count, pl_end,
                   pl_abort, want.data, want.count, want.last, want.abort);
            errors++;
          end
        end
        chunks_seen++;
      end

      if (desc_valid || desc_commit || desc_cancel) begin
        automatic int kind = desc_valid ? CPLANE_DESC : desc_commit ? CPLANE_COMMIT : CPLANE_CANCEL;
        if (int'(desc_valid) + int'(desc_commit) + int'(desc_cancel) != 1) begin
          $error("descriptor, commit and cancel together");
          errors++;
        end
        if (cplane_expected.size() == 0) begin
          $error("unexpected C-plane output %0d", kind);
          errors++;
        end else begin
          automatic cplane_t want = cplane_expected.pop_front();
          if (kind != want.kind || (kind == CPLANE_DESC && desc_data !== want.data)) begin
            $error("C-plane: got %0d %h, want %0d %h", kind, desc_data, want.kind, want.data);
            errors++;
          end
        end
      end

      if (err_valid) begin
        if (error_expected.size() == 0) begin
          $error("unexpected err_valid");
          errors++;
        end else begin
          automatic logic [23:0] want = error_expected.pop_front();
          if (err_symbol !== want) begin
            $error("err_symbol %h, want %h", err_symbol, want);
            errors++;
          end
        end
      end

      frames_seen += int'(ev_frame);
      errored_seen += int'(ev_errored);
      skipped_seen += int'(ev_skipped);
      sections_seen += int'(ev_section);

      if (re_valid && re_abort) begin
        $error("re_abort with re_valid");
        errors++;
      end
      if ((re_valid && re_ready) || re_abort) begin
        if (element_expected.size() == 0) begin
          $error("unexpected element");
          errors++;
        end else begin
          automatic element_t want = element_expected.pop_front();
          if (re_abort !== want.abort || (!re_abort && (re_i !== want.i || re_q !== want.q || re_sc !== want.sc
              || re_rb !== want.rb || re_first !== want.first || re_last !== want.last))) begin
            $error("element %0d: got %h %h sc%0d rb%0d f%b l%b a%b, want %h %h sc%0d rb%0d f%b l%b a%b", elements_seen,
                   re_i, re_q, re_sc, re_rb, re_first, re_last, re_abort,
                   want.i, want.q, want.sc, want.rb, want.first, want.last, want.abort);
            errors++;
          end
        end
        if (re_valid && re_first) begin
          first_cycle.push_back(cycle);
        end
        elements_seen++;
      end
    end
  end

  int loose_lengths [$];
  int loose_totals [$];
  bit loose_aborts [$];
  int loose_total = 0;
  int loose_elements = 0;
  int loose_expected_elements = 0;
  int loose_contexts = 0;
  int loose_element_sections = 0;
  int loose_element_aborts = 0;
  int loose_sections = 0;
  int contexts_taken [$];

  always @(posedge clk) begin
    if (rst_n && loose) begin
      if (sec_valid && sec_ready) begin
        loose_lengths.push_back(int'(sec_num) * (sec_bfp ? 1 + 3 * int'(sec_width) : 48));
      end
      if (pl_valid && pl_ready) begin
        loose_total += int'(pl_count);
        if (pl_end) begin
          loose_totals.push_back(loose_total);
          loose_aborts.push_back(pl_abort);
          loose_total = 0;
        end
      end
      if (ctx_valid && ctx_ready) begin
        contexts_taken.push_back(12 * int'(ctx_num));
      end
      if (re_valid && re_abort) begin
        $error("re_abort with re_valid");
        errors++;
      end
      if (re_valid && re_ready) begin
        if (re_first) begin
          if (loose_elements != 0 || contexts_taken.size() == 0) begin
            $error("section starts out of order");
            errors++;
          end else begin
            loose_expected_elements = contexts_taken.pop_front();
          end
        end
        loose_elements++;
        if (re_last) begin
          if (loose_elements != loose_expected_elements) begin
            $error("section of %0d elements, want %0d", loose_elements, loose_expected_elements);
            errors++;
          end
          loose_elements = 0;
          loose_element_sections++;
        end
      end
      if (re_abort) begin
        if (loose_elements == 0) begin
          void'(contexts_taken.pop_front());
        end
        loose_elements = 0;
        loose_element_aborts++;
      end
      loose_sections += int'(ev_section);
      frames_seen += int'(ev_frame);
      skipped_seen += int'(ev_skipped);
    end
  end

  // aborts that meet a payload output still waiting for the decompressor
  int aborts_busy = 0;
  always @(posedge clk) begin
    if (rst_n && loose && u_parser.abort_hit && pl_valid && !pl_ready) begin
      aborts_busy++;
    end
  end

  task automatic check_loose();
    int complete = 0;
    int aborted = 0;
    int idle = 0;
    while (idle < 600) begin
      @(posedge clk);
      idle = source.size() == 0 && idle_left == 0 && !eb_valid && !sec_valid && !pl_valid && !re_valid ? idle + 1 : 0;
    end
    if (loose_lengths.size() != loose_totals.size()) begin
      $error("%0d contexts against %0d payloads", loose_lengths.size(), loose_totals.size());
      errors++;
    end
    foreach (loose_totals[n]) begin
      if (n < loose_lengths.size() && (loose_aborts[n] ? loose_totals[n] > loose_lengths[n] : loose_totals[n] != loose_lengths[n])) begin
        $error("payload %0d of %0d bytes for a section of %0d, abort %b", n, loose_totals[n], loose_lengths[n], loose_aborts[n]);
        errors++;
      end
      complete += int'(!loose_aborts[n]);
      aborted += int'(loose_aborts[n]);
    end
    if (loose_element_sections != complete || loose_element_aborts != aborted || loose_sections != complete
        || contexts_taken.size() != 0 || frames_seen + skipped_seen != frames_sent) begin
      $error("loose: sections %0d/%0d aborts %0d/%0d ev_section %0d contexts left %0d frames %0d+%0d of %0d",
             loose_element_sections, complete, loose_element_aborts, aborted, loose_sections, contexts_taken.size(),
             frames_seen, skipped_seen, frames_sent);
      errors++;
    end
    if (aborts_busy == 0) begin
      $error("no abort met a busy payload output");
      errors++;
    end
    $display("aborts anywhere: frames %0d, sections %0d complete and %0d aborted, %0d aborts with the payload output busy, errors %0d",
             frames_sent, complete, aborted, aborts_busy, errors);
  endtask

  task automatic wait_drained(input string name);
    int idle = 0;
    while (idle < 600) begin
      @(posedge clk);
      if (source.size() == 0 && idle_left == 0 && element_expected.size() == 0 && chunk_expected.size() == 0
          && context_expected.size() == 0 && cplane_expected.size() == 0) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    if (frames_seen != frames_expected || errored_seen != errored_expected || skipped_seen != skipped_expected
        || sections_seen != sections_expected || error_expected.size() != 0) begin
      $error("%s: frames %0d/%0d errored %0d/%0d skipped %0d/%0d sections %0d/%0d err_valid left %0d", name, frames_seen,
             frames_expected, errored_seen, errored_expected, skipped_seen, skipped_expected, sections_seen,
             sections_expected, error_expected.size());
      errors++;
    end
    $display("%s: frames %0d errored %0d skipped %0d sections %0d chunks %0d elements %0d errors %0d", name, frames_seen,
             errored_seen, skipped_seen, sections_seen, chunks_seen, elements_seen, errors);
  endtask

  function automatic logic [23:0] random_symbol();
    return {8'($urandom), 4'($urandom_range(0, 9)), 6'($urandom_range(0, 7)), 6'($urandom_range(0, 13))};
  endfunction

  initial begin
    usection_t sections [$];
    csection_t controls [$];
    int length;
    longint total;

    cfg_rtcid = 'h2c05;
    cfg_enable = 1'b1;
    cfg_num_rb = 9'd5;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // several sections, with and without the VLAN tag
    sections = '{usection(10, 2, 9, 1), usection(100, 1, 1, 1), usection(200, 1, 0, 1), usection(300, 2, 0, 0)};
    uplane(1'b0, random_symbol(), sections, END_CLEAN, 0);
    uplane(1'b1, random_symbol(), sections, END_CLEAN, 0);
    sections = '{usection(7, 0, 12, 1)};
    uplane(1'b0, random_symbol(), sections, END_CLEAN, 0);
    wait_drained("basic");

    // every width, with stalls on both sides
    source_percent = 50;
    sink_percent = 70;
    for (int w = 0; w < 16; w++) begin
      sections = '{usection($urandom_range(0, 1000), $urandom_range(1, 3), w, 1), random_usection(),
                   usection($urandom_range(0, 1000), 1, w, 1)};
      uplane(1'($urandom), random_symbol(), sections, END_CLEAN, 0);
    end
    wait_drained("widths");

    // other streams and kinds
    other(1'b0, 'haefe, 1, 1'b0, 0, 'h2c06);
    other(1'b1, 'haefe, 1, 1'b0, 2, 'h0c05);
    other(1'b0, 'haefe, 1, 1'b0, 1, 'h2c05);
    other(1'b0, 'haefe, 2, 1'b0, 0, 'h2c05);
    other(1'b0, 'haefe, 1, 1'b1, 0, 'h2c05);
    other(1'b0, 'h0800, 1, 1'b0, 0, 'h2c05);
    other(1'b1, 'h0800, 1, 1'b0, 0, 'h2c05);
    set_enable(1'b0);
    other(1'b0, 'haefe, 1, 1'b0, 0, 'h2c05);
    other(1'b1, 'haefe, 1, 1'b0, 2, 'h2c05);
    set_enable(1'b1);
    sections = '{usection(5, 1, 9, 1)};
    uplane(1'b0, random_symbol(), sections, END_CLEAN, 0);
    ethernet(1'b1, 'h8100);
    put16($urandom);
    put16('haefe);
    ecpri(1, 1'b0, 0, 40, int'(cfg_rtcid));
    for (int k = 0; k < 36; k++) begin
      put($urandom);
    end
    skipped_expected++;
    send(frame.size(), 1'b0, 1'b0);
    frame = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0a};
    skipped_expected++;
    send(10, 1'b0, 1'b0);
    ethernet(1'b0, 'haefe);
    ecpri(1, 1'b0, 0, 40, int'(cfg_rtcid));
    skipped_expected++;
    send(20, 1'b0, 1'b0);
    wait_drained("skipped");

    // C-plane
    controls = '{csection(0, 10, 'hfff, 1, 0), csection(50, 0, 'h555, 14, 0), csection(1000, 255, 'h001, 2, 0)};
    cplane(1'b0, random_symbol(), controls, 1, END_CLEAN, 0);
    cplane(1'b1, random_symbol(), controls, 1, END_CLEAN, 0);
    controls = '{csection(3, 4, 'h0f0, 1, 0)};
    cplane(1'b0, random_symbol(), controls, 1, END_CLEAN, 0);
    controls = '{csection(3, 4, 'h0f0, 1, 0), csection(9, 1, 'h00f, 1, 1), csection(20, 2, 'h00f, 1, 0)};
    cplane(1'b0, random_symbol(), controls, 1, END_CLEAN, 0);
    controls = '{csection(3, 4, 'h0f0, 1, 0)};
    cplane(1'b0, random_symbol(), controls, 3, END_CLEAN, 0);
    controls.delete();
    for (int n = 0; n < 20; n++) begin
      controls.push_back(csection($urandom_range(0, 1023), $urandom_range(0, 255), $urandom_range(0, 4095), $urandom_range(0, 14), 0));
    end
    cplane(1'b1, random_symbol(), controls, 1, END_CLEAN, 0);
    cplane(1'b0, random_symbol(), controls, 1, END_ERROR, 0);
    cplane(1'b0, random_symbol(), controls, 1, END_CUT, 77);
    cplane(1'b0, random_symbol(), controls, 1, END_ABORT, 64);
    wait_drained("cplane");

    // U-plane frames ending in an error
    for (int n = 0; n < 40; n++) begin
      sections.delete();
      for (int k = $urandom_range(1, 4); k > 0; k--) begin
        sections.push_back(random_usection());
      end
      uplane(1'($urandom), random_symbol(), sections, END_ERROR, 0);
    end
    wait_drained("error on last beat");

    for (int n = 0; n < 60; n++) begin
      sections.delete();
      length = 30;
      for (int k = $urandom_range(1, 4); k > 0; k--) begin
        sections.push_back(random_usection());
        length += 6 + section_bytes(sections[sections.size() - 1]);
      end
      uplane(1'b0, random_symbol(), sections, END_CUT, $urandom_range(26, length - 1));
    end

    // cut exactly where a step ends: after a section header, a chunk or a section
    for (int n = 0; n < 60; n++) begin
      int points [$];
      points.delete();
      sections.delete();
      length = 26;
      for (int k = $urandom_range(2, 4); k > 0; k--) begin
        sections.push_back(random_usection());
        points.push_back(length + 6);
        for (int c = 8; c < section_bytes(sections[sections.size() - 1]); c += 8) begin
          points.push_back(length + 6 + c);
        end
        length += 6 + section_bytes(sections[sections.size() - 1]);
        points.push_back(length);
      end
      void'(points.pop_back());
      uplane(1'b0, random_symbol(), sections, END_CUT, points[$urandom_range(0, points.size() - 1)]);
    end
    wait_drained("truncated");

    for (int n = 0; n < 30; n++) begin
      sections.delete();
      length = 26;
      for (int k = $urandom_range(1, 4); k > 0; k--) begin
        sections.push_back(random_usection());
        length += 6 + section_bytes(sections[sections.size() - 1]);
      end
      uplane(1'b0, random_symbol(), sections, END_ABORT, 8 * $urandom_range(4, (length - 1) / 8));
    end
    wait_drained("aborted");

    // eb_abort right after a complete frame changes nothing
    for (int n = 0; n < 20; n++) begin
      source_t item;
      sections.delete();
      for (int k = $urandom_range(1, 3); k > 0; k--) begin
        sections.push_back(random_usection());
      end
      uplane(1'($urandom), random_symbol(), sections, END_CLEAN, 0);
      item = '{default: '0};
      item.kind = ABORT;
      source.push_back(item);
    end
    wait_drained("abort after the last beat");

    // payload size shorter than the sections
    for (int n = 0; n < 40; n++) begin
      int points [$];
      points.delete();
      sections.delete();
      length = 26;
      for (int k = $urandom_range(2, 4); k > 0; k--) begin
        sections.push_back(random_usection());
        points.push_back(length);
        length += 6 + section_bytes(sections[sections.size() - 1]);
      end
      if (n % 2 == 0) begin
        uplane(1'b0, random_symbol(), sections, END_SIZE, points[$urandom_range(1, points.size() - 1)]);
      end else begin
        uplane(1'b0, random_symbol(), sections, END_SIZE, $urandom_range(30, length - 1));
      end
    end
    wait_drained("payload size short");

    // unsupported sections
    sections = '{usection(1, 1, 9, 1), usection(2, 1, 9, 2)};
    uplane(1'b0, random_symbol(), sections, END_CLEAN, 0);
    sections = '{usection(1, 1, 9, 1), usection(2, 1, 9, 1)};
    sections[1].sym_inc = 1'b1;
    uplane(1'b0, random_symbol(), sections, END_CLEAN, 0);
    wait_drained("unsupported");

    // random mix
    for (int n = 0; n < 300; n++) begin
      automatic int pick = $urandom_range(0, 9);
      sections.delete();
      length = 30;
      for (int k = $urandom_range(1, 5); k > 0; k--) begin
        sections.push_back(random_usection());
        length += 6 + section_bytes(sections[sections.size() - 1]);
      end
      if (pick < 5) begin
        uplane(1'($urandom), random_symbol(), sections, END_CLEAN, 0);
      end else if (pick == 5) begin
        uplane(1'($urandom), random_symbol(), sections, END_ERROR, 0);
      end else if (pick == 6) begin
        uplane(1'b0, random_symbol(), sections, END_CUT, $urandom_range(26, length - 1));
      end else if (pick == 7) begin
        controls.delete();
        for (int k = $urandom_range(0, 6); k > 0; k--) begin
          controls.push_back(csection($urandom_range(0, 1023), $urandom_range(0, 255), $urandom_range(0, 4095), $urandom_range(0, 14),
                                      $urandom_range(0, 15) == 0));
        end
        cplane(1'($urandom), random_symbol(), controls, 1, $urandom_range(0, 1), 0);
      end else if (pick == 8) begin
        other(1'($urandom), 'haefe, 1, 1'b0, 0, int'(cfg_rtcid) ^ $urandom_range(1, 65535));
      end else begin
        uplane(1'b0, random_symbol(), sections, END_ABORT, 8 * $urandom_range(4, (length - 5) / 8));
      end
    end
    wait_drained("mixed");

    // minimum sections at line rate, then with the input always ready
    source_percent = 100;
    sink_percent = 100;
    line_rate = 1'b1;
    arrived = taken;
    first_cycle.delete();
    for (int n = 0; n < 20; n++) begin
      sections.delete();
      for (int k = 0; k < 40; k++) begin
        sections.push_back(usection(k, 1, 9, 1));
      end
      uplane(1'b0, random_symbol(), sections, END_CLEAN, 0);
    end
    wait_drained("line rate");
    total = longint'(first_cycle.size());
    $display("line rate: %0.2f cycles per minimum section over %0d sections, peak buffer %0d beats",
             real'(first_cycle[total - 1] - first_cycle[0]) / real'(total - 1), total, peak);
    if (peak > 8) begin
      $error("input backs up at line rate");
      errors++;
    end

    line_rate = 1'b0;
    first_cycle.delete();
    for (int n = 0; n < 20; n++) begin
      sections.delete();
      for (int k = 0; k < 40; k++) begin
        sections.push_back(usection(k, 1, 9, 1));
      end
      uplane(1'b0, random_symbol(), sections, END_CLEAN, 0);
    end
    wait_drained("input always ready");
    total = longint'(first_cycle.size());
    $display("input always ready: %0.2f cycles per minimum section over %0d sections, frame gaps included",
             real'(first_cycle[total - 1] - first_cycle[0]) / real'(total - 1), total);
    if (first_cycle[total - 1] - first_cycle[0] > 15 * (total - 1)) begin
      $error("section overhead above 3 cycles");
      errors++;
    end

    // aborts at any beat, and after the last one
    source_percent = 70;
    sink_percent = 60;
    frames_sent = frames_seen + skipped_seen;
    loose = 1'b1;
    for (int n = 0; n < 300; n++) begin
      sections.delete();
      for (int k = $urandom_range(1, 4); k > 0; k--) begin
        sections.push_back(random_usection());
      end
      abort_beat = $urandom_range(0, 3) == 0 ? -1 : $urandom_range(0, 40);
      if ($urandom_range(0, 3) == 0) begin
        controls.delete();
        for (int k = $urandom_range(0, 20); k > 0; k--) begin
          controls.push_back(csection(0, 1, 1, 1, 0));
        end
        cplane(1'($urandom), random_symbol(), controls, 1, END_CLEAN, 0);
      end else begin
        uplane(1'($urandom), random_symbol(), sections, END_CLEAN, 0);
      end
      if ($urandom_range(0, 9) == 0) begin
        source_t item;
        item = '{default: '0};
        item.kind = ABORT;
        source.push_back(item);
      end
    end
    check_loose();

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
