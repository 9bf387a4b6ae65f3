module fha_top_spine #(
  parameter logic [2:0] PORT_INDEX = 3'd0,
  parameter bit         FORWARD = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,

  // register bus, chained from the north end
  input  logic        chain_rb_valid,
  input  logic [2:0]  chain_rb_port,
  input  logic        chain_rb_write,
  input  logic [7:0]  chain_rb_addr,
  input  logic [31:0] chain_rb_wdata,
  output logic        next_rb_valid,
  output logic [2:0]  next_rb_port,
  input  logic        back_rb_rvalid,
  input  logic [31:0] back_rb_rdata,
  output logic        chain_rb_rvalid,
  output logic [31:0] chain_rb_rdata,

  // top side
  input  logic        top_cs_grant,
  output logic        top_cs_pending,
  output logic        top_cs_valid,
  output logic [63:0] top_cs_data,
  input  logic        top_gr_rd,
  input  logic [1:0]  top_gr_slot,
  input  logic [8:0]  top_gr_rb,
  input  logic        top_gr_clear,
  input  logic        top_gr_tab_we,
  input  logic [1:0]  top_gr_tab_slot,
  input  logic        top_gr_tab_open,
  input  logic [23:0] top_gr_tab_tag,
  output logic        top_gr_rvalid,
  output logic [63:0] top_gr_rdata,

  // partition side
  output logic        port_rst_n,
  output logic        port_rb_valid,
  output logic        port_rb_write,
  output logic [7:0]  port_rb_addr,
  output logic [31:0] port_rb_wdata,
  input  logic        port_rb_rvalid,
  input  logic [31:0] port_rb_rdata,
  output logic        port_cs_grant,
  input  logic        port_cs_pending,
  input  logic        port_cs_valid,
  input  logic [63:0] port_cs_data,
  output logic        port_gr_rd,
  output logic [1:0]  port_gr_slot,
  output logic [8:0]  port_gr_rb,
  output logic        port_gr_clear,
  output logic        port_gr_tab_we,
  output logic [1:0]  port_gr_tab_slot,
  output logic        port_gr_tab_open,
  output logic [23:0] port_gr_tab_tag,
  input  logic        port_gr_rvalid,
  input  logic [63:0] port_gr_rdata
);

  // reset to the partition
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // register request hop
  // the next hop takes write, address and data from the partition's registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rb_valid <= 1'b0;
    end else begin
      port_rb_valid <= chain_rb_valid && (chain_rb_port == PORT_INDEX);
    end
  end

  if (FORWARD) begin : g_forward
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_rb_valid <= 1'b0;
      end else begin
        next_rb_valid <= chain_rb_valid && (chain_rb_port != PORT_INDEX);
      end
    end

    always_ff @(posedge clk) begin
      next_rb_port <= chain_rb_port;
    end
  end else begin : g_last
    assign next_rb_valid = 1'b0;
    assign next_rb_port = 3'd0;
  end

  always_ff @(posedge clk) begin
    port_rb_write <= chain_rb_write;
    port_rb_addr <= chain_rb_addr;
    port_rb_wdata <= chain_rb_wdata;
  end

  // register return hop
  // only the addressed partition answers, so its word is merged into the chain by OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_rb_rvalid <= 1'b0;
    end else begin
      chain_rb_rvalid <= back_rb_rvalid || port_rb_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    chain_rb_rdata <= back_rb_rdata | ({32{port_rb_rvalid}} & port_rb_rdata);
  end

  // strobes toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_cs_grant <= 1'b0;
      port_gr_rd <= 1'b0;
      port_gr_clear <= 1'b0;
      port_gr_tab_we <= 1'b0;
    end else begin
      port_cs_grant <= top_cs_grant;
      port_gr_rd <= top_gr_rd;
      port_gr_clear <= top_gr_clear;
      port_gr_tab_we <= top_gr_tab_we;
    end
  end

  // data toward the partition
  always_ff @(posedge clk) begin
    port_gr_slot <= top_gr_slot;
    port_gr_rb <= top_gr_rb;
    port_gr_tab_slot <= top_gr_tab_slot;
    port_gr_tab_open <= top_gr_tab_open;
    port_gr_tab_tag <= top_gr_tab_tag;
  end

  // strobes toward the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_cs_pending <= 1'b0;
      top_cs_valid <= 1'b0;
      top_gr_rvalid <= 1'b0;
    end else begin
      top_cs_pending <= port_cs_pending;
      top_cs_valid <= port_cs_valid;
      top_gr_rvalid <= port_gr_rvalid;
    end
  end

  // data toward the top
  always_ff @(posedge clk) begin
    top_cs_data <= port_cs_data;
    top_gr_rdata <= port_gr_rdata;
  end

endmodule
