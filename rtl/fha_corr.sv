module fha_corr
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  input  logic [HYPOTHESES*32-1:0] cfg_hyp,
  input  logic [8:0]  cfg_num_rb,
  input  logic [2:0]  cfg_mu,

  // section context, ahead of its elements
  input  logic        ctx_valid,
  output logic        ctx_ready,
  input  logic [23:0] ctx_symbol,
  input  logic [9:0]  ctx_start,
  // the element flags mark the end of a section
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  ctx_num,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ctx_new_msg,

  // resource elements
  input  logic        re_valid,
  output logic        re_ready,
  input  logic [15:0] re_i,
  input  logic [15:0] re_q,
  input  logic [3:0]  re_sc,
  input  logic [9:0]  re_rb,
  input  logic        re_first,
  input  logic        re_last,
  input  logic        re_abort,

  // one record per RB
  output logic        rec_valid,
  output logic [23:0] rec_symbol,
  output logic [8:0]  rec_rb,
  output logic [63:0] rec_data
);

  logic                             pending_full;
  logic                             pending_full_next;
  logic                             swap_due;
  logic                             drop_pending;
  logic [23:0]                      pending_symbol;
  logic                             pending_ready;
  logic                             jump_done;
  logic                             cinit_done;
  logic                             section_open;
  logic                             rb_open;
  logic                             step_due;
  logic [3:0]                       element_count;
  logic [3:0]                       count_in;
  logic [23:0]                      section_symbol;
  logic                             take_ctx;
  logic                             take_element;
  logic                             take_first;
  logic                             rb_start_in;
  logic                             rb_end_in;
  logic                             rank_free;
  logic [3:0]                       rank_guard;

  logic                             valid_1;
  logic signed [15:0]               i_1;
  logic signed [15:0]               q_1;
  logic [3:0]                       sc_1;
  logic [9:0]                       rb_1;
  logic                             start_1;
  logic                             end_1;
  logic [3:0]                       count_1;
  logic                             new_msg_1;
  logic [5:0]                       class_1;

  logic [4:0]                       valid_pipe;
  logic [4:0]                       start_pipe;
  logic [4:0]                       end_pipe;
  logic [5:0]                       class_2;
  logic [3:0][5:0]                  class_pipe;
  logic                             new_msg_2;
  logic signed [17:0]               sum_2;
  logic signed [17:0]               diff_2;
  logic signed [17:0]               sum_3;
  logic signed [17:0]               diff_3;
  logic signed [17:0]               neg_sum_3;
  logic signed [17:0]               neg_diff_3;

  logic [2:0][30:0]                 even_row;
  logic [2:0][30:0]                 odd_row;
  logic [2:0]                       even_x1;
  logic [2:0]                       odd_x1;
  logic [HYPOTHESES-1:0][5:0]       next_config;
  logic [HYPOTHESES-1:0][30:0]      next_cinit;
  logic [HYPOTHESES-1:0][19:0]      corr_re;
  logic [HYPOTHESES-1:0][19:0]      corr_im;
  logic [HYPOTHESES-1:0][5:0]       block_config;
  logic [5:0][32:0]                 class_power;
  logic [34:0]                      total_power;
  logic                             bank_clk;
  logic                             acc_clk;

  // pending section context
  assign take_ctx = ctx_valid && ctx_ready;
  assign pending_ready = pending_full && jump_done && (cinit_done || !swap_due);
  assign pending_full_next = take_ctx || (pending_full && !take_first && !drop_pending);

  // an abort between sections drops a context whose section never started
  assign drop_pending = re_abort && !section_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_full <= 1'b0;
      ctx_ready <= 1'b0;
    end else begin
      pending_full <= pending_full_next;
      ctx_ready <= !pending_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_ctx) begin
      pending_symbol <= ctx_symbol;
    end
  end

  // the bank swaps at the first element of the message, even if its first section was dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_due <= 1'b0;
    end else if (take_ctx && ctx_new_msg) begin
      swap_due <= 1'b1;
    end else if (take_first) begin
      swap_due <= 1'b0;
    end
  end

  // element intake; a section waits for its jump and, on a new message, its c_init
  assign re_ready = section_open || pending_ready;
  assign take_element = re_valid && re_ready;
  assign take_first = take_element && re_first;
  assign rb_start_in = re_first || !rb_open;
  assign rb_end_in = re_sc == 4'd11 || re_last;
  assign count_in = rb_start_in ? 4'd1 : element_count + 4'd1;

  // ranking takes 12 cycles, so a block that ends sooner after the last ranked one
  // (a truncated section) is closed without a record
  assign rank_free = rank_guard == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_guard <= '0;
    end else if (take_element && rb_end_in && rank_free) begin
      rank_guard <= 4'd11;
    end else if (!rank_free) begin
      rank_guard <= rank_guard - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_open <= 1'b0;
      rb_open <= 1'b0;
      step_due <= 1'b0;
    end else if (take_element) begin
      section_open <= !re_last;
      rb_open <= !rb_end_in;
      step_due <= re_sc == 4'd11;
    end else if (re_abort) begin
      section_open <= 1'b0;
      rb_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_element) begin
      element_count <= count_in;
    end
    if (take_first) begin
      section_symbol <= pending_symbol;
    end
  end

  // first stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= take_element;
    end
  end

  always_ff @(posedge clk) begin
    if (take_element) begin
      i_1 <= re_i;
      q_1 <= re_q;
      sc_1 <= re_sc;
      rb_1 <= re_rb;
      start_1 <= rb_start_in;
      end_1 <= rb_end_in && rank_free;
      count_1 <= count_in;
      new_msg_1 <= take_first && swap_due;
    end
  end

  // one-hot class sc mod 6, none above sc 11
  always_comb begin
    if (sc_1 < 4'd6) begin
      class_1 = 6'd1 << sc_1[2:0];
    end else if (sc_1 < 4'd12) begin
      class_1 = 6'd1 << (sc_1 - 4'd6);
    end else begin
      class_1 = 6'd0;
    end
  end

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], valid_1};
    end
  end

  always_ff @(posedge clk) begin
    start_pipe <= {start_pipe[3:0], start_1};
    end_pipe <= {end_pipe[3:0], end_1};
    class_2 <= class_1;
    class_pipe <= {class_pipe[2:0], class_2};
    new_msg_2 <= valid_1 && new_msg_1;
  end

  // I + Q and I - Q with their negatives
  always_ff @(posedge clk) begin
    sum_2 <= {{2{i_1[15]}}, i_1} + {{2{q_1[15]}}, q_1};
    diff_2 <= {{2{i_1[15]}}, i_1} - {{2{q_1[15]}}, q_1};
    sum_3 <= sum_2;
    diff_3 <= diff_2;
    neg_sum_3 <= -sum_2;
    neg_diff_3 <= -diff_2;
  end

  // pilot sequence rows
  fha_corr_rowgen u_rowgen (
    .clk        (clk),
    .rst_n      (rst_n),
    .jump_start (take_ctx),
    .start_rb   (ctx_start),
    .num_rb     (cfg_num_rb),
    .jump_done  (jump_done),
    .take       (take_first),
    .advance    (take_element && !re_first && step_due),
    .sc         (sc_1),
    .even_row   (even_row),
    .odd_row    (odd_row),
    .even_x1    (even_x1),
    .odd_x1     (odd_x1)
  );

  // c_init of the next message
  fha_corr_cinit u_cinit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (take_ctx && ctx_new_msg),
    .symbol      (ctx_symbol[15:0]),
    .mu          (cfg_mu),
    .cfg_hyp     (cfg_hyp),
    .done        (cinit_done),
    .next_config (next_config),
    .next_cinit  (next_cinit)
  );

  // hypotheses
  fha_icg u_bank_icg (
    .clk         (clk),
    .enable      ((valid_1 && new_msg_1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fha_icg u_acc_icg (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hyp
    fha_corr_hyp u_hyp (
      .clk          (clk),
      .rst_n        (rst_n),
      .bank_clk     (bank_clk),
      .acc_clk      (acc_clk),
      .next_config  (next_config[h]),
      .next_cinit   (next_cinit[h]),
      .swap_config  (new_msg_2),
      .even_row     (even_row),
      .odd_row      (odd_row),
      .even_x1      (even_x1),
      .odd_x1       (odd_x1),
      .sc_class     (class_2),
      .rb_start     (start_pipe[1]),
      .sum_iq       (sum_3),
      .diff_iq      (diff_3),
      .neg_sum_iq   (neg_sum_3),
      .neg_diff_iq  (neg_diff_3),
      .corr_re      (corr_re[h]),
      .corr_im      (corr_im[h]),
      .block_config (block_config[h])
    );
  end

  // power
  fha_corr_power u_power (
    .clk         (clk),
    .re_i        (i_1),
    .re_q        (q_1),
    .valid       (valid_pipe[4]),
    .rb_start    (start_pipe[4]),
    .rb_end      (end_pipe[4]),
    .sc_class    (class_pipe[3]),
    .class_power (class_power),
    .total_power (total_power)
  );

  // ranking and record
  fha_corr_rank u_rank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold_load    (valid_pipe[1] && end_pipe[1]),
    .corr_re      (corr_re),
    .corr_im      (corr_im),
    .block_config (block_config),
    .info_load    (valid_1 && end_1),
    .info_symbol  (section_symbol),
    .info_rb      (rb_1[8:0]),
    .info_count   (count_1),
    .info_want    (rb_1 < {1'b0, cfg_num_rb}),
    .start        (valid_pipe[4] && end_pipe[4]),
    .class_power  (class_power),
    .total_power  (total_power),
    .rec_valid    (rec_valid),
    .rec_symbol   (rec_symbol),
    .rec_rb       (rec_rb),
    .rec_data     (rec_data)
  );

endmodule
