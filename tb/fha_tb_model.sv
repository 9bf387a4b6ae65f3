package fha_tb_model;

  localparam int PORTS = 8;
  localparam int MAX_RB = 273;
  localparam int GOLD_NC = 1600;
  localparam int GOLD_LENGTH = 3300;

  // register map
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_CONFIG = 12'h001;
  localparam logic [11:0] TOP_STATUS = 12'h002;
  localparam logic [11:0] TOP_STROBES = 12'h003;
  localparam logic [11:0] TOP_RESYNCS = 12'h004;
  localparam logic [11:0] TOP_STROBE_OVERRUN = 12'h005;
  localparam logic [11:0] TOP_DESC_TAKEN = 12'h006;
  localparam logic [11:0] TOP_DESC_DROPPED = 12'h007;
  localparam logic [11:0] TOP_STALL_CYCLES = 12'h008;
  localparam int TOP_REGISTERS = 9;

  localparam logic [11:0] PORT_CONTROL = 12'h000;
  localparam logic [11:0] PORT_CARRIER = 12'h001;
  localparam logic [11:0] PORT_HYP = 12'h010;
  localparam logic [11:0] PORT_FRAMES = 12'h040;
  localparam logic [11:0] PORT_ERRORED = 12'h041;
  localparam logic [11:0] PORT_DROPPED = 12'h042;
  localparam logic [11:0] PORT_SKIPPED = 12'h043;
  localparam logic [11:0] PORT_REC_DROPPED = 12'h044;
  localparam logic [11:0] PORT_DESC_DROPPED = 12'h045;
  localparam logic [11:0] PORT_DESC_CANCELLED = 12'h046;
  localparam logic [11:0] PORT_PEAK = 12'h047;
  localparam logic [11:0] PORT_SECTIONS = 12'h048;
  localparam logic [11:0] PORT_RESET_DROPPED = 12'h049;
  localparam int PORT_COUNTERS = 10;

  localparam logic [31:0] TOP_ID_VALUE = 32'h46484131;
  localparam logic [31:0] CONFIG_RESET = 32'h00001111;
  localparam logic [31:0] CONTROL_RESET = 32'h00010000;

  function automatic logic [11:0] port_address(int port, logic [11:0] offset);
    return 12'(12'h100 * (port + 1)) + offset;
  endfunction

  // gold sequence, affine in c_init
  bit [30:0] gold_row [GOLD_LENGTH];
  bit gold_constant [GOLD_LENGTH];

  function automatic void gold_prepare();
    bit x1 [];
    bit [30:0] x2 [];
    int total;
    total = GOLD_NC + GOLD_LENGTH;
    x1 = new[total];
    x2 = new[total];
    for (int i = 0; i < 31; i++) begin
      x1[i] = (i == 0);
      x2[i] = 31'(1) << i;
    end
    for (int n = 0; n + 31 < total; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    for (int n = 0; n < GOLD_LENGTH; n++) begin
      gold_row[n] = x2[n + GOLD_NC];
      gold_constant[n] = x1[n + GOLD_NC];
    end
  endfunction

  function automatic bit gold_bit(bit [30:0] c_init, int n);
    return gold_constant[n] ^ (^(c_init & gold_row[n]));
  endfunction

  // symbol numbers
  function automatic logic [23:0] symbol_of(int frame, int subframe, int slot, int symbol);
    return {8'(frame), 4'(subframe), 6'(slot), 6'(symbol)};
  endfunction

  function automatic logic [23:0] symbol_next(logic [23:0] current, int mu);
    logic [7:0] frame;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [5:0] symbol;
    {frame, subframe, slot, symbol} = current;
    if (symbol < 13) begin
      symbol = symbol + 1;
    end else begin
      symbol = 0;
      if (int'(slot) < (1 << mu) - 1) begin
        slot = slot + 1;
      end else begin
        slot = 0;
        if (subframe < 9) begin
          subframe = subframe + 1;
        end else begin
          subframe = 0;
          frame = frame + 1;
        end
      end
    end
    return {frame, subframe, slot, symbol};
  endfunction

  function automatic logic [23:0] symbol_advance(logic [23:0] current, int steps, int mu);
    logic [23:0] result;
    result = current;
    for (int i = 0; i < steps; i++) begin
      result = symbol_next(result, mu);
    end
    return result;
  endfunction

  // hypotheses
  typedef struct packed {
    bit enable;
    bit [1:0] family;
    bit [2:0] offset;
    bit scrambling;
    bit [15:0] nid;
  } hypothesis_t;

  function automatic logic [31:0] hypothesis_word(hypothesis_t h);
    return {h.enable, h.family, h.offset, h.scrambling, 9'd0, h.nid};
  endfunction

  function automatic bit [30:0] c_init_of(hypothesis_t h, logic [23:0] symbol, int mu);
    longint unsigned slot_number;
    longint unsigned symbol_in_slot;
    longint unsigned identity;
    longint unsigned value;
    identity = longint'(h.nid);
    if (h.family == 2) begin
      slot_number = 2 * longint'(symbol[15:12]) + longint'(symbol[5:0]) / 7;
      symbol_in_slot = longint'(symbol[5:0]) % 7;
      value = (longint'(1) << 10) * (7 * (slot_number + 1) + symbol_in_slot + 1) * (2 * identity + 1) + 2 * identity + 1;
    end else begin
      slot_number = longint'(symbol[15:12]) * (longint'(1) << mu) + longint'(symbol[11:6]);
      symbol_in_slot = longint'(symbol[5:0]);
      value = (longint'(1) << 17) * (14 * slot_number + symbol_in_slot + 1) * (2 * identity + 1) + 2 * identity + longint'(h.scrambling);
    end
    return value[30:0];
  endfunction

  function automatic int pilots_per_rb(bit [1:0] family);
    case (family)
      2'd0: return 6;
      2'd1: return 4;
      2'd2: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_pilot(hypothesis_t h, int subcarrier);
    case (h.family)
      2'd0: return (subcarrier % 2) == int'(h.offset);
      2'd1: return (subcarrier % 6) == int'(h.offset) || (subcarrier % 6) == int'(h.offset) + 1;
      2'd2: return (subcarrier % 6) == int'(h.offset);
      default: return 0;
    endcase
  endfunction

  // a negative index (LTE CRS above 110 RBs) is left to the caller to reject
  function automatic int sequence_index(hypothesis_t h, int rb, int subcarrier, int num_rb);
    case (h.family)
      2'd0: return 6 * rb + subcarrier / 2;
      2'd1: return 4 * rb + 2 * (subcarrier / 6) + subcarrier % 2;
      default: return 2 * rb + subcarrier / 6 + 110 - num_rb;
    endcase
  endfunction

  // metric
  function automatic int log_scale(longint unsigned value);
    int msb;
    longint unsigned fraction;
    if (value == 0) begin
      return 0;
    end
    msb = 63;
    while (!value[msb]) begin
      msb--;
    end
    if (msb >= 4) begin
      fraction = (value >> (msb - 4)) & 15;
    end else begin
      fraction = (value << (4 - msb)) & 15;
    end
    return 16 * msb + int'(fraction);
  endfunction

  function automatic longint abs_of(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int hypothesis_metric(hypothesis_t h, logic [23:0] symbol, int mu, int num_rb, int rb,
                                           int re_i [12], int re_q [12]);
    bit [30:0] c_init;
    longint corr_re;
    longint corr_im;
    longint power;
    longint in_phase;
    longint quadrature;
    longint larger;
    longint smaller;
    longint unsigned magnitude;
    int index;
    int a;
    int b;
    int metric;
    c_init = c_init_of(h, symbol, mu);
    corr_re = 0;
    corr_im = 0;
    power = 0;
    for (int sc = 0; sc < 12; sc++) begin
      if (is_pilot(h, sc)) begin
        index = sequence_index(h, rb, sc, num_rb);
        a = gold_bit(c_init, 2 * index) ? -1 : 1;
        b = gold_bit(c_init, 2 * index + 1) ? -1 : 1;
        in_phase = re_i[sc];
        quadrature = re_q[sc];
        corr_re += in_phase * a + quadrature * b;
        corr_im += quadrature * a - in_phase * b;
        power += in_phase * in_phase + quadrature * quadrature;
      end
    end
    if (power == 0) begin
      return 0;
    end
    larger = abs_of(corr_re) > abs_of(corr_im) ? abs_of(corr_re) : abs_of(corr_im);
    smaller = abs_of(corr_re) > abs_of(corr_im) ? abs_of(corr_im) : abs_of(corr_re);
    magnitude = longint'(larger + smaller / 2);
    metric = 2 * log_scale(magnitude) - log_scale(longint'(power)) - log_scale(2 * pilots_per_rb(h.family)) + 192;
    if (metric < 0) begin
      metric = 0;
    end
    if (metric > 255) begin
      metric = 255;
    end
    return metric;
  endfunction

  // records and verdicts
  typedef struct {
    bit valid;
    int best;
    int metric;
    int second;
  } record_t;

  function automatic record_t record_of(hypothesis_t hyps [$], logic [23:0] symbol, int mu, int num_rb, int rb,
                                        int re_i [12], int re_q [12]);
    record_t record;
    int metric;
    bit found;
    int metrics [$];
    record.valid = 1;
    record.best = 0;
    record.metric = 0;
    record.second = 0;
    found = 0;
    foreach (hyps[h]) begin
      metric = hyps[h].enable ? hypothesis_metric(hyps[h], symbol, mu, num_rb, rb, re_i, re_q) : 0;
      metrics.push_back(metric);
      if (hyps[h].enable && (!found || metric > record.metric)) begin
        found = 1;
        record.best = h;
        record.metric = metric;
      end
    end
    foreach (hyps[h]) begin
      if (hyps[h].enable && h != record.best && metrics[h] > record.second) begin
        record.second = metrics[h];
      end
    end
    return record;
  endfunction

  function automatic logic [15:0] verdict_of(record_t record, bit errored, logic [15:0] map_field);
    logic [15:0] verdict;
    int difference;
    bit allocated;
    allocated = map_field[15];
    if (record.valid) begin
      verdict[15:14] = allocated ? 2'd1 : 2'd3;
      verdict[11:7] = 5'(record.best);
      difference = record.metric - record.second;
      verdict[6:0] = difference > 127 ? 7'd127 : 7'(difference);
    end else begin
      verdict[15:14] = allocated ? 2'd2 : 2'd0;
      verdict[11:7] = 0;
      verdict[6:0] = 0;
    end
    verdict[13] = errored;
    verdict[12] = map_field[14];
    return verdict;
  endfunction

  // block-floating-point
  function automatic int mantissa_bits(int iq_width, int method);
    if (method == 0 || iq_width == 0) begin
      return 16;
    end
    return iq_width;
  endfunction

  function automatic int decompress(int mantissa, int exponent, int method);
    longint value;
    if (method == 0) begin
      return mantissa;
    end
    value = longint'(mantissa) <<< exponent;
    if (value > 32767) begin
      value = 32767;
    end
    if (value < -32768) begin
      value = -32768;
    end
    return int'(value);
  endfunction

  // expected state of one symbol
  class symbol_state;
    logic [23:0] symbol;
    record_t record [PORTS][MAX_RB];
    bit maybe_missing [PORTS][MAX_RB];
    logic [15:0] map_field [PORTS][MAX_RB];
    bit errored [PORTS];
    bit closed;

    function new(logic [23:0] symbol_number);
      symbol = symbol_number;
      closed = 0;
      for (int p = 0; p < PORTS; p++) begin
        errored[p] = 0;
        for (int b = 0; b < MAX_RB; b++) begin
          record[p][b].valid = 0;
          record[p][b].best = 0;
          record[p][b].metric = 0;
          record[p][b].second = 0;
          maybe_missing[p][b] = 0;
          map_field[p][b] = 0;
        end
      end
    endfunction

    function void mark(int port, int rb, logic [11:0] re_mask);
      if (map_field[port][rb][15]) begin
        map_field[port][rb][14] = 1;
      end
      map_field[port][rb][15] = 1;
      map_field[port][rb][11:0] = map_field[port][rb][11:0] | re_mask;
    endfunction

    function logic [15:0] verdict(int port, int rb, bit without_record);
      record_t none;
      none.valid = 0;
      none.best = 0;
      none.metric = 0;
      none.second = 0;
      if (without_record) begin
        return verdict_of(none, errored[port], map_field[port][rb]);
      end
      return verdict_of(record[port][rb], errored[port], map_field[port][rb]);
    endfunction
  endclass

  // one expected sweep, in strobe order
  class sweep_expect;
    logic [23:0] symbol;
    bit resync;
    longint strobe_cycle;
    bit timed;
    bit counted;
    int blocks;
    int taken;
    longint last_beat_cycle;
    int mismatches [PORTS];
    int first_mismatch [PORTS];
    logic [15:0] value [PORTS][MAX_RB];
    logic [15:0] alternative [PORTS][MAX_RB];

    function new(logic [23:0] symbol_number, int block_count);
      symbol = symbol_number;
      blocks = block_count;
      resync = 0;
      timed = 0;
      counted = 0;
      taken = 0;
      strobe_cycle = 0;
      last_beat_cycle = 0;
      for (int p = 0; p < PORTS; p++) begin
        mismatches[p] = 0;
        first_mismatch[p] = 0;
      end
    endfunction
  endclass

endpackage
