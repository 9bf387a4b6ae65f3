module fha_expand
  import fha_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [8:0]       num_rb,
  input  logic [2:0]       mu,

  // descriptor fifo head
  input  logic             head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             head_pop,

  // window table
  input  logic [2:0][23:0] win_tag,
  input  logic [2:0]       win_open,
  input  logic [2:0]       win_loaded,
  input  logic [1:0]       win_oldest,
  input  logic             pause,

  // map read-modify-write
  output logic             ex_valid,
  output logic [1:0]       ex_bank,
  output logic [7:0]       ex_addr,
  output logic [1:0]       ex_slot,
  output logic [2:0]       ex_port,
  output logic [11:0]      ex_mask,

  // remainder of a descriptor, back to the fifo
  output logic             requeue_valid,
  output logic [63:0]      requeue_data,

  output logic             ev_taken,
  output logic             ev_dropped
);

  typedef enum logic [1:0] {
    EMPTY,
    EVAL,
    DECIDE,
    EXPAND
  } state_t;

  state_t state;

  // descriptor under work
  logic [23:0] desc_symbol;
  logic [9:0]  desc_start;
  logic [7:0]  desc_num;
  logic [11:0] desc_mask;
  logic [3:0]  desc_nsym;
  logic [2:0]  desc_port;

  // bit 3 of a written-back descriptor carries the dropped-symbol flag
  localparam int PARTIAL_BIT = 3;

  logic [3:0]  sym_index;
  logic [9:0]  rb;
  logic [9:0]  end_rb;
  logic        fresh;
  logic        partial;
  logic [1:0]  offset;
  logic [1:0]  slot;
  logic [2:0]  eval_step;

  assign head_pop = (state == EMPTY) && head_valid;

  always_ff @(posedge clk) begin
    if (head_pop) begin
      desc_symbol <= head_data[DESC_SYMBOL_LSB+:24];
      desc_start <= head_data[DESC_START_LSB+:10];
      desc_num <= head_data[DESC_NUM_LSB+:8];
      desc_mask <= head_data[DESC_MASK_LSB+:12];
      desc_nsym <= head_data[DESC_NSYM_LSB+:4];
      desc_port <= head_data[2:0];
    end
  end

  // distance from the oldest window symbol
  logic [19:0] desc_index;
  logic [19:0] oldest_index;

  fha_expand_index u_desc_index (
    .clk    (clk),
    .symbol (desc_symbol),
    .mu     (mu),
    .index  (desc_index)
  );

  // window slots by position, with every index value defined
  logic [23:0] oldest_tag;
  logic [23:0] newest_tag;
  logic        slot_open;

  always_comb begin
    case (win_oldest)
      2'd1: begin
        oldest_tag = win_tag[1];
        newest_tag = win_tag[0];
      end
      2'd2: begin
        oldest_tag = win_tag[2];
        newest_tag = win_tag[1];
      end
      default: begin
        oldest_tag = win_tag[0];
        newest_tag = win_tag[2];
      end
    endcase
  end

  fha_expand_index u_oldest_index (
    .clk    (clk),
    .symbol (oldest_tag),
    .mu     (mu),
    .index  (oldest_index)
  );

  logic [21:0] period;
  logic [21:0] half_period;
  logic [21:0] distance;
  logic [21:0] distance_minus;
  logic [21:0] distance_plus;
  logic        above_half;
  logic        below_half;
  logic [21:0] wrapped;
  logic [6:0]  near;

  // 35840 symbols a frame period at mu = 0, that is 35 x 1024
  logic [9:0] period_scale;

  always_ff @(posedge clk) begin
    period_scale <= 10'd35 << mu;
  end

  assign period = {2'b00, period_scale, 10'd0};
  assign half_period = {3'b000, period_scale, 9'd0};

  always_ff @(posedge clk) begin
    distance <= {2'b00, desc_index} - {2'b00, oldest_index};
  end

  always_ff @(posedge clk) begin
    distance_minus <= distance - period;
    distance_plus <= distance + period;
    above_half <= !distance[21] && (distance >= half_period);
    below_half <= ($signed(distance + half_period) < 0);
  end

  assign wrapped = above_half ? distance_minus : (below_half ? distance_plus : distance);

  // only the sign and a range of a few symbols matter, so saturate to 7 bits
  always_ff @(posedge clk) begin
    if (!wrapped[21] && (wrapped[20:6] != 15'd0)) begin
      near <= 7'sd63;
    end else if (wrapped[21] && (wrapped[20:6] != 15'h7fff)) begin
      near <= -7'sd64;
    end else begin
      near <= wrapped[6:0];
    end
  end

  // last block plus one
  logic [10:0] span_end;

  assign span_end = {1'b0, desc_start} + {3'b000, desc_num};

  always_ff @(posedge clk) begin
    if (desc_num == 8'd0 || span_end >= {2'b00, num_rb}) begin
      end_rb <= {1'b0, num_rb};
    end else begin
      end_rb <= span_end[9:0];
    end
  end

  // decision
  logic signed [7:0] near_wide;
  logic signed [7:0] behind_all;
  logic signed [7:0] current;
  logic [1:0]        current_slot;

  assign near_wide = {near[6], near};
  assign behind_all = near_wide + $signed({4'd0, desc_nsym});
  assign current = near_wide + $signed({4'd0, sym_index});

  function automatic logic [1:0] slot_after(input logic [1:0] base, input logic [1:0] steps);
    logic [2:0] sum;
    sum = {1'b0, base} + {1'b0, steps};
    slot_after = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  assign current_slot = slot_after(win_oldest, current[1:0]);

  // block issue
  logic       h1_valid;
  logic [1:0] h1_bank;
  logic       h2_valid;
  logic       [1:0] h2_bank;
  logic       bank_free;
  logic       skip_symbol;
  logic       issue_rb;
  logic       symbol_done;
  logic [7:0] slot_base;

  always_comb begin
    case (slot)
      2'd1: slot_open = win_open[1];
      2'd2: slot_open = win_open[2];
      default: slot_open = win_open[0];
    endcase
  end

  assign bank_free = !(h1_valid && (h1_bank == rb[1:0])) && !(h2_valid && (h2_bank == rb[1:0]));
  assign skip_symbol = !slot_open || (rb >= end_rb);
  assign issue_rb = (state == EXPAND) && !pause && !skip_symbol && bank_free;
  assign symbol_done = (state == EXPAND) && !pause && (skip_symbol || (issue_rb && (rb + 10'd1 == end_rb)));

  always_comb begin
    case (slot)
      2'd1: slot_base = 8'd69;
      2'd2: slot_base = 8'd138;
      default: slot_base = 8'd0;
    endcase
  end

  assign ex_valid = issue_rb;
  assign ex_bank = rb[1:0];
  assign ex_addr = slot_base + {1'b0, rb[8:2]};
  assign ex_slot = slot;
  assign ex_port = desc_port;
  assign ex_mask = desc_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      h1_valid <= issue_rb;
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_bank <= rb[1:0];
    h2_bank <= h1_bank;
  end

  // symbol after the newest window symbol, where a remainder resumes
  // The window moves only while the expander is paused, and a pause is
  // followed by the seven evaluation cycles, so two stages here are in time.
  logic [23:0] newest_q;
  logic        newest_last_symbol;
  logic        newest_last_slot;
  logic        newest_last_subframe;
  logic [23:0] resume_symbol;

  always_ff @(posedge clk) begin
    newest_q <= newest_tag;
    newest_last_symbol <= newest_tag[5:0] == 6'd13;
    newest_last_slot <= newest_tag[11:6] == 6'((7'd1 << mu) - 7'd1);
    newest_last_subframe <= newest_tag[15:12] == 4'd9;
  end

  always_ff @(posedge clk) begin
    if (!newest_last_symbol) begin
      resume_symbol <= {newest_q[23:6], newest_q[5:0] + 6'd1};
    end else if (!newest_last_slot) begin
      resume_symbol <= {newest_q[23:12], newest_q[11:6] + 6'd1, 6'd0};
    end else if (!newest_last_subframe) begin
      resume_symbol <= {newest_q[23:16], newest_q[15:12] + 4'd1, 12'd0};
    end else begin
      resume_symbol <= {newest_q[23:16] + 8'd1, 16'd0};
    end
  end

  // sequencer
  logic last_symbol;
  logic remainder;
  logic partial_now;
  logic finish;

  assign remainder = sym_index + 4'd1 != desc_nsym;
  assign last_symbol = !remainder || (offset == 2'd2);
  assign partial_now = partial || !slot_open;
  assign finish = symbol_done && last_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= EMPTY;
      eval_step <= 3'd0;
      requeue_valid <= 1'b0;
      ev_taken <= 1'b0;
      ev_dropped <= 1'b0;
    end else begin
      requeue_valid <= 1'b0;
      ev_taken <= 1'b0;
      ev_dropped <= 1'b0;

      case (state)
        EMPTY: begin
          if (head_valid) begin
            state <= EVAL;
            eval_step <= 3'd0;
          end
        end

        EVAL: begin
          if (pause || win_loaded != 3'b111) begin
            eval_step <= 3'd0;
          end else if (eval_step == 3'd6) begin
            state <= DECIDE;
          end else begin
            eval_step <= eval_step + 3'd1;
          end
        end

        DECIDE: begin
          eval_step <= 3'd0;
          if (pause) begin
            state <= EVAL;
          end else if (desc_nsym == 4'd0 || behind_all <= 8'sd0) begin
            state <= EMPTY;
            ev_dropped <= 1'b1;
          end else if (current > 8'sd2) begin
            // a section for a later symbol goes to the back of the store, so
            // that the sections behind it are not held up
            if (fresh) begin
              state <= EMPTY;
              requeue_valid <= 1'b1;
            end else begin
              state <= EMPTY;
              ev_dropped <= 1'b1;
            end
          end else begin
            state <= EXPAND;
          end
        end

        EXPAND: begin
          if (pause) begin
            state <= EVAL;
            eval_step <= 3'd0;
          end else if (finish) begin
            state <= EMPTY;
            requeue_valid <= remainder;
            ev_taken <= !remainder && !partial_now;
            ev_dropped <= !remainder && partial_now;
          end
        end

        default: begin
          state <= EMPTY;
        end
      endcase
    end
  end

  // write-back of a waiting section or of a remainder
  // The descriptor registers hold until the next pop, which is registered in
  // the same edge as the write-back, so only the flags need a copy.
  logic requeue_partial;
  logic requeue_whole;

  always_ff @(posedge clk) begin
    if (finish) begin
      requeue_partial <= partial_now;
    end
  end

  always_ff @(posedge clk) begin
    requeue_whole <= state == DECIDE;
  end

  always_comb begin
    if (requeue_whole) begin
      requeue_data = {desc_symbol, desc_start, desc_num, desc_mask, desc_nsym, 2'b00, partial, desc_port};
    end else begin
      requeue_data = {resume_symbol, desc_start, desc_num, desc_mask, desc_nsym - sym_index - 4'd1, 2'b00, requeue_partial, desc_port};
    end
  end

  // position in the descriptor
  always_ff @(posedge clk) begin
    if (head_pop) begin
      sym_index <= 4'd0;
      rb <= head_data[DESC_START_LSB+:10];
      fresh <= 1'b1;
      partial <= head_data[PARTIAL_BIT];
    end else if (state == DECIDE && !pause) begin
      if (current < 8'sd0) begin
        sym_index <= 4'(-near_wide);
        rb <= desc_start;
        partial <= 1'b1;
        offset <= 2'd0;
        slot <= win_oldest;
      end else begin
        offset <= current[1:0];
        slot <= current_slot;
      end
    end else if (state == EXPAND) begin
      if (issue_rb) begin
        rb <= rb + 10'd1;
        fresh <= 1'b0;
      end
      if (symbol_done && !last_symbol) begin
        sym_index <= sym_index + 4'd1;
        offset <= offset + 2'd1;
        slot <= slot_after(slot, 2'd1);
        rb <= desc_start;
        partial <= partial || !slot_open;
      end
    end
  end

endmodule
