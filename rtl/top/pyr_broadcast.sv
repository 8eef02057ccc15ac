module pyr_broadcast
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic cmd_valid,
  input  logic [CMD_BITS-1:0] cmd,
  input  logic [2:0] cmd_frame,
  input  logic [1:0] cmd_level,
  input  logic [MAX_FRAMES*GAIN_BITS-1:0] gains,
  input  logic [LEVELS*SHIFT_BITS-1:0] shifts,
  input  logic [LEVELS*TABLE_BITS-1:0] weights,
  input  logic halo_valid,
  input  logic [4:0] halo_index,
  input  logic [WORD_BITS-1:0] halo_data,
  output logic bc_cmd_valid,
  output logic [CMD_BITS-1:0] bc_cmd,
  output logic [GAIN_BITS-1:0] bc_gain,
  output logic [TABLE_BITS-1:0] bc_weights,
  output logic [SHIFT_BITS-1:0] bc_shift,
  output logic bc_halo_valid,
  output logic [4:0] bc_halo_index,
  output logic [WORD_BITS-1:0] bc_halo_data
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

  always_ff @(posedge frozen_clk) begin
    if (!rst_n) begin
      bc_cmd_valid <= 1'b0;
      bc_halo_valid <= 1'b0;
    end else begin
      bc_cmd_valid <= cmd_valid;
      bc_halo_valid <= halo_valid;
    end
  end

  // the command's frame gain, table and shift stay until the next command
  pyr_load_reg #(
    .WIDTH(CMD_BITS + GAIN_BITS + TABLE_BITS + SHIFT_BITS)
  ) u_command (
    .clk(clk),
    .load(advance && cmd_valid),
    .scan_en(scan_en),
    .d({cmd,
        gains[cmd_frame*GAIN_BITS +: GAIN_BITS],
        weights[cmd_level*TABLE_BITS +: TABLE_BITS],
        shifts[cmd_level*SHIFT_BITS +: SHIFT_BITS]}),
    .q({bc_cmd, bc_gain, bc_weights, bc_shift})
  );

  pyr_load_reg #(
    .WIDTH(5 + WORD_BITS)
  ) u_halo (
    .clk(clk),
    .load(advance && halo_valid),
    .scan_en(scan_en),
    .d({halo_index, halo_data}),
    .q({bc_halo_index, bc_halo_data})
  );

endmodule
