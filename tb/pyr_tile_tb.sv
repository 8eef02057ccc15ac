`timescale 1ns/1ps

module pyr_tile_tb;

  localparam int WORD_BITS = 128;
  localparam int TILE_WORDS = 340;
  localparam int MAX_READS = 4;
  localparam int HALO_WORDS = 24;
  localparam int TIMEOUT_CYCLES = 4000;

  localparam logic [3:0] OP_REDUCE = 4'd2;
  localparam logic [3:0] OP_BLEND = 4'd3;
  localparam logic [3:0] OP_RECON = 4'd4;
  localparam logic [3:0] OP_ABORT = 4'd5;

  string test_name;
  int seed;
  real period_ns;
  real drive_delay;
  real sample_skew;
  longint cycle;

  logic clk = 1'b0;
  // the bench acts drive_delay after each rising edge of clk: inputs and the bank model's answers
  // change then, clear of the edge
  logic bench_clk = 1'b0;
  logic rst_n;
  logic bc_cmd_valid;
  logic [7:0] bc_cmd;
  logic [127:0] bc_weights;
  logic [3:0] bc_shift;
  logic bc_halo_valid;
  logic [4:0] bc_halo_index;
  logic [WORD_BITS-1:0] bc_halo_data;
  logic beat_credit;
  logic done;
  logic req_valid;
  logic req_write;
  logic [8:0] req_addr;
  logic [WORD_BITS-1:0] req_wdata;
  logic rsp_valid;
  logic [WORD_BITS-1:0] rsp_data;
  logic [3:0] scan_out;

  // the outputs that the bench reads, sampled sample_skew before each rising edge of clk
  logic done_s;
  logic req_valid_s;
  logic req_write_s;
  logic [8:0] req_addr_s;
  logic [WORD_BITS-1:0] req_wdata_s;

  pyr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .tile_id(4'd5),
    .stall(1'b0),
    .bc_cmd_valid(bc_cmd_valid),
    .bc_cmd(bc_cmd),
    .bc_gain(12'd0),
    .bc_weights(bc_weights),
    .bc_shift(bc_shift),
    .bc_halo_valid(bc_halo_valid),
    .bc_halo_index(bc_halo_index),
    .bc_halo_data(bc_halo_data),
    .bc_beat_valid(1'b0),
    .bc_beat_data('0),
    .beat_credit(beat_credit),
    .done(done),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data)
  );

  task automatic fail(input string check, input string message);
    $display("BENCH FAIL %s: %s: %s (clk cycle %0d, %0.3f ns)", test_name, check, message, cycle, $realtime);
    $finish;
  endtask

  function automatic logic [WORD_BITS-1:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // bank model
  logic [WORD_BITS-1:0] memory [TILE_WORDS];
  logic [WORD_BITS-1:0] image [TILE_WORDS];
  logic [WORD_BITS-1:0] halo_image [HALO_WORDS];
  logic [WORD_BITS-1:0] read_queue [$];
  int reads_seen;
  bit hold;
  int release_count;
  int gap_percent;

  // write log of each pass
  typedef struct packed {
    logic [8:0] addr;
    logic [WORD_BITS-1:0] data;
  } write_t;

  write_t writes [$];
  write_t reference [$][$];

  // one word is offered a cycle in request order; hold keeps back all but release_count words
  always @(posedge bench_clk) begin
    automatic bit offer;

    cycle <= cycle + 1;
    if (rst_n && rsp_valid) begin
      void'(read_queue.pop_front());
    end

    if (rst_n && req_valid_s) begin
      if (req_addr_s >= 9'(TILE_WORDS)) begin
        fail("address", $sformatf("%s of word %0d, beyond the tile's %0d words", req_write_s ? string'("write") : string'("read"),
                                  req_addr_s, TILE_WORDS));
      end
      if (req_write_s) begin
        memory[req_addr_s] <= req_wdata_s;
        writes.push_back('{addr: req_addr_s, data: req_wdata_s});
      end else begin
        read_queue.push_back(memory[req_addr_s]);
        reads_seen <= reads_seen + 1;
        if (read_queue.size() > MAX_READS) begin
          fail("reads", $sformatf("more than %0d reads outstanding", MAX_READS));
        end
      end
    end

    offer = rst_n && read_queue.size() > 0 && (!hold || release_count > 0) && $urandom_range(99, 0) >= gap_percent;
    rsp_valid <= offer;
    rsp_data <= offer ? read_queue[0] : random_word();
    if (offer && hold) begin
      release_count <= release_count - 1;
    end
  end

  task automatic step(input int count = 1);
    repeat (count) @(posedge bench_clk);
  endtask

  task automatic reset_tile();
    rst_n <= 1'b0;
    bc_cmd_valid <= 1'b0;
    bc_halo_valid <= 1'b0;
    hold <= 1'b0;
    release_count <= 0;
    step(4);
    read_queue.delete();
    rst_n <= 1'b1;
    step(4);
    for (int a = 0; a < TILE_WORDS; a++) begin
      memory[a] <= image[a];
    end
  endtask

  task automatic send_halo();
    for (int index = 0; index < HALO_WORDS; index++) begin
      bc_halo_valid <= 1'b1;
      bc_halo_index <= 5'(index);
      bc_halo_data <= halo_image[index];
      step();
    end
    bc_halo_valid <= 1'b0;
    step();
  endtask

  task automatic send_command(input logic [3:0] op, input logic [1:0] level, input bit first);
    bc_cmd_valid <= 1'b1;
    bc_cmd <= {1'b0, first, level, op};
    step();
    bc_cmd_valid <= 1'b0;
    bc_cmd <= $urandom();
  endtask

  task automatic wait_done(input string what);
    automatic int waited = 0;
    step(2);
    while (!done_s) begin
      step();
      waited++;
      if (waited > TIMEOUT_CYCLES) fail("timeout", $sformatf("no done after %s", what));
    end
  endtask

  task automatic wait_reads(input int count, input string what);
    automatic int waited = 0;
    while (reads_seen < count) begin
      step();
      waited++;
      if (waited > TIMEOUT_CYCLES) fail("timeout", $sformatf("%s issued no read", what));
    end
  endtask

  // A pass is aborted while it waits for all four of its reads, and one read is answered at the
  // abort, so three are left to drop. The tile refills its reads at once, so an odd count is
  // reached only this way.
  task automatic aborted_pass();
    automatic int gaps = gap_percent;

    hold <= 1'b1;
    release_count <= 0;
    step();
    send_command(OP_REDUCE, 2'd0, 1'b0);
    wait_reads(reads_seen + MAX_READS, "the pass to be aborted");
    step(2);
    gap_percent = 0;
    release_count <= 1;
    send_command(OP_ABORT, 2'd0, 1'b0);
    gap_percent = gaps;
    wait_done("ABORT");
  endtask

  typedef struct {
    logic [3:0] op;
    logic [1:0] level;
    bit first;
    bit aborted;
  } command_t;

  command_t passes [$];

  // each pass runs once with prompt read data for the reference, and once with data that
  // arrives late: held from the end of the pass before until the pass has issued a read
  task automatic run_passes(input bit late);
    reset_tile();
    send_halo();
    for (int p = 0; p < passes.size(); p++) begin
      automatic string name = $sformatf("op %0d level %0d", passes[p].op, passes[p].level);
      automatic int reads_before;

      if (late && passes[p].aborted) begin
        aborted_pass();
      end
      hold <= late;
      release_count <= 0;
      writes.delete();
      reads_before = reads_seen;
      step();
      send_command(passes[p].op, passes[p].level, passes[p].first);
      if (late) begin
        wait_reads(reads_before + 1, name);
        step($urandom_range(6, 0));
        hold <= 1'b0;
      end
      wait_done(name);

      if (!late) begin
        while (read_queue.size() != 0) step();
        reference.push_back(writes);
        $display("- %s: %0d writes, %0d reads, cycle %0d", name, writes.size(), reads_seen - reads_before, cycle);
      end else if (writes.size() != reference[p].size()) begin
        fail("writes", $sformatf("%s wrote %0d words with late read data, %0d without", name,
                                 writes.size(), reference[p].size()));
      end else begin
        foreach (writes[w]) begin
          if (writes[w] !== reference[p][w]) begin
            fail("writes", $sformatf("%s write %0d is %h to word %0d with late read data, %h to word %0d without",
                                     name, w, writes[w].data, writes[w].addr, reference[p][w].data,
                                     reference[p][w].addr));
            break;
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "late_reads";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    // drive 10% of a period after the edge, sample 10 ps before the next one, as the top's bench does
    drive_delay = $floor(period_ns * 100.0 + 0.5) / 1000.0;
    sample_skew = 0.010;
    void'($urandom(seed));
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    #(drive_delay) bench_clk = 1'b1;
    #(period_ns / 2.0) bench_clk = 1'b0;
  end

  always @(posedge clk) begin
    #(period_ns - sample_skew);
    done_s = done;
    req_valid_s = req_valid;
    req_write_s = req_write;
    req_addr_s = req_addr;
    req_wdata_s = req_wdata;
  end

  initial begin
    cycle = 0;
    reads_seen = 0;
    rst_n = 1'b0;
    rsp_valid = 1'b0;
    bc_cmd_valid = 1'b0;
    bc_cmd = '0;
    bc_halo_valid = 1'b0;
    bc_halo_index = '0;
    bc_halo_data = '0;
    bc_shift = 4'd6;
    bc_weights = random_word();
    for (int a = 0; a < TILE_WORDS; a++) image[a] = random_word();
    for (int index = 0; index < HALO_WORDS; index++) halo_image[index] = random_word();

    // the order of a frame's passes and then the collapse
    passes.push_back('{OP_REDUCE, 2'd0, 1'b0, 1});
    passes.push_back('{OP_BLEND, 2'd0, 1'b0, 1});
    passes.push_back('{OP_REDUCE, 2'd1, 1'b0, 0});
    passes.push_back('{OP_BLEND, 2'd1, 1'b0, 1});
    passes.push_back('{OP_REDUCE, 2'd2, 1'b0, 0});
    passes.push_back('{OP_BLEND, 2'd2, 1'b0, 1});
    passes.push_back('{OP_BLEND, 2'd3, 1'b0, 0});
    passes.push_back('{OP_RECON, 2'd2, 1'b0, 1});
    passes.push_back('{OP_RECON, 2'd1, 1'b0, 0});
    passes.push_back('{OP_RECON, 2'd0, 1'b0, 0});

    gap_percent = 30;
    run_passes(1'b0);
    gap_percent = 10;
    run_passes(1'b1);
    $display("FIGURE tile_cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    fail("watchdog", "run too long");
  end

endmodule
