module pyr_tile_reduce
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic scan_en,
  input  logic [20*WORD_BITS-1:0] store,
  input  logic [1:0] level,
  input  logic step_fire,
  input  logic [5:0] step_row,
  input  logic [1:0] step_word,
  input  logic [2:0] step_group,
  input  logic out_word,
  input  logic [2:0] out_group,
  output logic [LANES*PIXEL_BITS-1:0] lanes
);

  localparam int WORD_STEPS = (WORD_PIXELS + LANES - 1) / LANES;

  function automatic logic signed [PIXEL_BITS-1:0] filter(
    input logic signed [PIXEL_BITS-1:0] a,
    input logic signed [PIXEL_BITS-1:0] b,
    input logic signed [PIXEL_BITS-1:0] c,
    input logic signed [PIXEL_BITS-1:0] d,
    input logic signed [PIXEL_BITS-1:0] e
  );
    logic signed [20:0] sum;
    sum = 21'(a) + 21'(e) + (21'(b) <<< 2) + (21'(d) <<< 2) + (21'(c) <<< 2) + (21'(c) <<< 1) + 21'sd8;
    return sum[19:4];
  endfunction

  logic [PIXEL_BITS-1:0] pixel [20][WORD_PIXELS];

  for (genvar w = 0; w < 20; w++) begin : g_unpack_word
    for (genvar p = 0; p < WORD_PIXELS; p++) begin : g_unpack_pixel
      assign pixel[w][p] = store[(w*WORD_PIXELS + p)*PIXEL_BITS +: PIXEL_BITS];
    end
  end

  // vertical pass: source row r sits in slot r mod 5
  logic [4:0] half;
  logic top;
  logic bottom;
  logic [2:0] base;
  logic signed [PIXEL_BITS-1:0] vertical [LANES];

  assign half = 5'd16 >> level;
  assign top = step_row == 6'd0;
  assign bottom = step_row == 6'(half - 5'd1);
  assign base = 3'((7'(step_row) * 7'd2 + 7'd3) % 7'd5);

  for (genvar l = 0; l < LANES; l++) begin : g_vertical
    logic [2:0] position;
    logic signed [PIXEL_BITS-1:0] slot_pixel [5];
    logic signed [PIXEL_BITS-1:0] tap [5];

    always_comb begin
      if (5'(step_group) * 5'(LANES) + 5'(l) > 5'd7) begin
        position = 3'd7;
      end else begin
        position = 3'(5'(step_group) * 5'(LANES) + 5'(l));
      end

      for (int s = 0; s < 5; s++) begin
        slot_pixel[s] = pixel[s*4 + int'(step_word)][position];
      end

      for (int t = 0; t < 5; t++) begin
        tap[t] = slot_pixel[(int'(base) + t) % 5];
      end

      // mirror at the top and bottom edges
      if (top) begin
        tap[0] = tap[4];
        tap[1] = tap[3];
      end
      if (bottom) begin
        tap[4] = tap[2];
      end

      vertical[l] = filter(tap[0], tap[1], tap[2], tap[3], tap[4]);
    end
  end

  // row of vertical results, one gate per group of lanes
  logic signed [PIXEL_BITS-1:0] row [32];

  for (genvar k = 0; k < 4; k++) begin : g_row_word
    for (genvar g = 0; g < WORD_STEPS; g++) begin : g_row_group
      logic group_clk;

      pyr_icg u_icg (
        .clk(clk),
        .enable(run && step_fire && step_word == 2'(k) && step_group == 3'(g)),
        .test_enable(scan_en),
        .gated_clk(group_clk)
      );

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        if (g*LANES + l < WORD_PIXELS) begin : g_used
          logic signed [PIXEL_BITS-1:0] value_q;

          always_ff @(posedge group_clk) begin
            value_q <= vertical[l];
          end

          assign row[8*k + g*LANES + l] = value_q;
        end
      end
    end
  end

  // horizontal pass on the finished row
  for (genvar l = 0; l < LANES; l++) begin : g_horizontal
    logic [4:0] x;
    logic signed [PIXEL_BITS-1:0] tap [5];

    always_comb begin
      x = 5'(out_word) * 5'd8 + 5'(out_group) * 5'(LANES) + 5'(l);

      for (int t = 0; t < 5; t++) begin
        int column;
        column = 2 * int'(x) + t - 2;
        if (column < 0 || column > 31) begin
          column = 0;
        end
        tap[t] = row[column];
      end

      if (x == 5'd0) begin
        tap[0] = tap[4];
        tap[1] = tap[3];
      end
      if (x == half - 5'd1) begin
        tap[4] = tap[2];
      end

      lanes[l*PIXEL_BITS +: PIXEL_BITS] = filter(tap[0], tap[1], tap[2], tap[3], tap[4]);
    end
  end

endmodule
