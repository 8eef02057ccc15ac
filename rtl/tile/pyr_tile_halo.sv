module pyr_tile_halo
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic scan_en,
  input  logic [3:0] tile_id,
  input  logic halo_valid,
  input  logic [4:0] halo_index,
  input  logic [WORD_BITS-1:0] halo_data,
  output logic [36*PIXEL_BITS-1:0] image
);

  // image[6 * r + c] holds level-3 pixel (r - 1, c - 1) of the tile, taken
  // from the super-block image mirrored at its edges; the tile's own
  // pixels are read from the bank and are left at zero here
  for (genvar r = 0; r < 6; r++) begin : g_row
    for (genvar c = 0; c < 6; c++) begin : g_col
      if (r == 0 || r == 5 || c == 0 || c == 5) begin : g_border
        logic signed [5:0] row;
        logic signed [5:0] col;
        logic [3:0] source_row;
        logic [3:0] source_col;
        logic [4:0] index;
        logic [2:0] lane;
        logic pixel_clk;
        logic [PIXEL_BITS-1:0] pixel_q;

        assign row = 6'sd4 * $signed({2'b00, tile_id[3:2]}) + 6'(r - 1);
        assign col = 6'sd4 * $signed({2'b00, tile_id[1:0]}) + 6'(c - 1);

        always_comb begin
          if (row < 0) begin
            source_row = 4'd1;
          end else if (row > 6'sd11) begin
            source_row = 4'd10;
          end else begin
            source_row = row[3:0];
          end

          if (col < 0) begin
            source_col = 4'd1;
          end else if (col > 6'sd15) begin
            source_col = 4'd14;
          end else begin
            source_col = col[3:0];
          end
        end

        // word w of tile u is broadcast as index 2u + w
        assign index = {source_row[3:2], source_col[3:2], source_row[1]};
        assign lane = {source_row[0], source_col[1:0]};

        pyr_icg u_icg (
          .clk(clk),
          .enable(run && halo_valid && halo_index == index),
          .test_enable(scan_en),
          .gated_clk(pixel_clk)
        );

        always_ff @(posedge pixel_clk) begin
          pixel_q <= halo_data[lane*PIXEL_BITS +: PIXEL_BITS];
        end

        assign image[(6*r + c)*PIXEL_BITS +: PIXEL_BITS] = pixel_q;
      end else begin : g_inner
        assign image[(6*r + c)*PIXEL_BITS +: PIXEL_BITS] = '0;
      end
    end
  end

endmodule
