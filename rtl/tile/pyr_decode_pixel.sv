module pyr_decode_pixel
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic halt,
  input  logic in_valid,
  input  logic [3:0] in_index,
  input  logic [5:0] in_block,
  input  logic [LANES-1:0][INPUT_PIXEL_BITS-1:0] in_values,
  output logic out_valid,
  output logic [3:0] out_index,
  output logic [5:0] out_block,
  output logic [LANES-1:0][INPUT_PIXEL_BITS-1:0] out_pixels
);

  logic [INPUT_PIXEL_BITS-1:0] previous;
  logic [INPUT_PIXEL_BITS-1:0] row_head;
  logic [INPUT_PIXEL_BITS-1:0] pixels [LANES];
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_column0;

  // prediction chain across the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] position;
    logic [INPUT_PIXEL_BITS-1:0] left;
    logic [INPUT_PIXEL_BITS-1:0] predictor;

    assign position = 5'(in_index) + 5'(lane);
    assign lane_valid[lane] = in_valid && (position < 5'd16);
    assign lane_column0[lane] = (position[1:0] == 2'd0);

    if (lane == 0) begin : g_first
      assign left = previous;
    end else begin : g_next
      assign left = pixels[lane-1];
    end

    // column 0 is predicted from the pixel above, pixel 0 is the base
    assign predictor = lane_column0[lane] ? row_head : left;
    assign pixels[lane] = (position == 5'd0) ? in_values[lane] : predictor + in_values[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        previous <= pixels[lane];
      end
      if (lane_valid[lane] && lane_column0[lane]) begin
        row_head <= pixels[lane];
      end
    end
    if (in_valid) begin
      out_index <= in_index;
      out_block <= in_block;
      for (int lane = 0; lane < LANES; lane++) begin
        out_pixels[lane] <= pixels[lane];
      end
    end
  end

endmodule
