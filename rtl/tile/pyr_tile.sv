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

endmodule
