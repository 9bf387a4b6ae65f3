module fha_top
  import fha_pkg::*;
(
  // west: fronthaul ports 0 to 7
  input  logic        rx_clk0,
  input  logic        rx_rst_n0,
  input  logic [63:0] fh0_tdata,
  input  logic [7:0]  fh0_tkeep,
  input  logic        fh0_tvalid,
  input  logic        fh0_tlast,
  input  logic        fh0_tuser,
  input  logic        rx_clk1,
  input  logic        rx_rst_n1,
  input  logic [63:0] fh1_tdata,
  input  logic [7:0]  fh1_tkeep,
  input  logic        fh1_tvalid,
  input  logic        fh1_tlast,
  input  logic        fh1_tuser,
  input  logic        rx_clk2,
  input  logic        rx_rst_n2,
  input  logic [63:0] fh2_tdata,
  input  logic [7:0]  fh2_tkeep,
  input  logic        fh2_tvalid,
  input  logic        fh2_tlast,
  input  logic        fh2_tuser,
  input  logic        rx_clk3,
  input  logic        rx_rst_n3,
  input  logic [63:0] fh3_tdata,
  input  logic [7:0]  fh3_tkeep,
  input  logic        fh3_tvalid,
  input  logic        fh3_tlast,
  input  logic        fh3_tuser,
  input  logic        rx_clk4,
  input  logic        rx_rst_n4,
  input  logic [63:0] fh4_tdata,
  input  logic [7:0]  fh4_tkeep,
  input  logic        fh4_tvalid,
  input  logic        fh4_tlast,
  input  logic        fh4_tuser,
  input  logic        rx_clk5,
  input  logic        rx_rst_n5,
  input  logic [63:0] fh5_tdata,
  input  logic [7:0]  fh5_tkeep,
  input  logic        fh5_tvalid,
  input  logic        fh5_tlast,
  input  logic        fh5_tuser,
  input  logic        rx_clk6,
  input  logic        rx_rst_n6,
  input  logic [63:0] fh6_tdata,
  input  logic [7:0]  fh6_tkeep,
  input  logic        fh6_tvalid,
  input  logic        fh6_tlast,
  input  logic        fh6_tuser,
  input  logic        rx_clk7,
  input  logic        rx_rst_n7,
  input  logic [63:0] fh7_tdata,
  input  logic [7:0]  fh7_tkeep,
  input  logic        fh7_tvalid,
  input  logic        fh7_tlast,
  input  logic        fh7_tuser,

  // east: core clock and verdicts
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] vd_tdata,
  output logic         vd_tvalid,
  input  logic         vd_tready,
  output logic         vd_tlast,

  // north: window and register port
  input  logic        win_strobe,
  input  logic [23:0] win_symbol,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // south: test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // clock roots
  logic       core_clk_root;
  logic       cfg_clk_root;
  logic [7:0] rx_clk_in;
  logic [7:0] rx_clk_root;

  fha_clkmux u_core_clkmux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  fha_clkmux u_cfg_clkmux (
    .clk_func  (cfg_clk),
    .clk_test  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (cfg_clk_root)
  );

  assign rx_clk_in = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};

  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    fha_clkmux u_clkmux (
      .clk_func  (rx_clk_in[p]),
      .clk_test  (scan_clk),
      .test_mode (scan_mode),
      .clk_out   (rx_clk_root[p])
    );
  end

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  fha_reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  fha_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk_root),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  // scan chains
  // Each chain runs from scan_in through its partition segments to scan_out. The top's
  // own scan flops are stitched in after placement, just ahead of scan_out.
  logic [PORTS-1:0][3:0] port_scan_in;
  logic [PORTS-1:0][3:0] port_scan_out;
  logic [2:0][PORTS-1:0] scan_lockup;

  // rx chain p through partition p
  for (genvar p = 0; p < PORTS; p++) begin : g_rx_chain
    assign port_scan_in[p][0] = scan_in[p];
    assign scan_out[p] = port_scan_out[p][0];
  end

  // core chains through every partition, north to south
  // A lockup latch on core_clk, open while the clock is low, follows every partition
  // segment, so that the next segment's first flop meets hold in shift.
  always_latch begin
    if (!core_clk_root) begin
      for (int c = 0; c < 3; c++) begin
        for (int p = 0; p < PORTS; p++) begin
          scan_lockup[c][p] = port_scan_out[p][c+1];
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_core_chain
    assign port_scan_in[0][c+1] = scan_in[PORTS+c];
    for (genvar p = 1; p < PORTS; p++) begin : g_link
      assign port_scan_in[p][c+1] = scan_lockup[c][p-1];
    end
    assign scan_out[PORTS+c] = scan_lockup[c][PORTS-1];
  end

  // register port chain, of the top's own flops alone
  assign scan_out[11] = scan_in[11];

  // unit connections
  logic [8:0]       num_rb;
  logic [2:0]       mu;

  logic             gr_rd;
  logic [1:0]       gr_slot;
  logic [8:0]       gr_rb;
  logic             gr_clear;
  logic             gr_tab_we;
  logic [1:0]       gr_tab_slot;
  logic             gr_tab_open;
  logic [23:0]      gr_tab_tag;
  logic             map_rd;
  logic [7:0]       map_addr;
  logic             clr_write;
  logic [7:0]       clr_addr;
  logic [2:0]       map_writable;
  logic [2:0][23:0] win_tag;
  logic [2:0]       win_open;
  logic [2:0]       win_loaded;
  logic [1:0]       win_oldest;
  logic             pause;
  logic             blk_valid;
  logic             blk_last;
  logic             blk_resync;
  logic [7:0]       blk_tag;
  logic             credit;
  logic             issue;
  logic             st_clearing;
  logic             st_busy;
  logic             ev_strobe;
  logic             ev_resync;
  logic             ev_overrun;
  logic             ev_stall;

  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_pop;
  logic             ex_valid;
  logic [1:0]       ex_bank;
  logic [7:0]       ex_addr;
  logic [1:0]       ex_slot;
  logic [2:0]       ex_port;
  logic [11:0]      ex_mask;
  logic             ev_desc_taken;
  logic             ev_desc_dropped;
  logic [127:0]     map_word;

  logic             verdict_valid;
  logic             verdict_last;
  logic [127:0]     verdict_data;

  logic             requeue_valid;
  logic [63:0]      requeue_data;
  logic             retire;

  // register bus chain
  logic             rb_valid;
  logic [2:0]       rb_port;
  logic             rb_write;
  logic [7:0]       rb_addr;
  logic [31:0]      rb_wdata;
  logic             rb_rvalid;
  logic [31:0]      rb_rdata;
  // the southern end of the request chain goes nowhere
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]       chain_valid;
  logic [8:0][2:0]  chain_port;
  logic [8:0]       chain_write;
  logic [8:0][7:0]  chain_addr;
  logic [8:0][31:0] chain_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]       chain_rvalid;
  logic [8:0][31:0] chain_rdata;

  // top side of the spine
  logic [7:0]       cs_grant;
  logic [7:0]       cs_pending;
  logic [7:0]       cs_valid;
  logic [7:0][63:0] cs_data;
  logic [7:0]       gr_rvalid;
  logic [7:0][63:0] gr_rdata;

  // partition side of the spine
  logic [7:0]       port_rst_n;
  logic [7:0]       port_rb_valid;
  logic [7:0]       port_rb_write;
  logic [7:0][7:0]  port_rb_addr;
  logic [7:0][31:0] port_rb_wdata;
  logic [7:0]       port_rb_rvalid;
  logic [7:0][31:0] port_rb_rdata;
  logic [7:0]       port_cs_grant;
  logic [7:0]       port_cs_pending;
  logic [7:0]       port_cs_valid;
  logic [7:0][63:0] port_cs_data;
  logic [7:0]       port_gr_rd;
  logic [7:0][1:0]  port_gr_slot;
  logic [7:0][8:0]  port_gr_rb;
  logic [7:0]       port_gr_clear;
  logic [7:0]       port_gr_tab_we;
  logic [7:0][1:0]  port_gr_tab_slot;
  logic [7:0]       port_gr_tab_open;
  logic [7:0][23:0] port_gr_tab_tag;
  logic [7:0]       port_gr_rvalid;
  logic [7:0][63:0] port_gr_rdata;

  // register port
  fha_regif u_regif (
    .cfg_clk         (cfg_clk_root),
    .cfg_rst_n       (cfg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk_root),
    .core_rst_n      (core_rst_sync_n),
    .rb_valid        (rb_valid),
    .rb_port         (rb_port),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_rvalid       (rb_rvalid),
    .rb_rdata        (rb_rdata),
    .num_rb          (num_rb),
    .mu              (mu),
    .st_clearing     (st_clearing),
    .st_busy         (st_busy),
    .st_loaded       (win_loaded),
    .ev_strobe       (ev_strobe),
    .ev_resync       (ev_resync),
    .ev_overrun      (ev_overrun),
    .ev_desc_taken   (ev_desc_taken),
    .ev_desc_dropped (ev_desc_dropped),
    .ev_stall        (ev_stall)
  );

  // descriptors
  fha_cstore u_cstore (
    .clk        (core_clk_root),
    .rst_n      (core_rst_sync_n),
    .cs_pending (cs_pending),
    .cs_valid   (cs_valid),
    .cs_data    (cs_data),
    .cs_grant   (cs_grant),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .requeue_valid (requeue_valid),
    .requeue_data  (requeue_data),
    .retire     (retire)
  );

  fha_expand u_expand (
    .clk        (core_clk_root),
    .rst_n      (core_rst_sync_n),
    .num_rb     (num_rb),
    .mu         (mu),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .win_tag    (win_tag),
    .win_open   (win_open),
    .win_loaded (win_loaded),
    .win_oldest (win_oldest),
    .pause      (pause),
    .ex_valid   (ex_valid),
    .ex_bank    (ex_bank),
    .ex_addr    (ex_addr),
    .ex_slot    (ex_slot),
    .ex_port    (ex_port),
    .ex_mask    (ex_mask),
    .requeue_valid (requeue_valid),
    .requeue_data  (requeue_data),
    .ev_taken   (ev_desc_taken),
    .ev_dropped (ev_desc_dropped)
  );

  fha_map u_map (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .sw_rd     (map_rd),
    .sw_bank   (gr_rb[1:0]),
    .sw_addr   (map_addr),
    .clr_write (clr_write),
    .clr_addr  (clr_addr),
    .writable  (map_writable),
    .ex_valid  (ex_valid),
    .ex_bank   (ex_bank),
    .ex_addr   (ex_addr),
    .ex_slot   (ex_slot),
    .ex_port   (ex_port),
    .ex_mask   (ex_mask),
    .map_word  (map_word)
  );

  // sweep and verdicts
  fha_sweep u_sweep (
    .clk          (core_clk_root),
    .rst_n        (core_rst_sync_n),
    .num_rb       (num_rb),
    .mu           (mu),
    .win_strobe   (win_strobe),
    .win_symbol   (win_symbol),
    .gr_rd        (gr_rd),
    .gr_slot      (gr_slot),
    .gr_rb        (gr_rb),
    .gr_clear     (gr_clear),
    .gr_tab_we    (gr_tab_we),
    .gr_tab_slot  (gr_tab_slot),
    .gr_tab_open  (gr_tab_open),
    .gr_tab_tag   (gr_tab_tag),
    .map_rd       (map_rd),
    .map_addr     (map_addr),
    .clr_write    (clr_write),
    .clr_addr     (clr_addr),
    .map_writable (map_writable),
    .win_tag      (win_tag),
    .win_open     (win_open),
    .win_loaded   (win_loaded),
    .win_oldest   (win_oldest),
    .pause        (pause),
    .blk_valid    (blk_valid),
    .blk_last     (blk_last),
    .blk_resync   (blk_resync),
    .blk_tag      (blk_tag),
    .credit       (credit),
    .issue        (issue),
    .st_clearing  (st_clearing),
    .st_busy      (st_busy),
    .ev_strobe    (ev_strobe),
    .ev_resync    (ev_resync),
    .ev_overrun   (ev_overrun),
    .ev_stall     (ev_stall)
  );

  fha_recon u_recon (
    .clk        (core_clk_root),
    .rst_n      (core_rst_sync_n),
    .blk_valid  (blk_valid),
    .blk_last   (blk_last),
    .blk_resync (blk_resync),
    .blk_tag    (blk_tag),
    .gr_rvalid  (gr_rvalid),
    .gr_rdata   (gr_rdata),
    .map_word   (map_word),
    .vd_valid   (verdict_valid),
    .vd_last    (verdict_last),
    .vd_data    (verdict_data)
  );

  fha_vout u_vout (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .in_valid  (verdict_valid),
    .in_last   (verdict_last),
    .in_data   (verdict_data),
    .issue     (issue),
    .credit    (credit),
    .vd_tdata  (vd_tdata),
    .vd_tvalid (vd_tvalid),
    .vd_tready (vd_tready),
    .vd_tlast  (vd_tlast),
    .scan_en   (scan_en)
  );

  // a descriptor leaves the expander for good when it is counted
  assign retire = ev_desc_taken || ev_desc_dropped;

  // spine registers, one set at the height of each partition
  // The register bus hops one partition a cycle, requests southward from
  // u_regif and answers northward, so no wire spans more than one pitch.
  assign chain_valid[0] = rb_valid;
  assign chain_port[0] = rb_port;
  assign chain_write[0] = rb_write;
  assign chain_addr[0] = rb_addr;
  assign chain_wdata[0] = rb_wdata;
  assign chain_rvalid[PORTS] = 1'b0;
  assign chain_rdata[PORTS] = 32'd0;
  assign rb_rvalid = chain_rvalid[0];
  assign rb_rdata = chain_rdata[0];

  for (genvar p = 0; p < PORTS; p++) begin : g_spine
    assign chain_write[p+1] = port_rb_write[p];
    assign chain_addr[p+1] = port_rb_addr[p];
    assign chain_wdata[p+1] = port_rb_wdata[p];

    fha_top_spine #(
      .PORT_INDEX (3'(p)),
      .FORWARD    (p != PORTS - 1)
    ) u_spine (
      .clk              (core_clk_root),
      .rst_n            (core_rst_sync_n),
      .chain_rb_valid   (chain_valid[p]),
      .chain_rb_port    (chain_port[p]),
      .chain_rb_write   (chain_write[p]),
      .chain_rb_addr    (chain_addr[p]),
      .chain_rb_wdata   (chain_wdata[p]),
      .next_rb_valid    (chain_valid[p+1]),
      .next_rb_port     (chain_port[p+1]),
      .back_rb_rvalid   (chain_rvalid[p+1]),
      .back_rb_rdata    (chain_rdata[p+1]),
      .chain_rb_rvalid  (chain_rvalid[p]),
      .chain_rb_rdata   (chain_rdata[p]),
      .top_cs_grant     (cs_grant[p]),
      .top_cs_pending   (cs_pending[p]),
      .top_cs_valid     (cs_valid[p]),
      .top_cs_data      (cs_data[p]),
      .top_gr_rd        (gr_rd),
      .top_gr_slot      (gr_slot),
      .top_gr_rb        (gr_rb),
      .top_gr_clear     (gr_clear),
      .top_gr_tab_we    (gr_tab_we),
      .top_gr_tab_slot  (gr_tab_slot),
      .top_gr_tab_open  (gr_tab_open),
      .top_gr_tab_tag   (gr_tab_tag),
      .top_gr_rvalid    (gr_rvalid[p]),
      .top_gr_rdata     (gr_rdata[p]),
      .port_rst_n       (port_rst_n[p]),
      .port_rb_valid    (port_rb_valid[p]),
      .port_rb_write    (port_rb_write[p]),
      .port_rb_addr     (port_rb_addr[p]),
      .port_rb_wdata    (port_rb_wdata[p]),
      .port_rb_rvalid   (port_rb_rvalid[p]),
      .port_rb_rdata    (port_rb_rdata[p]),
      .port_cs_grant    (port_cs_grant[p]),
      .port_cs_pending  (port_cs_pending[p]),
      .port_cs_valid    (port_cs_valid[p]),
      .port_cs_data     (port_cs_data[p]),
      .port_gr_rd       (port_gr_rd[p]),
      .port_gr_slot     (port_gr_slot[p]),
      .port_gr_rb       (port_gr_rb[p]),
      .port_gr_clear    (port_gr_clear[p]),
      .port_gr_tab_we   (port_gr_tab_we[p]),
      .port_gr_tab_slot (port_gr_tab_slot[p]),
      .port_gr_tab_open (port_gr_tab_open[p]),
      .port_gr_tab_tag  (port_gr_tab_tag[p]),
      .port_gr_rvalid   (port_gr_rvalid[p]),
      .port_gr_rdata    (port_gr_rdata[p])
    );
  end

  // port partitions
  fha_port u_port0 (
    .rx_clk      (rx_clk_root[0]),
    .rx_rst_n    (rx_rst_n0),
    .fh_tdata    (fh0_tdata),
    .fh_tkeep    (fh0_tkeep),
    .fh_tvalid   (fh0_tvalid),
    .fh_tlast    (fh0_tlast),
    .fh_tuser    (fh0_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[0]),
    .rb_valid    (port_rb_valid[0]),
    .rb_write    (port_rb_write[0]),
    .rb_addr     (port_rb_addr[0]),
    .rb_wdata    (port_rb_wdata[0]),
    .rb_rvalid   (port_rb_rvalid[0]),
    .rb_rdata    (port_rb_rdata[0]),
    .cs_grant    (port_cs_grant[0]),
    .cs_pending  (port_cs_pending[0]),
    .cs_valid    (port_cs_valid[0]),
    .cs_data     (port_cs_data[0]),
    .gr_rd       (port_gr_rd[0]),
    .gr_slot     (port_gr_slot[0]),
    .gr_rb       (port_gr_rb[0]),
    .gr_clear    (port_gr_clear[0]),
    .gr_tab_we   (port_gr_tab_we[0]),
    .gr_tab_slot (port_gr_tab_slot[0]),
    .gr_tab_open (port_gr_tab_open[0]),
    .gr_tab_tag  (port_gr_tab_tag[0]),
    .gr_rvalid   (port_gr_rvalid[0]),
    .gr_rdata    (port_gr_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[0]),
    .scan_out    (port_scan_out[0])
  );

  fha_port u_port1 (
    .rx_clk      (rx_clk_root[1]),
    .rx_rst_n    (rx_rst_n1),
    .fh_tdata    (fh1_tdata),
    .fh_tkeep    (fh1_tkeep),
    .fh_tvalid   (fh1_tvalid),
    .fh_tlast    (fh1_tlast),
    .fh_tuser    (fh1_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[1]),
    .rb_valid    (port_rb_valid[1]),
    .rb_write    (port_rb_write[1]),
    .rb_addr     (port_rb_addr[1]),
    .rb_wdata    (port_rb_wdata[1]),
    .rb_rvalid   (port_rb_rvalid[1]),
    .rb_rdata    (port_rb_rdata[1]),
    .cs_grant    (port_cs_grant[1]),
    .cs_pending  (port_cs_pending[1]),
    .cs_valid    (port_cs_valid[1]),
    .cs_data     (port_cs_data[1]),
    .gr_rd       (port_gr_rd[1]),
    .gr_slot     (port_gr_slot[1]),
    .gr_rb       (port_gr_rb[1]),
    .gr_clear    (port_gr_clear[1]),
    .gr_tab_we   (port_gr_tab_we[1]),
    .gr_tab_slot (port_gr_tab_slot[1]),
    .gr_tab_open (port_gr_tab_open[1]),
    .gr_tab_tag  (port_gr_tab_tag[1]),
    .gr_rvalid   (port_gr_rvalid[1]),
    .gr_rdata    (port_gr_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[1]),
    .scan_out    (port_scan_out[1])
  );

  fha_port u_port2 (
    .rx_clk      (rx_clk_root[2]),
    .rx_rst_n    (rx_rst_n2),
    .fh_tdata    (fh2_tdata),
    .fh_tkeep    (fh2_tkeep),
    .fh_tvalid   (fh2_tvalid),
    .fh_tlast    (fh2_tlast),
    .fh_tuser    (fh2_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[2]),
    .rb_valid    (port_rb_valid[2]),
    .rb_write    (port_rb_write[2]),
    .rb_addr     (port_rb_addr[2]),
    .rb_wdata    (port_rb_wdata[2]),
    .rb_rvalid   (port_rb_rvalid[2]),
    .rb_rdata    (port_rb_rdata[2]),
    .cs_grant    (port_cs_grant[2]),
    .cs_pending  (port_cs_pending[2]),
    .cs_valid    (port_cs_valid[2]),
    .cs_data     (port_cs_data[2]),
    .gr_rd       (port_gr_rd[2]),
    .gr_slot     (port_gr_slot[2]),
    .gr_rb       (port_gr_rb[2]),
    .gr_clear    (port_gr_clear[2]),
    .gr_tab_we   (port_gr_tab_we[2]),
    .gr_tab_slot (port_gr_tab_slot[2]),
    .gr_tab_open (port_gr_tab_open[2]),
    .gr_tab_tag  (port_gr_tab_tag[2]),
    .gr_rvalid   (port_gr_rvalid[2]),
    .gr_rdata    (port_gr_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[2]),
    .scan_out    (port_scan_out[2])
  );

  fha_port u_port3 (
    .rx_clk      (rx_clk_root[3]),
    .rx_rst_n    (rx_rst_n3),
    .fh_tdata    (fh3_tdata),
    .fh_tkeep    (fh3_tkeep),
    .fh_tvalid   (fh3_tvalid),
    .fh_tlast    (fh3_tlast),
    .fh_tuser    (fh3_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[3]),
    .rb_valid    (port_rb_valid[3]),
    .rb_write    (port_rb_write[3]),
    .rb_addr     (port_rb_addr[3]),
    .rb_wdata    (port_rb_wdata[3]),
    .rb_rvalid   (port_rb_rvalid[3]),
    .rb_rdata    (port_rb_rdata[3]),
    .cs_grant    (port_cs_grant[3]),
    .cs_pending  (port_cs_pending[3]),
    .cs_valid    (port_cs_valid[3]),
    .cs_data     (port_cs_data[3]),
    .gr_rd       (port_gr_rd[3]),
    .gr_slot     (port_gr_slot[3]),
    .gr_rb       (port_gr_rb[3]),
    .gr_clear    (port_gr_clear[3]),
    .gr_tab_we   (port_gr_tab_we[3]),
    .gr_tab_slot (port_gr_tab_slot[3]),
    .gr_tab_open (port_gr_tab_open[3]),
    .gr_tab_tag  (port_gr_tab_tag[3]),
    .gr_rvalid   (port_gr_rvalid[3]),
    .gr_rdata    (port_gr_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[3]),
    .scan_out    (port_scan_out[3])
  );

  fha_port u_port4 (
    .rx_clk      (rx_clk_root[4]),
    .rx_rst_n    (rx_rst_n4),
    .fh_tdata    (fh4_tdata),
    .fh_tkeep    (fh4_tkeep),
    .fh_tvalid   (fh4_tvalid),
    .fh_tlast    (fh4_tlast),
    .fh_tuser    (fh4_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[4]),
    .rb_valid    (port_rb_valid[4]),
    .rb_write    (port_rb_write[4]),
    .rb_addr     (port_rb_addr[4]),
    .rb_wdata    (port_rb_wdata[4]),
    .rb_rvalid   (port_rb_rvalid[4]),
    .rb_rdata    (port_rb_rdata[4]),
    .cs_grant    (port_cs_grant[4]),
    .cs_pending  (port_cs_pending[4]),
    .cs_valid    (port_cs_valid[4]),
    .cs_data     (port_cs_data[4]),
    .gr_rd       (port_gr_rd[4]),
    .gr_slot     (port_gr_slot[4]),
    .gr_rb       (port_gr_rb[4]),
    .gr_clear    (port_gr_clear[4]),
    .gr_tab_we   (port_gr_tab_we[4]),
    .gr_tab_slot (port_gr_tab_slot[4]),
    .gr_tab_open (port_gr_tab_open[4]),
    .gr_tab_tag  (port_gr_tab_tag[4]),
    .gr_rvalid   (port_gr_rvalid[4]),
    .gr_rdata    (port_gr_rdata[4]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[4]),
    .scan_out    (port_scan_out[4])
  );

  fha_port u_port5 (
    .rx_clk      (rx_clk_root[5]),
    .rx_rst_n    (rx_rst_n5),
    .fh_tdata    (fh5_tdata),
    .fh_tkeep    (fh5_tkeep),
    .fh_tvalid   (fh5_tvalid),
    .fh_tlast    (fh5_tlast),
    .fh_tuser    (fh5_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[5]),
    .rb_valid    (port_rb_valid[5]),
    .rb_write    (port_rb_write[5]),
    .rb_addr     (port_rb_addr[5]),
    .rb_wdata    (port_rb_wdata[5]),
    .rb_rvalid   (port_rb_rvalid[5]),
    .rb_rdata    (port_rb_rdata[5]),
    .cs_grant    (port_cs_grant[5]),
    .cs_pending  (port_cs_pending[5]),
    .cs_valid    (port_cs_valid[5]),
    .cs_data     (port_cs_data[5]),
    .gr_rd       (port_gr_rd[5]),
    .gr_slot     (port_gr_slot[5]),
    .gr_rb       (port_gr_rb[5]),
    .gr_clear    (port_gr_clear[5]),
    .gr_tab_we   (port_gr_tab_we[5]),
    .gr_tab_slot (port_gr_tab_slot[5]),
    .gr_tab_open (port_gr_tab_open[5]),
    .gr_tab_tag  (port_gr_tab_tag[5]),
    .gr_rvalid   (port_gr_rvalid[5]),
    .gr_rdata    (port_gr_rdata[5]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[5]),
    .scan_out    (port_scan_out[5])
  );

  fha_port u_port6 (
    .rx_clk      (rx_clk_root[6]),
    .rx_rst_n    (rx_rst_n6),
    .fh_tdata    (fh6_tdata),
    .fh_tkeep    (fh6_tkeep),
    .fh_tvalid   (fh6_tvalid),
    .fh_tlast    (fh6_tlast),
    .fh_tuser    (fh6_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[6]),
    .rb_valid    (port_rb_valid[6]),
    .rb_write    (port_rb_write[6]),
    .rb_addr     (port_rb_addr[6]),
    .rb_wdata    (port_rb_wdata[6]),
    .rb_rvalid   (port_rb_rvalid[6]),
    .rb_rdata    (port_rb_rdata[6]),
    .cs_grant    (port_cs_grant[6]),
    .cs_pending  (port_cs_pending[6]),
    .cs_valid    (port_cs_valid[6]),
    .cs_data     (port_cs_data[6]),
    .gr_rd       (port_gr_rd[6]),
    .gr_slot     (port_gr_slot[6]),
    .gr_rb       (port_gr_rb[6]),
    .gr_clear    (port_gr_clear[6]),
    .gr_tab_we   (port_gr_tab_we[6]),
    .gr_tab_slot (port_gr_tab_slot[6]),
    .gr_tab_open (port_gr_tab_open[6]),
    .gr_tab_tag  (port_gr_tab_tag[6]),
    .gr_rvalid   (port_gr_rvalid[6]),
    .gr_rdata    (port_gr_rdata[6]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[6]),
    .scan_out    (port_scan_out[6])
  );

  fha_port u_port7 (
    .rx_clk      (rx_clk_root[7]),
    .rx_rst_n    (rx_rst_n7),
    .fh_tdata    (fh7_tdata),
    .fh_tkeep    (fh7_tkeep),
    .fh_tvalid   (fh7_tvalid),
    .fh_tlast    (fh7_tlast),
    .fh_tuser    (fh7_tuser),
    .core_clk    (core_clk_root),
    .core_rst_n  (port_rst_n[7]),
    .rb_valid    (port_rb_valid[7]),
    .rb_write    (port_rb_write[7]),
    .rb_addr     (port_rb_addr[7]),
    .rb_wdata    (port_rb_wdata[7]),
    .rb_rvalid   (port_rb_rvalid[7]),
    .rb_rdata    (port_rb_rdata[7]),
    .cs_grant    (port_cs_grant[7]),
    .cs_pending  (port_cs_pending[7]),
    .cs_valid    (port_cs_valid[7]),
    .cs_data     (port_cs_data[7]),
    .gr_rd       (port_gr_rd[7]),
    .gr_slot     (port_gr_slot[7]),
    .gr_rb       (port_gr_rb[7]),
    .gr_clear    (port_gr_clear[7]),
    .gr_tab_we   (port_gr_tab_we[7]),
    .gr_tab_slot (port_gr_tab_slot[7]),
    .gr_tab_open (port_gr_tab_open[7]),
    .gr_tab_tag  (port_gr_tab_tag[7]),
    .gr_rvalid   (port_gr_rvalid[7]),
    .gr_rdata    (port_gr_rdata[7]),
    .scan_en     (scan_en),
    .scan_in     (port_scan_in[7]),
    .scan_out    (port_scan_out[7])
  );

endmodule
