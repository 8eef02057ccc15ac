module pyr_tile_reduce
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic [20*WORD_BITS-1:0] store,
  input  logic [1:0] level,
  input  logic step_fire,
  input  logic row_top,
  input  logic row_bottom,
  input  logic [2:0] row_base,
  input  logic [9:0] row_quotients,
  input  logic [1:0] step_word,
  input  logic [2:0] step_group,
  input  logic out_left,
  input  logic [2:0] out_group,
  output logic [(LANES+3)/2*PIXEL_BITS-1:0] lanes
);

  localparam int WORD_STEPS = (WORD_PIXELS + LANES - 1) / LANES;
  localparam int OUTPUTS = (LANES + 1) / 2 + 1;
  localparam int HISTORY = LANES + 4;
  localparam int GROUP_BITS = (WORD_STEPS > 4) ? 3 : 2;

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

  // columns produced by vertical step g of a word
  function automatic int step_width(input int g);
    return (WORD_PIXELS - g * LANES < LANES) ? WORD_PIXELS - g * LANES : LANES;
  endfunction

  // offset within step g of the column that completes output o, or -1
  function automatic int output_offset(input int g, input int o);
    int found;
    found = 0;
    for (int e = 0; e < LANES; e++) begin
      if (e < step_width(g) && (g * LANES + e) % 2 == 0) begin
        if (found == o) begin
          return e;
        end
        found++;
      end
    end
    return -1;
  endfunction

  // vertical pass: source row r sits in slot r mod 5, and narrow levels
  // keep the rows r div 5 apart in the other words of the slot
  logic [1:0] slot_word [5];
  logic signed [PIXEL_BITS-1:0] vertical [LANES];
  logic [GROUP_BITS-1:0] group;

  assign group = step_group[GROUP_BITS-1:0];

  for (genvar s = 0; s < 5; s++) begin : g_slot
    always_comb begin
      case (level)
        2'd0: slot_word[s] = step_word;
        2'd1: slot_word[s] = {row_quotients[2*s], step_word[0]};
        default: slot_word[s] = row_quotients[2*s +: 2];
      endcase
    end
  end

  logic [4*WORD_BITS-1:0] slot [5];

  for (genvar s = 0; s < 5; s++) begin : g_slot_bits
    assign slot[s] = store[s*4*WORD_BITS +: 4*WORD_BITS];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_vertical
    logic [2:0] position;
    logic signed [PIXEL_BITS-1:0] slot_pixel [5];
    logic signed [PIXEL_BITS-1:0] tap [5];

    always_comb begin
      if ((WORD_STEPS - 1) * LANES + l > 7 && 5'(group) * 5'(LANES) + 5'(l) > 5'd7) begin
        position = 3'd7;
      end else begin
        position = 3'(5'(group) * 5'(LANES) + 5'(l));
      end

      for (int s = 0; s < 5; s++) begin
        slot_pixel[s] = slot[s][{slot_word[s], position}*PIXEL_BITS +: PIXEL_BITS];
      end

      for (int t = 0; t < 5; t++) begin
        tap[t] = slot_pixel[(int'(row_base) + t) % 5];
      end

      // mirror at the top and bottom edges
      if (row_top) begin
        tap[0] = tap[4];
        tap[1] = tap[3];
      end
      if (row_bottom) begin
        tap[4] = tap[2];
      end

      vertical[l] = filter(tap[0], tap[1], tap[2], tap[3], tap[4]);
    end
  end

  // the last columns of the row, newest at the end
  logic signed [PIXEL_BITS-1:0] history [HISTORY];
  int width;

  always_comb begin
    width = LANES;
    for (int g = 0; g < WORD_STEPS; g++) begin
      if (group == GROUP_BITS'(g)) begin
        width = step_width(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_fire) begin
      for (int i = 0; i < HISTORY; i++) begin
        if (i + width < HISTORY) begin
          history[i] <= history[i + width];
        end else begin
          history[i] <= vertical[i + width - HISTORY];
        end
      end
    end
  end

  // horizontal pass one cycle behind: each output completes on the
  // column 2x + 2, and the last output of a row on the row end
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_horizontal
    logic signed [PIXEL_BITS-1:0] tap [5];

    always_comb begin
      for (int t = 0; t < 5; t++) begin
        tap[t] = history[0];
      end

      if (o == OUTPUTS - 1) begin
        tap[0] = history[HISTORY - 4];
        tap[1] = history[HISTORY - 3];
        tap[2] = history[HISTORY - 2];
        tap[3] = history[HISTORY - 1];
        tap[4] = history[HISTORY - 2];
      end else begin
        for (int g = 0; g < WORD_STEPS; g++) begin
          if (out_group == 3'(g) && output_offset(g, o) >= 0) begin
            for (int t = 0; t < 5; t++) begin
              tap[t] = history[HISTORY - step_width(g) + output_offset(g, o) - 4 + t];
            end
            if (out_left && g * LANES + output_offset(g, o) == 2) begin
              tap[0] = tap[4];
              tap[1] = tap[3];
            end
          end
        end
      end

      lanes[o*PIXEL_BITS +: PIXEL_BITS] = filter(tap[0], tap[1], tap[2], tap[3], tap[4]);
    end
  end

endmodule
