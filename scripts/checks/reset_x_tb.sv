`timescale 1ns/1ps

module reset_x_tb;

  localparam int BEAT_BITS = 256;
  localparam int OUT_BITS = 128;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 17;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic out_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire in_ready;
  wire out_valid;
  wire [OUT_BITS-1:0] out_data;
  wire irq;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [RING_BITS-1:0] ring_out_data;
  wire [CHAINS-1:0] scan_out;

  chancel_pyr dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .irq(irq),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.0;
  real ring_period_ns = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;
  always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

  // checks
  // A domain's outputs are checked from its reset's first assertion on.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  string phase = "start";
  int unsigned core_edges = 0;
  int unsigned ring_edges = 0;
  int unsigned faults = 0;
  int unsigned ring_words = 0;
  int unsigned irq_high = 0;

  task automatic fault(string what);
    faults++;
    if (faults <= 20)
      $display("reset-x: %s at %0.3f ns in phase %s", what, $realtime, phase);
  endtask

  task automatic check_core();
    if (!core_armed) return;
    core_edges++;
    if ($isunknown(in_ready)) fault("in_ready unknown");
    if ($isunknown(out_valid)) fault("out_valid unknown");
    if ($isunknown(irq)) fault("irq unknown");
    if (out_valid === 1'b1 && $isunknown(out_data)) fault("out_data unknown while out_valid");
    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0 || irq !== 1'b0))
      fault("core output high during core reset");
    if (irq === 1'b1) irq_high++;
  endtask

  task automatic check_ring();
    if (!ring_armed) return;
    ring_edges++;
    if ($isunknown(ring_in_ready)) fault("ring_in_ready unknown");
    if ($isunknown(ring_out_valid)) fault("ring_out_valid unknown");
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fault("ring_out_data unknown while ring_out_valid");
    if (!ring_rst_n && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
      fault("ring output high during ring reset");
    if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) ring_words++;
  endtask

  always @(posedge clk) check_core();
  always @(negedge clk) check_core();
  always @(posedge ring_clk) check_ring();
  always @(negedge ring_clk) check_ring();

  // stimulus
  // Tile 0 first, last and start in every beat: the first beat opens a
  // super-block and the next one is a stream error, so irq is driven high.
  localparam logic [BEAT_BITS-1:0] BEAT = BEAT_BITS'(7'b111_0000);

  task automatic ring_word(logic [RING_BITS-1:0] word);
    int waited = 0;
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (ring_in_ready !== 1'b1 && waited < 1000);
    if (ring_in_ready !== 1'b1) fault("ring_in_ready stayed low for 1000 cycles");
    ring_in_valid <= 1'b0;
  endtask

  // read of ID, then a write of FRAMES and a commit
  task automatic ring_traffic();
    ring_word({2'd1, 6'h11, 8'h00});
    ring_word(16'h0000);
    ring_word({2'd0, 6'h11, 8'h01});
    ring_word(16'h0001);
    ring_word({2'd0, 6'h11, 8'h02});
    ring_word(16'h0001);
  endtask

  // Readies stay low for a few cycles after a release, so that an output
  // register without reset cannot be cleared by the handshake alone.
  task automatic run(int cycles);
    in_valid <= 1'b1;
    in_data <= BEAT;
    fork
      repeat (cycles) @(posedge clk);
      begin
        repeat (6) @(posedge clk);
        out_ready <= 1'b1;
      end
      begin
        repeat (6) @(posedge ring_clk);
        ring_out_ready <= 1'b1;
        ring_traffic();
      end
    join
  endtask

  // resets are asserted and released away from the clock edges
  task automatic core_reset(int cycles);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_armed = 1'b1;
    out_ready = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    ring_armed = 1'b1;
    ring_out_ready = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
  endtask

  int cycles = 600;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));

    repeat (3) @(posedge clk);

    phase = "both resets";
    fork
      core_reset(8);
      ring_reset(3);
    join
    phase = "after both resets";
    run(cycles);

    phase = "core reset alone";
    core_reset(8);
    phase = "after core reset";
    run(cycles);

    phase = "ring reset alone";
    ring_reset(3);
    phase = "after ring reset";
    run(cycles);

    in_valid <= 1'b0;
    repeat (20) @(posedge clk);

    $display("reset-x: %0d core edges, %0d ring edges, %0d ring words out, irq high at %0d edges",
             core_edges, ring_edges, ring_words, irq_high);
    if (faults != 0) begin
      $display("RESET-X FAIL %0d unknown or wrong control outputs", faults);
      $error("reset-x failed");
    end else if (ring_words == 0 || irq_high == 0) begin
      $display("RESET-X FAIL the stimulus did not reach the outputs (ring words %0d, irq %0d)",
               ring_words, irq_high);
      $error("reset-x failed");
    end else begin
      $display("RESET-X PASS 0 unknown control outputs over %0d edges", core_edges + ring_edges);
    end
    $finish;
  end

endmodule
