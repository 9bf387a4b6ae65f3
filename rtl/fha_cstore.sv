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
  input  logic             head_pop
);

  // a grant reaches the input register six cycles after it is registered:
  // spine, partition input, two in the partition, spine, input register
  localparam int RETURN_DELAY = 5;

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

  assign next_grant = reserved[9] ? 8'd0 : pick;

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
  logic [63:3] in_data;
  logic [2:0]  in_port;
  logic [7:0]  returning;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] return_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  return_port;

  assign returning = grant_delay[RETURN_DELAY-1];

  always_comb begin
    return_data = 64'd0;
    return_port = 3'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (returning[p]) begin
        return_data = return_data | cs_data[p];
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
      in_valid <= |(returning & cs_valid);
      in_empty <= |(returning & ~cs_valid);
      in_grant <= returning;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= return_data[63:3];
    in_port <= return_port;
  end

  // descriptor fifo, banks interleaved by entry
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic        read_issue;
  logic        read_pending;
  logic        read_bank;
  logic [63:0] store_word;
  logic [1:0][63:0] bank_rdata;

  // the port number replaces the three spare bits at the bottom
  assign store_word = {in_data, in_port};

  assign read_issue = (!head_valid || head_pop) && !read_pending && (read_ptr != write_ptr) && !(in_valid && (write_ptr[0] == read_ptr[0]));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = in_valid && (write_ptr[0] == 1'(b));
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
      if (in_valid) begin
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

  // entries taken, granted or in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 10'd0;
    end else begin
      case ({next_grant != 8'd0, head_pop, in_empty})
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
