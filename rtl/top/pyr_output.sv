module pyr_output
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic job_valid,
  input  logic job_halo,
  input  logic job_accumulator,
  output logic job_ready,
  output logic [GROUPS-1:0] req_valid,
  output logic [1:0] req_bank,
  output logic [BANK_ADDR_BITS-1:0] req_word,
  input  logic [GROUPS-1:0] req_grant,
  input  logic [GROUPS-1:0] ret_valid,
  input  logic [GROUPS*WORD_BITS-1:0] ret_data,
  output logic halo_valid,
  output logic [4:0] halo_index,
  output logic [WORD_BITS-1:0] halo_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [OUT_BITS-1:0] out_data,
  output logic superblock_done
);

  // reads in flight, enough to cover the five cycles from issue to the output register
  localparam int READS = 5;
  localparam int READ_COUNT_BITS = $clog2(READS + 1);
  localparam logic [10:0] HALO_LAST = 11'(HALO_WORDS - 1);
  localparam logic [10:0] RESULT_LAST = 11'(SUPERBLOCK_BEATS - 1);

  logic stall_copy;
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_copy <= 1'b0;
    end else begin
      stall_copy <= stall;
    end
  end

  assign advance = !stall_copy;

  // job
  logic running;
  logic halo_mode;
  logic accumulator;
  logic take_job;
  logic [10:0] issue_count;
  logic [10:0] consume_count;
  logic issued_all;
  logic consume;
  logic last_consume;

  assign job_ready = !running;
  assign take_job = job_valid && job_ready && advance;
  assign issued_all = issue_count == (halo_mode ? HALO_LAST : RESULT_LAST) + 11'd1;
  assign last_consume = consume && consume_count == (halo_mode ? HALO_LAST : RESULT_LAST);

  // address of the next read: the result in raster order, or the level-3 words by 2u + w
  // The bank word is a constant for the region and slot plus the count's word bits, so the
  // region base and the slot offset are folded into one table ahead of a single adder.
  logic [3:0] tile;
  logic [TILE_ADDR_BITS-1:0] base;
  logic [4:0] offset_word;
  logic [1:0] offset_lane;
  logic [2:0] low_sum;
  logic [1:0] group;
  logic [1:0] slot;
  logic [BANK_ADDR_BITS-1:0] word_base;

  always_comb begin
    if (halo_mode) begin
      tile = issue_count[4:1];
      base = TILE_ADDR_BITS'(accumulator ? A3_BASE : G3_BASE);
      offset_word = 5'd0;
      offset_lane = {1'b0, issue_count[0]};
    end else begin
      tile = {issue_count[10:9], issue_count[3:2]};
      base = TILE_ADDR_BITS'(A0_BASE);
      offset_word = issue_count[8:4];
      offset_lane = issue_count[1:0];
    end
  end

  always_comb begin
    group = 2'd0;
    slot = 2'd0;
    for (int t = 0; t < TILES; t++) begin
      if (tile == 4'(t)) begin
        group = 2'(t / SLOTS);
        slot = 2'(t % SLOTS);
      end
    end
  end

  always_comb begin
    word_base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 2'(s)) begin
        if (!halo_mode) begin
          word_base = BANK_ADDR_BITS'(SLOT_WORDS * s + A0_BASE / 4);
        end else if (accumulator) begin
          word_base = BANK_ADDR_BITS'(SLOT_WORDS * s + A3_BASE / 4);
        end else begin
          word_base = BANK_ADDR_BITS'(SLOT_WORDS * s + G3_BASE / 4);
        end
      end
    end
  end

  assign low_sum = 3'(base[1:0]) + 3'(offset_lane);

  // one read is offered at a time, so grants and read data stay in issue order
  logic pending;
  logic [1:0] pending_group;
  logic granted;
  logic [READ_COUNT_BITS-1:0] outstanding;
  logic issue;

  assign granted = pending && req_grant[pending_group];
  assign issue = running && !issued_all && outstanding < READ_COUNT_BITS'(READS) && (!pending || granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_group <= 2'd0;
    end else if (issue) begin
      pending <= 1'b1;
      pending_group <= group;
    end else if (granted) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_bank <= low_sum[1:0] + slot;
      req_word <= word_base + BANK_ADDR_BITS'(offset_word) + BANK_ADDR_BITS'(low_sum[2]);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    assign req_valid[g] = pending && pending_group == 2'(g);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      halo_mode <= 1'b0;
      accumulator <= 1'b0;
      issue_count <= 11'd0;
      consume_count <= 11'd0;
      outstanding <= '0;
    end else begin
      if (take_job) begin
        running <= 1'b1;
        halo_mode <= job_halo;
        accumulator <= job_accumulator;
        issue_count <= 11'd0;
        consume_count <= 11'd0;
      end else begin
        if (issue) begin
          issue_count <= issue_count + 11'd1;
        end
        if (consume) begin
          consume_count <= consume_count + 11'd1;
        end
        if (last_consume) begin
          running <= 1'b0;
        end
      end
      outstanding <= outstanding + READ_COUNT_BITS'(issue) - READ_COUNT_BITS'(consume);
    end
  end

  // read data, at most one group a cycle
  logic [WORD_BITS-1:0] returned;
  logic [READ_COUNT_BITS-1:0] buffered;
  logic [WORD_BITS-1:0] head_word;
  logic skid_valid;

  always_comb begin
    returned = '0;
    for (int g = 0; g < GROUPS; g++) begin
      returned = returned | ({WORD_BITS{ret_valid[g]}} & ret_data[g*WORD_BITS +: WORD_BITS]);
    end
  end

  pyr_queue #(
    .WIDTH(WORD_BITS),
    .DEPTH(READS)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(1'b0),
    .push(ret_valid != '0),
    .push_data(returned),
    .pop(consume),
    .count(buffered),
    .head(head_word)
  );

  // halo words go to the broadcast root, which takes them on enabled edges
  assign halo_valid = running && halo_mode && buffered != '0;
  assign halo_index = consume_count[4:0];
  assign halo_data = head_word;

  always_comb begin
    if (halo_mode) begin
      consume = halo_valid && advance;
    end else begin
      consume = running && buffered != '0 && !skid_valid;
    end
  end

  // pixels clamped to 0..4095
  logic [OUT_BITS-1:0] pixels;

  always_comb begin
    for (int j = 0; j < WORD_PIXELS; j++) begin
      if (head_word[16*j+15]) begin
        pixels[16*j +: 16] = 16'd0;
      end else if (head_word[16*j+12 +: 3] != 3'd0) begin
        pixels[16*j +: 16] = 16'd4095;
      end else begin
        pixels[16*j +: 16] = {4'd0, head_word[16*j +: 12]};
      end
    end
  end

  // output register with a skid register behind it
  // A beat leaves the buffer only while the skid register is empty, so out_ready reaches
  // nothing but the load enables and valid bits of these two registers.
  logic fill;
  logic move;
  logic out_last;
  logic skid_last;
  logic [OUT_BITS-1:0] skid_data;

  assign fill = consume && !halo_mode;
  assign move = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || fill) && !move;
      if (fill) begin
        skid_last <= last_consume;
      end
      if (move) begin
        out_valid <= skid_valid || fill;
        out_last <= skid_valid ? skid_last : fill && last_consume;
      end
    end
  end

  pyr_load_reg #(
    .WIDTH(OUT_BITS)
  ) u_skid (
    .clk(clk),
    .load(fill && !move),
    .scan_en(scan_en),
    .d(pixels),
    .q(skid_data)
  );

  pyr_load_reg #(
    .WIDTH(OUT_BITS)
  ) u_out (
    .clk(clk),
    .load(move && (skid_valid || fill)),
    .scan_en(scan_en),
    .d(skid_valid ? skid_data : pixels),
    .q(out_data)
  );

  assign superblock_done = out_valid && out_ready && out_last;

endmodule
