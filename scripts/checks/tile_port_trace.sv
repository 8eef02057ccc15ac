// Trace of the tile bench's ports at each falling edge of clk, halfway between two rising edges,
// where every input and output of the tile has settled under both ways of driving it. It is
// compiled as a second top module beside pyr_tile_tb (scripts/bench_edge.sh) and reads the
// bench's signals by hierarchical name; it drives nothing.
module tile_port_trace;
  int fd;
  longint n = 0;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path)) path = "trace.txt";
    fd = $fopen(path, "w");
  end

  always @(negedge pyr_tile_tb.clk) begin
    n++;
    $fdisplay(fd, "%0d rst=%b cv=%b cmd=%h hv=%b hi=%h rv=%b rd=%h | done=%b qv=%b qw=%b qa=%h qd=%h",
      n, pyr_tile_tb.rst_n, pyr_tile_tb.bc_cmd_valid, pyr_tile_tb.bc_cmd, pyr_tile_tb.bc_halo_valid,
      pyr_tile_tb.bc_halo_index, pyr_tile_tb.rsp_valid, pyr_tile_tb.rsp_data, pyr_tile_tb.done,
      pyr_tile_tb.req_valid, pyr_tile_tb.req_write, pyr_tile_tb.req_addr, pyr_tile_tb.req_wdata);
  end
endmodule
