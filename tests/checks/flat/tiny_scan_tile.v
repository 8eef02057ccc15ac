module tiny_scan_tile (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  wire first_n;

  SDFHx1_ASAP7_75t_L first_q (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in), .QN(first_n));
  SDFHx1_ASAP7_75t_L last_q (.CLK(clk), .D(first_n), .SE(scan_en), .SI(first_n), .QN(scan_out));
endmodule
