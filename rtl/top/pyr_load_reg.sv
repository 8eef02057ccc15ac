module pyr_load_reg #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic load,
  input  logic scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  pyr_icg u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
