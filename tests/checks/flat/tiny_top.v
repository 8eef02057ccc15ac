module tiny_top (clk, stall_in, command_in, result);
  input clk;
  input stall_in;
  input command_in;
  output [1:0] result;
  wire stall;
  wire command;
  wire late_clk;
  wire slow_command;
  wire low;
  wire copy_n;
  wire top_clk;

  DFFHQNx1_ASAP7_75t_R \u_stall.stall_q  (.CLK(clk), .D(stall_in), .QN(stall));
  TIELOx1_ASAP7_75t_R u_low (.L(low));
  DFFHQNx1_ASAP7_75t_R \u_input.stall_copy  (.CLK(clk), .D(stall), .QN(copy_n));
  ICGx2_ASAP7_75t_L u_top_gate (.CLK(clk), .ENA(copy_n), .SE(low), .GCLK(top_clk));
  DFFHQNx1_ASAP7_75t_R \u_broadcast.command_q  (.CLK(top_clk), .D(command_in), .QN(command));
  assign late_clk = clk;
  assign slow_command = command;
  tiny_tile \g_tile[0].u_tile  (.clk(clk), .stall(stall), .bc_cmd(command), .result(result[0]));
  tiny_tile \g_tile[1].u_tile  (.clk(late_clk), .stall(stall), .bc_cmd(slow_command), .result(result[1]));
endmodule
