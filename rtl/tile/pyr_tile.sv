module pyr_tile
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic [3:0] tile_id,
  input  logic stall,
  input  logic bc_cmd_valid,
  input  logic [CMD_BITS-1:0] bc_cmd,
  input  logic [GAIN_BITS-1:0] bc_gain,
  input  logic [TABLE_BITS-1:0] bc_weights,
  input  logic [SHIFT_BITS-1:0] bc_shift,
  input  logic bc_halo_valid,
  input  logic [4:0] bc_halo_index,
  input  logic [WORD_BITS-1:0] bc_halo_data,
  input  logic bc_beat_valid,
  input  logic [BEAT_BITS-1:0] bc_beat_data,
  output logic beat_credit,
  output logic done,
  output logic req_valid,
  output logic req_write,
  output logic [TILE_ADDR_BITS-1:0] req_addr,
  output logic [WORD_BITS-1:0] req_wdata,
  input  logic rsp_valid,
  input  logic [WORD_BITS-1:0] rsp_data
);

  // the reset is registered at the tile's edge, so the top's reset synchronizer reaches only this
  // flop across the die
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  // stall register and the tile clock
  logic stall_q;
  logic run;
  logic tile_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  assign run = !stall_q;

  pyr_icg u_icg (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // broadcast input register, on the tile clock ahead of any logic, because the
  // top's one broadcast register takes about 500 ps to reach the far tiles
  logic cmd_valid_q;
  logic [CMD_BITS-1:0] cmd_q;
  logic [GAIN_BITS-1:0] gain_q;
  logic [TABLE_BITS-1:0] weights_q;
  logic [SHIFT_BITS-1:0] shift_q;
  logic halo_valid_q;
  logic [4:0] halo_index_q;
  logic [WORD_BITS-1:0] halo_data_q;
  logic beat_valid_q;
  logic [BEAT_BITS-1:0] beat_data_q;

  always_ff @(posedge tile_clk) begin
    if (!reset_n) begin
      cmd_valid_q <= 1'b0;
      halo_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= bc_cmd_valid;
      halo_valid_q <= bc_halo_valid;
      beat_valid_q <= bc_beat_valid;
    end
  end

  // Each payload loads only with its valid, since nothing reads it otherwise, so these registers
  // take few clock edges. The top loads gain, table and shift with the command.
  always_ff @(posedge tile_clk) begin
    if (bc_cmd_valid) begin
      cmd_q <= bc_cmd;
      gain_q <= bc_gain;
      weights_q <= bc_weights;
      shift_q <= bc_shift;
    end
    if (bc_halo_valid) begin
      halo_index_q <= bc_halo_index;
      halo_data_q <= bc_halo_data;
    end
    if (bc_beat_valid) begin
      beat_data_q <= bc_beat_data;
    end
  end

  // decode unit
  logic decode_start;
  logic decode_abort;
  logic [GAIN_BITS-1:0] decode_gain;
  logic decode_valid;
  logic [6:0] decode_addr;
  logic [WORD_BITS-1:0] decode_data;
  logic decode_busy;

  pyr_decode_unit u_decode (
    .clk(tile_clk),
    .rst_n(reset_n),
    .tile_id(tile_id),
    .beat_valid(beat_valid_q),
    .beat_data(beat_data_q),
    .beat_credit(beat_credit),
    .start(decode_start),
    .abort(decode_abort),
    .gain(decode_gain),
    .wr_valid(decode_valid),
    .wr_addr(decode_addr),
    .wr_data(decode_data),
    .busy(decode_busy)
  );

  // control and bank port
  logic store_write;
  logic [4:0] store_index;
  logic [1:0] level;
  logic recon;
  logic first;
  logic row_fire;
  logic row_top;
  logic row_bottom;
  logic [2:0] row_base;
  logic [9:0] row_quotients;
  logic [5:0] step_row;
  logic [1:0] step_word;
  logic [2:0] step_group;
  logic [1:0] ring;
  logic setup_load;
  logic expand_run;
  logic [2:0] expand_advance;
  logic [1:0] setup_level;
  logic [5:0] setup_row;
  logic [1:0] setup_word;
  logic [2:0] setup_group;
  logic out_left;
  logic [2:0] out_group;
  logic [(LANES+3)/2*PIXEL_BITS-1:0] reduce_lanes;
  logic [LANES*PIXEL_BITS-1:0] expand_lanes;

  pyr_tile_control u_control (
    .clk(tile_clk),
    .rst_n(reset_n),
    .port_cmd_valid(bc_cmd_valid),
    .cmd_valid(cmd_valid_q),
    .cmd(cmd_q),
    .cmd_gain(gain_q),
    .done(done),
    .decode_start(decode_start),
    .decode_abort(decode_abort),
    .decode_gain(decode_gain),
    .decode_valid(decode_valid),
    .decode_addr(decode_addr),
    .decode_data(decode_data),
    .decode_busy(decode_busy),
    .rsp_valid(rsp_valid),
    .store_write(store_write),
    .store_index(store_index),
    .level(level),
    .recon(recon),
    .first(first),
    .row_fire(row_fire),
    .row_top(row_top),
    .row_bottom(row_bottom),
    .row_base(row_base),
    .row_quotients(row_quotients),
    .step_row(step_row),
    .step_word(step_word),
    .step_group(step_group),
    .ring(ring),
    .setup_load(setup_load),
    .expand_run(expand_run),
    .expand_advance(expand_advance),
    .setup_level(setup_level),
    .setup_row(setup_row),
    .setup_word(setup_word),
    .setup_group(setup_group),
    .out_left(out_left),
    .out_group(out_group),
    .reduce_lanes(reduce_lanes),
    .expand_lanes(expand_lanes),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata)
  );

  // source words
  logic [20*WORD_BITS-1:0] store;

  pyr_tile_store u_store (
    .clk(clk),
    .run(run),
    .scan_en(scan_en),
    .write(store_write),
    .index(store_index),
    .data(rsp_data),
    .words(store)
  );

  // level-3 neighbourhood
  logic [36*PIXEL_BITS-1:0] halo;

  pyr_tile_halo u_halo (
    .clk(clk),
    .run(run),
    .scan_en(scan_en),
    .tile_id(tile_id),
    .halo_valid(halo_valid_q),
    .halo_index(halo_index_q),
    .halo_data(halo_data_q),
    .image(halo)
  );

  // row engine
  pyr_tile_reduce u_reduce (
    .clk(tile_clk),
    .store(store),
    .level(level),
    .step_fire(row_fire),
    .row_top(row_top),
    .row_bottom(row_bottom),
    .row_base(row_base),
    .row_quotients(row_quotients),
    .step_word(step_word),
    .step_group(step_group),
    .out_left(out_left),
    .out_group(out_group),
    .lanes(reduce_lanes)
  );

  pyr_tile_expand u_expand (
    .clk(tile_clk),
    .store(store),
    .halo(halo),
    .level(level),
    .recon(recon),
    .first(first),
    .step_row(step_row),
    .step_group(step_group),
    .ring(ring),
    .setup_load(setup_load),
    .run(expand_run),
    .advance(expand_advance),
    .setup_level(setup_level),
    .setup_row(setup_row),
    .setup_word(setup_word),
    .setup_group(setup_group),
    .weights(weights_q),
    .shift(shift_q),
    .lanes(expand_lanes)
  );

endmodule
