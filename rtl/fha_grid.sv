module fha_grid
  import fha_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // records from the correlator
  input  logic        rec_valid,
  input  logic [23:0] rec_symbol,
  input  logic [8:0]  rec_rb,
  input  logic [63:0] rec_data,

  // errored U-plane symbol from the parser
  input  logic        err_valid,
  input  logic [23:0] err_symbol,

  // sweep port, already registered at the partition edge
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

  output logic        ev_rec_dropped
);

  localparam int BANKS = 4;

  // symbol table
  logic [SLOTS-1:0]       slot_open;
  logic [SYMBOL_BITS-1:0] slot_tag [SLOTS];
  logic [SLOTS-1:0]       slot_errored;
  logic [SLOTS-1:0]       error_hit;
  logic [SLOTS-1:0]       table_select;
  logic [SLOTS-1:0]       new_tag;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      error_hit[s] = err_valid & slot_open[s] & (slot_tag[s] == err_symbol);
      table_select[s] = gr_tab_we & (gr_tab_slot == 2'(s));
      new_tag[s] = ~slot_open[s] | (slot_tag[s] != gr_tab_tag);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_open[s] <= 1'b0;
        slot_errored[s] <= 1'b0;
      end else begin
        if (table_select[s]) begin
          slot_open[s] <= gr_tab_open;
        end
        if (table_select[s] & gr_tab_open & new_tag[s]) begin
          slot_errored[s] <= 1'b0;
        end else if (error_hit[s]) begin
          slot_errored[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (table_select[s]) begin
        slot_tag[s] <= gr_tab_tag;
      end
    end
  end

  // clearing pass
  // The pass clears the words of blocks 0 to gr_rb in every slot, gr_rb
  // coming with gr_clear, and every word after a reset.
  localparam logic [6:0] SLOT_LAST_WORD = 7'(SLOT_WORDS - 1);

  logic       clearing;
  logic [7:0] pass_address;
  logic [6:0] pass_word;
  logic [6:0] pass_last_word;
  logic [1:0] pass_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || gr_clear) begin
      clearing <= 1'b1;
    end else if (clearing && pass_word == pass_last_word && pass_slot == 2'(SLOTS - 1)) begin
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || gr_clear) begin
      pass_address <= '0;
      pass_word <= '0;
      pass_slot <= '0;
      if (!rst_n || gr_rb[8:2] > SLOT_LAST_WORD) begin
        pass_last_word <= SLOT_LAST_WORD;
      end else begin
        pass_last_word <= gr_rb[8:2];
      end
    end else if (clearing) begin
      if (pass_word == pass_last_word) begin
        pass_word <= '0;
        pass_slot <= pass_slot + 2'd1;
        pass_address <= (pass_slot == 2'd0) ? 8'(SLOT_WORDS) : 8'(2 * SLOT_WORDS);
      end else begin
        pass_word <= pass_word + 7'd1;
        pass_address <= pass_address + 8'd1;
      end
    end
  end

  // sweep address, one sum per slot base
  logic [7:0] sweep_address;

  always_comb begin
    case (gr_slot)
      2'd1:    sweep_address = 8'(gr_rb[8:2]) + 8'(SLOT_WORDS);
      2'd2:    sweep_address = 8'(gr_rb[8:2]) + 8'(2 * SLOT_WORDS);
      default: sweep_address = 8'(gr_rb[8:2]);
    endcase
  end

  // clear after read
  // Slot 3 does not exist, so a read of it returns zero like one during
  // the pass.
  logic       read_nothing;
  logic       sweep_access;
  logic       wipe_pending;
  logic [7:0] wipe_address;
  logic [1:0] read_bank;

  assign read_nothing = clearing | (gr_slot == 2'd3);
  assign sweep_access = gr_rd & ~read_nothing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wipe_pending <= 1'b0;
    end else begin
      wipe_pending <= sweep_access;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_access) begin
      wipe_address <= sweep_address;
    end
  end

  // checks start at the first reset, since gate-level runs begin from random state. The flag is
  // written only by an assertion's action, which synthesis drops with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge clk) 1'b1) if (rst_n === 1'b0) reset_seen = 1'b1;

  // the sweep reads blocks in ascending order, so the word read in one
  // cycle is never in the bank read in the next
  property wipe_bank_free;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(wipe_pending & sweep_access & (gr_rb[1:0] == read_bank));
  endproperty

  assert property (wipe_bank_free);

  // record intake
  logic [SLOTS-1:0] record_match;
  logic [7:0]       record_address;
  logic [1:0]       record_slot;
  logic             accept;
  logic             intake_drop;

  typedef struct packed {
    logic [1:0]             slot;
    logic [1:0]             bank;
    logic [7:0]             address;
    logic [SYMBOL_BITS-1:0] symbol;
    logic [63:0]            data;
  } queue_entry_t;

  queue_entry_t queue [2];
  queue_entry_t incoming;
  logic [1:0]   head_bank;
  logic [7:0]   head_address;
  logic [63:0]  head_data;
  logic         head_index;
  logic         tail_index;
  logic [1:0]   queue_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      record_match[s] = slot_open[s] & (slot_tag[s] == rec_symbol);
    end
  end

  always_comb begin
    if (record_match[0]) begin
      record_slot = 2'd0;
      record_address = 8'(rec_rb[8:2]);
    end else if (record_match[1]) begin
      record_slot = 2'd1;
      record_address = 8'(rec_rb[8:2]) + 8'(SLOT_WORDS);
    end else begin
      record_slot = 2'd2;
      record_address = 8'(rec_rb[8:2]) + 8'(2 * SLOT_WORDS);
    end
  end

  assign accept = rec_valid & (|record_match) & ~clearing & (queue_count != 2'd2);
  assign intake_drop = rec_valid & ~accept;
  assign incoming = '{slot: record_slot, bank: rec_rb[1:0], address: record_address, symbol: rec_symbol, data: rec_data};
  assign head_bank = queue[head_index].bank;
  assign head_address = queue[head_index].address;
  assign head_data = queue[head_index].data;

  // queue head against the table and the bank schedule
  logic [BANKS-1:0] bank_busy;
  logic             head_open;
  logic             head_retire;
  logic             head_write;
  logic             head_drop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = (sweep_access & (gr_rb[1:0] == 2'(b))) | (wipe_pending & (read_bank == 2'(b)));
    end
  end

  // open flag of each queued record, kept up to date with the table writes
  logic [1:0] entry_open;
  logic       incoming_open;

  assign incoming_open = ~gr_tab_we | (gr_tab_slot != record_slot) | (gr_tab_open & (gr_tab_tag == rec_symbol));
  assign head_open = entry_open[head_index];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && tail_index == 1'(e)) begin
        entry_open[e] <= incoming_open;
      end else if (gr_tab_we && gr_tab_slot == queue[e].slot) begin
        entry_open[e] <= gr_tab_open & (gr_tab_tag == queue[e].symbol);
      end
    end
  end

  assign head_retire = (queue_count != 2'd0) & ~clearing & (~head_open | ~bank_busy[head_bank]);
  assign head_write = head_retire & head_open;
  assign head_drop = head_retire & ~head_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= 1'b0;
      tail_index <= 1'b0;
      queue_count <= '0;
    end else begin
      head_index <= head_index ^ head_retire;
      tail_index <= tail_index ^ accept;
      queue_count <= queue_count + 2'(accept) - 2'(head_retire);
    end
  end

  // the free entry is loaded with every record, so that its wide enable
  // does not wait for the table compare
  always_ff @(posedge clk) begin
    if (rec_valid && queue_count != 2'd2) begin
      queue[tail_index] <= incoming;
    end
  end

  // drop events, at most two in one cycle
  logic [1:0] drops_owed;
  logic [2:0] drops_due;

  assign drops_due = 3'(intake_drop) + 3'(head_drop) + 3'(drops_owed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_owed <= '0;
      ev_rec_dropped <= 1'b0;
    end else begin
      drops_owed <= 2'(drops_due - 3'(drops_due != 3'd0));
      ev_rec_dropped <= drops_due != 3'd0;
    end
  end

  // banks
  logic [63:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       sweep_hit;
    logic       wipe_hit;
    logic       record_hit;
    logic       enable;
    logic [7:0] address;

    assign sweep_hit = sweep_access & (gr_rb[1:0] == 2'(b));
    assign wipe_hit = wipe_pending & (read_bank == 2'(b));
    assign record_hit = head_write & (head_bank == 2'(b));
    assign enable = sweep_hit | wipe_hit | clearing | record_hit;

    always_comb begin
      if (sweep_hit) begin
        address = sweep_address;
      end else if (clearing) begin
        address = pass_address;
      end else if (wipe_hit) begin
        address = wipe_address;
      end else begin
        address = head_address;
      end
    end

    fha_ram_256x64 u_ram (
      .clk    (clk),
      .enable (enable),
      .write  (~sweep_hit),
      .addr   (address),
      .wdata  (record_hit ? head_data : 64'd0),
      .rdata  (bank_rdata[b])
    );
  end

  // read return
  logic       read_slot_errored;

  always_comb begin
    case (gr_slot)
      2'd0:    read_slot_errored = slot_errored[0];
      2'd1:    read_slot_errored = slot_errored[1];
      default: read_slot_errored = slot_errored[2];
    endcase
  end

  logic       read_pending;
  logic       read_zero;
  logic       read_errored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      gr_rvalid <= 1'b0;
    end else begin
      read_pending <= gr_rd;
      gr_rvalid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (gr_rd) begin
      read_zero <= read_nothing;
      read_errored <= read_slot_errored;
      read_bank <= gr_rb[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      if (read_zero) begin
        gr_rdata <= '0;
      end else begin
        gr_rdata <= bank_rdata[read_bank] | (64'(read_errored) << REC_ERRORED);
      end
    end
  end

endmodule
