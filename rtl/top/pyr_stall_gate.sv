module pyr_stall_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic stall,
  input  logic scan_en,
  output logic gated_clk,
  output logic advance
);

  logic stall_copy;

  // own copy of the tiles' stall register, so this gate misses exactly their edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall;
    end
  end

  assign advance = !stall_copy;

  pyr_icg u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
