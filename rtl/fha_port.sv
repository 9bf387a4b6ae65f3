module fha_port
  import fha_pkg::*;
(
  // west: fronthaul
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] fh_tdata,
  input  logic [7:0]  fh_tkeep,
  input  logic        fh_tvalid,
  input  logic        fh_tlast,
  input  logic        fh_tuser,

  // east: core clock and reset (reset already synchronized by the top)
  input  logic        core_clk,
  input  logic        core_rst_n,

  // register bus
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_rvalid,
  output logic [31:0] rb_rdata,

  // descriptor stream
  input  logic        cs_grant,
  output logic        cs_pending,
  output logic        cs_valid,
  output logic [63:0] cs_data,

  // grid read port and window table
  input  logic        gr_rd,
  input  logic [1:0]  gr_slot,
  input  logic [8:0]  gr_rb,
  input  logic        gr_clear,
  input  logic        gr_tab_we,
  input  logic [1:0]  gr_tab_slot,
  input  logic        gr_tab_open,
  input  logic [23:0] gr_tab_tag,
  output logic        gr_rvalid,
  output logic [63:0] gr_rdata,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // east edge registers
  logic        rst_n;
  logic        rb_valid_edge;
  logic        rb_write_edge;
  logic [7:0]  rb_addr_edge;
  logic [31:0] rb_wdata_edge;
  logic        cs_grant_edge;
  logic        gr_rd_edge;
  logic [1:0]  gr_slot_edge;
  logic [8:0]  gr_rb_edge;
  logic        gr_clear_edge;
  logic        gr_tab_we_edge;
  logic [1:0]  gr_tab_slot_edge;
  logic        gr_tab_open_edge;
  logic [23:0] gr_tab_tag_edge;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rb_valid_edge <= 1'b0;
      cs_grant_edge <= 1'b0;
      gr_rd_edge <= 1'b0;
      gr_clear_edge <= 1'b0;
      gr_tab_we_edge <= 1'b0;
    end else begin
      rb_valid_edge <= rb_valid;
      cs_grant_edge <= cs_grant;
      gr_rd_edge <= gr_rd;
      gr_clear_edge <= gr_clear;
      gr_tab_we_edge <= gr_tab_we;
    end
  end

  always_ff @(posedge core_clk) begin
    rb_write_edge <= rb_write;
    rb_addr_edge <= rb_addr;
    rb_wdata_edge <= rb_wdata;
    gr_slot_edge <= gr_slot;
    gr_rb_edge <= gr_rb;
    gr_tab_slot_edge <= gr_tab_slot;
    gr_tab_open_edge <= gr_tab_open;
    gr_tab_tag_edge <= gr_tab_tag;
  end

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

  // elastic buffer
  logic        eb_valid;
  logic        eb_ready;
  logic [63:0] eb_data;
  logic [2:0]  eb_bytes;
  logic        eb_last;
  logic        eb_error;
  logic        eb_abort;
  logic [6:0]  eb_peak;
  logic        eb_peak_clear;
  logic        ev_dropped;
  logic        ev_reset_dropped;

  fha_eb u_eb (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .fh_tdata         (fh_tdata),
    .fh_tkeep         (fh_tkeep),
    .fh_tvalid        (fh_tvalid),
    .fh_tlast         (fh_tlast),
    .fh_tuser         (fh_tuser),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .eb_valid         (eb_valid),
    .eb_ready         (eb_ready),
    .eb_data          (eb_data),
    .eb_bytes         (eb_bytes),
    .eb_last          (eb_last),
    .eb_error         (eb_error),
    .eb_abort         (eb_abort),
    .eb_peak          (eb_peak),
    .eb_peak_clear    (eb_peak_clear),
    .ev_dropped       (ev_dropped),
    .ev_reset_dropped (ev_reset_dropped),
    .scan_en          (scan_en)
  );

  // parser
  logic [15:0] cfg_rtcid;
  logic        cfg_enable;
  logic [8:0]  cfg_num_rb;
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

  fha_parser u_parser (
    .clk         (core_clk),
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

  // decompressor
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

  fha_bfp u_bfp (
    .clk         (core_clk),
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

  // correlator
  logic [HYPOTHESES*32-1:0] cfg_hyp;
  logic [2:0]               cfg_mu;
  logic                     rec_valid;
  logic [23:0]              rec_symbol;
  logic [8:0]               rec_rb;
  logic [63:0]              rec_data;

  fha_corr u_corr (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_hyp     (cfg_hyp),
    .cfg_num_rb  (cfg_num_rb),
    .cfg_mu      (cfg_mu),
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
    .rec_valid   (rec_valid),
    .rec_symbol  (rec_symbol),
    .rec_rb      (rec_rb),
    .rec_data    (rec_data)
  );

  // grid buffer
  logic ev_rec_dropped;

  fha_grid u_grid (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .rec_valid      (rec_valid),
    .rec_symbol     (rec_symbol),
    .rec_rb         (rec_rb),
    .rec_data       (rec_data),
    .err_valid      (err_valid),
    .err_symbol     (err_symbol),
    .gr_rd          (gr_rd_edge),
    .gr_slot        (gr_slot_edge),
    .gr_rb          (gr_rb_edge),
    .gr_clear       (gr_clear_edge),
    .gr_tab_we      (gr_tab_we_edge),
    .gr_tab_slot    (gr_tab_slot_edge),
    .gr_tab_open    (gr_tab_open_edge),
    .gr_tab_tag     (gr_tab_tag_edge),
    .gr_rvalid      (gr_rvalid),
    .gr_rdata       (gr_rdata),
    .ev_rec_dropped (ev_rec_dropped)
  );

  // descriptor queue
  logic ev_desc_dropped;
  logic ev_desc_cancelled;

  fha_desc_fifo u_desc_fifo (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_commit       (desc_commit),
    .desc_cancel       (desc_cancel),
    .cs_grant          (cs_grant_edge),
    .cs_pending        (cs_pending),
    .cs_valid          (cs_valid),
    .cs_data           (cs_data),
    .ev_desc_dropped   (ev_desc_dropped),
    .ev_desc_cancelled (ev_desc_cancelled),
    .scan_en           (scan_en)
  );

  // port registers
  fha_port_regs u_regs (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .rb_valid          (rb_valid_edge),
    .rb_write          (rb_write_edge),
    .rb_addr           (rb_addr_edge),
    .rb_wdata          (rb_wdata_edge),
    .rb_rvalid         (rb_rvalid),
    .rb_rdata          (rb_rdata),
    .cfg_rtcid         (cfg_rtcid),
    .cfg_enable        (cfg_enable),
    .cfg_num_rb        (cfg_num_rb),
    .cfg_hyp           (cfg_hyp),
    .cfg_mu            (cfg_mu),
    .eb_peak           (eb_peak),
    .eb_peak_clear     (eb_peak_clear),
    .ev_frame          (ev_frame),
    .ev_errored        (ev_errored),
    .ev_dropped        (ev_dropped),
    .ev_skipped        (ev_skipped),
    .ev_rec_dropped    (ev_rec_dropped),
    .ev_desc_dropped   (ev_desc_dropped),
    .ev_desc_cancelled (ev_desc_cancelled),
    .ev_section        (ev_section),
    .ev_reset_dropped  (ev_reset_dropped),
    .scan_en           (scan_en)
  );

endmodule
