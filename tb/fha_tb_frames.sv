package fha_tb_frames;

  localparam int MAX_FRAME_BYTES = 1500;
  localparam int MIN_FRAME_BYTES = 60;
  localparam int UPLANE_HEADER_BYTES = 26;
  localparam int CPLANE_HEADER_BYTES = 30;

  class uplane_section;
    int section_id;
    int start_prb;
    int num_prb;
    int rb_count;
    int iq_width;
    int method;
    bit sym_inc;
    int exponent [$];
    int mantissa_i [$];
    int mantissa_q [$];

    function new(int id, int start, int field, int count, int width, int compression);
      section_id = id;
      start_prb = start;
      num_prb = field;
      rb_count = count;
      iq_width = width;
      method = compression;
      sym_inc = 0;
    endfunction

    function int bits();
      if (method == 0 || iq_width == 0) begin
        return 16;
      end
      return iq_width;
    endfunction

    function int prb_bytes();
      return (method == 1 ? 1 : 0) + 3 * bits();
    endfunction

    function int byte_length();
      return 6 + rb_count * prb_bytes();
    endfunction
  endclass

  class cplane_section;
    int section_id;
    int start_prb;
    int num_prb;
    int re_mask;
    int num_symbol;
    bit extension;
    int beam_id;

    function new(int id, int start, int field, int mask, int symbols);
      section_id = id;
      start_prb = start;
      num_prb = field;
      re_mask = mask;
      num_symbol = symbols;
      extension = 0;
      beam_id = id & 16'h7fff;
    endfunction
  endclass

  class fh_frame;
    byte unsigned bytes [$];
    bit tuser;
    int message_type;
    int rtcid;
    logic [23:0] symbol;
    bit vlan;
    int ethertype;
    int revision;
    bit concatenated;
    int section_type;
    int sequence_id;
    uplane_section usections [$];
    cplane_section csections [$];

    // scheduling and expected outcome, set by the testbench
    int schedule_index;
    int gate_index;
    int idle_before;
    int stop_after_beats;
    bit reset_dropped;
    bit settled;
    bit uncertain;
    bit overflow;
    int cut_bytes;
    int bad_section;

    function new(int kind, int stream, logic [23:0] symbol_number);
      message_type = kind;
      rtcid = stream;
      symbol = symbol_number;
      tuser = 0;
      vlan = 0;
      ethertype = 16'haefe;
      revision = 1;
      concatenated = 0;
      section_type = 1;
      sequence_id = 0;
      schedule_index = -1;
      gate_index = -1;
      idle_before = 3;
      stop_after_beats = -1;
      reset_dropped = 0;
      settled = 0;
      uncertain = 0;
      overflow = 0;
      cut_bytes = 0;
      bad_section = -1;
    endfunction

    function int beats();
      return (bytes.size() + 7) / 8;
    endfunction

    function int byte_length();
      int length;
      length = vlan ? UPLANE_HEADER_BYTES + 4 : UPLANE_HEADER_BYTES;
      if (message_type == 2) begin
        length += 4 + 8 * csections.size();
      end else begin
        foreach (usections[i]) begin
          length += usections[i].byte_length();
        end
      end
      return length;
    endfunction

    function void put16(int value);
      bytes.push_back(8'(value >> 8));
      bytes.push_back(8'(value));
    endfunction

    function void put_mantissas(int values [$], int width);
      int accumulator;
      int filled;
      accumulator = 0;
      filled = 0;
      foreach (values[i]) begin
        for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
          accumulator = (accumulator << 1) | ((values[i] >> bit_index) & 1);
          filled++;
          if (filled == 8) begin
            bytes.push_back(8'(accumulator));
            accumulator = 0;
            filled = 0;
          end
        end
      end
    endfunction

    function void build();
      int payload;
      cplane_section c;
      bytes.delete();

      // ethernet
      put16(16'h0200);
      put16(16'h0000);
      put16(16'h0001);
      put16(16'h0200);
      put16(16'h0000);
      put16(16'h0002);
      if (vlan) begin
        put16(16'h8100);
        put16(16'h0005);
      end
      put16(ethertype);

      // ecpri
      payload = byte_length() - (vlan ? 22 : 18);
      bytes.push_back(8'((revision << 4) | (concatenated ? 1 : 0)));
      bytes.push_back(8'(message_type));
      put16(payload);
      put16(rtcid);
      put16(sequence_id << 8 | 16'h0080);

      // application header
      bytes.push_back(8'h90);
      bytes.push_back(symbol[23:16]);
      bytes.push_back({symbol[15:12], symbol[11:8]});
      bytes.push_back({symbol[7:6], symbol[5:0]});

      if (message_type == 2) begin
        bytes.push_back(8'(csections.size()));
        bytes.push_back(8'(section_type));
        bytes.push_back(8'h00);
        bytes.push_back(8'h00);
        foreach (csections[i]) begin
          c = csections[i];
          bytes.push_back(8'(c.section_id >> 4));
          bytes.push_back(8'(((c.section_id & 15) << 4) | ((c.start_prb >> 8) & 3)));
          bytes.push_back(8'(c.start_prb));
          bytes.push_back(8'(c.num_prb));
          bytes.push_back(8'(c.re_mask >> 4));
          bytes.push_back(8'(((c.re_mask & 15) << 4) | (c.num_symbol & 15)));
          bytes.push_back(8'(((c.extension ? 1 : 0) << 7) | ((c.beam_id >> 8) & 8'h7f)));
          bytes.push_back(8'(c.beam_id));
        end
      end else begin
        foreach (usections[i]) begin
          put_uplane_section(usections[i]);
        end
      end

      // the MAC pads short frames, and the parser ignores what follows the message
      while (bytes.size() < MIN_FRAME_BYTES) begin
        bytes.push_back(8'h00);
      end

      // a frame cut short keeps the length fields of the whole message
      repeat (cut_bytes) begin
        void'(bytes.pop_back());
      end
    endfunction

    function void put_uplane_section(uplane_section u);
      int values [$];
      bytes.push_back(8'(u.section_id >> 4));
      bytes.push_back(8'(((u.section_id & 15) << 4) | (u.sym_inc ? 4 : 0) | ((u.start_prb >> 8) & 3)));
      bytes.push_back(8'(u.start_prb));
      bytes.push_back(8'(u.num_prb));
      bytes.push_back(8'((u.iq_width << 4) | u.method));
      bytes.push_back(8'h00);
      for (int prb = 0; prb < u.rb_count; prb++) begin
        if (u.method == 1) begin
          bytes.push_back(8'(u.exponent[prb] & 15));
        end
        values.delete();
        for (int re = 0; re < 12; re++) begin
          values.push_back(u.mantissa_i[12 * prb + re]);
          values.push_back(u.mantissa_q[12 * prb + re]);
        end
        put_mantissas(values, u.bits());
      end
    endfunction
  endclass

endpackage
