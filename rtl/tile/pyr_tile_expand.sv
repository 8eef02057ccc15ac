module pyr_tile_expand
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic [20*WORD_BITS-1:0] store,
  input  logic [36*PIXEL_BITS-1:0] halo,
  input  logic [1:0] level,
  input  logic recon,
  input  logic first,
  input  logic [5:0] step_row,
  input  logic [2:0] step_group,
  input  logic [1:0] ring,
  input  logic setup_load,
  input  logic run,
  input  logic [2:0] advance,
  input  logic [1:0] setup_level,
  input  logic [5:0] setup_row,
  input  logic [1:0] setup_word,
  input  logic [2:0] setup_group,
  input  logic [TABLE_BITS-1:0] weights,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [LANES*PIXEL_BITS-1:0] lanes
);

  // coarse columns needed for LANES fine pixels
  localparam int SPAN = (LANES + 1) / 2 + 2;
  localparam int WORD_STEPS = (WORD_PIXELS + LANES - 1) / LANES;
  localparam int GROUP_BITS = (WORD_STEPS > 4) ? 3 : 2;

  function automatic logic signed [PIXEL_BITS-1:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [PIXEL_BITS-1:0] center(
    input logic signed [PIXEL_BITS-1:0] a,
    input logic signed [PIXEL_BITS-1:0] b,
    input logic signed [PIXEL_BITS-1:0] c
  );
    logic signed [18:0] sum;
    sum = 19'(a) + 19'(c) + (19'(b) <<< 2) + (19'(b) <<< 1) + 19'sd4;
    return sum[18:3];
  endfunction

  function automatic logic signed [PIXEL_BITS-1:0] between(
    input logic signed [PIXEL_BITS-1:0] a,
    input logic signed [PIXEL_BITS-1:0] b
  );
    logic signed [16:0] sum;
    sum = 17'(a) + 17'(b) + 17'sd1;
    return sum[16:1];
  endfunction

  // level 3 around the tile: the border from the broadcast, the tile's own
  // two words from slot 0
  logic [6*PIXEL_BITS-1:0] border [6];

  for (genvar r = 0; r < 6; r++) begin : g_border_row
    for (genvar c = 0; c < 6; c++) begin : g_border_col
      if (r == 0 || r == 5 || c == 0 || c == 5) begin : g_outer
        assign border[r][c*PIXEL_BITS +: PIXEL_BITS] = halo[(6*r + c)*PIXEL_BITS +: PIXEL_BITS];
      end else begin : g_inner
        assign border[r][c*PIXEL_BITS +: PIXEL_BITS] = store[((r - 1) * 4 + c - 1)*PIXEL_BITS +: PIXEL_BITS];
      end
    end
  end

  // coarse positions of the next step, set up a cycle ahead
  logic [4:0] next_start;
  logic signed [5:0] next_left;
  logic [3:0] next_coarse_row;
  logic [1:0] next_base;
  logic [4:0] next_size;
  logic [3:0] next_position [SPAN][3];
  logic [1:0] slot_base;
  logic [3:0] slot_position [SPAN][3];
  logic odd_start;

  always_comb begin
    next_start = 5'(setup_word) * 5'd8 + 5'(setup_group[GROUP_BITS-1:0]) * 5'(LANES);
    next_left = $signed({2'b00, next_start[4:1]}) - 6'sd1;
    next_coarse_row = setup_row[4:1];
    next_base = 2'(next_coarse_row % 4'd3);
    next_size = 5'd16 >> setup_level;

    for (int u = 0; u < SPAN; u++) begin
      logic signed [5:0] x;
      logic [3:0] position;

      x = next_left + 6'(u);
      if (x < 0) begin
        position = 4'd1;
      end else if (x >= $signed({1'b0, next_size})) begin
        position = 4'(next_size - 5'd2);
      end else begin
        position = x[3:0];
      end

      // for level 3 each coarse slot s shows the extended rows s and s + 3,
      // in pixels 0 to 5 and 8 to 13
      for (int s = 0; s < 3; s++) begin
        if (setup_level == 2'd2) begin
          next_position[u][s] = {5'(next_coarse_row) + 5'((s + 3 - int'(next_base)) % 3) >= 5'd3, 3'(x + 6'sd1)};
        end else begin
          next_position[u][s] = position;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup_load) begin
      slot_base <= next_base;
      odd_start <= next_start[0];
      slot_position <= next_position;
    end
  end

  // stage 1: coarse window and vertical upsampling
  logic [GROUP_BITS-1:0] group;
  logic signed [PIXEL_BITS-1:0] upsampled [SPAN];
  logic [2*WORD_BITS-1:0] coarse_slot [3];
  logic [4*WORD_BITS-1:0] fine_slot;
  logic [4*WORD_BITS-1:0] acc_slot;

  assign group = step_group[GROUP_BITS-1:0];

  for (genvar s = 0; s < 3; s++) begin : g_coarse_slot
    logic [2*WORD_BITS-1:0] extended;

    always_comb begin
      extended = '0;
      extended[0 +: 6*PIXEL_BITS] = border[s];
      extended[WORD_BITS +: 6*PIXEL_BITS] = border[s + 3];
      if (level == 2'd2) begin
        coarse_slot[s] = extended;
      end else begin
        coarse_slot[s] = store[s*4*WORD_BITS +: 2*WORD_BITS];
      end
    end
  end

  assign fine_slot = store[12*WORD_BITS +: 4*WORD_BITS];
  assign acc_slot = store[16*WORD_BITS +: 4*WORD_BITS];

  for (genvar u = 0; u < SPAN; u++) begin : g_column
    logic signed [PIXEL_BITS-1:0] slot_pixel [3];
    logic signed [PIXEL_BITS-1:0] coarse [3];

    always_comb begin
      for (int s = 0; s < 3; s++) begin
        slot_pixel[s] = coarse_slot[s][slot_position[u][s]*PIXEL_BITS +: PIXEL_BITS];
      end

      for (int d = 0; d < 3; d++) begin
        coarse[d] = slot_pixel[(int'(slot_base) + d) % 3];
      end
    end

    always_ff @(posedge clk) begin
      if (run) begin
        if (step_row[0]) begin
          upsampled[u] <= between(coarse[1], coarse[2]);
        end else begin
          upsampled[u] <= center(coarse[0], coarse[1], coarse[2]);
        end
      end
    end
  end

  logic odd_parity;
  logic signed [PIXEL_BITS-1:0] fine_q [LANES];
  logic signed [PIXEL_BITS-1:0] acc_q [LANES];

  always_ff @(posedge clk) begin
    if (run) begin
      odd_parity <= odd_start;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_fine
    logic [2:0] position;

    always_comb begin
      if ((WORD_STEPS - 1) * LANES + l > 7 && 5'(group) * 5'(LANES) + 5'(l) > 5'd7) begin
        position = 3'd7;
      end else begin
        position = 3'(5'(group) * 5'(LANES) + 5'(l));
      end
    end

    always_ff @(posedge clk) begin
      if (run) begin
        fine_q[l] <= fine_slot[{ring, position}*PIXEL_BITS +: PIXEL_BITS];
        acc_q[l] <= acc_slot[{ring, position}*PIXEL_BITS +: PIXEL_BITS];
      end
    end
  end

  // stage 2: horizontal upsampling and the Laplacian or the sum
  logic signed [PIXEL_BITS-1:0] result_q [LANES];
  logic signed [PIXEL_BITS-1:0] acc2_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_expand
    logic [1:0] offset;
    logic signed [PIXEL_BITS-1:0] expanded;

    always_comb begin
      offset = 2'((2'(odd_parity) + 2'(l)) >> 1);
      if (level == 2'd3) begin
        expanded = '0;
      end else if (odd_parity ^ l[0]) begin
        expanded = between(upsampled[offset + 1], upsampled[offset + 2]);
      end else begin
        expanded = center(upsampled[offset], upsampled[offset + 1], upsampled[offset + 2]);
      end
    end

    always_ff @(posedge clk) begin
      if (advance[0]) begin
        if (recon) begin
          result_q[l] <= sat16(18'(fine_q[l]) + 18'(expanded));
        end else begin
          result_q[l] <= sat16(18'(fine_q[l]) - 18'(expanded));
        end
        acc2_q[l] <= acc_q[l];
      end
    end
  end

  // stage 3: weight lookup, stage 4: multiply, then accumulate
  logic accumulate;

  assign accumulate = !recon && !first;

  for (genvar l = 0; l < LANES; l++) begin : g_blend
    logic signed [16:0] difference;
    logic [15:0] magnitude;
    logic [15:0] scaled;
    logic [3:0] index;
    logic signed [16:0] difference_q;
    logic [WEIGHT_BITS-1:0] weight_q;
    logic signed [PIXEL_BITS-1:0] base_q;
    logic signed [25:0] product_q;
    logic signed [PIXEL_BITS-1:0] base4_q;
    logic signed [25:0] sum;

    always_comb begin
      difference = 17'(result_q[l]) - 17'(acc2_q[l]);
      magnitude = difference[16] ? 16'(-difference) : difference[15:0];
      scaled = magnitude >> shift;
      index = (scaled > 16'd15) ? 4'd15 : scaled[3:0];
    end

    // without an accumulator stream the slot 4 words are stale or unset,
    // so the weight is forced to zero as well as the difference
    always_ff @(posedge clk) begin
      if (advance[1]) begin
        if (accumulate) begin
          weight_q <= weights[index*WEIGHT_BITS +: WEIGHT_BITS];
          difference_q <= difference;
          base_q <= acc2_q[l];
        end else begin
          weight_q <= '0;
          difference_q <= '0;
          base_q <= result_q[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance[2]) begin
        product_q <= $signed({1'b0, weight_q}) * difference_q;
        base4_q <= base_q;
      end
    end

    always_comb begin
      sum = (26'(base4_q) <<< 8) + product_q + 26'sd128;
      lanes[l*PIXEL_BITS +: PIXEL_BITS] = sat16(sum[25:8]);
    end
  end

endmodule
