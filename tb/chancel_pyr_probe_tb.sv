`timescale 1ns/1ps

module chancel_pyr_probe_tb;

  chancel_pyr_tb bench ();

  // The interface puts no condition on out_ready, so a sink may hold it low until it sees
  // out_valid. With +ready_after_valid the bench's out_ready is overridden to 0 in every cycle
  // that starts with out_valid low, just after the bench has driven it. The bench's checks and
  // watchdogs are unchanged, so an output that waits for out_ready stops the run.
  bit ready_after_valid;

  initial ready_after_valid = $test$plusargs("ready_after_valid");

  always @(posedge bench.clk) begin
    if (ready_after_valid) begin
      #(bench.core_drive_delay + 0.005);
      if (bench.out_valid !== 1'b1) begin
        force bench.out_ready = 1'b0;
      end else begin
        release bench.out_ready;
      end
    end
  end

endmodule
