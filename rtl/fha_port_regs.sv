module fha_port_regs
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register bus, already registered at the partition edge
  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  // bits 24:17 are reserved in every register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rb_rvalid,
  output logic [31:0] rb_rdata,

  // parser configuration
  output logic [15:0] cfg_rtcid,
  output logic        cfg_enable,
  output logic [8:0]  cfg_num_rb,

  // correlator configuration
  output logic [HYPOTHESES*32-1:0] cfg_hyp,
  output logic [2:0]  cfg_mu,

  // occupancy and counter events
  input  logic [6:0]  eb_peak,
  output logic        eb_peak_clear,
  input  logic        ev_frame,
  input  logic        ev_errored,
  input  logic        ev_dropped,
  input  logic        ev_skipped,
  input  logic        ev_rec_dropped,
  input  logic        ev_desc_dropped,
  input  logic        ev_desc_cancelled,
  input  logic        ev_section,
  input  logic        ev_reset_dropped,

  input  logic        scan_en
);

  localparam int COUNTERS = 9;
  localparam int COUNTER_BASE = 2 + HYPOTHESES;
  localparam int PEAK_INDEX = COUNTER_BASE + COUNTERS;
  localparam int REGISTERS = PEAK_INDEX + 1;

  localparam logic [7:0] CONTROL_ADDRESS = 8'h00;
  localparam logic [7:0] CARRIER_ADDRESS = 8'h01;
  localparam logic [7:0] HYP_ADDRESS = 8'h10;
  localparam logic [7:0] PEAK_ADDRESS = 8'h47;

  localparam logic [7:0] COUNTER_ADDRESS [COUNTERS] = '{8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h45, 8'h46, 8'h48, 8'h49};

  // address decode
  logic [REGISTERS-1:0] address_hit;
  logic [REGISTERS-1:0] write_hit;

  always_comb begin
    address_hit[0] = rb_addr == CONTROL_ADDRESS;
    address_hit[1] = rb_addr == CARRIER_ADDRESS;
    for (int h = 0; h < HYPOTHESES; h++) begin
      address_hit[2 + h] = rb_addr == HYP_ADDRESS + 8'(h);
    end
    for (int c = 0; c < COUNTERS; c++) begin
      address_hit[COUNTER_BASE + c] = rb_addr == COUNTER_ADDRESS[c];
    end
    address_hit[PEAK_INDEX] = rb_addr == PEAK_ADDRESS;
  end

  assign write_hit = {REGISTERS{rb_valid & rb_write}} & address_hit;

  // configuration registers
  // Each is loaded through its own clock gate, which is also opened by the
  // reset so that the reset value gets in.
  logic [16:0] control;
  logic [11:0] carrier;

  logic control_clk;
  logic carrier_clk;

  fha_icg u_control_gate (
    .clk         (clk),
    .enable      (write_hit[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      control <= 17'h10000;
    end else begin
      control <= rb_wdata[16:0];
    end
  end

  fha_icg u_carrier_gate (
    .clk         (clk),
    .enable      (write_hit[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    if (!rst_n) begin
      carrier <= {3'd1, 9'd273};
    end else begin
      carrier <= {rb_wdata[14:12], rb_wdata[8:0]};
    end
  end

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hyp
    logic        hyp_clk;
    logic [22:0] hyp;

    fha_icg u_gate (
      .clk         (clk),
      .enable      (write_hit[2 + h] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (hyp_clk)
    );

    always_ff @(posedge hyp_clk) begin
      if (!rst_n) begin
        hyp <= '0;
      end else begin
        hyp <= {rb_wdata[31:25], rb_wdata[15:0]};
      end
    end

    assign cfg_hyp[h*32 +: 32] = {hyp[22:16], 9'd0, hyp[15:0]};
  end

  assign cfg_rtcid = control[15:0];
  assign cfg_enable = control[16];
  assign cfg_num_rb = carrier[8:0];
  assign cfg_mu = carrier[11:9];

  // counters
  logic [COUNTERS-1:0] event_seen;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {ev_reset_dropped, ev_section, ev_desc_cancelled, ev_desc_dropped, ev_rec_dropped, ev_skipped, ev_dropped, ev_errored, ev_frame};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (event_seen[c]) begin
        counter[c] <= counter[c] + 32'd1;
      end
    end
  end

  // peak occupancy, kept by the elastic buffer
  assign eb_peak_clear = write_hit[PEAK_INDEX];

  // read return, decode in the first cycle and data in the second
  logic [31:0]          read_value [REGISTERS];
  logic [REGISTERS-1:0] read_select;
  logic                 access;
  logic [31:0]          read_word;

  always_comb begin
    read_value[0] = {15'd0, control};
    read_value[1] = {17'd0, carrier[11:9], 3'd0, carrier[8:0]};
    for (int h = 0; h < HYPOTHESES; h++) begin
      read_value[2 + h] = cfg_hyp[h*32 +: 32];
    end
    for (int c = 0; c < COUNTERS; c++) begin
      read_value[COUNTER_BASE + c] = counter[c];
    end
    read_value[PEAK_INDEX] = {25'd0, eb_peak};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      read_select <= '0;
      rb_rvalid <= 1'b0;
    end else begin
      access <= rb_valid;
      read_select <= {REGISTERS{rb_valid & ~rb_write}} & address_hit;
      rb_rvalid <= access;
    end
  end

  always_comb begin
    read_word = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      read_word = read_word | ({32{read_select[r]}} & read_value[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rb_rdata <= read_word;
    end
  end

endmodule
