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

endmodule
