module tiny_scan_top (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  output scan_out;
  wire reset_n;
  wire tile_rst_n;
  wire link;
  wire tail;
  wire low;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  DFFHQNx1_ASAP7_75t_R \u_reset.sync_q  (.CLK(clk), .D(rst_n), .QN(reset_n));
  OR2x2_ASAP7_75t_R \u_reset.u_bypass  (.A(test_mode), .B(reset_n), .Y(tile_rst_n));
  tiny_scan_tile \g_tile[0].u_tile  (.clk(clk), .rst_n(tile_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(link));
  tiny_scan_tile \g_tile[1].u_tile  (.clk(clk), .rst_n(tile_rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(link), .scan_out(tail));
  SDFHx1_ASAP7_75t_L \u_output.tail_q  (.CLK(clk), .D(low), .SE(scan_en), .SI(tail), .QN(scan_out));
endmodule
