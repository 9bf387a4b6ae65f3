module fha_top_spine (
  input  logic        clk,
  input  logic        rst_n,

  // top side
  input  logic        top_rb_valid,
  input  logic        top_rb_write,
  input  logic [7:0]  top_rb_addr,
  input  logic [31:0] top_rb_wdata,
  output logic        top_rb_rvalid,
  output logic [31:0] top_rb_rdata,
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

  // strobes toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rb_valid <= 1'b0;
      port_cs_grant <= 1'b0;
      port_gr_rd <= 1'b0;
      port_gr_clear <= 1'b0;
      port_gr_tab_we <= 1'b0;
    end else begin
      port_rb_valid <= top_rb_valid;
      port_cs_grant <= top_cs_grant;
      port_gr_rd <= top_gr_rd;
      port_gr_clear <= top_gr_clear;
      port_gr_tab_we <= top_gr_tab_we;
    end
  end

  // data toward the partition
  always_ff @(posedge clk) begin
    port_rb_write <= top_rb_write;
    port_rb_addr <= top_rb_addr;
    port_rb_wdata <= top_rb_wdata;
    port_gr_slot <= top_gr_slot;
    port_gr_rb <= top_gr_rb;
    port_gr_tab_slot <= top_gr_tab_slot;
    port_gr_tab_open <= top_gr_tab_open;
    port_gr_tab_tag <= top_gr_tab_tag;
  end

  // strobes toward the top
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_rb_rvalid <= 1'b0;
      top_cs_pending <= 1'b0;
      top_cs_valid <= 1'b0;
      top_gr_rvalid <= 1'b0;
    end else begin
      top_rb_rvalid <= port_rb_rvalid;
      top_cs_pending <= port_cs_pending;
      top_cs_valid <= port_cs_valid;
      top_gr_rvalid <= port_gr_rvalid;
    end
  end

  // data toward the top
  always_ff @(posedge clk) begin
    top_rb_rdata <= port_rb_rdata;
    top_cs_data <= port_cs_data;
    top_gr_rdata <= port_gr_rdata;
  end

endmodule
