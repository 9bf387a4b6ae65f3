`timescale 1ps / 1ps

module fha_eb_tb;

  localparam int RX_HALF = 1280;
  localparam int CORE_HALF = 339;
  localparam int RX_RESET_CYCLES = 8;
  localparam int CORE_RESET_PS = 40000;

  logic        rx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] fh_tdata = '0;
  logic [7:0]  fh_tkeep = '0;
  logic        fh_tvalid = 1'b0;
  logic        fh_tlast = 1'b0;
  logic        fh_tuser = 1'b0;
  logic        eb_valid;
  logic        eb_ready = 1'b0;
  logic [63:0] eb_data;
  logic [2:0]  eb_bytes;
  logic        eb_last;
  logic        eb_error;
  logic        eb_abort;
  logic [6:0]  eb_peak;
  logic        eb_peak_clear = 1'b0;
  logic        ev_dropped;
  logic        ev_reset_dropped;

  fha_eb dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .fh_tdata         (fh_tdata),
    .fh_tkeep         (fh_tkeep),
    .fh_tvalid        (fh_tvalid),
    .fh_tlast         (fh_tlast),
    .fh_tuser         (fh_tuser),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .eb_valid         (eb_valid),
    .eb_ready         (eb_ready),
    .eb_data          (eb_data),
    .eb_bytes         (eb_bytes),
    .eb_last          (eb_last),
    .eb_error         (eb_error),
    .eb_abort         (eb_abort),
    .eb_peak          (eb_peak),
    .eb_peak_clear    (eb_peak_clear),
    .ev_dropped       (ev_dropped),
    .ev_reset_dropped (ev_reset_dropped),
    .scan_en          (1'b0)
  );

  // the read side's view of the buffer, for draining and for comparison
  logic [6:0] eb_level = '0;

  always @(posedge core_clk) begin
    eb_level <= dut.read_rst_n ? dut.write_pointer_core - dut.read_pointer : '0;
  end

  // clocks, the rx clock slipping one picosecond every 50 cycles
  int unsigned rx_cycles = 0;

  initial begin
    forever begin
      #RX_HALF rx_clk = 1'b1;
      #RX_HALF rx_clk = 1'b0;
      rx_cycles++;
      if (rx_cycles % 50 == 0) begin
        #1;
      end
    end
  end

  initial begin
    forever begin
      #CORE_HALF core_clk = ~core_clk;
    end
  end

  // bookkeeping
  int errors = 0;
  int next_frame = 1;
  int frame_length [int];
  int frame_bytes [int];
  bit frame_error [int];
  longint sent = 0;
  longint delivered = 0;
  longint dropped = 0;
  longint reset_dropped = 0;
  int aborts = 0;
  int cut_frames = 0;
  int peak_level = 0;
  int ready_percent = 100;
  int peak_after_clear = 0;
  int level_at_clear = 0;

  function automatic logic [63:0] beat_word(int frame, int index);
    logic [23:0] check;
    check = 24'(frame * 40503 + index * 9973 + 12345);
    return {24'(frame), 16'(index), check};
  endfunction

  task automatic report(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  // rx driver
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge rx_clk);
      fh_tvalid = 1'b0;
      fh_tlast = 1'b0;
      fh_tuser = 1'b0;
      fh_tdata = 64'(rx_cycles) * 64'h9e3779b97f4a7c15;
      fh_tkeep = 8'(rx_cycles);
    end
  endtask

  task automatic send_beats(int frame, int first, int last, int length);
    for (int b = first; b <= last; b++) begin
      @(negedge rx_clk);
      fh_tvalid = 1'b1;
      fh_tdata = beat_word(frame, b);
      fh_tlast = b == length - 1;
      fh_tkeep = b == length - 1 ? 8'((1 << frame_bytes[frame]) - 1) : 8'hff;
      fh_tuser = b == length - 1 ? frame_error[frame] : 1'($urandom_range(1));
      sent++;
    end
  endtask

  task automatic send_frame(int length);
    int frame;
    frame = next_frame;
    next_frame++;
    frame_length[frame] = length;
    frame_bytes[frame] = $urandom_range(8, 1);
    frame_error[frame] = $urandom_range(9) == 0;
    send_beats(frame, 0, length - 1, length);
  endtask

  task automatic send_tail(int beats);
    int frame;
    frame = next_frame;
    next_frame++;
    frame_length[frame] = beats + 4;
    frame_bytes[frame] = 8;
    frame_error[frame] = 1'b0;
    send_beats(frame, 4, beats + 3, beats + 4);
  endtask

  // line-rate traffic, at most one idle beat between frames
  task automatic traffic(int frames, int longest);
    repeat (frames) begin
      send_frame($urandom_range(longest, 1));
      idle($urandom_range(1));
    end
  endtask

  // core consumer and checker
  int current = 0;
  int expected_beat = 0;
  int last_frame = 0;
  int seen [int];

  always @(posedge core_clk) begin
    eb_ready <= $urandom_range(99) < ready_percent;
  end

  bit powered = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      current = 0;
    end
    if (powered) begin
      monitor();
    end
  end

  task automatic monitor();
    if ($isunknown({eb_valid, eb_abort, eb_level, ev_dropped, ev_reset_dropped}) || (eb_valid && $isunknown({eb_data, eb_bytes, eb_last, eb_error}))) begin
      report("unknown value on an output");
    end
    if (eb_level > 7'd63) begin
      report($sformatf("level %0d above 63", eb_level));
    end
    if (int'(eb_level) > peak_level) begin
      peak_level = int'(eb_level);
    end
    if (ev_dropped) begin
      dropped++;
    end
    if (ev_reset_dropped) begin
      reset_dropped++;
    end
    if (eb_abort) begin
      aborts++;
      current = 0;
      if (eb_valid) begin
        report("abort together with a valid beat");
      end
    end
    if (eb_valid && eb_ready && core_rst_n) begin
      check_beat();
    end
  endtask

  task automatic check_beat();
    int frame;
    int index;
    frame = int'(eb_data[63:40]);
    index = int'(eb_data[39:24]);
    delivered++;
    if (eb_data != beat_word(frame, index)) begin
      report($sformatf("corrupt word %h", eb_data));
      return;
    end
    if (!frame_length.exists(frame)) begin
      report($sformatf("word of unknown frame %0d", frame));
      return;
    end
    if (current == 0) begin
      if (index != 0) begin
        report($sformatf("frame %0d starts at beat %0d", frame, index));
      end
      if (frame <= last_frame) begin
        report($sformatf("frame %0d after frame %0d", frame, last_frame));
      end
      current = frame;
      last_frame = frame;
    end else if (frame != current || index != expected_beat) begin
      report($sformatf("beat %0d of frame %0d where beat %0d of frame %0d was due", index, frame, expected_beat, current));
    end
    expected_beat = index + 1;
    if (index == frame_length[frame] - 1) begin
      if (!eb_last || eb_error != frame_error[frame] || int'(eb_bytes) != frame_bytes[frame] - 1) begin
        report($sformatf("frame %0d end marks last %0b error %0b bytes %0d", frame, eb_last, eb_error, eb_bytes));
      end
      seen[frame] = index + 1;
      current = 0;
      expected_beat = 0;
    end else if (eb_last) begin
      if (!eb_error || eb_bytes != 3'd7) begin
        report($sformatf("frame %0d cut at beat %0d without an error mark", frame, index));
      end
      seen[frame] = index + 1;
      cut_frames++;
      current = 0;
      expected_beat = 0;
    end else if (eb_error || eb_bytes != 3'd7) begin
      report($sformatf("frame %0d beat %0d has marks", frame, index));
    end
  endtask

  // a pointer may change in more than one bit only while the other side
  // holds its synchronizer in reset
  logic [6:0] write_gray_before = '0;
  logic [6:0] read_gray_before = '0;

  always @(dut.write_gray) begin
    if ($countones(dut.write_gray ^ write_gray_before) > 1 && powered && dut.read_rst_n) begin
      report($sformatf("write pointer jumps from %b to %b", write_gray_before, dut.write_gray));
    end
    write_gray_before = dut.write_gray;
  end

  always @(dut.read_gray) begin
    if ($countones(dut.read_gray ^ read_gray_before) > 1 && powered && dut.write_rst_n) begin
      report($sformatf("read pointer jumps from %b to %b", read_gray_before, dut.read_gray));
    end
    read_gray_before = dut.read_gray;
  end

  // no transfer while the read side is in reset, nor in the cycle after
  logic [1:0] core_reset_seen = 2'b11;

  always @(posedge core_clk) begin
    if (powered && core_reset_seen != 2'b00 && (eb_valid || eb_abort || ev_dropped || ev_reset_dropped)) begin
      report("output active during or just after the core reset");
    end
    core_reset_seen <= {core_reset_seen[0], !core_rst_n};
  end

  // resets
  task automatic rx_reset(int cycles);
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge rx_clk);
    end
    rx_rst_n = 1'b1;
  endtask

  task automatic core_reset(int length_ps);
    int cycles;
    cycles = (length_ps + 2 * CORE_HALF - 1) / (2 * CORE_HALF);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
  endtask

  task automatic clear_peak();
    @(negedge core_clk);
    eb_peak_clear = 1'b1;
    @(negedge core_clk);
    eb_peak_clear = 1'b0;
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge core_clk);
      quiet = eb_valid || eb_level != 0 ? 0 : quiet + 1;
    end
  endtask

  task automatic expect_counts(string phase, longint want_delivered, longint want_dropped, longint want_reset_dropped);
    if (delivered != want_delivered || dropped != want_dropped || reset_dropped != want_reset_dropped) begin
      report($sformatf("%s: delivered %0d dropped %0d reset dropped %0d, expected %0d %0d %0d", phase, delivered, dropped, reset_dropped, want_delivered, want_dropped, want_reset_dropped));
    end
  endtask

  longint base_sent;
  longint base_delivered;
  longint base_dropped;
  longint base_reset_dropped;
  int     base_aborts;

  task automatic mark();
    base_sent = sent;
    base_delivered = delivered;
    base_dropped = dropped;
    base_reset_dropped = reset_dropped;
    base_aborts = aborts;
  endtask

  // traffic through a reset: every beat is delivered, counted, or lost
  // while a side is in reset, and the loss is bounded by the beats sent
  // from the reset until the write side is open again
  task automatic check_reset_window(string phase, int window_beats, int want_aborts);
    longint lost;
    lost = (sent - base_sent) - (delivered - base_delivered) - (dropped - base_dropped) - (reset_dropped - base_reset_dropped);
    if (lost < 0 || lost > longint'(window_beats)) begin
      report($sformatf("%s: %0d beats lost, at most %0d allowed", phase, lost, window_beats));
    end
    if (want_aborts >= 0 && aborts - base_aborts != want_aborts) begin
      report($sformatf("%s: %0d aborts, expected %0d", phase, aborts - base_aborts, want_aborts));
    end
  endtask

  task automatic clean_traffic(string phase);
    mark();
    ready_percent = 100;
    traffic(40, 30);
    idle(4);
    drain();
    expect_counts(phase, base_delivered + (sent - base_sent), base_dropped, base_reset_dropped);
  endtask

  initial begin
    int rx_window;

    // power-up reset, both sides together
    fork
      rx_reset(RX_RESET_CYCLES);
      core_reset(CORE_RESET_PS);
    join
    powered = 1'b1;
    idle(20);

    // the write side drops up to the first tlast after a reset
    mark();
    send_frame(3);
    idle(3);
    traffic(300, 40);
    idle(4);
    drain();
    expect_counts("line rate", sent - 3, 0, 3);
    if (peak_level > 8) begin
      report($sformatf("peak level %0d at line rate", peak_level));
    end
    $display("line rate: %0d beats, peak level %0d, write side peak %0d", sent, peak_level, eb_peak);
    if (eb_peak < 7'(peak_level) || eb_peak > 7'(peak_level + 4)) begin
      report($sformatf("write side peak %0d against a read side peak of %0d", eb_peak, peak_level));
    end

    // full rule with the reader stopped; three words wait in the output
    // slots, so the buffer proper takes 63 more
    mark();
    ready_percent = 0;
    repeat (50) begin
      @(posedge core_clk);
    end
    send_frame(80);
    send_frame(5);
    idle(30);
    if (eb_level != 7'd63) begin
      report($sformatf("level %0d with a full buffer", eb_level));
    end
    if (eb_peak != 7'd63) begin
      report($sformatf("write side peak %0d with a full buffer", eb_peak));
    end

    // a clear restarts the peak from the words held
    clear_peak();
    if (eb_peak != 7'd0) begin
      report($sformatf("write side peak %0d just after a clear", eb_peak));
    end
    repeat (40) begin
      @(posedge core_clk);
    end
    if (eb_peak != 7'd63) begin
      report($sformatf("write side peak %0d after a clear with a full buffer", eb_peak));
    end
    // a clear as the reader starts again counts only what the write side
    // still holds once the clear has reached it, which is no more than the
    // read side held at the clear, since nothing is written meanwhile and the
    // clear takes longer to cross than the read pointer (two words of slack)
    ready_percent = 100;
    peak_after_clear = 0;
    fork
      begin
        repeat (16) begin
          @(posedge core_clk);
        end
        level_at_clear = int'(eb_level);
        clear_peak();
      end
      drain();
      while (eb_valid || eb_level != 0) begin
        @(posedge core_clk);
        if (eb_peak_clear) begin
          peak_after_clear = 0;
        end else if (int'(eb_peak) > peak_after_clear) begin
          peak_after_clear = int'(eb_peak);
        end
      end
    join
    $display("full rule: write side peak %0d after a clear while draining, %0d words at the clear", peak_after_clear, level_at_clear);
    if (peak_after_clear == 0 || peak_after_clear > level_at_clear + 2) begin
      report($sformatf("write side peak %0d after a clear while draining", peak_after_clear));
    end
    expect_counts("full rule", base_delivered + 66, base_dropped + 19, base_reset_dropped);
    clear_peak();
    repeat (40) begin
      @(posedge core_clk);
    end
    if (eb_peak != 7'd0) begin
      report($sformatf("write side peak %0d after a clear with an empty buffer", eb_peak));
    end
    if (seen[next_frame - 2] != 66 || seen.exists(next_frame - 1)) begin
      report("full rule kept the wrong beats");
    end

    // a frame that ends exactly at 63 words is whole
    mark();
    ready_percent = 0;
    repeat (50) begin
      @(posedge core_clk);
    end
    send_frame(66);
    send_frame(1);
    idle(30);
    ready_percent = 100;
    drain();
    expect_counts("exactly full", base_delivered + 66, base_dropped + 1, base_reset_dropped);
    clean_traffic("after full");

    // random back-pressure, frames cut by the full rule
    mark();
    ready_percent = 20;
    traffic(200, 60);
    idle(4);
    ready_percent = 100;
    drain();
    expect_counts("back-pressure", base_delivered + (sent - base_sent) - (dropped - base_dropped), dropped, base_reset_dropped);
    $display("back-pressure: %0d frames cut, %0d beats dropped", cut_frames, dropped);
    if (cut_frames == 0) begin
      report("back-pressure run cut no frame");
    end
    clean_traffic("after back-pressure");

    // rx reset alone on an idle line, then a frame tail
    mark();
    rx_reset(RX_RESET_CYCLES);
    idle(20);
    send_tail(3);
    idle(3);
    send_frame(6);
    idle(4);
    drain();
    expect_counts("rx reset idle", base_delivered + 6, base_dropped, base_reset_dropped + 3);
    check_reset_window("rx reset idle", 0, 1);

    // beat in the first cycle after the rx reset ends
    mark();
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (RX_RESET_CYCLES) begin
      @(negedge rx_clk);
    end
    rx_rst_n = 1'b1;
    frame_length[next_frame] = 1;
    frame_bytes[next_frame] = 8;
    frame_error[next_frame] = 1'b0;
    fh_tvalid = 1'b1;
    fh_tdata = beat_word(next_frame, 0);
    fh_tlast = 1'b1;
    fh_tkeep = 8'hff;
    next_frame++;
    sent++;
    idle(20);
    send_frame(4);
    idle(3);
    send_frame(5);
    idle(4);
    drain();
    expect_counts("rx first cycle", base_delivered + 5, base_dropped, base_reset_dropped + 4);
    check_reset_window("rx first cycle", 1, 1);

    // rx reset alone at line rate, at every phase against both clocks
    rx_window = RX_RESET_CYCLES + 12;
    for (int phase = 0; phase < 24; phase++) begin
      mark();
      ready_percent = 90;
      fork
        traffic(12, 20);
        begin
          repeat (30 + phase) begin
            @(negedge rx_clk);
          end
          repeat (phase * 107) #1;
          rx_reset(RX_RESET_CYCLES);
        end
      join
      idle(4);
      ready_percent = 100;
      drain();
      check_reset_window($sformatf("rx reset phase %0d", phase), rx_window + 20, 1);
      clean_traffic($sformatf("after rx reset phase %0d", phase));
    end

    // core reset alone at line rate
    for (int phase = 0; phase < 24; phase++) begin
      mark();
      ready_percent = 90;
      fork
        traffic(12, 20);
        begin
          repeat (30 + phase) begin
            @(negedge rx_clk);
          end
          repeat (phase * 113) #1;
          core_reset(CORE_RESET_PS);
        end
      join
      idle(4);
      ready_percent = 100;
      drain();
      check_reset_window($sformatf("core reset phase %0d", phase), 45, 0);
      clean_traffic($sformatf("after core reset phase %0d", phase));
    end

    // both resets, overlapping in either order; the rx reset aborts the
    // parser's frame only when it reaches the read side first
    for (int phase = 0; phase < 16; phase++) begin
      bit core_first;
      int core_delay;
      core_first = phase % 4 == 1;
      core_delay = phase % 4 == 2 ? 15000 : phase % 4 == 3 ? 30000 : 0;
      mark();
      ready_percent = 90;
      fork
        traffic(12, 20);
        begin
          repeat (30 + phase) begin
            @(negedge rx_clk);
          end
          repeat (phase * 97) #1;
          fork
            begin
              if (core_first) begin
                #3000;
              end
              rx_reset(RX_RESET_CYCLES);
            end
            begin
              repeat (core_delay) #1;
              core_reset(CORE_RESET_PS);
            end
          join
        end
      join
      idle(4);
      ready_percent = 100;
      drain();
      check_reset_window($sformatf("both resets phase %0d", phase), 60, phase % 4 == 0 ? -1 : phase % 4 == 1 ? 0 : 1);
      clean_traffic($sformatf("after both resets phase %0d", phase));
    end

    $display("sent %0d delivered %0d dropped %0d reset dropped %0d aborts %0d", sent, delivered, dropped, reset_dropped, aborts);
    if (errors != 0) begin
      $fatal(1, "fha_eb_tb: %0d errors", errors);
    end
    $display("fha_eb_tb: PASS");
    $finish;
  end

endmodule
