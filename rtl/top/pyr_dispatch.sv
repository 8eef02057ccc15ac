module pyr_dispatch
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic head_valid,
  input  logic [BEAT_BITS-1:0] head_data,
  input  logic head_park,
  input  logic block,
  input  logic credit_reset,
  input  logic [TILES-1:0] beat_credit,
  output logic take,
  output logic bc_beat_valid,
  output logic [BEAT_BITS-1:0] bc_beat_data
);

  logic frozen_clk;
  logic advance;

  pyr_stall_gate u_stall_gate (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .gated_clk(frozen_clk),
    .advance(advance)
  );

  // two credits a tile, one for each beat of its window
  logic [1:0] credit [TILES];
  logic [3:0] head_tile;
  logic has_credit;

  assign head_tile = head_data[3:0];

  // the park holds a third beat of a tile's next frame, taken from the head of the queue while its
  // tile has no credit; it goes first once its tile has one, so a tile's beats keep their order
  logic park_valid;
  logic [BEAT_BITS-1:0] park_data;
  logic [3:0] park_tile;
  logic park_credit;
  logic fire_park;
  logic fire_head;
  logic park_load;
  logic fire;
  logic [3:0] fire_tile;

  assign park_tile = park_data[3:0];

  always_comb begin
    has_credit = 1'b0;
    park_credit = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (head_tile == 4'(t) && credit[t] != 2'd0) begin
        has_credit = 1'b1;
      end
      if (park_tile == 4'(t) && credit[t] != 2'd0) begin
        park_credit = 1'b1;
      end
    end
  end

  assign fire_park = park_valid && !block && park_credit;
  assign fire_head = head_valid && !block && has_credit && !fire_park;
  assign park_load = head_valid && !block && !has_credit && head_park && !park_valid;
  assign fire = fire_park || fire_head;
  assign fire_tile = fire_park ? park_tile : head_tile;
  assign take = fire_head || park_load;

  // beat_credit comes from the far tiles and only selects between two counts made ahead
  logic [1:0] credit_kept [TILES];
  logic [1:0] credit_returned [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      credit_kept[t] = credit[t] - 2'(fire && fire_tile == 4'(t));
      credit_returned[t] = credit_kept[t] + 2'd1;
    end
  end

  always_ff @(posedge frozen_clk) begin
    if (!rst_n) begin
      bc_beat_valid <= 1'b0;
      park_valid <= 1'b0;
      for (int t = 0; t < TILES; t++) begin
        credit[t] <= 2'd2;
      end
    end else begin
      bc_beat_valid <= fire;
      if (credit_reset || fire_park) begin
        park_valid <= 1'b0;
      end else if (park_load) begin
        park_valid <= 1'b1;
      end
      for (int t = 0; t < TILES; t++) begin
        if (credit_reset) begin
          credit[t] <= 2'd2;
        end else begin
          credit[t] <= beat_credit[t] ? credit_returned[t] : credit_kept[t];
        end
      end
    end
  end

  pyr_load_reg #(
    .WIDTH(BEAT_BITS)
  ) u_beat (
    .clk(clk),
    .load(advance && fire),
    .scan_en(scan_en),
    .d(fire_park ? park_data : head_data),
    .q(bc_beat_data)
  );

  pyr_load_reg #(
    .WIDTH(BEAT_BITS)
  ) u_park (
    .clk(clk),
    .load(advance && park_load),
    .scan_en(scan_en),
    .d(head_data),
    .q(park_data)
  );

endmodule
