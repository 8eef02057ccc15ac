module pyr_gain
  import pyr_pkg::*;
(
  input  logic [INPUT_PIXEL_BITS-1:0] pixel,
  input  logic [GAIN_BITS-1:0] gain,
  output logic [PIXEL_BITS-1:0] scaled
);

  localparam int PRODUCT_BITS = INPUT_PIXEL_BITS + GAIN_BITS;

  logic [PRODUCT_BITS-1:0] product;

  // rounds half up, then clamps to 32767
  assign product = PRODUCT_BITS'(pixel) * PRODUCT_BITS'(gain) + PRODUCT_BITS'(128);
  assign scaled = product[PRODUCT_BITS-1] ? 16'h7fff : {1'b0, product[PRODUCT_BITS-2:8]};

endmodule
