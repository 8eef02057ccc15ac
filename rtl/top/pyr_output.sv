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
  output logic [GROUPS*2-1:0] req_bank,
  output logic [GROUPS*BANK_ADDR_BITS-1:0] req_word,
  input  logic [GROUPS-1:0] req_grant,
  input  logic [GROUPS-1:0] ret_valid,
  input  logic [GROUPS*WORD_BITS-1:0] ret_data,
  output logic halo_valid,
  output logic [4:0] halo_index,
  output logic [WORD_BITS-1:0] halo_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [OUT_BITS-1:0] out_data,
  output logic result_read,
  output logic superblock_done
);

  // reads in flight, enough to cover the five cycles from issue to the output register
  localparam int READS = 6;
  localparam int TAG_BITS = $clog2(READS);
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
  logic [3:0] tile;
  logic [TILE_ADDR_BITS-1:0] address;
  logic [1:0] group;
  logic [1:0] slot;
  logic [1:0] bank;
  logic [BANK_ADDR_BITS-1:0] word;

  always_comb begin
    if (halo_mode) begin
      tile = issue_count[4:1];
      address = TILE_ADDR_BITS'(accumulator ? A3_BASE : G3_BASE) + TILE_ADDR_BITS'(issue_count[0]);
    end else begin
      tile = {issue_count[10:9], issue_count[3:2]};
      address = TILE_ADDR_BITS'(A0_BASE) + TILE_ADDR_BITS'({issue_count[8:4], issue_count[1:0]});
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

  assign bank = address[1:0] + slot;
  assign word = BANK_ADDR_BITS'(SLOT_WORDS) * BANK_ADDR_BITS'(slot) + BANK_ADDR_BITS'(address[TILE_ADDR_BITS-1:2]);

  // reorder buffer slots are handed out and freed in order
  logic [TAG_BITS-1:0] alloc_pointer;
  logic [TAG_BITS-1:0] head_pointer;
  logic [READ_COUNT_BITS-1:0] outstanding;
  logic target_free;
  logic issue;

  assign target_free = !req_valid[group] || req_grant[group];
  assign issue = running && !issued_all && outstanding < READ_COUNT_BITS'(READS) && target_free;

  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[g] <= 1'b0;
      end else if (issue && group == 2'(g)) begin
        req_valid[g] <= 1'b1;
      end else if (req_grant[g]) begin
        req_valid[g] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue && group == 2'(g)) begin
        req_bank[g*2 +: 2] <= bank;
        req_word[g*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      halo_mode <= 1'b0;
      accumulator <= 1'b0;
      issue_count <= 11'd0;
      consume_count <= 11'd0;
      alloc_pointer <= '0;
      head_pointer <= '0;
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
      if (issue) begin
        alloc_pointer <= alloc_pointer == TAG_BITS'(READS - 1) ? '0 : alloc_pointer + TAG_BITS'(1);
      end
      if (consume) begin
        head_pointer <= head_pointer == TAG_BITS'(READS - 1) ? '0 : head_pointer + TAG_BITS'(1);
      end
      outstanding <= outstanding + READ_COUNT_BITS'(issue) - READ_COUNT_BITS'(consume);
    end
  end

  // the result has been read once its last read has been granted
  logic result_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else if (take_job) begin
      result_pending <= !job_halo;
    end else if (result_read) begin
      result_pending <= 1'b0;
    end
  end

  assign result_read = result_pending && issued_all && req_valid == '0;

  // tags of the reads in flight, in order for each group
  logic [TAG_BITS-1:0] tag [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_tags
    pyr_queue #(
      .WIDTH(TAG_BITS),
      .DEPTH(READS)
    ) u_tags (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .flush(1'b0),
      .push(issue && group == 2'(g)),
      .push_data(alloc_pointer),
      .pop(ret_valid[g]),
      .count(),
      .head(tag[g])
    );
  end

  // reorder buffer
  logic [READS-1:0] rob_valid;
  logic [WORD_BITS-1:0] rob_data [READS];
  logic [WORD_BITS-1:0] head_word;
  logic head_ready;

  for (genvar i = 0; i < READS; i++) begin : g_rob
    logic write;
    logic [WORD_BITS-1:0] data;

    always_comb begin
      write = 1'b0;
      data = ret_data[0 +: WORD_BITS];
      for (int g = 0; g < GROUPS; g++) begin
        if (ret_valid[g] && tag[g] == TAG_BITS'(i)) begin
          write = 1'b1;
          data = ret_data[g*WORD_BITS +: WORD_BITS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rob_valid[i] <= 1'b0;
      end else if (write) begin
        rob_valid[i] <= 1'b1;
      end else if (consume && head_pointer == TAG_BITS'(i)) begin
        rob_valid[i] <= 1'b0;
      end
    end

    pyr_load_reg #(
      .WIDTH(WORD_BITS)
    ) u_entry (
      .clk(clk),
      .load(write),
      .scan_en(scan_en),
      .d(data),
      .q(rob_data[i])
    );
  end

  always_comb begin
    head_ready = 1'b0;
    head_word = rob_data[0];
    for (int i = 0; i < READS; i++) begin
      if (head_pointer == TAG_BITS'(i)) begin
        head_ready = rob_valid[i];
        head_word = rob_data[i];
      end
    end
  end

  // halo words go to the broadcast root, which takes them on enabled edges
  assign halo_valid = running && halo_mode && head_ready;
  assign halo_index = consume_count[4:0];
  assign halo_data = head_word;

  always_comb begin
    if (halo_mode) begin
      consume = halo_valid && advance;
    end else begin
      consume = running && head_ready && (!out_valid || out_ready);
    end
  end

  // output register, pixels clamped to 0..4095
  logic [OUT_BITS-1:0] pixels;
  logic out_last;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else if (consume && !halo_mode) begin
      out_valid <= 1'b1;
      out_last <= last_consume;
    end else if (out_ready) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end
  end

  pyr_load_reg #(
    .WIDTH(OUT_BITS)
  ) u_out (
    .clk(clk),
    .load(consume && !halo_mode),
    .scan_en(scan_en),
    .d(pixels),
    .q(out_data)
  );

  assign superblock_done = out_valid && out_ready && out_last;

endmodule
