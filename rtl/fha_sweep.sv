module fha_sweep
  import fha_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [8:0]       num_rb,
  input  logic [2:0]       mu,

  input  logic             win_strobe,
  input  logic [23:0]      win_symbol,

  // grid commands to the partitions
  output logic             gr_rd,
  output logic [1:0]       gr_slot,
  output logic [8:0]       gr_rb,
  output logic             gr_clear,
  output logic             gr_tab_we,
  output logic [1:0]       gr_tab_slot,
  output logic             gr_tab_open,
  output logic [23:0]      gr_tab_tag,

  // map commands
  output logic             map_rd,
  output logic [7:0]       map_addr,
  output logic             clr_write,
  output logic [7:0]       clr_addr,
  output logic [2:0]       map_writable,

  // window table for the expander
  output logic [2:0][23:0] win_tag,
  output logic [2:0]       win_open,
  output logic [2:0]       win_loaded,
  output logic [1:0]       win_oldest,
  output logic             pause,

  // block stage for the reconciler
  output logic             blk_valid,
  output logic             blk_last,
  output logic             blk_resync,
  output logic [7:0]       blk_tag,

  input  logic             credit,
  output logic             issue,

  output logic             st_clearing,
  output logic             st_busy,
  output logic             ev_strobe,
  output logic             ev_resync,
  output logic             ev_overrun,
  output logic             ev_stall
);

  localparam logic [6:0] SLOT_LAST_WORD = 7'(SLOT_WORDS - 1);
  localparam logic [8:0] FULL_LAST_BLOCK = 9'(4 * SLOT_WORDS - 4);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    TAIL,
    STEP,
    ADVANCE,
    FINISH,
    LOAD
  } state_t;

  state_t state;

  logic        strobe_q;
  logic [23:0] symbol_q;
  logic        queue_valid;
  logic [23:0] queue_symbol;
  logic        resync;
  logic [1:0]  sweep_slot;
  logic [23:0] sweep_symbol;
  logic [8:0]  block;
  logic [8:0]  last_block;
  logic [1:0]  resync_step;
  logic        clearing;
  logic        clear_writing;
  logic [6:0]  clear_word;
  logic [6:0]  clear_last_word;
  logic [1:0]  clear_slot;
  logic [7:0]  clear_address;
  logic [1:0]  clear_tail;
  logic        post_reset;
  logic        rb_changed;
  logic        change_pending;
  logic        clear_full;
  logic        clear_begin;
  logic        blocked;
  logic [23:0] succ_q;
  logic [1:0]  load_index;

  logic [2:0][23:0] tag;
  logic [2:0]  open;
  logic [2:0]  loaded;
  logic [1:0]  oldest;

  // strobe input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= win_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (win_strobe) begin
      symbol_q <= win_symbol;
    end
  end

  // start decision
  logic [23:0] start_symbol;
  logic        start;
  logic        match;
  logic [1:0]  newest;

  assign start_symbol = queue_valid ? queue_symbol : symbol_q;
  assign blocked = clearing || change_pending;
  assign start = (state == IDLE) && !blocked && (queue_valid || strobe_q);
  // compares of both candidates against every slot run in parallel, so
  // that only a few gates follow the queue and slot selects
  logic [2:0] strobe_equal;
  logic [2:0] queue_equal;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      strobe_equal[i] = (symbol_q == tag[i]);
      queue_equal[i] = (queue_symbol == tag[i]);
    end
  end

  logic oldest_ready;
  logic oldest_queue_equal;
  logic oldest_strobe_equal;

  always_comb begin
    case (oldest)
      2'd1: begin
        oldest_ready = loaded[1] && open[1];
        oldest_queue_equal = queue_equal[1];
        oldest_strobe_equal = strobe_equal[1];
      end
      2'd2: begin
        oldest_ready = loaded[2] && open[2];
        oldest_queue_equal = queue_equal[2];
        oldest_strobe_equal = strobe_equal[2];
      end
      default: begin
        oldest_ready = loaded[0] && open[0];
        oldest_queue_equal = queue_equal[0];
        oldest_strobe_equal = strobe_equal[0];
      end
    endcase
  end

  assign match = oldest_ready && (queue_valid ? oldest_queue_equal : oldest_strobe_equal);
  assign newest = (oldest == 2'd0) ? 2'd2 : oldest - 2'd1;

  logic [23:0] newest_tag;

  always_comb begin
    case (newest)
      2'd1: newest_tag = tag[1];
      2'd2: newest_tag = tag[2];
      default: newest_tag = tag[0];
    endcase
  end

  // block issue
  logic is_last;
  logic [7:0] slot_base;

  assign issue = (state == RUN) && credit;
  assign is_last = (block == last_block);

  always_comb begin
    case (sweep_slot)
      2'd1: slot_base = 8'd69;
      2'd2: slot_base = 8'd138;
      default: slot_base = 8'd0;
    endcase
  end

  // successor of a symbol number
  logic [23:0] succ_in;
  logic [23:0] succ_out;
  logic [5:0]  slot_max;
  logic        symbol_wrap;
  logic        slot_wrap;
  logic        subframe_wrap;

  assign succ_in = succ_q;
  assign slot_max = (6'd1 << mu) - 6'd1;
  assign symbol_wrap = (succ_in[5:0] == 6'd13);
  assign slot_wrap = (succ_in[11:6] == slot_max);
  assign subframe_wrap = (succ_in[15:12] == 4'd9);

  always_comb begin
    succ_out = succ_in;
    if (symbol_wrap) begin
      succ_out[5:0] = 6'd0;
      if (slot_wrap) begin
        succ_out[11:6] = 6'd0;
        if (subframe_wrap) begin
          succ_out[15:12] = 4'd0;
          succ_out[23:16] = succ_in[23:16] + 8'd1;
        end else begin
          succ_out[15:12] = succ_in[15:12] + 4'd1;
        end
      end else begin
        succ_out[11:6] = succ_in[11:6] + 6'd1;
      end
    end else begin
      succ_out[5:0] = succ_in[5:0] + 6'd1;
    end
  end

  // strobe queue
  logic queue_take;

  assign queue_take = strobe_q && (((state != IDLE) && !queue_valid) || (start && queue_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else if (start && queue_valid) begin
      queue_valid <= strobe_q;
    end else if (queue_take) begin
      queue_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      queue_symbol <= symbol_q;
    end
  end

  // sequencer and window table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      resync <= 1'b0;
      resync_step <= 2'd0;
      open <= 3'b000;
      loaded <= 3'b000;
      oldest <= 2'd0;
      load_index <= 2'd0;
    end else begin
      if (resync_step != 2'd0) begin
        resync_step <= resync_step + 2'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            resync <= !match;
            if (match) begin
              open[oldest] <= 1'b0;
            end else begin
              open <= 3'b000;
              loaded <= 3'b000;
              resync_step <= 2'd1;
            end
          end
        end

        RUN: begin
          if (issue && is_last) begin
            state <= resync ? FINISH : TAIL;
          end
        end

        TAIL: begin
          state <= STEP;
        end

        STEP: begin
          state <= ADVANCE;
        end

        ADVANCE: begin
          open[sweep_slot] <= 1'b1;
          oldest <= (oldest == 2'd2) ? 2'd0 : oldest + 2'd1;
          state <= IDLE;
        end

        FINISH: begin
          load_index <= 2'd0;
          if (resync_step == 2'd0 && !clearing) begin
            state <= LOAD;
          end
        end

        // the successor is registered one step ahead of the slot it fills
        LOAD: begin
          load_index <= load_index + 2'd1;
          if (load_index != 2'd0) begin
            open[load_index - 2'd1] <= 1'b1;
            loaded[load_index - 2'd1] <= 1'b1;
          end
          if (load_index == 2'd3) begin
            oldest <= 2'd0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ADVANCE) begin
      tag[sweep_slot] <= succ_q;
    end else if (state == LOAD && load_index != 2'd0) begin
      tag[load_index - 2'd1] <= succ_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sweep_slot <= oldest;
      sweep_symbol <= start_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      succ_q <= sweep_symbol;
    end else if (state == TAIL) begin
      succ_q <= newest_tag;
    end else if (state == STEP || state == LOAD) begin
      succ_q <= succ_out;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      block <= 9'd0;
    end else if (issue) begin
      block <= block + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    last_block <= num_rb - 9'd1;
  end

  // clearing pass of the map and the grids
  // A core reset or a new num_rb clears every word of the three slots. A
  // resynchronization clears only the blocks that a sweep at this num_rb
  // reads, so that the pass ends under the resynchronizing sweep; words above
  // num_rb are never read before the next change of num_rb clears them.
  assign rb_changed = (num_rb - 9'd1) != last_block;
  assign clear_full = post_reset || (change_pending && (state == IDLE));
  assign clear_begin = clear_full || (resync_step == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_pending <= 1'b0;
    end else if (rb_changed) begin
      change_pending <= 1'b1;
    end else if (clear_full) begin
      change_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_writing <= 1'b0;
      clear_tail <= 2'd0;
      post_reset <= 1'b1;
    end else begin
      post_reset <= 1'b0;
      if (clear_begin) begin
        clearing <= 1'b1;
        clear_writing <= 1'b1;
        clear_tail <= 2'd0;
      end else if (clear_writing) begin
        if (clear_word == clear_last_word && clear_slot == 2'd2) begin
          clear_writing <= 1'b0;
        end
      end else if (clearing) begin
        clear_tail <= clear_tail + 2'd1;
        if (clear_tail == 2'd3) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_begin) begin
      clear_word <= 7'd0;
      clear_slot <= 2'd0;
      clear_address <= 8'd0;
      if (clear_full || last_block[8:2] > SLOT_LAST_WORD) begin
        clear_last_word <= SLOT_LAST_WORD;
      end else begin
        clear_last_word <= last_block[8:2];
      end
    end else if (clear_writing) begin
      if (clear_word == clear_last_word) begin
        clear_word <= 7'd0;
        clear_slot <= clear_slot + 2'd1;
        clear_address <= (clear_slot == 2'd0) ? 8'(SLOT_WORDS) : 8'(2 * SLOT_WORDS);
      end else begin
        clear_word <= clear_word + 7'd1;
        clear_address <= clear_address + 8'd1;
      end
    end
  end

  assign clr_write = clear_writing;
  assign clr_addr = clear_address;

  // command register
  logic        next_tab_we;
  logic [1:0]  next_tab_slot;
  logic        next_tab_open;
  logic [23:0] next_tab_tag;

  always_comb begin
    next_tab_we = 1'b1;
    next_tab_slot = 2'd0;
    next_tab_open = 1'b0;
    next_tab_tag = start_symbol;
    if (start) begin
      next_tab_slot = match ? oldest : 2'd0;
    end else if (state == ADVANCE) begin
      next_tab_slot = sweep_slot;
      next_tab_open = 1'b1;
      next_tab_tag = succ_q;
    end else if (state == LOAD && load_index != 2'd0) begin
      next_tab_slot = load_index - 2'd1;
      next_tab_open = 1'b1;
      next_tab_tag = succ_q;
    end else if (resync_step == 2'd1 || resync_step == 2'd2) begin
      next_tab_slot = resync_step;
    end else begin
      next_tab_we = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_rd <= 1'b0;
      map_rd <= 1'b0;
      gr_clear <= 1'b0;
      gr_tab_we <= 1'b0;
      blk_valid <= 1'b0;
    end else begin
      gr_rd <= issue && !resync;
      map_rd <= issue && !resync;
      gr_clear <= clear_begin;
      gr_tab_we <= next_tab_we;
      blk_valid <= issue;
    end
  end

  // the grids take the last block of their pass from gr_rb with gr_clear,
  // which never comes with a read
  always_ff @(posedge clk) begin
    if (clear_begin) begin
      gr_rb <= clear_full ? FULL_LAST_BLOCK : last_block;
    end else if (issue) begin
      gr_rb <= block;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      gr_slot <= sweep_slot;
      map_addr <= slot_base + {1'b0, block[8:2]};
      blk_last <= is_last;
      blk_resync <= resync;
      blk_tag <= sweep_symbol[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (next_tab_we) begin
      gr_tab_slot <= next_tab_slot;
      gr_tab_open <= next_tab_open;
      gr_tab_tag <= next_tab_tag;
    end
  end

  // window view for the expander
  // the slot that is closing is taken out of map_writable in the cycle of
  // its start decision, one cycle before its open bit falls, so that no
  // write registered after the strobe was sampled reaches it
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      map_writable[i] = open[i] && !(start && match && (oldest == 2'(i)));
    end
  end

  assign win_tag = tag;
  assign win_open = open;
  assign win_loaded = loaded;
  assign win_oldest = oldest;
  assign pause = (state != IDLE) || strobe_q || queue_valid || blocked;

  assign st_clearing = clearing;
  assign st_busy = (state != IDLE);
  assign ev_strobe = strobe_q;
  assign ev_resync = start && !match;
  assign ev_overrun = strobe_q && (((state == IDLE) && blocked) || ((state != IDLE) && queue_valid));
  assign ev_stall = (state == RUN) && !credit;

endmodule
