module fha_parser
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic [15:0] cfg_rtcid,
  input  logic        cfg_enable,
  input  logic [8:0]  cfg_num_rb,

  // from the elastic buffer
  input  logic        eb_valid,
  output logic        eb_ready,
  input  logic [63:0] eb_data,
  input  logic [2:0]  eb_bytes,
  input  logic        eb_last,
  input  logic        eb_error,
  input  logic        eb_abort,

  // U-plane section contexts
  output logic        sec_valid,
  input  logic        sec_ready,
  output logic [23:0] sec_symbol,
  output logic [9:0]  sec_start,
  output logic [8:0]  sec_num,
  output logic [4:0]  sec_width,
  output logic        sec_bfp,
  output logic        sec_new_msg,

  // section payload, realigned to byte 0; an aborted chunk counts the bytes
  // that may still be decompressed
  output logic        pl_valid,
  input  logic        pl_ready,
  output logic [63:0] pl_data,
  output logic [3:0]  pl_count,
  output logic        pl_end,
  output logic        pl_abort,

  // C-plane descriptors
  output logic        desc_valid,
  output logic [63:0] desc_data,
  output logic        desc_commit,
  output logic        desc_cancel,

  // errored U-plane symbol
  output logic        err_valid,
  output logic [23:0] err_symbol,

  // counter events
  output logic        ev_frame,
  output logic        ev_errored,
  output logic        ev_skipped
);

  typedef enum logic [4:0] {
    S_MAC,
    S_MAC_TAIL,
    S_TYPE,
    S_TCI,
    S_ECPRI,
    S_STREAM,
    S_UHDR,
    S_SEC,
    S_SEC_DECODE,
    S_SEC_MULT,
    S_SEC_SUM,
    S_SEC_LEN,
    S_SEC_OUT,
    S_PAYLOAD,
    S_CHDR,
    S_CSEC,
    S_DRAIN,
    S_FINISH
  } state_t;

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'haefe;

  state_t state;

  // beat queue, three deep, one frame at a time
  logic [2:0]  beat_valid;
  logic [63:0] beat_data [3];
  logic [2:0]  beat_bytes [3];
  logic [2:0]  beat_last;

  logic [2:0]  head;
  logic        in_frame;
  logic        tail_seen;
  logic        error_seen;

  logic        push;
  logic        pop;
  logic        abort_hit;

  // The read side's reset ends the frame after the beats already taken: the
  // newest of them counts as its last, and the frame is parsed to that end
  // as one that ends early, so every element in those bytes is decompressed.
  assign eb_ready = !beat_valid[2] && !tail_seen;
  assign abort_hit = eb_abort && in_frame && !tail_seen;
  assign push = eb_valid && eb_ready && !abort_hit;

  // byte window at the head
  logic [127:0] window;
  logic [63:0]  view;
  logic [7:0]   view_byte [8];

  assign window = {beat_data[1], beat_data[0]};
  assign view = window[{1'b0, head, 3'b000} +: 64];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      view_byte[i] = view[8*i +: 8];
    end
  end

  // bytes of the frame available from the head
  logic [3:0] count0;
  logic [3:0] count1;
  logic [4:0] avail;
  logic       end_near;

  assign count0 = {1'b0, beat_bytes[0]} + 4'd1;
  assign count1 = {1'b0, beat_bytes[1]} + 4'd1;

  always_comb begin
    if (!beat_valid[0]) begin
      avail = 5'd0;
    end else if (beat_last[0]) begin
      avail = {1'b0, count0} - {2'b00, head};
    end else if (!beat_valid[1]) begin
      avail = 5'd8 - {2'b00, head};
    end else if (beat_last[1]) begin
      avail = 5'd8 - {2'b00, head} + {1'b0, count1};
    end else begin
      avail = 5'd16 - {2'b00, head};
    end
  end

  assign end_near = (beat_valid[0] && beat_last[0]) || (beat_valid[1] && beat_last[1]) || (!beat_valid[0] && tail_seen);

  // bytes taken by the current step
  logic [3:0] payload_take;
  logic [3:0] take;

  always_comb begin
    case (state)
      S_MAC_TAIL: take = 4'd4;
      S_TYPE:     take = 4'd2;
      S_TCI:      take = 4'd2;
      S_UHDR:     take = 4'd4;
      S_SEC:      take = 4'd6;
      S_PAYLOAD:  take = payload_take;
      default:    take = 4'd8;
    endcase
  end

  logic       enough;
  logic       short_frame;
  logic [3:0] reach;
  logic       touch_last;

  assign enough = avail >= {1'b0, take};
  assign short_frame = !enough && end_near;
  assign reach = {1'b0, head} + take;
  assign touch_last = beat_last[0] || (reach > 4'd8 && beat_last[1]);

  // message length left after this step
  logic [15:0] msg_left;
  logic        msg_empty;
  logic [4:0]  msg_take;
  logic        msg_short;
  logic [15:0] msg_after;
  logic        msg_overrun;
  logic        msg_ends;

  // the payload size also counts ecpriPcid and ecpriSeqid, which are taken off with the application header
  always_comb begin
    case (state)
      S_UHDR:  msg_take = 5'd8;
      S_CHDR:  msg_take = 5'd12;
      default: msg_take = {1'b0, take};
    endcase
  end

  assign msg_short = msg_left[15:5] == 11'd0;
  assign msg_after = msg_left - {11'd0, msg_take};
  assign msg_overrun = msg_short && msg_left[4:0] < msg_take;
  assign msg_ends = msg_short && msg_left[4:0] == msg_take;

  // step control
  logic pl_free;
  logic sec_free;
  logic taking;
  logic consume;

  assign pl_free = !pl_valid || pl_ready;
  assign sec_free = !sec_valid || sec_ready;

  always_comb begin
    case (state)
      S_MAC, S_MAC_TAIL, S_TYPE, S_TCI, S_ECPRI, S_UHDR, S_CHDR: taking = 1'b1;
      S_SEC, S_CSEC: taking = !msg_empty;
      S_PAYLOAD: taking = pl_free;
      default: taking = 1'b0;
    endcase
  end

  assign consume = taking && enough && !abort_hit;
  // a last beat that is used up stays until the drain step
  assign pop = (consume && reach[3]) || (state == S_DRAIN && beat_valid[0]);

  // beat queue update
  logic [3:0] valid_above;
  logic [2:0] valid_kept;
  logic [2:0] push_here;
  logic [2:0] abort_last;

  assign valid_above = {1'b0, beat_valid};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      valid_kept[i] = pop ? valid_above[i+1] : beat_valid[i];
    end
    push_here[0] = push && !valid_kept[0];
    for (int i = 1; i < 3; i++) begin
      push_here[i] = push && !valid_kept[i] && valid_kept[i-1];
    end
    // the newest beat kept becomes the frame's last at an abort
    abort_last[2] = abort_hit && valid_kept[2];
    abort_last[1] = abort_hit && valid_kept[1] && !valid_kept[2];
    abort_last[0] = abort_hit && valid_kept[0] && !valid_kept[1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push_here[i]) begin
        beat_data[i] <= eb_data;
        beat_bytes[i] <= eb_bytes;
        beat_last[i] <= eb_last;
      end else if (pop) begin
        beat_data[i] <= beat_data[i+1];
        beat_bytes[i] <= beat_bytes[i+1];
        beat_last[i] <= beat_last[i+1];
      end
    end
    if (push_here[2]) begin
      beat_data[2] <= eb_data;
      beat_bytes[2] <= eb_bytes;
      beat_last[2] <= eb_last;
    end
    for (int i = 0; i < 3; i++) begin
      if (abort_last[i]) begin
        beat_bytes[i] <= 3'd7;
        beat_last[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 3'b000;
    end else begin
      beat_valid <= valid_kept | push_here;
    end
  end

  // frame fields
  logic        measured;
  logic        stream_match;
  logic        uplane;
  logic        vlan_seen;
  logic        fault;
  logic        symbol_known;
  logic        first_section;
  logic [23:0] symbol;

  logic [15:0] frame_type;
  logic        ecpri_match;
  logic [15:0] ecpri_size;

  assign frame_type = {view_byte[0], view_byte[1]};
  assign ecpri_size = {view_byte[2], view_byte[3]};
  assign ecpri_match = view_byte[0][7:4] == 4'd1 && !view_byte[0][0]
                    && (view_byte[1] == 8'd0 || view_byte[1] == 8'd2)
                    && {view_byte[4], view_byte[5]} == cfg_rtcid
                    && cfg_enable;

  // U-plane section header and length
  logic [9:0]  hdr_start;
  logic [7:0]  hdr_num;
  logic [3:0]  hdr_width;
  logic [3:0]  hdr_method;
  logic        hdr_sym_inc;
  logic [8:0]  sec_prbs;
  logic [4:0]  sec_bits;
  logic        sec_compressed;
  logic [5:0]  prb_bytes;
  logic        sec_unsupported;
  logic [10:0] product_low;
  logic [10:0] product_mid;
  logic [10:0] product_high;
  logic [12:0] partial_sum;
  logic [14:0] sec_length;
  logic [11:0] chunks_left;
  logic [3:0]  tail_count;
  logic        payload_final;

  // C-plane section fields
  logic        csec_ef;
  logic [63:DESC_NSYM_LSB] csec_desc;
  logic [63:DESC_NSYM_LSB] desc_fields;

  assign desc_data = {desc_fields, 6'd0};

  assign csec_ef = view_byte[6][7];

  always_comb begin
    csec_desc[63:DESC_SYMBOL_LSB] = symbol;
    csec_desc[DESC_START_LSB +: 10] = {view_byte[1][1:0], view_byte[2]};
    csec_desc[DESC_NUM_LSB +: 8] = view_byte[3];
    csec_desc[DESC_MASK_LSB +: 12] = {view_byte[4], view_byte[5][7:4]};
    csec_desc[DESC_NSYM_LSB +: 4] = view_byte[5][3:0];
  end

  // bytes of a chunk that may be decompressed: those ahead of the error
  // beat, of the frame's end and of the message's end
  logic       chunk_bad;
  logic [4:0] error_limit;
  logic [4:0] frame_limit;
  logic [4:0] message_limit;
  logic [4:0] good_frame;
  // at most the step's 8 bytes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] good_bytes;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chunk_bad = (error_seen && touch_last) || msg_overrun;

  always_comb begin
    if (!error_seen || !beat_valid[0]) begin
      error_limit = 5'd16;
    end else if (beat_last[0]) begin
      error_limit = 5'd0;
    end else if (beat_valid[1] && beat_last[1]) begin
      error_limit = 5'd8 - {2'b00, head};
    end else begin
      error_limit = 5'd16;
    end
  end

  assign frame_limit = enough ? {1'b0, take} : avail;
  assign message_limit = msg_short ? msg_left[4:0] : 5'd16;
  assign good_frame = (frame_limit < error_limit) ? frame_limit : error_limit;
  assign good_bytes = (good_frame < message_limit) ? good_frame : message_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_MAC;
      head <= 3'd0;
      in_frame <= 1'b0;
      tail_seen <= 1'b0;
      error_seen <= 1'b0;
      measured <= 1'b0;
      uplane <= 1'b0;
      vlan_seen <= 1'b0;
      fault <= 1'b0;
      symbol_known <= 1'b0;
      first_section <= 1'b0;
      msg_empty <= 1'b0;
      sec_valid <= 1'b0;
      pl_valid <= 1'b0;
      desc_valid <= 1'b0;
      desc_commit <= 1'b0;
      desc_cancel <= 1'b0;
      err_valid <= 1'b0;
      ev_frame <= 1'b0;
      ev_errored <= 1'b0;
      ev_skipped <= 1'b0;
    end else begin
      desc_valid <= 1'b0;
      desc_commit <= 1'b0;
      desc_cancel <= 1'b0;
      err_valid <= 1'b0;
      ev_frame <= 1'b0;
      ev_errored <= 1'b0;
      ev_skipped <= 1'b0;

      if (sec_ready) begin
        sec_valid <= 1'b0;
      end
      if (pl_ready) begin
        pl_valid <= 1'b0;
      end

      // frame marks at intake
      if (push) begin
        in_frame <= 1'b1;
      end
      if (push && eb_last) begin
        tail_seen <= 1'b1;
      end
      if (push && eb_last && eb_error) begin
        error_seen <= 1'b1;
      end

      if (consume) begin
        head <= reach[2:0];
      end
      if (state inside {S_UHDR, S_SEC, S_PAYLOAD, S_CHDR, S_CSEC} && consume) begin
        msg_left <= msg_after;
        msg_empty <= msg_ends;
      end

      case (state)
        S_MAC: begin
          if (consume) begin
            state <= S_MAC_TAIL;
          end else if (short_frame) begin
            state <= S_DRAIN;
          end
        end

        S_MAC_TAIL: begin
          if (consume) begin
            state <= S_TYPE;
          end else if (short_frame) begin
            state <= S_DRAIN;
          end
        end

        S_TYPE: begin
          if (consume) begin
            if (frame_type == TPID_VLAN && !vlan_seen) begin
              vlan_seen <= 1'b1;
              state <= S_TCI;
            end else if (frame_type == ETHERTYPE_ECPRI) begin
              state <= S_ECPRI;
            end else begin
              state <= S_DRAIN;
            end
          end else if (short_frame) begin
            state <= S_DRAIN;
          end
        end

        S_TCI: begin
          if (consume) begin
            state <= S_TYPE;
          end else if (short_frame) begin
            state <= S_DRAIN;
          end
        end

        S_ECPRI: begin
          if (consume) begin
            msg_left <= ecpri_size;
            stream_match <= ecpri_match;
            uplane <= view_byte[1] == 8'd0;
            state <= S_STREAM;
          end else if (short_frame) begin
            state <= S_DRAIN;
          end
        end

        S_STREAM: begin
          measured <= stream_match;
          if (!stream_match) begin
            state <= S_DRAIN;
          end else if (uplane) begin
            state <= S_UHDR;
          end else begin
            state <= S_CHDR;
          end
        end

        S_UHDR: begin
          if (consume) begin
            symbol <= {view_byte[1], view_byte[2], view_byte[3]};
            symbol_known <= 1'b1;
            first_section <= 1'b1;
            if (msg_overrun) begin
              fault <= 1'b1;
              state <= S_DRAIN;
            end else begin
              state <= S_SEC;
            end
          end else if (short_frame) begin
            fault <= 1'b1;
            state <= S_DRAIN;
          end
        end

        S_SEC: begin
          if (msg_empty) begin
            state <= S_DRAIN;
          end else if (consume) begin
            hdr_sym_inc <= view_byte[1][2];
            hdr_start <= {view_byte[1][1:0], view_byte[2]};
            hdr_num <= view_byte[3];
            hdr_width <= view_byte[4][7:4];
            hdr_method <= view_byte[4][3:0];
            if (msg_overrun) begin
              fault <= 1'b1;
              state <= S_DRAIN;
            end else begin
              state <= S_SEC_DECODE;
            end
          end else if (short_frame) begin
            fault <= 1'b1;
            state <= S_DRAIN;
          end
        end

        S_SEC_DECODE: begin
          sec_prbs <= hdr_num == 8'd0 ? cfg_num_rb : {1'b0, hdr_num};
          sec_compressed <= hdr_method == 4'd1;
          if (hdr_method == 4'd1 && hdr_width != 4'd0) begin
            sec_bits <= {1'b0, hdr_width};
            prb_bytes <= 6'd1 + 6'd3 * {2'b00, hdr_width};
          end else if (hdr_method == 4'd1) begin
            sec_bits <= 5'd16;
            prb_bytes <= 6'd49;
          end else begin
            sec_bits <= 5'd16;
            prb_bytes <= 6'd48;
          end
          sec_unsupported <= hdr_method > 4'd1 || hdr_sym_inc || (hdr_num == 8'd0 && cfg_num_rb == 9'd0);
          state <= S_SEC_MULT;
        end

        // section length in three steps of two rows each
        S_SEC_MULT: begin
          product_low <= sec_prbs * prb_bytes[1:0];
          product_mid <= sec_prbs * prb_bytes[3:2];
          product_high <= sec_prbs * prb_bytes[5:4];
          if (sec_unsupported) begin
            fault <= 1'b1;
            state <= S_DRAIN;
          end else begin
            state <= S_SEC_SUM;
          end
        end

        S_SEC_SUM: begin
          partial_sum <= {2'd0, product_low} + {product_mid, 2'd0};
          state <= S_SEC_LEN;
        end

        S_SEC_LEN: begin
          sec_length <= {2'd0, partial_sum} + {product_high, 4'd0};
          state <= S_SEC_OUT;
        end

        S_SEC_OUT: begin
          if (sec_free) begin
            sec_valid <= 1'b1;
            sec_symbol <= symbol;
            sec_start <= hdr_start;
            sec_num <= sec_prbs;
            sec_width <= sec_bits;
            sec_bfp <= sec_compressed;
            sec_new_msg <= first_section;
            first_section <= 1'b0;
            chunks_left <= 12'((sec_length - 15'd1) >> 3);
            tail_count <= sec_length[2:0] == 3'd0 ? 4'd8 : {1'b0, sec_length[2:0]};
            payload_take <= sec_length > 15'd8 ? 4'd8 : sec_length[3:0];
            payload_final <= sec_length <= 15'd8;
            state <= S_PAYLOAD;
          end
        end

        S_PAYLOAD: begin
          if (consume) begin
            pl_valid <= 1'b1;
            pl_data <= view;
            pl_count <= chunk_bad ? good_bytes[3:0] : payload_take;
            pl_end <= payload_final || chunk_bad;
            pl_abort <= chunk_bad;
            chunks_left <= chunks_left - 12'd1;
            payload_take <= chunks_left == 12'd1 ? tail_count : 4'd8;
            payload_final <= chunks_left == 12'd1;
            if (chunk_bad) begin
              fault <= 1'b1;
              state <= S_DRAIN;
            end else if (payload_final) begin
              state <= S_SEC;
            end
          end else if (short_frame && pl_free) begin
            pl_valid <= 1'b1;
            pl_data <= view;
            pl_count <= good_bytes[3:0];
            pl_end <= 1'b1;
            pl_abort <= 1'b1;
            fault <= 1'b1;
            state <= S_DRAIN;
          end
        end

        S_CHDR: begin
          if (consume) begin
            symbol <= {view_byte[1], view_byte[2], view_byte[3]};
            if (msg_overrun || view_byte[5] != 8'd1) begin
              fault <= 1'b1;
              state <= S_DRAIN;
            end else begin
              state <= S_CSEC;
            end
          end else if (short_frame) begin
            fault <= 1'b1;
            state <= S_DRAIN;
          end
        end

        S_CSEC: begin
          if (msg_empty) begin
            state <= S_DRAIN;
          end else if (consume) begin
            if (msg_overrun || csec_ef) begin
              fault <= 1'b1;
              state <= S_DRAIN;
            end else begin
              desc_valid <= 1'b1;
              desc_fields <= csec_desc;
            end
          end else if (short_frame) begin
            fault <= 1'b1;
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (!beat_valid[0] && tail_seen) begin
            state <= S_FINISH;
          end
        end

        S_FINISH: begin
          ev_frame <= measured;
          ev_errored <= measured && (fault || error_seen);
          ev_skipped <= !measured;
          err_valid <= measured && uplane && symbol_known && (fault || error_seen);
          err_symbol <= symbol;
          desc_commit <= measured && !uplane && !fault && !error_seen;
          desc_cancel <= measured && !uplane && (fault || error_seen);
          in_frame <= 1'b0;
          tail_seen <= 1'b0;
          error_seen <= 1'b0;
          measured <= 1'b0;
          vlan_seen <= 1'b0;
          fault <= 1'b0;
          symbol_known <= 1'b0;
          state <= S_MAC;
        end

        default: begin
          state <= S_MAC;
        end
      endcase

      // read side of the buffer was reset: the frame ends, as errored
      if (abort_hit) begin
        tail_seen <= 1'b1;
        fault <= 1'b1;
      end
      if (state == S_DRAIN || state == S_FINISH) begin
        head <= 3'd0;
      end
    end
  end

endmodule
