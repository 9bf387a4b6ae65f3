module fha_desc_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // from the parser
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  input  logic        desc_commit,
  input  logic        desc_cancel,

  // to the top, already registered at the partition edge
  input  logic        cs_grant,
  output logic        cs_pending,
  output logic        cs_valid,
  output logic [63:0] cs_data,

  output logic        ev_desc_dropped,
  output logic        ev_desc_cancelled,

  input  logic        scan_en
);

  localparam int DEPTH = 32;
  localparam int INDEX_BITS = 5;

  // pointers
  // full is kept as a flag computed from the next pointers, so that an
  // append does not wait for the pointer compare
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] commit_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic [INDEX_BITS:0] write_next;
  logic [INDEX_BITS:0] write_after;
  logic [INDEX_BITS:0] commit_next;
  logic [INDEX_BITS:0] read_next;
  logic [INDEX_BITS:0] cancelled;
  logic                full;
  logic                append;
  logic                pop;

  assign append = desc_valid & ~full;
  assign pop = cs_grant & (commit_pointer != read_pointer);
  assign write_next = write_pointer + (INDEX_BITS + 1)'(append);
  assign write_after = desc_cancel ? commit_pointer : write_next;
  assign commit_next = desc_commit ? write_next : commit_pointer;
  assign read_next = read_pointer + (INDEX_BITS + 1)'(pop);
  assign cancelled = write_next - commit_pointer;

  // checks start at the first reset, since gate-level runs begin from random state. The flag is
  // written only by an assertion's action, which synthesis drops with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge clk) 1'b1) if (rst_n === 1'b0) reset_seen = 1'b1;

  property commit_or_cancel;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(desc_commit & desc_cancel);
  endproperty

  assert property (commit_or_cancel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
      full <= 1'b0;
      cs_pending <= 1'b0;
    end else begin
      write_pointer <= write_after;
      commit_pointer <= commit_next;
      read_pointer <= read_next;
      full <= (write_after[INDEX_BITS] != read_next[INDEX_BITS]) & (write_after[INDEX_BITS-1:0] == read_next[INDEX_BITS-1:0]);
      cs_pending <= commit_next != read_next;
    end
  end

  // entries
  logic [63:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    fha_icg u_gate (
      .clk         (clk),
      .enable      (append & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= desc_data;
    end

    assign entry[i] = value;
  end

  // grant response
  logic                  popped;
  logic [INDEX_BITS-1:0] pop_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      cs_valid <= 1'b0;
    end else begin
      popped <= pop;
      cs_valid <= popped;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pop_index <= read_pointer[INDEX_BITS-1:0];
    end
    if (popped) begin
      cs_data <= entry[pop_index];
    end
  end

  // events
  // A cancel frees up to 32 descriptors at once and they are counted one a
  // cycle. Descriptors arrive at most one a cycle, so the count owed never
  // exceeds 32.
  logic                cancel_pending;
  logic [INDEX_BITS:0] cancel_amount;
  logic [INDEX_BITS:0] cancels_owed;
  logic [INDEX_BITS:0] owed_after_pulse;

  assign owed_after_pulse = cancels_owed - (INDEX_BITS + 1)'(cancels_owed != '0);

  always_ff @(posedge clk) begin
    if (desc_cancel) begin
      cancel_amount <= cancelled;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_pending <= 1'b0;
      cancels_owed <= '0;
      ev_desc_cancelled <= 1'b0;
      ev_desc_dropped <= 1'b0;
    end else begin
      cancel_pending <= desc_cancel;
      cancels_owed <= owed_after_pulse + (cancel_pending ? cancel_amount : '0);
      ev_desc_cancelled <= cancels_owed != '0;
      ev_desc_dropped <= desc_valid & full;
    end
  end

endmodule
