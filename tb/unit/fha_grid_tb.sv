`timescale 1ps / 1ps

module fha_grid_tb;

  import fha_pkg::*;

  localparam int PASS_CYCLES = SLOTS * SLOT_WORDS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rec_valid = 1'b0;
  logic [23:0] rec_symbol = '0;
  logic [8:0]  rec_rb = '0;
  logic [63:0] rec_data = '0;
  logic        err_valid = 1'b0;
  logic [23:0] err_symbol = '0;
  logic        gr_rd = 1'b0;
  logic [1:0]  gr_slot = '0;
  logic [8:0]  gr_rb = '0;
  logic        gr_clear = 1'b0;
  logic        gr_tab_we = 1'b0;
  logic [1:0]  gr_tab_slot = '0;
  logic        gr_tab_open = 1'b0;
  logic [23:0] gr_tab_tag = '0;
  logic        gr_rvalid;
  logic [63:0] gr_rdata;
  logic        ev_rec_dropped;

  fha_grid dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rec_valid      (rec_valid),
    .rec_symbol     (rec_symbol),
    .rec_rb         (rec_rb),
    .rec_data       (rec_data),
    .err_valid      (err_valid),
    .err_symbol     (err_symbol),
    .gr_rd          (gr_rd),
    .gr_slot        (gr_slot),
    .gr_rb          (gr_rb),
    .gr_clear       (gr_clear),
    .gr_tab_we      (gr_tab_we),
    .gr_tab_slot    (gr_tab_slot),
    .gr_tab_open    (gr_tab_open),
    .gr_tab_tag     (gr_tab_tag),
    .gr_rvalid      (gr_rvalid),
    .gr_rdata       (gr_rdata),
    .ev_rec_dropped (ev_rec_dropped)
  );

  initial begin
    forever begin
      #339 clk = ~clk;
    end
  end

  // reference model, updated with the inputs sampled at each edge
  typedef struct {
    longint      issued;
    logic [63:0] data;
  } read_t;

  typedef struct {
    int          slot;
    int          rb;
    logic [23:0] symbol;
    logic [63:0] data;
    longint      ready;
  } record_t;

  logic [63:0] stored [SLOTS][MAX_RB];
  bit          model_open [SLOTS];
  logic [23:0] model_tag [SLOTS];
  bit          model_errored [SLOTS];
  read_t       reads [$];
  record_t     queued [$];
  longint      edge_number = 0;
  longint      clear_edge = -1000;
  int          drops_expected = 0;
  int          drops_seen = 0;
  int          reads_checked = 0;
  int          records_written = 0;
  int          errors = 0;
  bit          powered = 1'b0;

  task automatic report(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  function automatic bit clearing_at(longint number);
    return number > clear_edge && number <= clear_edge + longint'(PASS_CYCLES);
  endfunction

  always @(posedge clk) begin
    edge_number++;
    if (powered) begin
      check_outputs();
    end
    apply_inputs();
  end

  task automatic check_outputs();
    if ($isunknown({gr_rvalid, ev_rec_dropped}) || (gr_rvalid && $isunknown(gr_rdata))) begin
      report("unknown value on an output");
    end
    if (ev_rec_dropped) begin
      drops_seen++;
    end
    if (reads.size() != 0 && reads[0].issued == edge_number - 2) begin
      if (!gr_rvalid) begin
        report("read data missing two cycles after the read");
      end else if (gr_rdata !== reads[0].data) begin
        report($sformatf("read %0d returned %h, expected %h", reads[0].issued, gr_rdata, reads[0].data));
      end
      reads_checked++;
      void'(reads.pop_front());
    end else if (gr_rvalid) begin
      report("read data without a read");
    end
  endtask

  task automatic apply_inputs();
    bit          clearing;
    bit          hit [SLOTS];
    int          slot;
    bit          match;
    logic [63:0] flag;

    clearing = clearing_at(edge_number);

    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        model_open[s] = 1'b0;
        model_errored[s] = 1'b0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < MAX_RB; r++) begin
          stored[s][r] = '0;
        end
      end
      queued.delete();
      reads.delete();
      clear_edge = edge_number;
      return;
    end

    if (gr_rd && gr_slot == 2'd3) begin
      reads.push_back('{issued: edge_number, data: '0});
    end else if (gr_rd) begin
      flag = 64'(model_errored[gr_slot]) << REC_ERRORED;
      reads.push_back('{issued: edge_number, data: clearing ? 64'd0 : stored[gr_slot][gr_rb] | flag});
      if (!clearing) begin
        stored[gr_slot][gr_rb] = '0;
      end
    end

    if (rec_valid) begin
      match = 1'b0;
      slot = 0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (model_open[s] && model_tag[s] == rec_symbol) begin
          match = 1'b1;
          slot = s;
        end
      end
      if (match && !clearing && queued.size() < 2) begin
        queued.push_back('{slot: slot, rb: int'(rec_rb), symbol: rec_symbol, data: rec_data, ready: edge_number + 1});
      end else begin
        drops_expected++;
      end
    end

    for (int s = 0; s < SLOTS; s++) begin
      hit[s] = err_valid && model_open[s] && model_tag[s] == err_symbol;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (gr_tab_we && gr_tab_slot == 2'(s) && gr_tab_open && (!model_open[s] || model_tag[s] != gr_tab_tag)) begin
        model_errored[s] = 1'b0;
      end else if (hit[s]) begin
        model_errored[s] = 1'b1;
      end
    end
    if (gr_tab_we && gr_tab_slot != 2'd3) begin
      model_open[gr_tab_slot] = gr_tab_open;
      model_tag[gr_tab_slot] = gr_tab_tag;
    end

    if (gr_clear) begin
      clear_edge = edge_number;
      for (int s = 0; s < SLOTS; s++) begin
        for (int r = 0; r < MAX_RB; r++) begin
          stored[s][r] = '0;
        end
      end
    end

    // a queued record is written once the pass is over, if its slot is
    // still open with its symbol
    if (queued.size() != 0 && edge_number >= queued[0].ready && !clearing_at(edge_number + 1)) begin
      if (model_open[queued[0].slot] && model_tag[queued[0].slot] == queued[0].symbol) begin
        stored[queued[0].slot][queued[0].rb] = queued[0].data;
        records_written++;
      end else begin
        drops_expected++;
      end
      void'(queued.pop_front());
      if (queued.size() != 0) begin
        queued[0].ready = edge_number + 1;
      end
    end
  endtask

  // stimulus, driven on the falling edge
  int sweep_position = -1000;
  int sweep_slot = -1;

  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic table_write(int slot, bit open, logic [23:0] tag);
    @(negedge clk);
    gr_tab_we = 1'b1;
    gr_tab_slot = 2'(slot);
    gr_tab_open = open;
    gr_tab_tag = tag;
    @(negedge clk);
    gr_tab_we = 1'b0;
  endtask

  task automatic record(logic [23:0] symbol, int rb);
    @(negedge clk);
    rec_valid = 1'b1;
    rec_symbol = symbol;
    rec_rb = 9'(rb);
    rec_data = {1'b1, 1'b0, 62'({$urandom, $urandom})};
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  task automatic error_symbol(logic [23:0] symbol);
    @(negedge clk);
    err_valid = 1'b1;
    err_symbol = symbol;
    @(negedge clk);
    err_valid = 1'b0;
  endtask

  // a full pass, gr_rb giving the last block
  task automatic clear();
    @(negedge clk);
    gr_clear = 1'b1;
    gr_rb = 9'd272;
    @(negedge clk);
    gr_clear = 1'b0;
  endtask

  // one read a cycle in ascending blocks, with stalls
  task automatic sweep(int slot, int blocks, int stall_percent);
    sweep_slot = slot;
    for (int rb = 0; rb < blocks; rb++) begin
      while ($urandom_range(99) < stall_percent) begin
        @(negedge clk);
        gr_rd = 1'b0;
      end
      @(negedge clk);
      gr_rd = 1'b1;
      gr_slot = 2'(slot);
      gr_rb = 9'(rb);
      sweep_position = rb;
    end
    @(negedge clk);
    gr_rd = 1'b0;
    sweep_position = -1000;
    sweep_slot = -1;
    cycles(4);
  endtask

  // records every 12 to 20 cycles, none within ten blocks of the sweep
  task automatic record_stream(int count);
    int slot;
    int rb;
    repeat (count) begin
      cycles($urandom_range(18, 11));
      slot = $urandom_range(SLOTS - 1);
      do begin
        rb = $urandom_range(MAX_RB - 1);
      end while (slot == sweep_slot && rb > sweep_position - 12 && rb < sweep_position + 12);
      record(model_tag[slot], rb);
    end
  endtask

  task automatic expect_drops(string phase);
    cycles(6);
    if (drops_seen != drops_expected) begin
      report($sformatf("%s: %0d records dropped, expected %0d", phase, drops_seen, drops_expected));
    end
  endtask

  function automatic logic [63:0] bank_word(int bank, int address);
    case (bank)
      0: return dut.g_bank[0].u_ram.u_macro.mem[address];
      1: return dut.g_bank[1].u_ram.u_macro.mem[address];
      2: return dut.g_bank[2].u_ram.u_macro.mem[address];
      default: return dut.g_bank[3].u_ram.u_macro.mem[address];
    endcase
  endfunction

  initial begin
    logic [23:0] tags [SLOTS];
    int          words;

    tags = '{24'h12_3_05, 24'h12_3_06, 24'h12_3_07};

    // reset, then reads at once and during the pass return zero
    cycles(5);
    powered = 1'b1;
    cycles(5);
    rst_n = 1'b1;
    sweep(0, 40, 0);
    for (int s = 0; s < SLOTS; s++) begin
      table_write(s, 1'b1, tags[s]);
    end
    record(tags[1], 5);
    expect_drops("records during the pass");
    cycles(PASS_CYCLES);

    // every word is zero after the pass
    words = 0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < PASS_CYCLES; a++) begin
        if (bank_word(b, a) != '0) begin
          words++;
        end
      end
    end
    if (words != 0) begin
      report($sformatf("%0d words not cleared by the pass", words));
    end

    // bank and address of a record
    record(tags[2], 271);
    cycles(4);
    if (bank_word(3, 2 * SLOT_WORDS + 67) != stored[2][271]) begin
      report("record of block 271 in slot 2 is not at bank 3 address 205");
    end
    record(tags[1], 4);
    cycles(4);
    if (bank_word(0, SLOT_WORDS + 1) != stored[1][4]) begin
      report("record of block 4 in slot 1 is not at bank 0 address 70");
    end

    // records against sweep reads, then sweeps that find them and clear them
    for (int round = 0; round < 3; round++) begin
      fork
        sweep(round, MAX_RB, 5);
        record_stream(20);
      join
      for (int s = 0; s < SLOTS; s++) begin
        sweep(s, MAX_RB, 10);
      end
      for (int s = 0; s < SLOTS; s++) begin
        sweep(s, MAX_RB, 0);
      end
      expect_drops($sformatf("round %0d", round));
    end

    // slot 3 does not exist: its reads return zero and clear nothing
    for (int r = 0; r < 8; r++) begin
      record(tags[0], r);
    end
    sweep(3, 8, 0);
    sweep(0, 8, 0);

    // a record of a symbol outside the window is dropped
    record(24'h00_0_00, 9);
    expect_drops("symbol outside the window");

    // errored flag on every read of its slot, cleared by a new tag only
    for (int r = 0; r < 8; r++) begin
      record(tags[1], r * 3);
    end
    error_symbol(tags[1]);
    sweep(1, 30, 0);
    table_write(1, 1'b1, tags[1]);
    sweep(1, 8, 0);
    table_write(1, 1'b0, tags[1]);
    sweep(1, 8, 0);
    table_write(1, 1'b1, 24'h12_3_08);
    tags[1] = 24'h12_3_08;
    sweep(1, 8, 0);

    // table write and read in order, flag set and cleared in the same cycle
    error_symbol(tags[2]);
    @(negedge clk);
    gr_tab_we = 1'b1;
    gr_tab_slot = 2'd2;
    gr_tab_open = 1'b1;
    gr_tab_tag = 24'h12_3_09;
    err_valid = 1'b1;
    err_symbol = tags[2];
    gr_rd = 1'b1;
    gr_slot = 2'd2;
    gr_rb = 9'd0;
    @(negedge clk);
    gr_tab_we = 1'b0;
    err_valid = 1'b0;
    gr_rb = 9'd1;
    @(negedge clk);
    gr_rd = 1'b0;
    tags[2] = 24'h12_3_09;
    cycles(4);

    // a queued record waits for the pass and is checked again
    @(negedge clk);
    rec_valid = 1'b1;
    rec_symbol = tags[0];
    rec_rb = 9'd100;
    rec_data = 64'h8000_0000_0000_1234;
    gr_clear = 1'b1;
    gr_rb = 9'd272;
    @(negedge clk);
    rec_symbol = tags[2];
    rec_rb = 9'd101;
    rec_valid = 1'b1;
    gr_clear = 1'b0;
    @(negedge clk);
    rec_valid = 1'b0;
    table_write(0, 1'b0, tags[0]);
    cycles(PASS_CYCLES + 10);
    sweep(0, MAX_RB, 0);
    sweep(2, MAX_RB, 0);
    expect_drops("queued across a pass");

    // clearing pass on request, mid-traffic
    for (int r = 0; r < 10; r++) begin
      record(tags[r % SLOTS], r * 27);
    end
    cycles(4);
    fork
      sweep(1, 120, 0);
      begin
        cycles(50);
        clear();
      end
    join
    cycles(PASS_CYCLES);
    for (int s = 0; s < SLOTS; s++) begin
      sweep(s, MAX_RB, 0);
    end
    expect_drops("clear request");

    // a reset mid-sweep, and a read in the first cycle after it
    fork
      sweep(2, MAX_RB, 0);
      begin
        cycles(100);
        rst_n = 1'b0;
        cycles(3);
        rst_n = 1'b1;
      end
    join
    sweep(0, 4, 0);
    cycles(PASS_CYCLES);
    for (int s = 0; s < SLOTS; s++) begin
      sweep(s, MAX_RB, 0);
    end

    cycles(10);
    if (reads.size() != 0) begin
      report($sformatf("%0d reads never answered", reads.size()));
    end
    $display("reads checked %0d, records written %0d, records dropped %0d", reads_checked, records_written, drops_seen);
    if (errors != 0) begin
      $fatal(1, "fha_grid_tb: %0d errors", errors);
    end
    $display("fha_grid_tb: PASS");
    $finish;
  end

endmodule
