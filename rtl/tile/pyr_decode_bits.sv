module pyr_decode_bits
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic restart,
  input  logic halt,
  input  logic active,
  input  logic source_valid,
  input  logic source_done,
  input  logic [PAYLOAD_BITS-1:0] source_payload,
  output logic source_used,
  output logic parsed,
  output logic out_valid,
  output logic [3:0] out_index,
  output logic [5:0] out_block,
  output logic [LANES-1:0][INPUT_PIXEL_BITS-1:0] out_values
);

  // a step takes at most the block header and LANES - 1 residuals of 15 bits
  localparam int NEED = 16 + (LANES - 1) * 15;
  localparam int CHUNK = (LANES > 2) ? 64 : 32;
  localparam int CHUNKS = (PAYLOAD_BITS + CHUNK - 1) / CHUNK;
  localparam int LAST_CHUNK = PAYLOAD_BITS - (CHUNKS - 1) * CHUNK;

  // refilling up to 2 NEED - 1 bits keeps a full step in hand after any step
  localparam int REFILL = 2 * NEED - 1;
  localparam int ACC = REFILL + CHUNK;

  logic [ACC-1:0] acc;
  logic [7:0] count;
  logic [2:0] chunk;
  logic [3:0] index;
  logic [5:0] block;
  logic [3:0] width;

  // refill from the head beat
  logic [8*CHUNK-1:0] padded;
  logic [CHUNK-1:0] chunk_bits;
  logic [7:0] chunk_length;
  logic feed;

  // eight chunks keep every index of the 3-bit counter in range
  assign padded = (8 * CHUNK)'(source_payload);
  assign chunk_bits = padded[chunk*CHUNK+:CHUNK];
  assign chunk_length = (chunk == 3'(CHUNKS - 1)) ? 8'(LAST_CHUNK) : 8'(CHUNK);
  assign feed = source_valid && !parsed && (count <= 8'(REFILL));
  assign source_used = feed && (chunk == 3'(CHUNKS - 1));

  // step size
  logic first_step;
  logic last_step;
  logic [3:0] width_now;
  logic [4:0] pixels_left;
  logic [1:0] residuals;
  logic [5:0] taken;
  logic go;

  assign first_step = (index == 4'd0);
  assign last_step = (5'(index) + 5'(LANES) >= 5'd16);
  assign width_now = first_step ? acc[15:12] : width;
  assign pixels_left = 5'd16 - 5'(index);
  assign residuals = 2'((pixels_left < 5'(LANES)) ? pixels_left : 5'(LANES)) - 2'(first_step);
  assign taken = (first_step ? 6'd16 : 6'd0) + 6'(residuals) * 6'(width_now);
  assign go = active && !parsed && ((count >= 8'(NEED)) || source_done);

  // the chunk is shifted straight to where it lands after the step's bits are
  // dropped, in parallel with the accumulator shift. count is never below
  // taken while feeding, because feeding ends with the frame's last beat
  logic [7:0] remaining;
  logic [6:0] landing;
  logic [ACC-1:0] kept;
  logic [ACC-1:0] fill;

  assign remaining = !go ? count : (count > 8'(taken)) ? count - 8'(taken) : 8'd0;
  assign landing = remaining[6:0];
  assign kept = go ? acc >> taken : acc;
  assign fill = feed ? ACC'(chunk_bits) << landing : '0;

  // residual fields
  logic [NEED-1:0] head;
  logic [LANES-1:0][INPUT_PIXEL_BITS-1:0] values;

  assign head = acc[NEED-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0] offset;
    logic [15:0] field;
    logic sign;
    logic [INPUT_PIXEL_BITS-1:0] mask;
    logic [INPUT_PIXEL_BITS-1:0] value;

    if (lane == 0) begin : g_first
      assign offset = 6'd0;
    end else begin : g_next
      assign offset = first_step ? 6'd16 + 6'(lane - 1) * 6'(width_now) : 6'(lane) * 6'(width_now);
    end

    assign field = 16'(head >> offset);
    assign sign = (width_now == 4'd0) ? 1'b0 : field[width_now-4'd1];
    assign mask = ~(12'hfff << width_now);
    assign value = (field[INPUT_PIXEL_BITS-1:0] & mask) | ({INPUT_PIXEL_BITS{sign}} & ~mask);

    // lane 0 of the first step carries the base
    if (lane == 0) begin : g_base
      assign values[lane] = first_step ? head[INPUT_PIXEL_BITS-1:0] : value;
    end else begin : g_residual
      assign values[lane] = value;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      chunk <= 3'd0;
      index <= 4'd0;
      block <= 6'd0;
      parsed <= 1'b0;
      out_valid <= 1'b0;
    end else if (restart) begin
      count <= 8'd0;
      chunk <= 3'd0;
      index <= 4'd0;
      block <= 6'd0;
      parsed <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= go && !halt;
      if (feed) begin
        chunk <= source_used ? 3'd0 : chunk + 3'd1;
      end
      count <= remaining + (feed ? chunk_length : 8'd0);
      if (go) begin
        index <= last_step ? 4'd0 : index + 4'(LANES);
        block <= last_step ? block + 6'd1 : block;
        parsed <= last_step && (block == 6'd63);
      end
    end
  end

  // the accumulator holds between steps and refills, so it takes the clock only for those
  always_ff @(posedge clk) begin
    if (restart) begin
      acc <= '0;
    end else if (go || feed) begin
      acc <= kept | fill;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      out_values <= values;
      out_index <= index;
      out_block <= block;
      if (first_step) begin
        width <= acc[15:12];
      end
    end
  end

endmodule
