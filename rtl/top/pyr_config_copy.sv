module pyr_config_copy
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic copy_request,
  output logic copy_ack,
  output logic want_copy,
  output logic have_copy,
  input  logic copy_allowed,
  input  logic [2:0] ring_frames,
  input  logic [MAX_FRAMES*GAIN_BITS-1:0] ring_gains,
  input  logic [LEVELS*SHIFT_BITS-1:0] ring_shifts,
  input  logic [LEVELS*TABLE_BITS-1:0] ring_weights,
  output logic [2:0] frames,
  output logic [MAX_FRAMES*GAIN_BITS-1:0] gains,
  output logic [LEVELS*SHIFT_BITS-1:0] shifts,
  output logic [LEVELS*TABLE_BITS-1:0] weights
);

  localparam int COPY_BITS = 3 + MAX_FRAMES * GAIN_BITS + LEVELS * SHIFT_BITS + LEVELS * TABLE_BITS;

  logic request_synced;
  logic take;

  pyr_sync u_request_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(copy_request),
    .q(request_synced)
  );

  assign take = request_synced && !copy_ack && copy_allowed;

  // four-phase handshake; the ring holds its registers still while the request is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ack <= 1'b0;
      want_copy <= 1'b1;
      have_copy <= 1'b0;
    end else begin
      copy_ack <= request_synced && (copy_ack || take);
      if (take) begin
        want_copy <= 1'b0;
        have_copy <= 1'b1;
      end
    end
  end

  // the ring registers are stable while the synchronized request is high, so they are
  // sampled directly, all in one cycle
  pyr_load_reg #(
    .WIDTH(COPY_BITS)
  ) u_copy (
    .clk(clk),
    .load(take),
    .scan_en(scan_en),
    .d({ring_frames, ring_gains, ring_shifts, ring_weights}),
    .q({frames, gains, shifts, weights})
  );

endmodule
