module pyr_stall_decision
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [GROUPS-1:0] group_flag,
  output logic stall
);

  // nothing may follow this register: it reaches every tile's stall register in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= |group_flag;
    end
  end

endmodule
