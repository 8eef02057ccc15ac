module pyr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic synced;

  pyr_sync u_sync (
    .clk(clk),
    .clear_n(reset_n),
    .d(1'b1),
    .q(synced)
  );

  // scan test drives the reset straight from the pin
  assign sync_reset_n = test_mode ? reset_n : synced;

endmodule
