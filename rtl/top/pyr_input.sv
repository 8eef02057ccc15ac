module pyr_input
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic in_valid,
  output logic in_ready,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic have_copy,
  input  logic [2:0] frames,
  output logic busy,
  output logic start_request,
  input  logic start_taken,
  output logic aborting,
  input  logic abort_done,
  input  logic superblock_done,
  output logic done_flag,
  output logic error_flag,
  output logic irq,
  output logic head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  output logic head_park,
  input  logic dispatch
);

  localparam int DEPTH = 3;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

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

  // input register
  logic take_in;
  logic beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic check;

  assign take_in = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (take_in) begin
      beat_valid <= 1'b1;
    end else if (check) begin
      beat_valid <= 1'b0;
    end
  end

  pyr_load_reg #(
    .WIDTH(BEAT_BITS)
  ) u_beat (
    .clk(clk),
    .load(take_in),
    .scan_en(scan_en),
    .d(in_data),
    .q(beat)
  );

  // header
  logic [3:0] tile;
  logic first;
  logic last;
  logic start;
  logic known_tile;
  logic starts_superblock;

  assign tile = beat[3:0];
  assign first = beat[4];
  assign last = beat[5];
  assign start = beat[6];
  assign known_tile = tile < 4'(TILES);
  assign starts_superblock = tile == 4'd0 && first && start;

  // per-tile frame state
  logic [TILES-1:0] open;
  logic [TILES-1:0] finished;
  logic [2:0] next_frame [TILES];
  logic tile_open;
  logic tile_finished;
  logic [2:0] tile_next;

  always_comb begin
    tile_open = 1'b0;
    tile_finished = 1'b0;
    tile_next = 3'd0;
    for (int t = 0; t < TILES; t++) begin
      if (tile == 4'(t)) begin
        tile_open = open[t];
        tile_finished = finished[t];
        tile_next = next_frame[t];
      end
    end
  end

  // lead counts the frames a tile has sent beyond the fewest that any tile has sent, and beats a
  // tile's beats of its open frame, up to three
  logic [1:0] lead [TILES];
  logic [1:0] beats [TILES];
  logic [TILES-1:0] lowest;
  logic tile_ahead;
  logic tile_far_ahead;
  logic [1:0] tile_beats;
  logic lone_lowest;
  logic lowest_done;
  logic extra_used;
  logic run_ahead;
  logic park;

  always_comb begin
    tile_ahead = 1'b0;
    tile_far_ahead = 1'b0;
    tile_beats = 2'd0;
    for (int t = 0; t < TILES; t++) begin
      lowest[t] = lead[t] == 2'd0;
      if (tile == 4'(t)) begin
        tile_ahead = lead[t] != 2'd0;
        tile_far_ahead = lead[t][1];
        tile_beats = beats[t];
      end
    end
  end

  // the tile is the last one at the fewest frames, so its last beat moves every lead down
  assign lone_lowest = lowest == TILES'(1) << tile;
  assign lowest_done = accept && last && lone_lowest;

  // until every tile has sent frame f, a tile may send two beats of frame f + 1 and none of a later
  // frame, and one tile a third beat of frame f + 1; that beat is marked to wait beside the queue,
  // so that it blocks no beat behind it
  assign park = !first && tile_ahead && tile_beats == 2'd2;
  assign run_ahead = first ? tile_far_ahead : tile_ahead && (tile_beats == 2'd3 || (park && extra_used));

  always_ff @(posedge clk) begin
    if (!rst_n || begin_superblock || lowest_done) begin
      extra_used <= 1'b0;
    end else if (accept && park) begin
      extra_used <= 1'b1;
    end
  end

  logic active;
  logic discarding;
  logic tail;
  logic [2:0] last_frame;
  logic [3:0] finished_count;
  logic frame_error;
  logic accept;
  logic begin_superblock;
  logic stream_error;
  logic completes_tile;

  // a first beat for a tile that already has all its frames is taken as an error too
  assign frame_error = !known_tile
                    || (!first && !tile_open)
                    || (first && tile_open)
                    || (first && (start != (tile_next == 3'd0)))
                    || (first && tile_finished)
                    || run_ahead;

  assign check = beat_valid && !aborting;

  always_comb begin
    accept = 1'b0;
    begin_superblock = 1'b0;
    stream_error = 1'b0;
    if (check) begin
      if (discarding) begin
        begin_superblock = starts_superblock;
      end else if (!active) begin
        begin_superblock = starts_superblock;
        stream_error = !starts_superblock;
      end else if (frame_error) begin
        stream_error = 1'b1;
      end else begin
        accept = 1'b1;
      end
    end
  end

  assign completes_tile = accept && last && tile_next == last_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      finished <= '0;
      for (int t = 0; t < TILES; t++) begin
        next_frame[t] <= 3'd0;
        lead[t] <= 2'd0;
        beats[t] <= 2'd0;
      end
    end else if (begin_superblock) begin
      open <= TILES'(!last);
      finished <= TILES'(last && frames == 3'd0);
      for (int t = 0; t < TILES; t++) begin
        next_frame[t] <= 3'd0;
        lead[t] <= 2'd0;
        beats[t] <= 2'd0;
      end
      next_frame[0] <= 3'(last);
      lead[0] <= 2'(last);
      beats[0] <= last ? 2'd0 : 2'd1;
    end else if (accept) begin
      for (int t = 0; t < TILES; t++) begin
        if (lowest_done && tile != 4'(t)) begin
          lead[t] <= lead[t] - 2'd1;
        end
        if (tile == 4'(t)) begin
          open[t] <= !last;
          if (last && !lowest_done) begin
            lead[t] <= lead[t] + 2'd1;
          end
          if (last) begin
            beats[t] <= 2'd0;
          end else if (first) begin
            beats[t] <= 2'd1;
          end else if (beats[t] != 2'd3) begin
            beats[t] <= beats[t] + 2'd1;
          end
          if (last) begin
            next_frame[t] <= next_frame[t] + 3'd1;
          end
          if (completes_tile) begin
            finished[t] <= 1'b1;
          end
        end
      end
    end
  end

  // super-block state
  logic [3:0] finished_count_next;
  logic active_next;
  logic tail_next;
  logic aborting_next;

  always_comb begin
    finished_count_next = finished_count;
    if (begin_superblock) begin
      finished_count_next = 4'(last && frames == 3'd0);
    end else if (completes_tile) begin
      finished_count_next = finished_count + 4'd1;
    end
  end

  always_comb begin
    active_next = active;
    tail_next = tail;
    if (begin_superblock) begin
      active_next = 1'b1;
    end else if (stream_error) begin
      active_next = 1'b0;
    end else if (completes_tile && finished_count_next == 4'(TILES)) begin
      active_next = 1'b0;
      tail_next = 1'b1;
    end
    if (superblock_done) begin
      tail_next = 1'b0;
    end
  end

  always_comb begin
    aborting_next = aborting;
    if (stream_error) begin
      aborting_next = 1'b1;
    end else if (abort_done && advance) begin
      aborting_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tail <= 1'b0;
      discarding <= 1'b1;
      aborting <= 1'b0;
      finished_count <= 4'd0;
      last_frame <= 3'd0;
      start_request <= 1'b0;
    end else begin
      active <= active_next;
      tail <= tail_next;
      aborting <= aborting_next;
      finished_count <= finished_count_next;
      if (begin_superblock) begin
        discarding <= 1'b0;
        last_frame <= frames;
      end else if (stream_error) begin
        discarding <= 1'b1;
      end
      if (begin_superblock) begin
        start_request <= 1'b1;
      end else if (stream_error || (start_taken && advance)) begin
        start_request <= 1'b0;
      end
    end
  end

  // a configuration copy waits while a super-block is open or about to open
  assign busy = active || (beat_valid && starts_superblock);

  // irq flags
  logic done_next;
  logic error_next;

  always_comb begin
    done_next = done_flag;
    error_next = error_flag;
    if (begin_superblock) begin
      done_next = 1'b0;
      error_next = 1'b0;
    end
    if (superblock_done) begin
      done_next = 1'b1;
    end
    if (stream_error) begin
      error_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_flag <= 1'b0;
      error_flag <= 1'b0;
      irq <= 1'b0;
    end else begin
      done_flag <= done_next;
      error_flag <= error_next;
      irq <= done_next || error_next;
    end
  end

  // queue
  logic push;
  logic pop;
  logic flush;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS:0] count_next;
  logic beat_kept;

  assign push = accept || begin_superblock;
  assign pop = dispatch && advance;
  assign flush = abort_done && advance;
  assign head_valid = count != '0;

  logic [BEAT_BITS:0] queue_head;

  pyr_queue #(
    .WIDTH(BEAT_BITS + 1),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .push(push),
    .push_data({accept && park, beat}),
    .pop(pop),
    .count(count),
    .head(queue_head)
  );

  assign head_data = queue_head[BEAT_BITS-1:0];
  assign head_park = queue_head[BEAT_BITS];

  assign count_next = flush ? '0 : (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(push) - (COUNT_BITS + 1)'(pop);

  // in_ready leaves room for the beat in the input register and one more; once eleven
  // tiles have their last frame, every beat is checked before the next is taken, so no
  // beat passes the last one of the super-block. in_valid arrives late, so both outcomes are
  // made ahead and take_in selects one.
  logic ready_base;
  logic ready_taken;
  logic ready_held;

  assign ready_base = have_copy && !aborting_next && !tail_next;
  assign ready_taken = ready_base
                    && count_next + (COUNT_BITS + 1)'(1) < (COUNT_BITS + 1)'(DEPTH)
                    && !(active_next && finished_count_next >= 4'(TILES - 1));
  assign ready_held = ready_base
                   && count_next + (COUNT_BITS + 1)'(beat_kept) < (COUNT_BITS + 1)'(DEPTH)
                   && !(active_next && finished_count_next >= 4'(TILES - 1) && beat_kept);
  assign beat_kept = beat_valid && !check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= take_in ? ready_taken : ready_held;
    end
  end

endmodule
