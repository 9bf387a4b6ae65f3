module fha_eb (
  // write side
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] fh_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  fh_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fh_tvalid,
  input  logic        fh_tlast,
  input  logic        fh_tuser,

  // read side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        eb_valid,
  input  logic        eb_ready,
  output logic [63:0] eb_data,
  output logic [2:0]  eb_bytes,
  output logic        eb_last,
  output logic        eb_error,
  output logic        eb_abort,

  // status in the core domain
  output logic [6:0]  eb_peak,
  input  logic        eb_peak_clear,
  output logic        ev_dropped,
  output logic        ev_reset_dropped,

  input  logic        scan_en
);

  localparam int MARK_BITS = 5;
  localparam logic [6:0] FULL_WORDS = 7'd63;
  localparam logic [6:0] LAST_FREE = 7'd62;

  // reset crossing
  // Each side crosses its own reset request to the other side and its
  // combined reset state back as an acknowledge. A pointer is cleared only
  // while the other side is seen in reset, so that no synchronizer ever
  // samples a pointer that jumps.
  logic rx_request_n;
  logic core_request_rx_n;
  logic read_ack_rx_n;
  logic write_side_rst_n;
  logic write_rst_n;

  logic rx_request_core_n;
  logic write_ack_core_n;
  logic read_side_rst_n;
  logic read_rst_n;

  fha_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_n),
    .rst_out_n (rx_request_n)
  );

  fha_reset_sync u_core_request (
    .clk       (rx_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_request_rx_n)
  );

  fha_reset_sync u_read_ack (
    .clk       (rx_clk),
    .rst_in_n  (read_side_rst_n),
    .rst_out_n (read_ack_rx_n)
  );

  fha_reset_sync u_rx_request (
    .clk       (core_clk),
    .rst_in_n  (rx_request_n),
    .rst_out_n (rx_request_core_n)
  );

  fha_reset_sync u_write_ack (
    .clk       (core_clk),
    .rst_in_n  (write_side_rst_n),
    .rst_out_n (write_ack_core_n)
  );

  always_ff @(posedge rx_clk) begin
    write_side_rst_n <= rx_request_n & core_request_rx_n;
  end

  assign write_rst_n = write_side_rst_n & read_ack_rx_n;

  always_ff @(posedge core_clk) begin
    read_side_rst_n <= core_rst_n & rx_request_core_n;
  end

  assign read_rst_n = core_rst_n & read_side_rst_n & write_ack_core_n;

  // input registers
  logic        input_clk;
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:1]  in_keep;
  logic        in_last;
  logic        in_user;

  fha_icg u_input_gate (
    .clk         (rx_clk),
    .enable      (fh_tvalid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= fh_tdata;
    in_keep <= fh_tkeep[7:1];
    in_last <= fh_tlast;
    in_user <= fh_tuser;
  end

  always_ff @(posedge rx_clk) begin
    if (!write_side_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fh_tvalid;
    end
  end

  // byte count minus one, from contiguous keep bits (bit 0 is always set)
  logic [2:0] in_bytes;

  assign in_bytes[2] = in_keep[4];
  assign in_bytes[1] = in_keep[6] | (in_keep[2] & ~in_keep[4]);
  assign in_bytes[0] = in_keep[7] | (in_keep[5] & ~in_keep[6]) | (in_keep[3] & ~in_keep[4]) | (in_keep[1] & ~in_keep[2]);

  // write side occupancy
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       read_enable;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [6:0] read_gray_rx;
  logic [6:0] read_pointer_rx;
  logic [6:0] write_fill;

  fha_sync #(.WIDTH(7)) u_read_sync (
    .clk      (rx_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_rx)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer_rx[i] = ^(read_gray_rx >> i);
    end
  end

  assign write_fill = write_pointer - read_pointer_rx;

  // write side peak
  // The words held counted after the cycle's write: write_fill plus the beat
  // kept in this cycle. write_fill alone missed the word that the full rule
  // keeps when the synchronized read pointer moved in the same cycle, so a
  // buffer that met the rule could read 62 (full-rule test, errors run).
  // keep_beat needs write_fill below FULL_WORDS, so the sum stays within 63.
  // The largest such count of each window between two requests is held in
  // peak_hold and taken across by a toggle request and acknowledge. A request
  // that carries a clear reports the count at that moment and starts afresh.
  logic       peak_request;
  logic       peak_request_clear;
  logic       peak_request_rx;
  logic       peak_acknowledge;
  logic       peak_acknowledge_core;
  logic       peak_serve;
  logic       peak_done;
  logic       peak_clear_pending;
  logic [6:0] held_fill;
  logic [6:0] window_peak;
  logic [6:0] window_next;
  logic [6:0] peak_hold;

  fha_sync #(.WIDTH(1)) u_peak_request_sync (
    .clk      (rx_clk),
    .rst_n    (write_rst_n),
    .async_in (peak_request),
    .sync_out (peak_request_rx)
  );

  assign peak_serve = peak_request_rx != peak_acknowledge;
  assign window_next = held_fill > window_peak ? held_fill : window_peak;

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      peak_acknowledge <= 1'b0;
      window_peak <= '0;
      peak_hold <= '0;
    end else if (peak_serve) begin
      peak_acknowledge <= peak_request_rx;
      peak_hold <= peak_request_clear ? held_fill : window_next;
      window_peak <= held_fill;
    end else begin
      window_peak <= window_next;
    end
  end

  fha_sync #(.WIDTH(1)) u_peak_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (peak_acknowledge),
    .sync_out (peak_acknowledge_core)
  );

  // A window that began before a clear reached the write side is not counted.
  assign peak_done = peak_acknowledge_core == peak_request;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      peak_request <= 1'b0;
      peak_request_clear <= 1'b1;
      peak_clear_pending <= 1'b0;
      eb_peak <= '0;
    end else begin
      if (eb_peak_clear) begin
        eb_peak <= '0;
      end else if (peak_done & ~peak_clear_pending) begin
        if (peak_request_clear || peak_hold > eb_peak) begin
          eb_peak <= peak_hold;
        end
      end
      if (peak_done) begin
        peak_request <= ~peak_request;
        peak_request_clear <= peak_clear_pending | eb_peak_clear;
        peak_clear_pending <= 1'b0;
      end else if (eb_peak_clear) begin
        peak_clear_pending <= 1'b1;
      end
    end
  end

  // write decision
  logic discard;
  logic overflow;
  logic beat;
  logic keep_beat;
  logic fill_reached;
  logic last_free;
  logic cut_frame;
  logic drop_full;
  logic drop_reset;

  assign beat = in_valid & write_rst_n;
  assign fill_reached = write_fill >= FULL_WORDS;
  assign last_free = write_fill == LAST_FREE;
  assign keep_beat = beat & ~discard & ~overflow & ~fill_reached;
  // words held after this cycle's write, for the peak above
  assign held_fill = write_fill + 7'(keep_beat);
  assign cut_frame = keep_beat & last_free & ~in_last;
  assign drop_reset = beat & discard;
  assign drop_full = beat & ~discard & (overflow | fill_reached);

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      discard <= 1'b1;
      overflow <= 1'b0;
    end else begin
      if (drop_reset & in_last) begin
        discard <= 1'b0;
      end
      if (cut_frame | (drop_full & ~in_last)) begin
        overflow <= 1'b1;
      end else if (drop_full & in_last) begin
        overflow <= 1'b0;
      end
    end
  end

  // write pointer and drop counters
  // These clear only while the read side is in reset, for the reason above.
  logic [1:0] dropped_gray;
  logic [1:0] reset_dropped_gray;
  logic [6:0] write_next;

  assign write_next = write_pointer + 7'd1;

  always_ff @(posedge rx_clk) begin
    if (!read_ack_rx_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      dropped_gray <= '0;
      reset_dropped_gray <= '0;
    end else begin
      if (keep_beat) begin
        write_pointer <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (drop_full) begin
        dropped_gray <= {dropped_gray[0], ~dropped_gray[1]};
      end
      if (drop_reset) begin
        reset_dropped_gray <= {reset_dropped_gray[0], ~reset_dropped_gray[1]};
      end
    end
  end

  // frame marks
  logic [MARK_BITS-1:0] marks [64];
  logic [MARK_BITS-1:0] write_mark;

  assign write_mark = {in_last | cut_frame, in_bytes, (in_last & in_user) | cut_frame};

  always_ff @(posedge rx_clk) begin
    if (keep_beat) begin
      marks[write_pointer[5:0]] <= write_mark;
    end
  end

  // storage
  logic [63:0] read_data;

  fha_regfile_64x64 u_buffer (
    .wclk  (rx_clk),
    .write (keep_beat),
    .waddr (write_pointer[5:0]),
    .wdata (in_data),
    .rclk  (core_clk),
    .read  (read_enable),
    .raddr (read_pointer[5:0]),
    .rdata (read_data)
  );

  // read side pointers
  logic [6:0] write_gray_core;
  logic [6:0] write_pointer_core;
  logic [6:0] write_binary_core;
  logic [6:0] read_next;
  logic       empty;

  fha_sync #(.WIDTH(7)) u_write_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_binary_core[i] = ^(write_gray_core >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      write_pointer_core <= '0;
    end else begin
      write_pointer_core <= write_binary_core;
    end
  end

  assign empty = write_pointer_core == read_pointer;
  assign read_next = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!write_ack_core_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // read issue and output slots
  // The words in flight and in the three slots never exceed three, so a
  // read is issued without looking at eb_ready.
  logic [2:0]           slot_valid;
  logic [2:0]           kept_valid;
  logic [2:0]           slot_load;
  logic                 in_flight;
  logic                 pop;
  logic [MARK_BITS-1:0] read_mark;
  logic [68:0]          arrival;
  logic [68:0]          slot [3];

  assign read_enable = read_rst_n & ~empty & ~slot_valid[2] & ~(slot_valid[1] & in_flight);
  assign pop = slot_valid[0] & eb_ready;
  assign kept_valid = pop ? {1'b0, slot_valid[2:1]} : slot_valid;
  assign slot_load[0] = in_flight & ~kept_valid[0];
  assign slot_load[1] = in_flight & kept_valid[0] & ~kept_valid[1];
  assign slot_load[2] = in_flight & kept_valid[1];
  assign arrival = {read_data, read_mark};

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_mark <= marks[read_pointer[5:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      in_flight <= 1'b0;
      slot_valid <= '0;
    end else begin
      in_flight <= read_enable;
      slot_valid <= kept_valid | slot_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_load[0]) begin
      slot[0] <= arrival;
    end else if (pop) begin
      slot[0] <= slot[1];
    end
    if (slot_load[1]) begin
      slot[1] <= arrival;
    end else if (pop) begin
      slot[1] <= slot[2];
    end
    if (slot_load[2]) begin
      slot[2] <= arrival;
    end
  end

  assign eb_valid = slot_valid[0];
  assign eb_data = slot[0][68:5];
  assign eb_last = slot[0][4];
  assign eb_bytes = slot[0][3:1];
  assign eb_error = slot[0][0];

  // drop events
  logic [1:0] dropped_core;
  logic [1:0] reset_dropped_core;
  logic [1:0] dropped_seen;
  logic [1:0] reset_dropped_seen;

  fha_sync #(.WIDTH(4)) u_drop_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in ({dropped_gray, reset_dropped_gray}),
    .sync_out ({dropped_core, reset_dropped_core})
  );

  // rx beats are 3.8 core cycles apart, so each counter moves at most one
  // step between two core samples
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      dropped_seen <= '0;
      reset_dropped_seen <= '0;
      ev_dropped <= 1'b0;
      ev_reset_dropped <= 1'b0;
    end else begin
      dropped_seen <= dropped_core;
      reset_dropped_seen <= reset_dropped_core;
      ev_dropped <= dropped_core != dropped_seen;
      ev_reset_dropped <= reset_dropped_core != reset_dropped_seen;
    end
  end

  // parser abort on an rx reset
  logic read_side_seen_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_side_seen_n <= 1'b0;
      eb_abort <= 1'b0;
    end else begin
      read_side_seen_n <= read_side_rst_n;
      eb_abort <= read_side_seen_n & ~read_side_rst_n;
    end
  end

endmodule
