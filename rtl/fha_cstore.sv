module fha_cstore
  import fha_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // descriptor streams from the spine
  input  logic [7:0]       cs_pending,
  input  logic [7:0]       cs_valid,
  input  logic [7:0][63:0] cs_data,
  output logic [7:0]       cs_grant,

  // fifo head for the expander
  output logic             head_valid,
  output logic [63:0]      head_data,
  input  logic             head_pop,

  // descriptors written back by the expander, and descriptors it is done with
  input  logic             requeue_valid,
  input  logic [63:0]      requeue_data,
  input  logic             retire
);

  // A grant is answered in the select register seven cycles after it is
  // registered (spine, partition input, two in the partition, spine, arrival
  // register, select register), so eight ports in turn keep one in flight each.
  localparam int RETURN_DELAY = 6;

  // arrival registers
  // the spine's long wires end here, ahead of any selection
  logic [7:0]       arrival_valid;
  logic [7:0][63:3] arrival_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 8'd0;
    end else begin
      arrival_valid <= cs_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      arrival_data[p] <= cs_data[p][63:3];
    end
  end

  // pending input register
  logic [7:0] pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 8'd0;
    end else begin
      pending_q <= cs_pending;
    end
  end

  // grants in flight
  logic [RETURN_DELAY-1:0][7:0] grant_delay;
  logic [7:0] in_grant;
  logic [7:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay <= '0;
    end else begin
      grant_delay <= {grant_delay[RETURN_DELAY-2:0], cs_grant};
    end
  end

  always_comb begin
    busy = cs_grant | in_grant;
    for (int i = 0; i < RETURN_DELAY; i++) begin
      busy = busy | grant_delay[i];
    end
  end

  // round-robin grant
  logic       hold_valid;
  logic [9:0] reserved;
  logic [2:0] last_port;
  logic [7:0] request;
  logic [7:0] above_last;
  logic [7:0] request_high;
  logic [7:0] pick;
  logic [7:0] next_grant;
  logic [2:0] next_port;

  assign request = pending_q & ~busy;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      above_last[p] = (3'(p) > last_port);
    end
  end

  assign request_high = request & above_last;

  always_comb begin
    if (request_high != 8'd0) begin
      pick = request_high & (~request_high + 8'd1);
    end else begin
      pick = request & (~request + 8'd1);
    end
  end

  // no grant while a write-back waits, so that an arrival slot frees up
  assign next_grant = (reserved[9] || hold_valid) ? 8'd0 : pick;

  always_comb begin
    next_port = 3'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (next_grant[p]) begin
        next_port = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_grant <= 8'd0;
      last_port <= 3'd7;
    end else begin
      cs_grant <= next_grant;
      if (next_grant != 8'd0) begin
        last_port <= next_port;
      end
    end
  end

  // input register
  logic        in_valid;
  logic        in_empty;
  logic [63:4] in_data;
  logic [2:0]  in_port;
  logic [7:0]  returning;
  logic [63:4] return_data;
  logic [2:0]  return_port;

  assign returning = grant_delay[RETURN_DELAY-1];

  always_comb begin
    return_data = '0;
    return_port = 3'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (returning[p]) begin
        return_data = return_data | arrival_data[p][63:4];
        return_port = return_port | 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_empty <= 1'b0;
      in_grant <= 8'd0;
    end else begin
      in_valid <= |(returning & arrival_valid);
      in_empty <= |(returning & ~arrival_valid);
      in_grant <= returning;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= return_data;
    in_port <= return_port;
  end

  // write-back holding register
  // Arrivals come at a fixed delay after their grant and cannot wait, so
  // they take the write port first. A write-back waits here, and grants stop
  // while it waits, so the write port is free within one round trip. The
  // expander takes at least nine cycles per descriptor, one more than the
  // last arrival of a round trip, so the holding register is written at the
  // latest in the cycle of the next write-back.
  logic [63:0] hold_data;
  logic        requeue_write;

  assign requeue_write = hold_valid && !in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (requeue_valid) begin
      hold_valid <= 1'b1;
    end else if (requeue_write) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (requeue_valid) begin
      hold_data <= requeue_data;
    end
  end

  // checks start at the first reset, since gate-level runs begin from random state. The flag is
  // written only by an assertion's action, which synthesis drops with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge clk) 1'b1) if (rst_n === 1'b0) reset_seen = 1'b1;

  property requeue_spacing;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) requeue_valid |-> !hold_valid || requeue_write;
  endproperty

  assert property (requeue_spacing);

  // descriptor fifo, banks interleaved by entry
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic        read_issue;
  logic        read_pending;
  logic        read_bank;
  logic [63:0] store_word;
  logic [1:0][63:0] bank_rdata;

  // The port number replaces the spare bits at the bottom, and bit 3 marks a
  // written-back descriptor that has already lost a symbol.
  logic fifo_write;

  assign fifo_write = in_valid || requeue_write;
  assign store_word = in_valid ? {in_data, 1'b0, in_port} : hold_data;

  assign read_issue = (!head_valid || head_pop) && !read_pending && (read_ptr != write_ptr) && !(fifo_write && (write_ptr[0] == read_ptr[0]));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = fifo_write && (write_ptr[0] == 1'(b));
    assign bank_read = read_issue && (read_ptr[0] == 1'(b));

    fha_ram_256x64 u_ram (
      .clk    (clk),
      .enable (bank_write || bank_read),
      .write  (bank_write),
      .addr   (bank_write ? write_ptr[8:1] : read_ptr[8:1]),
      .wdata  (store_word),
      .rdata  (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 10'd0;
      read_ptr <= 10'd0;
      read_pending <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_ptr <= write_ptr + 10'd1;
      end
      if (read_issue) begin
        read_ptr <= read_ptr + 10'd1;
      end
      read_pending <= read_issue;
      if (read_pending) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= read_ptr[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_data <= bank_rdata[read_bank];
    end
  end

  // entries granted, stored or in the expander
  // An entry is given back only when the expander retires its descriptor, so
  // a write-back always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 10'd0;
    end else begin
      case ({next_grant != 8'd0, retire, in_empty})
        3'b100: reserved <= reserved + 10'd1;
        3'b010: reserved <= reserved - 10'd1;
        3'b001: reserved <= reserved - 10'd1;
        3'b011: reserved <= reserved - 10'd2;
        3'b111: reserved <= reserved - 10'd1;
        3'b101: reserved <= reserved;
        3'b110: reserved <= reserved;
        default: reserved <= reserved;
      endcase
    end
  end

endmodule
