module fha_regif
  import fha_pkg::*;
(
  // register port, cfg_clk
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // core side
  input  logic             core_clk,
  input  logic             core_rst_n,

  // register bus to the partitions
  output logic             rb_valid,
  output logic [2:0]       rb_port,
  output logic             rb_write,
  output logic [7:0]       rb_addr,
  output logic [31:0]      rb_wdata,
  input  logic             rb_rvalid,
  input  logic [31:0]      rb_rdata,

  // top registers
  output logic [8:0]       num_rb,
  output logic [2:0]       mu,
  input  logic             st_clearing,
  input  logic             st_busy,
  input  logic [2:0]       st_loaded,
  input  logic             ev_strobe,
  input  logic             ev_resync,
  input  logic             ev_overrun,
  input  logic             ev_desc_taken,
  input  logic             ev_desc_dropped,
  input  logic             ev_stall
);

  localparam logic [31:0] ID_VALUE = 32'h46484131;
  localparam logic [8:0] NUM_RB_RESET = 9'h111;
  localparam logic [2:0] MU_RESET = 3'd1;

  // cfg side
  typedef enum logic [1:0] {
    C_IDLE,
    C_LOAD,
    C_WAIT,
    C_DONE
  } cfg_state_t;

  cfg_state_t cfg_state;

  logic        req_q;
  logic        req_level;
  logic        ack_seen;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] core_rdata;
  logic        ack_level;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  fha_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  // the request level rises one cycle after the hold registers load, so the
  // core side never samples them while they change. A new request waits
  // until the acknowledge of the previous one is seen low, which also
  // covers a cfg reset in the middle of a transfer
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_state <= C_IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (cfg_state)
        C_IDLE: begin
          if (req_q && !ack_seen) begin
            cfg_state <= C_LOAD;
          end
        end

        C_LOAD: begin
          req_level <= 1'b1;
          cfg_state <= C_WAIT;
        end

        C_WAIT: begin
          if (ack_seen) begin
            req_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            cfg_state <= C_DONE;
          end
        end

        C_DONE: begin
          if (!req_q && !ack_seen) begin
            reg_ack <= 1'b0;
            cfg_state <= C_IDLE;
          end
        end

        default: begin
          cfg_state <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_state == C_IDLE) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // core side
  typedef enum logic [2:0] {
    K_IDLE,
    K_DECODE,
    K_BUS,
    K_SNAP,
    K_RESPOND,
    K_ACK
  } core_state_t;

  core_state_t core_state;

  logic        req_seen;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  fha_sync u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (req_level),
    .sync_out (req_seen)
  );

  always_ff @(posedge core_clk) begin
    if (core_state == K_IDLE && req_seen) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // address decode
  logic       port_access;
  logic [2:0] port_index;
  logic       top_access;

  assign port_access = (access_addr[11:8] != 4'd0) && (access_addr[11:8] <= 4'd8);
  assign port_index = 3'(access_addr[11:8] - 4'd1);
  assign top_access = (access_addr[11:8] == 4'd0);

  // bus return register
  logic        bus_rvalid;
  logic [31:0] bus_rdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus_rvalid <= 1'b0;
    end else begin
      bus_rvalid <= rb_rvalid;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_rdata <= rb_rdata;
  end

  // counters
  logic [5:0][31:0] counts;
  logic [5:0]       carries;
  logic [5:0]       events;

  assign events = {ev_stall, ev_desc_dropped, ev_desc_taken, ev_overrun, ev_resync, ev_strobe};

  for (genvar c = 0; c < 6; c++) begin : g_counter
    fha_regif_counter u_counter (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .event_in (events[c]),
      .count    (counts[c]),
      .carry    (carries[c])
    );
  end

  // top register read, in two steps: select, then add a pending carry
  logic [31:0] top_rdata;
  logic        top_carry;
  logic [31:0] snap_data;
  logic        snap_carry;

  always_comb begin
    top_carry = 1'b0;
    case (access_addr)
      12'h000: top_rdata = ID_VALUE;
      12'h001: top_rdata = {17'd0, mu, 3'd0, num_rb};
      12'h002: top_rdata = {27'd0, st_loaded, st_busy, st_clearing};
      12'h003: begin
        top_rdata = counts[0];
        top_carry = carries[0];
      end
      12'h004: begin
        top_rdata = counts[1];
        top_carry = carries[1];
      end
      12'h005: begin
        top_rdata = counts[2];
        top_carry = carries[2];
      end
      12'h006: begin
        top_rdata = counts[3];
        top_carry = carries[3];
      end
      12'h007: begin
        top_rdata = counts[4];
        top_carry = carries[4];
      end
      12'h008: begin
        top_rdata = counts[5];
        top_carry = carries[5];
      end
      default: top_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_state == K_DECODE) begin
      snap_data <= (top_access && !access_write) ? top_rdata : 32'd0;
      snap_carry <= top_access && !access_write && top_carry;
    end
  end

  // access sequencer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= K_IDLE;
      ack_level <= 1'b0;
      rb_valid <= 1'b0;
      num_rb <= NUM_RB_RESET;
      mu <= MU_RESET;
    end else begin
      rb_valid <= 1'b0;

      case (core_state)
        K_IDLE: begin
          if (req_seen) begin
            core_state <= K_DECODE;
          end
        end

        K_DECODE: begin
          if (port_access) begin
            rb_valid <= 1'b1;
            core_state <= K_BUS;
          end else begin
            if (access_write && access_addr == 12'h001) begin
              num_rb <= access_wdata[8:0];
              mu <= access_wdata[14:12];
            end
            core_state <= K_SNAP;
          end
        end

        K_SNAP: begin
          core_state <= K_RESPOND;
        end

        K_BUS: begin
          if (bus_rvalid) begin
            core_state <= K_RESPOND;
          end
        end

        K_RESPOND: begin
          if (req_seen) begin
            ack_level <= 1'b1;
            core_state <= K_ACK;
          end else begin
            core_state <= K_IDLE;
          end
        end

        K_ACK: begin
          if (!req_seen) begin
            ack_level <= 1'b0;
            core_state <= K_IDLE;
          end
        end

        default: begin
          core_state <= K_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == K_DECODE) begin
      rb_port <= port_index;
      rb_write <= access_write;
      rb_addr <= access_addr[7:0];
      rb_wdata <= access_wdata;
    end
  end

  // read data, held for the cfg side from before the acknowledge rises
  always_ff @(posedge core_clk) begin
    if (core_state == K_SNAP) begin
      core_rdata <= {snap_data[31:16] + {15'd0, snap_carry}, snap_data[15:0]};
    end else if (core_state == K_BUS && bus_rvalid) begin
      core_rdata <= bus_rdata;
    end
  end

endmodule
