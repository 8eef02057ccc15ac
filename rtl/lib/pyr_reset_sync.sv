module pyr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic synced;
  logic functional;

  pyr_sync u_sync (
    .clk(clk),
    .clear_n(reset_n),
    .d(1'b1),
    .q(synced)
  );

  // scan test drives the reset straight from the pin; the bypass is built from kit cells so that
  // synthesis cannot merge the raw pin into the logic behind it
  INVx1_ASAP7_75t_L u_functional (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1(test_mode),
    .A2(reset_n),
    .B1(functional),
    .B2(synced),
    .Y(sync_reset_n)
  );

endmodule
