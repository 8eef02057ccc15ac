module chancel_pyr
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [OUT_BITS-1:0] out_data,
  output logic irq,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [RING_BITS-1:0] ring_out_data,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int TILE_SCAN_CHAINS = TILES * TILE_CHAINS;
  localparam int CHAIN_TILES = TILE_SCAN_CHAINS / (TOP_CHAINS - 1);

  // resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  pyr_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .sync_reset_n(core_rst_n)
  );

  // the logic's synchronous reset is registered once, so the synchronizer itself drives only the
  // port gates, the tiles' own reset registers and the crossing synchronizers
  logic logic_rst_n;

  always_ff @(posedge clk) begin
    logic_rst_n <= core_rst_n;
  end

  pyr_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .sync_reset_n(ring_rst_sync_n)
  );

  // register ring
  logic ring_in_ready_reg;
  logic ring_out_valid_reg;
  logic [2:0] ring_frames;
  logic [MAX_FRAMES*GAIN_BITS-1:0] ring_gains;
  logic [LEVELS*SHIFT_BITS-1:0] ring_shifts;
  logic [LEVELS*TABLE_BITS-1:0] ring_weights;
  logic copy_request;
  logic copy_ack;
  logic want_copy;
  logic have_copy;
  logic done_flag;
  logic error_flag;

  pyr_ring_node u_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(ring_in_valid),
    .in_ready(ring_in_ready_reg),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid_reg),
    .out_ready(ring_out_ready),
    .out_data(ring_out_data),
    .frames(ring_frames),
    .gains(ring_gains),
    .shifts(ring_shifts),
    .weights(ring_weights),
    .copy_request(copy_request),
    .copy_ack(copy_ack),
    .want_copy(want_copy),
    .have_copy(have_copy),
    .done_flag(done_flag),
    .error_flag(error_flag)
  );

  assign ring_in_ready = ring_in_ready_reg && ring_rst_sync_n;
  assign ring_out_valid = ring_out_valid_reg && ring_rst_sync_n;

  // configuration copy
  logic copy_allowed;
  logic input_busy;
  logic sequencer_busy;
  logic [2:0] frames;
  logic [MAX_FRAMES*GAIN_BITS-1:0] gains;
  logic [LEVELS*SHIFT_BITS-1:0] shifts;
  logic [LEVELS*TABLE_BITS-1:0] weights;

  assign copy_allowed = !input_busy && !sequencer_busy;

  pyr_config_copy u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .copy_request(copy_request),
    .copy_ack(copy_ack),
    .want_copy(want_copy),
    .have_copy(have_copy),
    .copy_allowed(copy_allowed),
    .ring_frames(ring_frames),
    .ring_gains(ring_gains),
    .ring_shifts(ring_shifts),
    .ring_weights(ring_weights),
    .frames(frames),
    .gains(gains),
    .shifts(shifts),
    .weights(weights)
  );

  // stall decision
  logic stall;
  logic [GROUPS-1:0] group_flag;

  pyr_stall_decision u_stall (
    .clk(clk),
    .rst_n(logic_rst_n),
    .group_flag(group_flag),
    .stall(stall)
  );

  // input unit
  logic in_ready_reg;
  logic out_valid_reg;
  logic irq_reg;
  logic start_request;
  logic start_taken;
  logic aborting;
  logic abort_done;
  logic superblock_done;
  logic queue_valid;
  logic [BEAT_BITS-1:0] queue_head;
  logic queue_park;
  logic dispatch;

  pyr_input u_input (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(in_valid),
    .in_ready(in_ready_reg),
    .in_data(in_data),
    .have_copy(have_copy),
    .frames(frames),
    .busy(input_busy),
    .start_request(start_request),
    .start_taken(start_taken),
    .aborting(aborting),
    .abort_done(abort_done),
    .superblock_done(superblock_done),
    .done_flag(done_flag),
    .error_flag(error_flag),
    .irq(irq_reg),
    .head_valid(queue_valid),
    .head_data(queue_head),
    .head_park(queue_park),
    .dispatch(dispatch)
  );

  assign in_ready = in_ready_reg && core_rst_n;
  assign irq = irq_reg && core_rst_n;

  // input broadcast and credits
  logic dispatch_block;
  logic [TILES-1:0] beat_credit;
  logic bc_beat_valid;
  logic [BEAT_BITS-1:0] bc_beat_data;

  pyr_dispatch u_dispatch (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .head_valid(queue_valid),
    .head_data(queue_head),
    .head_park(queue_park),
    .block(dispatch_block),
    .credit_reset(abort_done),
    .beat_credit(beat_credit),
    .take(dispatch),
    .bc_beat_valid(bc_beat_valid),
    .bc_beat_data(bc_beat_data)
  );

  // level sequencer
  logic [TILES-1:0] tile_done;
  logic crossbar_idle;
  logic cmd_valid;
  logic [CMD_BITS-1:0] cmd;
  logic [2:0] cmd_frame;
  logic [1:0] cmd_level;
  logic job_valid;
  logic job_halo;
  logic job_accumulator;
  logic job_ready;

  pyr_sequencer u_sequencer (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .start_request(start_request),
    .start_taken(start_taken),
    .aborting(aborting),
    .abort_done(abort_done),
    .dispatch_block(dispatch_block),
    .frames(frames),
    .tile_done(tile_done),
    .crossbar_idle(crossbar_idle),
    .busy(sequencer_busy),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .cmd_frame(cmd_frame),
    .cmd_level(cmd_level),
    .job_valid(job_valid),
    .job_halo(job_halo),
    .job_accumulator(job_accumulator),
    .job_ready(job_ready)
  );

  // broadcast root
  logic halo_valid;
  logic [4:0] halo_index;
  logic [WORD_BITS-1:0] halo_data;
  logic bc_cmd_valid;
  logic [CMD_BITS-1:0] bc_cmd;
  logic [GAIN_BITS-1:0] bc_gain;
  logic [TABLE_BITS-1:0] bc_weights;
  logic [SHIFT_BITS-1:0] bc_shift;
  logic bc_halo_valid;
  logic [4:0] bc_halo_index;
  logic [WORD_BITS-1:0] bc_halo_data;

  pyr_broadcast u_broadcast (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .cmd_frame(cmd_frame),
    .cmd_level(cmd_level),
    .gains(gains),
    .shifts(shifts),
    .weights(weights),
    .halo_valid(halo_valid),
    .halo_index(halo_index),
    .halo_data(halo_data),
    .bc_cmd_valid(bc_cmd_valid),
    .bc_cmd(bc_cmd),
    .bc_gain(bc_gain),
    .bc_weights(bc_weights),
    .bc_shift(bc_shift),
    .bc_halo_valid(bc_halo_valid),
    .bc_halo_index(bc_halo_index),
    .bc_halo_data(bc_halo_data)
  );

  // output unit
  logic [GROUPS-1:0] out_req_valid;
  logic [1:0] out_req_bank;
  logic [BANK_ADDR_BITS-1:0] out_req_word;
  logic [GROUPS-1:0] out_grant;
  logic [GROUPS-1:0] out_ret_valid;
  logic [GROUPS*WORD_BITS-1:0] out_ret_data;

  pyr_output u_output (
    .clk(clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .stall(stall),
    .job_valid(job_valid),
    .job_halo(job_halo),
    .job_accumulator(job_accumulator),
    .job_ready(job_ready),
    .req_valid(out_req_valid),
    .req_bank(out_req_bank),
    .req_word(out_req_word),
    .req_grant(out_grant),
    .ret_valid(out_ret_valid),
    .ret_data(out_ret_data),
    .halo_valid(halo_valid),
    .halo_index(halo_index),
    .halo_data(halo_data),
    .out_valid(out_valid_reg),
    .out_ready(out_ready),
    .out_data(out_data),
    .superblock_done(superblock_done)
  );

  assign out_valid = out_valid_reg && core_rst_n;

  // tiles
  logic [TILES-1:0] req_valid;
  logic [TILES-1:0] req_write;
  logic [TILES*TILE_ADDR_BITS-1:0] req_addr;
  logic [TILES*WORD_BITS-1:0] req_wdata;
  logic [TILES-1:0] rsp_valid;
  logic [TILES*WORD_BITS-1:0] rsp_data;
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out;

  // chain c feeds three tile chains in order; the top's own flops and the chain ends are
  // stitched in layout
  for (genvar j = 0; j < TILE_SCAN_CHAINS; j++) begin : g_chain
    if (j % CHAIN_TILES == 0) begin : g_head
      assign tile_scan_in[j] = scan_in[j / CHAIN_TILES];
    end else begin : g_link
      assign tile_scan_in[j] = tile_scan_out[j-1];
    end
  end

  assign scan_out = '0;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    pyr_tile u_tile (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(tile_scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out(tile_scan_out[t*TILE_CHAINS +: TILE_CHAINS]),
      .tile_id(4'(t)),
      .stall(stall),
      .bc_cmd_valid(bc_cmd_valid),
      .bc_cmd(bc_cmd),
      .bc_gain(bc_gain),
      .bc_weights(bc_weights),
      .bc_shift(bc_shift),
      .bc_halo_valid(bc_halo_valid),
      .bc_halo_index(bc_halo_index),
      .bc_halo_data(bc_halo_data),
      .bc_beat_valid(bc_beat_valid),
      .bc_beat_data(bc_beat_data),
      .beat_credit(beat_credit[t]),
      .done(tile_done[t]),
      .req_valid(req_valid[t]),
      .req_write(req_write[t]),
      .req_addr(req_addr[t*TILE_ADDR_BITS +: TILE_ADDR_BITS]),
      .req_wdata(req_wdata[t*WORD_BITS +: WORD_BITS]),
      .rsp_valid(rsp_valid[t]),
      .rsp_data(rsp_data[t*WORD_BITS +: WORD_BITS])
    );
  end

  // crossbar, one group of three tiles and four banks at a time
  logic [GROUPS-1:0] group_idle;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    pyr_xbar_group u_group (
      .clk(clk),
      .rst_n(logic_rst_n),
      .scan_en(scan_en),
      .stall(stall),
      .tile_req_valid(req_valid[g*SLOTS +: SLOTS]),
      .tile_req_write(req_write[g*SLOTS +: SLOTS]),
      .tile_req_addr(req_addr[g*SLOTS*TILE_ADDR_BITS +: SLOTS*TILE_ADDR_BITS]),
      .tile_req_wdata(req_wdata[g*SLOTS*WORD_BITS +: SLOTS*WORD_BITS]),
      .tile_rsp_valid(rsp_valid[g*SLOTS +: SLOTS]),
      .tile_rsp_data(rsp_data[g*SLOTS*WORD_BITS +: SLOTS*WORD_BITS]),
      .out_req_valid(out_req_valid[g]),
      .out_req_bank(out_req_bank),
      .out_req_word(out_req_word),
      .out_grant(out_grant[g]),
      .out_ret_valid(out_ret_valid[g]),
      .out_ret_data(out_ret_data[g*WORD_BITS +: WORD_BITS]),
      .flag(group_flag[g]),
      .idle(group_idle[g])
    );
  end

  assign crossbar_idle = &group_idle;

endmodule
