module fha_map
  import fha_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // sweep read, cleared one cycle later
  input  logic         sw_rd,
  input  logic [1:0]   sw_bank,
  input  logic [7:0]   sw_addr,
  input  logic         clr_write,
  input  logic [7:0]   clr_addr,
  input  logic [2:0]   writable,

  // expander read-modify-write
  input  logic         ex_valid,
  input  logic [1:0]   ex_bank,
  input  logic [7:0]   ex_addr,
  input  logic [1:0]   ex_slot,
  input  logic [2:0]   ex_port,
  input  logic [11:0]  ex_mask,

  output logic [127:0] map_word
);

  // sweep stages
  logic       sw1_valid;
  logic [1:0] sw1_bank;
  logic [7:0] sw1_addr;
  logic       sw2_valid;
  logic [1:0] sw2_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw1_valid <= 1'b0;
      sw2_valid <= 1'b0;
    end else begin
      sw1_valid <= sw_rd;
      sw2_valid <= sw1_valid;
    end
  end

  always_ff @(posedge clk) begin
    sw1_bank <= sw_bank;
    sw1_addr <= sw_addr;
    sw2_bank <= sw1_bank;
  end

  // expander stages
  logic        ex1_valid;
  logic [1:0]  ex1_bank;
  logic [7:0]  ex1_addr;
  logic [1:0]  ex1_slot;
  logic [2:0]  ex1_port;
  logic [11:0] ex1_mask;
  logic        ex2_valid;
  logic [1:0]  ex2_bank;
  logic [7:0]  ex2_addr;
  logic [1:0]  ex2_slot;
  logic [2:0]  ex2_port;
  logic [11:0] ex2_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex1_valid <= 1'b0;
      ex2_valid <= 1'b0;
    end else begin
      ex1_valid <= ex_valid;
      ex2_valid <= ex1_valid;
    end
  end

  always_ff @(posedge clk) begin
    ex1_bank <= ex_bank;
    ex1_addr <= ex_addr;
    ex1_slot <= ex_slot;
    ex1_port <= ex_port;
    ex1_mask <= ex_mask;
    ex2_bank <= ex1_bank;
    ex2_addr <= ex1_addr;
    ex2_slot <= ex1_slot;
    ex2_port <= ex1_port;
    ex2_mask <= ex1_mask;
  end

  // banks
  logic [3:0]        req_enable;
  logic [3:0]        req_write;
  logic [3:0]        req_zero;
  logic [3:0][7:0]   req_addr;
  logic [127:0]      req_word;
  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [127:0] bank_wdata;

    assign bank_wdata = req_zero[b] ? 128'd0 : req_word;

    fha_ram_256x128 u_ram (
      .clk    (clk),
      .enable (req_enable[b]),
      .write  (req_write[b]),
      .addr   (req_addr[b]),
      .wdata  (bank_wdata),
      .rdata  (bank_rdata[b])
    );
  end

  // bank requests
  // clearing pass, sweep clear, sweep read, expander write and expander
  // read are never due in one bank in one cycle: the expander keeps three
  // cycles between two uses of a bank and stops before a sweep starts
  logic ex_write;

  logic slot_writable;

  always_comb begin
    case (ex2_slot)
      2'd1: slot_writable = writable[1];
      2'd2: slot_writable = writable[2];
      default: slot_writable = writable[0];
    endcase
  end

  assign ex_write = ex2_valid && slot_writable;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        req_enable[b] <= 1'b0;
        req_write[b] <= 1'b0;
        req_zero[b] <= 1'b0;
      end else if (clr_write) begin
        req_enable[b] <= 1'b1;
        req_write[b] <= 1'b1;
        req_zero[b] <= 1'b1;
        req_addr[b] <= clr_addr;
      end else if (sw1_valid && (sw1_bank == 2'(b))) begin
        req_enable[b] <= 1'b1;
        req_write[b] <= 1'b1;
        req_zero[b] <= 1'b1;
        req_addr[b] <= sw1_addr;
      end else if (sw_rd && (sw_bank == 2'(b))) begin
        req_enable[b] <= 1'b1;
        req_write[b] <= 1'b0;
        req_zero[b] <= 1'b0;
        req_addr[b] <= sw_addr;
      end else if (ex_write && (ex2_bank == 2'(b))) begin
        req_enable[b] <= 1'b1;
        req_write[b] <= 1'b1;
        req_zero[b] <= 1'b0;
        req_addr[b] <= ex2_addr;
      end else if (ex_valid && (ex_bank == 2'(b))) begin
        req_enable[b] <= 1'b1;
        req_write[b] <= 1'b0;
        req_zero[b] <= 1'b0;
        req_addr[b] <= ex_addr;
      end else begin
        req_enable[b] <= 1'b0;
        req_write[b] <= 1'b0;
        req_zero[b] <= 1'b0;
      end
    end
  end

  // field update
  logic [127:0] old_word;
  logic [127:0] new_word;

  assign old_word = bank_rdata[ex2_bank];

  always_comb begin
    new_word = old_word;
    for (int p = 0; p < PORTS; p++) begin
      if (ex2_port == 3'(p)) begin
        new_word[16*p+MAP_ALLOC] = 1'b1;
        new_word[16*p+MAP_MULTIPLE] = old_word[16*p+MAP_ALLOC] | old_word[16*p+MAP_MULTIPLE];
        new_word[16*p+MAP_MASK_MSB-:12] = old_word[16*p+MAP_MASK_MSB-:12] | ex2_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ex_write) begin
      req_word <= new_word;
    end
  end

  // sweep read data, delayed to meet the records
  logic [127:0] read_word;
  logic [127:0] read_delay;

  always_ff @(posedge clk) begin
    if (sw2_valid) begin
      read_word <= bank_rdata[sw2_bank];
    end
  end

  always_ff @(posedge clk) begin
    read_delay <= read_word;
    map_word <= read_delay;
  end

endmodule
