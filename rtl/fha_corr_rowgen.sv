module fha_corr_rowgen (
  input  logic             clk,
  input  logic             rst_n,

  // jump to the first block of the next section
  input  logic             jump_start,
  input  logic [9:0]       start_rb,
  input  logic [8:0]       num_rb,
  output logic             jump_done,

  // block sequence
  input  logic             take,
  input  logic             advance,
  input  logic [3:0]       sc,

  // rows for the element behind sc, one cycle later
  output logic [2:0][30:0] even_row,
  output logic [2:0][30:0] odd_row,
  output logic [2:0]       even_x1,
  output logic [2:0]       odd_x1
);

  logic [2:0][13:0] exponent;
  logic [2:0][13:0] exponent_q;
  logic [1:0]       phase;
  logic             load;
  logic [2:0][3:0]  digit_sel;
  logic             iterate;
  logic [2:0][3:0]  shift;
  logic [2:0][30:0] x2_even;
  logic [2:0][30:0] x2_odd;
  logic [2:0]       x1_even;
  logic [2:0]       x1_odd;

  // sequence position 1600 + 2m of each family's first pilot in the block
  assign exponent[0] = 14'd1600 + {1'b0, start_rb, 3'd0} + {2'd0, start_rb, 2'd0};
  assign exponent[1] = 14'd1600 + {1'b0, start_rb, 3'd0};
  assign exponent[2] = 14'd1820 - {4'd0, num_rb, 1'b0} + {2'd0, start_rb, 2'd0};

  // jump: register the positions, load bits 13:8, then two digits of four bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      jump_done <= 1'b0;
    end else if (jump_start) begin
      phase <= 2'd1;
      jump_done <= 1'b0;
    end else if (phase == 2'd3) begin
      phase <= 2'd0;
      jump_done <= 1'b1;
    end else if (phase != 2'd0) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (jump_start) begin
      exponent_q <= exponent;
    end
  end

  assign load = phase == 2'd1;
  assign iterate = phase[1];

  // element offset within the block, in sequence bits
  assign shift[0] = {sc[3:1], 1'b0};
  assign shift[1] = {1'b0, sc > 4'd5, sc[0], 1'b0};
  assign shift[2] = {2'd0, sc > 4'd5, 1'b0};

  for (genvar f = 0; f < 3; f++) begin : g_family
    localparam int STEP = (f == 0) ? 12 : (f == 1) ? 8 : 4;

    assign digit_sel[f] = (phase == 2'd2) ? exponent_q[f][7:4] : exponent_q[f][3:0];

    fha_corr_residue #(
      .TAPS     (4'b1111),
      .STEP     (STEP),
      .ROW_BITS (31)
    ) u_x2 (
      .clk           (clk),
      .load          (load),
      .load_exponent (exponent_q[f][13:8]),
      .iterate       (iterate),
      .digit         (digit_sel[f]),
      .take          (take),
      .advance       (advance),
      .shift         (shift[f]),
      .even_row      (x2_even[f]),
      .odd_row       (x2_odd[f])
    );

    fha_corr_residue #(
      .TAPS     (4'b1001),
      .STEP     (STEP),
      .ROW_BITS (1)
    ) u_x1 (
      .clk           (clk),
      .load          (load),
      .load_exponent (exponent_q[f][13:8]),
      .iterate       (iterate),
      .digit         (digit_sel[f]),
      .take          (take),
      .advance       (advance),
      .shift         (shift[f]),
      .even_row      (x1_even[f]),
      .odd_row       (x1_odd[f])
    );
  end

  always_ff @(posedge clk) begin
    even_row <= x2_even;
    odd_row <= x2_odd;
    even_x1 <= x1_even;
    odd_x1 <= x1_odd;
  end

endmodule
