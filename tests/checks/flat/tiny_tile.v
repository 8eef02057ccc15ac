module tiny_tile (clk, stall, bc_cmd, result);
  input clk;
  input stall;
  input bc_cmd;
  output result;
  wire stall_n;
  wire gated_clk;
  wire low;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  DFFHQNx1_ASAP7_75t_R stall_q (.CLK(clk), .D(stall), .QN(stall_n));
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(stall_n), .SE(low), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R command_q (.CLK(gated_clk), .D(bc_cmd), .QN(result));
endmodule
