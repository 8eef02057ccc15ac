`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clk = 1'b0;

  // chain table and DUT, written from the netlist by the chain tracer
  `include "scan_dut.svh"

  localparam real HALF_NS = 5.0;

  int cycles;
  bit pattern [SCAN_INPUTS][];
  logic captured [CHAINS][];

  function automatic int longest();
    int most = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > most) most = LENGTH[chain];
    return most;
  endfunction

  // a 16-bit LFSR for each input, with a different seed
  task automatic make_patterns();
    for (int input_index = 0; input_index < SCAN_INPUTS; input_index++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(input_index * 40503 + 1);
      pattern[input_index] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[input_index][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  int failed = 0;
  int total_flops = 0;
  int shortest = 0;
  int most = 0;

  initial begin
    cycles = longest() + 200;
    void'($value$plusargs("cycles=%d", cycles));
    make_patterns();
    foreach (captured[chain]) captured[chain] = new[cycles + 1];

    // sample, then drive the next bit, then clock it in
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      #(HALF_NS);
      foreach (captured[chain]) captured[chain][cycle] = scan_out[chain];
      if (cycle < cycles)
        for (int input_index = 0; input_index < SCAN_INPUTS; input_index++)
          scan_in[input_index] = pattern[input_index][cycle];
      #(HALF_NS);
      shift_clk = 1'b1;
      #(HALF_NS);
      shift_clk = 1'b0;
      #(0);
    end

    // Each chain starts unknown, so its first known bit gives its length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = -1;
      automatic int mismatches = 0;
      automatic int expected = LENGTH[chain];
      for (int cycle = 0; cycle <= cycles; cycle++)
        if (!$isunknown(captured[chain][cycle]) && measured < 0) measured = cycle;
      if (expected > cycles) begin
        $display("scan-shift: chain %0d is %0d flops, longer than the %0d cycles shifted", chain, expected, cycles);
        failed++;
        continue;
      end
      for (int cycle = expected; cycle <= cycles; cycle++)
        if (captured[chain][cycle] !== (pattern[SOURCE[chain]][cycle - expected] ^ INVERT[chain]))
          mismatches++;
      $display("scan-shift: chain %0d from scan_in[%0d]: %0d flops traced, %0d measured, %0s, %0d of %0d bits wrong",
               chain, SOURCE[chain], expected, measured, INVERT[chain] ? "inverting" : "not inverting",
               mismatches, cycles + 1 - expected);
      if (!TRACED[chain] || measured != expected || mismatches != 0) failed++;
      total_flops += expected;
      if (shortest == 0 || expected < shortest) shortest = expected;
      if (expected > most) most = expected;
    end

    if (failed != 0) begin
      $display("SCAN-SHIFT FAIL %0d of %0d chains wrong or broken", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN-SHIFT PASS %0d chains, %0d flops, lengths %0d to %0d, every bit intact",
               CHAINS, total_flops, shortest, most);
    end
    $finish;
  end

endmodule
