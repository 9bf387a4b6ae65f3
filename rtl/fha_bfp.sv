module fha_bfp
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // from the parser
  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [23:0] sec_symbol,
  input  logic [9:0]  sec_start,
  input  logic [8:0]  sec_num,
  input  logic [4:0]  sec_width,
  input  logic        sec_bfp,
  input  logic        sec_new_msg,
  input  logic        pl_valid,
  output logic        pl_ready,
  input  logic [63:0] pl_data,
  input  logic [3:0]  pl_count,
  input  logic        pl_end,
  input  logic        pl_abort,

  // section context to the correlator, ahead of its elements
  output logic        ctx_valid,
  input  logic        ctx_ready,
  output logic [23:0] ctx_symbol,
  output logic [9:0]  ctx_start,
  output logic [8:0]  ctx_num,
  output logic        ctx_new_msg,

  // resource elements
  output logic        re_valid,
  input  logic        re_ready,
  output logic [15:0] re_i,
  output logic [15:0] re_q,
  output logic [3:0]  re_sc,
  output logic [9:0]  re_rb,
  output logic        re_first,
  output logic        re_last,
  output logic        re_abort,

  output logic        ev_section
);

  // context offered to the correlator
  logic       offer_valid;
  logic [4:0] offer_width;
  logic       offer_bfp;

  // context taken by the correlator, next to run
  logic       queued_valid;
  logic [9:0] queued_start;
  logic [8:0] queued_num;
  logic [4:0] queued_width;
  logic       queued_bfp;

  logic handoff;

  assign sec_ready = !offer_valid;
  assign ctx_valid = offer_valid && !queued_valid;
  assign handoff = ctx_valid && ctx_ready;

  // payload chunks, stream bit 0 in bit 63
  logic [3:0]  chunk_valid;
  logic [63:0] chunk_bits [4];
  logic [3:0]  chunk_abort;
  logic [3:0]  chunk_count [4];
  logic [63:0] pl_stream;

  logic push;
  logic pop;
  logic pop_both;

  assign pl_ready = !chunk_valid[3];
  assign push = pl_valid && pl_ready;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pl_stream[63 - 8*i -: 8] = pl_data[8*i +: 8];
    end
  end

  // running section, offsets counted in bit pairs because every step is even
  logic       run_active;
  logic       run_bfp;
  logic [4:0] run_width;
  logic [4:0] run_step_exp;
  logic [4:0] pair_offset;
  logic [5:0] reach;
  logic [3:0] run_sc;
  logic [8:0] run_left;
  logic [9:0] run_rb;
  logic       run_first;
  logic       run_final;
  logic       run_prb_first;
  logic [3:0] exponent;

  // issue control
  logic flow;
  logic need_next;
  logic crossing;
  logic [5:0] head_good;
  logic [5:0] next_good;
  logic head_fits;
  logic next_fits;
  logic issue;
  logic hit_abort;
  logic skip;
  logic done;
  logic start;

  assign flow = !re_valid || re_ready;
  assign need_next = reach[5] && reach[4:0] != 5'd0;
  assign crossing = reach[5];
  // an element is issued when its bits lie in the good bytes of an aborted chunk
  assign head_good = chunk_abort[0] ? {chunk_count[0], 2'b00} : 6'd32;
  assign next_good = chunk_abort[1] ? {chunk_count[1], 2'b00} : 6'd32;
  assign head_fits = reach <= head_good;
  assign next_fits = !chunk_abort[0] && chunk_valid[1] && ({1'b0, reach[4:0]} <= next_good);
  assign issue = flow && run_active && chunk_valid[0] && (need_next ? next_fits : head_fits);
  assign hit_abort = flow && run_active && chunk_valid[0] && chunk_abort[0] && (need_next || !head_fits);
  assign skip = flow && run_active && chunk_valid[0] && !chunk_abort[0] && need_next && chunk_valid[1] &&
                chunk_abort[1] && !next_fits;
  assign done = (issue && run_final) || hit_abort;
  assign start = queued_valid && (!run_active || done);
  assign pop = (issue && (crossing || run_final)) || hit_abort || skip;
  assign pop_both = issue && run_final && need_next;

  // chunk queue update
  logic [5:0] valid_above;
  logic [3:0] valid_kept;
  logic [3:0] push_here;

  assign valid_above = {2'b00, chunk_valid};

  // the last element of a section can end in the second chunk, and then both go
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (pop_both) begin
        valid_kept[i] = valid_above[i+2];
      end else if (pop) begin
        valid_kept[i] = valid_above[i+1];
      end else begin
        valid_kept[i] = chunk_valid[i];
      end
    end
    push_here[0] = push && !valid_kept[0];
    for (int i = 1; i < 4; i++) begin
      push_here[i] = push && !valid_kept[i] && valid_kept[i-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push_here[i]) begin
        chunk_bits[i] <= pl_stream;
        chunk_abort[i] <= pl_abort;
        chunk_count[i] <= pl_count;
      end else if (pop_both) begin
        chunk_bits[i] <= chunk_bits[i+2];
        chunk_abort[i] <= chunk_abort[i+2];
        chunk_count[i] <= chunk_count[i+2];
      end else if (pop) begin
        chunk_bits[i] <= chunk_bits[i+1];
        chunk_abort[i] <= chunk_abort[i+1];
        chunk_count[i] <= chunk_count[i+1];
      end
    end
    if (push_here[2]) begin
      chunk_bits[2] <= pl_stream;
      chunk_abort[2] <= pl_abort;
      chunk_count[2] <= pl_count;
    end else if (pop) begin
      chunk_bits[2] <= chunk_bits[3];
      chunk_abort[2] <= chunk_abort[3];
      chunk_count[2] <= chunk_count[3];
    end
    if (push_here[3]) begin
      chunk_bits[3] <= pl_stream;
      chunk_abort[3] <= pl_abort;
      chunk_count[3] <= pl_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 4'd0;
    end else begin
      chunk_valid <= valid_kept | push_here;
    end
  end

  // exponent byte, then I and Q
  logic [127:0] window;
  logic [39:0]  field;
  logic [31:0]  field_data;

  assign window = {chunk_bits[0], chunk_bits[1]};
  assign field = window[7'd88 - {1'b0, pair_offset, 1'b0} +: 40];
  assign field_data = run_prb_first ? field[31:0] : field[39:8];

  // context hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      queued_valid <= 1'b0;
    end else begin
      if (sec_valid && sec_ready) begin
        offer_valid <= 1'b1;
      end else if (handoff) begin
        offer_valid <= 1'b0;
      end
      if (handoff) begin
        queued_valid <= 1'b1;
      end else if (start) begin
        queued_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sec_valid && sec_ready) begin
      ctx_symbol <= sec_symbol;
      ctx_start <= sec_start;
      ctx_num <= sec_num;
      ctx_new_msg <= sec_new_msg;
      offer_width <= sec_width;
      offer_bfp <= sec_bfp;
    end
    if (handoff) begin
      queued_start <= ctx_start;
      queued_num <= ctx_num;
      queued_width <= offer_width;
      queued_bfp <= offer_bfp;
    end
  end

  // element sequencing
  logic [4:0] load_step_exp;

  assign load_step_exp = queued_width + 5'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
    end else if (start) begin
      run_active <= 1'b1;
    end else if (done) begin
      run_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_bfp <= queued_bfp;
      run_width <= queued_width;
      run_step_exp <= load_step_exp;
      pair_offset <= 5'd0;
      reach <= queued_bfp ? {1'b0, load_step_exp} : {1'b0, queued_width};
      run_sc <= 4'd0;
      run_left <= queued_num - 9'd1;
      run_rb <= queued_start;
      run_first <= 1'b1;
      run_final <= 1'b0;
      run_prb_first <= queued_bfp;
      exponent <= 4'd0;
    end else if (issue) begin
      pair_offset <= reach[4:0];
      reach <= {1'b0, reach[4:0]} + {1'b0, (run_bfp && run_sc == 4'd11) ? run_step_exp : run_width};
      run_first <= 1'b0;
      run_final <= run_sc == 4'd10 && run_left == 9'd0;
      run_prb_first <= run_bfp && run_sc == 4'd11;
      // the RB number stops at 1023, above any num_rb, so that it never wraps
      if (run_sc == 4'd11) begin
        run_sc <= 4'd0;
        run_left <= run_left - 9'd1;
        if (run_rb != 10'h3ff) begin
          run_rb <= run_rb + 10'd1;
        end
      end else begin
        run_sc <= run_sc + 4'd1;
      end
      if (run_prb_first) begin
        exponent <= field[35:32];
      end
    end
  end

  // extract stage
  logic        extract_valid;
  logic        extract_abort;
  logic [31:0] extract_data;
  logic [3:0]  extract_exponent;
  logic [3:0]  extract_pad;
  logic [3:0]  extract_sc;
  logic [9:0]  extract_rb;
  logic        extract_first;
  logic        extract_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
      extract_abort <= 1'b0;
    end else if (flow) begin
      extract_valid <= issue;
      extract_abort <= hit_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      extract_data <= field_data;
      extract_exponent <= run_prb_first ? field[35:32] : exponent;
      extract_pad <= 4'(5'd16 - run_width);
      extract_sc <= run_sc;
      extract_rb <= run_rb;
      extract_first <= run_first;
      extract_last <= run_final;
    end
  end

  // sign extension stage
  logic [15:0] q_aligned;
  logic        signed_valid;
  logic        signed_abort;
  logic [15:0] signed_i;
  logic [15:0] signed_q;
  logic [3:0]  signed_exponent;
  logic [3:0]  signed_sc;
  logic [9:0]  signed_rb;
  logic        signed_first;
  logic        signed_last;

  assign q_aligned = extract_data[{1'b0, extract_pad} +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signed_valid <= 1'b0;
      signed_abort <= 1'b0;
    end else if (flow) begin
      signed_valid <= extract_valid;
      signed_abort <= extract_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      signed_i <= $signed(extract_data[31:16]) >>> extract_pad;
      signed_q <= $signed(q_aligned) >>> extract_pad;
      signed_exponent <= extract_exponent;
      signed_sc <= extract_sc;
      signed_rb <= extract_rb;
      signed_first <= extract_first;
      signed_last <= extract_last;
    end
  end

  // scale and saturate
  logic [31:0] scaled_i;
  logic [31:0] scaled_q;
  logic [15:0] value_i;
  logic [15:0] value_q;

  assign scaled_i = {{16{signed_i[15]}}, signed_i} << signed_exponent;
  assign scaled_q = {{16{signed_q[15]}}, signed_q} << signed_exponent;

  always_comb begin
    if (&scaled_i[31:15] || ~|scaled_i[31:15]) begin
      value_i = scaled_i[15:0];
    end else begin
      value_i = scaled_i[31] ? 16'h8000 : 16'h7fff;
    end
    if (&scaled_q[31:15] || ~|scaled_q[31:15]) begin
      value_q = scaled_q[15:0];
    end else begin
      value_q = scaled_q[31] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_valid <= 1'b0;
      re_abort <= 1'b0;
      ev_section <= 1'b0;
    end else begin
      if (flow) begin
        re_valid <= signed_valid;
        re_abort <= signed_abort;
      end
      ev_section <= re_valid && re_ready && re_last;
    end
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      re_i <= value_i;
      re_q <= value_q;
      re_sc <= signed_sc;
      re_rb <= signed_rb;
      re_first <= signed_first;
      re_last <= signed_last;
    end
  end

  // checks start at the first reset, since gate-level runs begin from random state. The flag is
  // written only by an assertion's action, which synthesis drops with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge clk) 1'b1) if (rst_n === 1'b0) reset_seen = 1'b1;

  // the section length comes from the context, so the chunk marks are only checked
  a_abort_ends: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pl_valid && pl_abort |-> pl_end);
  a_count_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pl_valid && !pl_abort |-> pl_count != 4'd0 && pl_count <= 4'd8);
  a_abort_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pl_valid && pl_abort |-> pl_count < 4'd8);

endmodule
