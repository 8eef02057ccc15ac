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
  input  logic [1:0] step_word,
  input  logic [2:0] step_group,
  input  logic [1:0] ring,
  input  logic [TABLE_BITS-1:0] weights,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [LANES*PIXEL_BITS-1:0] lanes
);

  // coarse columns needed for LANES fine pixels
  localparam int SPAN = (LANES + 1) / 2 + 2;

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

  logic [PIXEL_BITS-1:0] pixel [20][WORD_PIXELS];
  logic [PIXEL_BITS-1:0] border [6][6];

  for (genvar w = 0; w < 20; w++) begin : g_unpack_word
    for (genvar p = 0; p < WORD_PIXELS; p++) begin : g_unpack_pixel
      assign pixel[w][p] = store[(w*WORD_PIXELS + p)*PIXEL_BITS +: PIXEL_BITS];
    end
  end

  for (genvar r = 0; r < 6; r++) begin : g_unpack_row
    for (genvar c = 0; c < 6; c++) begin : g_unpack_col
      assign border[r][c] = halo[(6*r + c)*PIXEL_BITS +: PIXEL_BITS];
    end
  end

  // stage 1: coarse window and vertical upsampling
  logic [4:0] start;
  logic signed [5:0] left;
  logic [3:0] coarse_row;
  logic [1:0] slot_base;
  logic [4:0] size;

  assign start = 5'(step_word) * 5'd8 + 5'(step_group) * 5'(LANES);
  assign left = $signed({2'b00, start[4:1]}) - 6'sd1;
  assign coarse_row = step_row[4:1];
  assign slot_base = 2'(coarse_row % 4'd3);
  assign size = 5'd16 >> level;

  logic signed [PIXEL_BITS-1:0] upsampled [SPAN];

  for (genvar u = 0; u < SPAN; u++) begin : g_column
    logic signed [5:0] x;
    logic [3:0] position;
    logic [2:0] halo_col;
    logic signed [PIXEL_BITS-1:0] slot_pixel [3];
    logic signed [PIXEL_BITS-1:0] coarse [3];

    always_comb begin
      x = left + 6'(u);

      if (x < 0) begin
        position = 4'd1;
      end else if (x >= $signed({1'b0, size})) begin
        position = 4'(size - 5'd2);
      end else begin
        position = x[3:0];
      end

      if (x > 6'sd4) begin
        halo_col = 3'd5;
      end else begin
        halo_col = 3'(x + 6'sd1);
      end

      for (int s = 0; s < 3; s++) begin
        slot_pixel[s] = pixel[s*4 + int'(position[3])][position[2:0]];
      end

      for (int d = 0; d < 3; d++) begin
        if (level == 2'd2) begin
          coarse[d] = border[int'(coarse_row) + d][halo_col];
        end else begin
          coarse[d] = slot_pixel[(int'(slot_base) + d) % 3];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (step_row[0]) begin
        upsampled[u] <= between(coarse[1], coarse[2]);
      end else begin
        upsampled[u] <= center(coarse[0], coarse[1], coarse[2]);
      end
    end
  end

  logic odd_start;
  logic signed [PIXEL_BITS-1:0] fine_q [LANES];
  logic signed [PIXEL_BITS-1:0] acc_q [LANES];

  always_ff @(posedge clk) begin
    odd_start <= start[0];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_fine
    logic [2:0] position;

    always_comb begin
      if (5'(step_group) * 5'(LANES) + 5'(l) > 5'd7) begin
        position = 3'd7;
      end else begin
        position = 3'(5'(step_group) * 5'(LANES) + 5'(l));
      end
    end

    always_ff @(posedge clk) begin
      fine_q[l] <= pixel[12 + int'(ring)][position];
      acc_q[l] <= pixel[16 + int'(ring)][position];
    end
  end

  // stage 2: horizontal upsampling and the Laplacian or the sum
  logic signed [PIXEL_BITS-1:0] result_q [LANES];
  logic signed [PIXEL_BITS-1:0] acc2_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_expand
    logic [1:0] offset;
    logic signed [PIXEL_BITS-1:0] expanded;

    always_comb begin
      offset = 2'((2'(odd_start) + 2'(l)) >> 1);
      if (level == 2'd3) begin
        expanded = '0;
      end else if (odd_start ^ l[0]) begin
        expanded = between(upsampled[offset + 1], upsampled[offset + 2]);
      end else begin
        expanded = center(upsampled[offset], upsampled[offset + 1], upsampled[offset + 2]);
      end
    end

    always_ff @(posedge clk) begin
      if (recon) begin
        result_q[l] <= sat16(18'(fine_q[l]) + 18'(expanded));
      end else begin
        result_q[l] <= sat16(18'(fine_q[l]) - 18'(expanded));
      end
      acc2_q[l] <= acc_q[l];
    end
  end

  // stage 3: weight lookup, stage 4: multiply, stage 5: accumulate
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

    always_ff @(posedge clk) begin
      if (accumulate) begin
        difference_q <= difference;
        weight_q <= weights[index*WEIGHT_BITS +: WEIGHT_BITS];
        base_q <= acc2_q[l];
      end else begin
        difference_q <= '0;
        weight_q <= '0;
        base_q <= result_q[l];
      end
    end

    always_ff @(posedge clk) begin
      product_q <= $signed({1'b0, weight_q}) * difference_q;
      base4_q <= base_q;
    end

    always_comb begin
      sum = (26'(base4_q) <<< 8) + product_q + 26'sd128;
      lanes[l*PIXEL_BITS +: PIXEL_BITS] = sat16(sum[25:8]);
    end
  end

endmodule
