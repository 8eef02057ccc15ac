module pyr_decode_store
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic halt,
  input  logic in_valid,
  input  logic [3:0] in_index,
  input  logic [5:0] in_block,
  input  logic [LANES-1:0][PIXEL_BITS-1:0] in_pixels,
  output logic wr_valid,
  output logic [6:0] wr_addr,
  output logic [WORD_BITS-1:0] wr_data
);

  // the left block of a pair is kept whole, the right block one row at a time
  logic [PIXEL_BITS-1:0] left [16];
  logic [PIXEL_BITS-1:0] right [4];
  logic right_block;
  logic [3:0] positions [LANES];
  logic [LANES-1:0] lane_valid;
  logic complete;
  logic [1:0] row;
  logic [WORD_BITS-1:0] word;

  assign right_block = in_block[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] position;

    assign position = 5'(in_index) + 5'(lane);
    assign positions[lane] = position[3:0];
    assign lane_valid[lane] = in_valid && (position < 5'd16);
  end

  // a word is complete with column 3 of a row of the right block
  always_comb begin
    complete = 1'b0;
    row = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && right_block && (positions[lane][1:0] == 2'd3)) begin
        complete = 1'b1;
        row = positions[lane][3:2];
      end
    end
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      word[PIXEL_BITS*column+:PIXEL_BITS] = left[{row, 2'(column)}];
      word[PIXEL_BITS*(column+4)+:PIXEL_BITS] = right[column];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && (positions[lane] == {row, 2'(column)})) begin
          word[PIXEL_BITS*(column+4)+:PIXEL_BITS] = in_pixels[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && !right_block) begin
        left[positions[lane]] <= in_pixels[lane];
      end
      if (lane_valid[lane] && right_block) begin
        right[positions[lane][1:0]] <= in_pixels[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      wr_addr <= {in_block[5:3], row, in_block[2:1]};
      wr_data <= word;
    end
  end

endmodule
