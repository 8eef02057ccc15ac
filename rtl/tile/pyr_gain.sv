module pyr_gain
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic [INPUT_PIXEL_BITS-1:0] pixel,
  input  logic [GAIN_BITS-1:0] gain,
  output logic [PIXEL_BITS-1:0] scaled
);

  localparam int HALF = GAIN_BITS / 2;
  localparam int PART_BITS = INPUT_PIXEL_BITS + HALF;
  localparam int PRODUCT_BITS = INPUT_PIXEL_BITS + GAIN_BITS;

  // the multiply spans two cycles, with the two partial products registered
  // and summed in the next stage
  logic [PART_BITS-1:0] low;
  logic [PART_BITS-1:0] high;
  logic [PRODUCT_BITS-1:0] product;

  always_ff @(posedge clk) begin
    if (enable) begin
      low <= PART_BITS'(pixel) * PART_BITS'(gain[HALF-1:0]);
      high <= PART_BITS'(pixel) * PART_BITS'(gain[GAIN_BITS-1:HALF]);
    end
  end

  // rounds half up, then clamps to 32767
  assign product = (PRODUCT_BITS'(high) << HALF) + PRODUCT_BITS'(low) + PRODUCT_BITS'(128);
  assign scaled = product[PRODUCT_BITS-1] ? 16'h7fff : {1'b0, product[PRODUCT_BITS-2:8]};

endmodule
