module pyr_decode_unit
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] tile_id,
  input  logic beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  output logic beat_credit,
  input  logic start,
  input  logic abort,
  input  logic [GAIN_BITS-1:0] gain,
  output logic wr_valid,
  output logic [6:0] wr_addr,
  output logic [WORD_BITS-1:0] wr_data,
  output logic busy
);

  logic restart;
  logic seeking;
  logic last_read;
  logic [GAIN_BITS-1:0] frame_gain;

  assign restart = start && !busy && !abort;

  // window
  logic push;
  logic head_valid;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic head_first;
  logic head_last;
  logic pop;

  // a beat that arrives with abort is dropped with the window
  assign push = beat_valid && (beat_data[3:0] == tile_id) && !abort;

  pyr_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .clear(abort),
    .push(push),
    .push_payload(beat_data[BEAT_BITS-1:HEADER_BITS]),
    .push_first(beat_data[4]),
    .push_last(beat_data[5]),
    .pop(pop),
    .head_valid(head_valid),
    .head_payload(head_payload),
    .head_first(head_first),
    .head_last(head_last)
  );

  // beat flow
  logic source_valid;
  logic source_used;
  logic parsed;
  logic skip;
  logic drain;

  // beats ahead of the frame's first beat are dropped, and so are the frame's
  // beats after the 64th block up to its last beat; each returns a credit
  assign source_valid = busy && !last_read && head_valid && (!seeking || head_first);
  assign skip = busy && seeking && head_valid && !head_first;
  assign drain = busy && parsed && !last_read && head_valid;
  assign pop = skip || source_used || drain;

  // decode stages
  logic decoded_valid;
  logic [3:0] decoded_index;
  logic [5:0] decoded_block;
  logic [LANES-1:0][INPUT_PIXEL_BITS-1:0] decoded_values;
  logic pixel_valid;
  logic [3:0] pixel_index;
  logic [5:0] pixel_block;
  logic [LANES-1:0][INPUT_PIXEL_BITS-1:0] pixels;
  logic scaled_valid;
  logic [3:0] scaled_index;
  logic [5:0] scaled_block;
  logic [LANES-1:0][PIXEL_BITS-1:0] scaled_pixels;

  pyr_decode_bits u_bits (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .halt(abort),
    .active(busy),
    .source_valid(source_valid),
    .source_done(last_read),
    .source_payload(head_payload),
    .source_used(source_used),
    .parsed(parsed),
    .out_valid(decoded_valid),
    .out_index(decoded_index),
    .out_block(decoded_block),
    .out_values(decoded_values)
  );

  pyr_decode_pixel u_pixel (
    .clk(clk),
    .rst_n(rst_n),
    .halt(abort),
    .in_valid(decoded_valid),
    .in_index(decoded_index),
    .in_block(decoded_block),
    .in_values(decoded_values),
    .out_valid(pixel_valid),
    .out_index(pixel_index),
    .out_block(pixel_block),
    .out_pixels(pixels)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_gain
    pyr_gain u_gain (
      .clk(clk),
      .enable(pixel_valid),
      .pixel(pixels[lane]),
      .gain(frame_gain),
      .scaled(scaled_pixels[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      scaled_index <= pixel_index;
      scaled_block <= pixel_block;
    end
    if (restart) begin
      frame_gain <= gain;
    end
  end

  pyr_decode_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .halt(abort),
    .in_valid(scaled_valid),
    .in_index(scaled_index),
    .in_block(scaled_block),
    .in_pixels(scaled_pixels),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  // frame control
  logic finish;

  assign finish = parsed && last_read && !decoded_valid && !pixel_valid && !scaled_valid && !wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
      seeking <= 1'b0;
      last_read <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      beat_credit <= pop;
      if (restart) begin
        busy <= 1'b1;
        seeking <= 1'b1;
        last_read <= 1'b0;
      end else begin
        if (source_used) begin
          seeking <= 1'b0;
        end
        if ((source_used || drain) && head_last) begin
          last_read <= 1'b1;
        end
        if (finish) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
