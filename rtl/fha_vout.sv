module fha_vout (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,

  // blocks in flight
  input  logic         issue,
  output logic         credit,

  output logic [127:0] vd_tdata,
  output logic         vd_tvalid,
  input  logic         vd_tready,
  output logic         vd_tlast,

  input  logic         scan_en
);

  // nine blocks are in flight when the stream runs at full rate, so twelve
  // entries and the output register never stall a sweep while vd_tready is
  // high
  localparam int DEPTH = 12;
  localparam logic [3:0] CAPACITY = 4'(DEPTH + 1);
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);

  logic [DEPTH-1:0][128:0] entry;
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [3:0] count;
  logic [3:0] outstanding;

  logic take;
  logic out_free;
  logic fifo_empty;
  logic push;
  logic pop;

  assign take = vd_tvalid && vd_tready;
  assign out_free = !vd_tvalid || vd_tready;
  assign fifo_empty = (count == 4'd0);
  assign pop = out_free && !fifo_empty;
  assign push = in_valid && !(out_free && fifo_empty);

  // fifo
  // every verdict is written at the write pointer, and the pointer moves
  // only when the verdict does not go straight to the output register, so
  // no entry enable depends on vd_tready
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_ptr] <= {in_last, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST_ENTRY) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST_ENTRY) ? 4'd0 : read_ptr + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  // output register
  logic [128:0] head;

  // pointers stop at entry 11, so with bit 3 set only entries 8 to 11 are read
  assign head = read_ptr[3] ? entry[{2'b10, read_ptr[1:0]}] : entry[{1'b0, read_ptr[2:0]}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_tvalid <= 1'b0;
      vd_tlast <= 1'b0;
    end else if (pop) begin
      vd_tvalid <= 1'b1;
      vd_tlast <= head[128];
    end else if (out_free) begin
      vd_tvalid <= in_valid;
      vd_tlast <= in_valid && in_last;
    end
  end

  // vd_tready reaches only the clock gate of the data register, not the
  // enables of its 128 flops, because it arrives late in the cycle
  logic         output_clk;
  logic [127:0] next_data;

  assign next_data = fifo_empty ? in_data : head[127:0];

  fha_icg u_output_icg (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    vd_tdata <= next_data;
  end

  // credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else if (issue && !take) begin
      outstanding <= outstanding + 4'd1;
    end else if (take && !issue) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  assign credit = (outstanding < CAPACITY);

endmodule
