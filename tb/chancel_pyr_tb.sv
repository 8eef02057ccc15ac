`timescale 1ns/1ps

module chancel_pyr_tb;

  // case limits
  localparam int MAX_BEATS = 16384;
  localparam int MAX_SUPERBLOCKS = 16;
  localparam int MAX_WRITES = 4096;
  localparam int SUPERBLOCK_BEATS = 1536;
  localparam int MAX_OUT_BEATS = MAX_SUPERBLOCKS * SUPERBLOCK_BEATS;

  // interface constants
  localparam int TILES = 12;
  localparam int MAX_FRAMES = 8;
  localparam logic [5:0] NODE = 6'h11;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h01;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_GAIN = 8'h08;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h10;
  localparam logic [7:0] ADDRESS_WEIGHT = 8'h40;
  localparam logic [15:0] ENGINE_ID = 16'h5059;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_OTHER = 2'd3;

  // latency allowed where the interface gives none
  localparam int DONE_SLACK = 0;
  localparam int INPUT_SLACK = 4;
  localparam int READY_SLACK = 2;
  localparam int RESULT_READ_MARGIN = 64;
  localparam int STATUS_SYNC_RING_CYCLES = 4;
  localparam int STALL_LIMIT = 30000;
  localparam int RING_STALL_LIMIT = 8000;
  localparam int SUPERBLOCK_CYCLE_LIMIT = 60000;
  localparam int INTERLEAVE_SPREAD = 12;

  // ring word checks
  localparam int WORD_EXACT = 0;
  localparam int WORD_READ = 1;
  localparam int WORD_COMMIT = 2;
  localparam int WORD_STATUS = 3;

  // copy state as far as the bench knows it
  localparam int COPY_UNKNOWN = 0;
  localparam int COPY_IDLE = 1;
  localparam int COPY_PENDING = 2;

  // outcome of a super-block
  localparam int RUNNING = 0;
  localparam int COMPLETE = 1;
  localparam int ABANDONED = 2;
  localparam int RESET = 3;

  typedef struct {
    logic [15:0] value;
    logic [15:0] mask;
    int kind;
    int tag;
    realtime issued;
    bit expect_idle;
  } ring_word_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int tag;
    int held_until;
    bit expect_idle;
  } ring_packet_t;

  // ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic irq;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [15:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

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

  // run settings
  string test_name;
  string case_path;
  real period_ns;
  real ring_period_ns;
  int lanes;
  int seed;
  bit mode_figures;
  bit mode_tail;
  bit mode_backpressure;
  bit mode_core_reset;
  bit mode_ring_reset;
  bit mode_ring_write;
  bit mode_malformed;
  bit mode_interleave;
  int input_gap_percent;
  int out_stall_percent;
  int ring_gap_percent;
  int ring_stall_percent;

  // clock timing in ns
  real clk_high;
  real clk_low;
  real core_drive_delay;
  real core_sample_delay;
  real ring_high;
  real ring_low;
  real ring_drive_delay;
  real ring_sample_delay;
  real sample_skew;

  // case contents
  logic [255:0] in_beats [MAX_BEATS];
  logic [127:0] out_beats [MAX_OUT_BEATS];
  logic [31:0] config_words [MAX_WRITES];
  int beat_total;
  int out_total;
  int config_total;
  int case_superblocks;
  int case_frames [MAX_SUPERBLOCKS];
  bit case_complete [MAX_SUPERBLOCKS];
  int case_beats [MAX_SUPERBLOCKS];
  int case_first_beat [MAX_SUPERBLOCKS];
  int case_complete_total;

  // handshake between the sequencer and the stream
  bit config_ready [MAX_SUPERBLOCKS];
  int copy_frames [MAX_SUPERBLOCKS];
  bit resets_released;

  // core side state
  longint cycle;
  longint last_progress_cycle;
  bit core_checking;
  longint core_release_cycle;
  int in_index;
  bit in_taken;
  bit out_taken;
  bit out_hold;
  logic [127:0] out_hold_data;
  int out_available;
  int out_count;
  int out_stall_left;
  int out_stall_phase;
  bit core_reset_armed;
  bit core_pulse_armed;
  bit core_pulse_done;
  bit core_release_now;
  int core_reset_hold;
  bit core_reset_done;

  // bench's own view of the input unit
  bit discarding;
  bit tile_open [TILES];
  int tile_next_frame [TILES];
  int superblock_index;
  int superblock_frames;
  int outcome [MAX_SUPERBLOCKS];
  longint superblock_last_beat_cycle [MAX_SUPERBLOCKS];
  longint superblock_end_cycle [MAX_SUPERBLOCKS];
  longint frame_first_cycle [MAX_FRAMES];
  bit frame_seen [MAX_FRAMES];
  int complete_order [MAX_SUPERBLOCKS];
  int complete_count;
  longint frame_cycles_max;
  longint tail_cycles_max;
  int errors_seen;

  // pause before a later frame
  int frame_pause_beat;
  int frame_pause_left;

  // irq flags as the bench expects them
  bit flag_done;
  bit flag_error;
  bit done_ambiguous;
  longint done_free_until;
  longint error_free_until;
  realtime flags_changed_at;
  longint ready_block_from;
  int ready_block_until_out;

  // the latest super-block must see irq low once it has started and every earlier result has left
  int done_watch;
  bit done_watch_armed;
  bit done_watch_low;
  longint done_watch_from;

  // ring side state
  longint ring_cycle;
  longint ring_last_progress;
  bit ring_checking;
  logic [15:0] shadow [256];
  ring_packet_t tx_queue [$];
  ring_word_t ring_expected [$];
  bit tx_active;
  bit tx_data_phase;
  ring_packet_t tx_packet;
  bit ring_in_taken;
  bit ring_out_taken;
  bit ring_out_hold;
  logic [15:0] ring_out_hold_data;
  int packets_pushed;
  int packets_done;
  int reads_issued;
  int reads_answered;
  logic [15:0] read_values [int];
  int copy_state;
  realtime copy_changed_at;
  bit holds_known;
  realtime holds_changed_at;
  bit ring_reset_armed;
  bit ring_reset_active;
  bit ring_release_now;
  int ring_reset_hold;
  bit ring_reset_done;
  bit held_tested;
  logic [15:0] future [256];
  int probe_next;

  // reporting

  event never;

  // stop the calling process too, so nothing prints after the verdict
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (clk cycle %0d, ring cycle %0d, %0.3f ns)",
             test_name, message, cycle, ring_cycle, $realtime);
    $finish;
    @(never);
  endtask

  function automatic logic [255:0] junk256();
    return {$urandom(), $urandom(), $urandom(), $urandom(),
            $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  // register map

  function automatic logic [15:0] field_mask(input logic [7:0] address);
    if (address == ADDRESS_FRAMES) return 16'h0007;
    if (address >= ADDRESS_GAIN && address < ADDRESS_GAIN + 8) return 16'h0fff;
    if (address >= ADDRESS_SHIFT && address < ADDRESS_SHIFT + 4) return 16'h000f;
    if (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 64) return 16'h00ff;
    return 16'h0000;
  endfunction

  function automatic logic [15:0] reset_value(input logic [7:0] address);
    if (address == ADDRESS_ID) return ENGINE_ID;
    if (address == ADDRESS_FRAMES) return 16'h0003;
    if (address >= ADDRESS_GAIN && address < ADDRESS_GAIN + 8) return 16'h0100;
    if (address >= ADDRESS_SHIFT && address < ADDRESS_SHIFT + 4) return 16'h0004;
    if (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 64) return 16'h0080;
    return 16'h0000;
  endfunction

  function automatic void reset_shadow();
    for (int address = 0; address < 256; address++) shadow[address] = reset_value(8'(address));
  endfunction

  function automatic logic [15:0] header(input logic [1:0] op, input logic [5:0] node,
                                         input logic [7:0] address);
    return {op, node, address};
  endfunction

  // case files

  task automatic load_case();
    int fd;
    int fields;
    int index;
    int frames;
    int beats;
    string line;
    string word;

    for (int i = 0; i < MAX_BEATS; i++) in_beats[i] = '0;
    for (int i = 0; i < MAX_OUT_BEATS; i++) out_beats[i] = '1;
    for (int i = 0; i < MAX_WRITES; i++) config_words[i] = '1;
    $readmemh({case_path, ".in.hex"}, in_beats);
    $readmemh({case_path, ".out.hex"}, out_beats);
    $readmemh({case_path, ".cfg.hex"}, config_words);

    // one line a super-block: index, frames, outcome, beats
    case_superblocks = 0;
    beat_total = 0;
    case_complete_total = 0;
    fd = $fopen({case_path, ".txt"}, "r");
    if (fd == 0) fail({"cannot open ", case_path, ".txt"});
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      for (int i = 0; i < line.len(); i++)
        if (line.getc(i) == "," || line.getc(i) == "\t") line.putc(i, " ");
      fields = $sscanf(line, "%d %d %s %d", index, frames, word, beats);
      if (fields != 4) continue;
      if (index != case_superblocks) fail("super-block lines of the case are out of order");
      if (case_superblocks == MAX_SUPERBLOCKS) fail("case has too many super-blocks");
      case_frames[index] = frames;
      case_complete[index] = (word.len() > 0 && word.getc(0) == "c");
      case_beats[index] = beats;
      case_first_beat[index] = beat_total;
      beat_total += beats;
      case_complete_total += case_complete[index];
      case_superblocks++;
    end
    $fclose(fd);
    if (case_superblocks == 0) fail("case lists no super-block");
    if (beat_total > MAX_BEATS) fail("case has too many beats");

    out_total = case_complete_total * SUPERBLOCK_BEATS;
    if (out_total > 0 && out_beats[out_total - 1] === '1) fail("expected output is shorter than the case says");
    if (out_total < MAX_OUT_BEATS && out_beats[out_total] !== '1) fail("expected output is longer than the case says");
    config_total = 0;
    while (config_total < MAX_WRITES && config_words[config_total] !== '1) config_total++;
    for (int i = 0; i < config_total; i++)
      if (config_words[i][31:24] >= case_superblocks) fail("register write names a super-block the case lacks");
    $display("case %s: %0d super-blocks, %0d beats in, %0d beats out, %0d register writes",
             test_name, case_superblocks, beat_total, out_total, config_total);
  endtask

  // the interface lets tiles interleave in any order, so each frame of a complete super-block is
  // merged again with a random lag for every tile; each tile keeps its own order
  task automatic interleave_case();
    int lists [TILES][256];
    int count [TILES];
    int merged [$];
    int tile_frames [TILES];
    int lag [TILES];
    int taken [TILES];
    logic [255:0] original [$];
    int best;
    int choice;
    int candidates;
    int tile;
    int first_beat;

    for (int k = 0; k < case_superblocks; k++) begin
      if (!case_complete[k]) continue;
      first_beat = case_first_beat[k];
      merged.delete();
      merged.push_back(first_beat);
      for (int frame = 0; frame < case_frames[k]; frame++) begin
        for (int t = 0; t < TILES; t++) begin
          count[t] = 0;
          tile_frames[t] = 0;
          lag[t] = $urandom_range(INTERLEAVE_SPREAD, 0);
          taken[t] = 0;
        end

        // this frame's beats of every tile, in stream order
        for (int i = first_beat; i < first_beat + case_beats[k]; i++) begin
          tile = int'(in_beats[i][3:0]);
          if (tile >= TILES) fail("interleave needs a case without bad tile indices");
          if (in_beats[i][4]) tile_frames[tile]++;
          if (tile_frames[tile] - 1 == frame && i != first_beat) begin
            if (count[tile] == 256) fail("interleave found too many beats in one frame of a tile");
            lists[tile][count[tile]] = i;
            count[tile]++;
          end
        end

        // merge by position plus lag, ties broken at random
        forever begin
          best = -1;
          for (int t = 0; t < TILES; t++)
            if (taken[t] < count[t] && (best < 0 || taken[t] + lag[t] < best)) best = taken[t] + lag[t];
          if (best < 0) break;
          candidates = 0;
          for (int t = 0; t < TILES; t++)
            if (taken[t] < count[t] && taken[t] + lag[t] == best) candidates++;
          choice = $urandom_range(candidates - 1, 0);
          for (int t = 0; t < TILES; t++)
            if (taken[t] < count[t] && taken[t] + lag[t] == best) begin
              if (choice == 0) begin
                merged.push_back(lists[t][taken[t]]);
                taken[t]++;
              end
              choice--;
            end
        end
      end
      if (merged.size() != case_beats[k])
        fail($sformatf("interleave of super-block %0d lost beats (%0d of %0d)", k, merged.size(),
                       case_beats[k]));
      original.delete();
      for (int i = 0; i < case_beats[k]; i++) original.push_back(in_beats[first_beat + i]);
      for (int i = 0; i < case_beats[k]; i++) in_beats[first_beat + i] = original[merged[i] - first_beat];
    end
  endtask

  // run settings

  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_path)) case_path = (test_name == "interleave") ? "workload" : test_name;
    case_path = {"tests/cases/", case_path};
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 5.0;
    // the bench does not import the package, so LANES arrives as a plusarg
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 2;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    // runs start the held-write probes at different registers, so that together they cover all seven
    case (test_name)
      "backtoback": probe_next = 2;
      "extremes": probe_next = 4;
      "malformed": probe_next = 5;
      default: probe_next = 0;
    endcase

    mode_figures = (test_name == "workload");
    mode_tail = (test_name == "workload" || test_name == "backtoback");
    mode_backpressure = (test_name == "backpressure");
    mode_core_reset = (test_name == "core_reset");
    mode_ring_reset = (test_name == "ring_reset");
    mode_ring_write = (test_name == "ring_write");
    mode_malformed = (test_name == "malformed");
    mode_interleave = (test_name == "interleave");
    input_gap_percent = 0;
    out_stall_percent = 0;
    ring_gap_percent = 0;
    ring_stall_percent = 0;
    if (test_name == "tile_order" || test_name == "malformed") input_gap_percent = 12;
    if (test_name == "tile_order") out_stall_percent = 12;
    if (mode_ring_write || mode_ring_reset) begin
      ring_gap_percent = 25;
      ring_stall_percent = 30;
    end

    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    ring_high = $floor(ring_period_ns * 500.0 + 0.5) / 1000.0;
    ring_low = ring_period_ns - ring_high;
    sample_skew = 0.010;
    core_drive_delay = $floor(period_ns * 100.0 + 0.5) / 1000.0;
    core_sample_delay = period_ns - core_drive_delay - sample_skew;
    ring_drive_delay = 0.500;
    ring_sample_delay = ring_period_ns - ring_drive_delay - sample_skew;
  endtask

  task automatic init_state();
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int i = 0; i < MAX_SUPERBLOCKS; i++) begin
      config_ready[i] = 1'b0;
      copy_frames[i] = 0;
      outcome[i] = RUNNING;
      superblock_last_beat_cycle[i] = -1;
      superblock_end_cycle[i] = -1;
      complete_order[i] = -1;
    end
    resets_released = 1'b0;

    cycle = 0;
    last_progress_cycle = 0;
    core_checking = 1'b0;
    core_release_cycle = 0;
    in_index = 0;
    in_taken = 1'b0;
    out_taken = 1'b0;
    out_hold = 1'b0;
    out_hold_data = '0;
    out_available = 0;
    out_count = 0;
    out_stall_left = 0;
    out_stall_phase = 0;
    core_reset_armed = 1'b0;
    core_pulse_armed = 1'b0;
    core_pulse_done = 1'b0;
    core_release_now = 1'b0;
    core_reset_hold = 0;
    core_reset_done = 1'b0;

    discarding = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      tile_open[t] = 1'b0;
      tile_next_frame[t] = 0;
    end
    superblock_index = -1;
    superblock_frames = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_first_cycle[f] = 0;
      frame_seen[f] = 1'b0;
    end
    complete_count = 0;
    frame_cycles_max = 0;
    frame_pause_beat = -1;
    frame_pause_left = 0;
    tail_cycles_max = 0;
    errors_seen = 0;

    flag_done = 1'b0;
    flag_error = 1'b0;
    done_ambiguous = 1'b0;
    done_free_until = 0;
    error_free_until = 0;
    flags_changed_at = 0;
    ready_block_from = -1;
    ready_block_until_out = 0;
    done_watch = -1;
    done_watch_armed = 1'b0;
    done_watch_low = 1'b0;
    done_watch_from = 0;

    ring_cycle = 0;
    ring_last_progress = 0;
    ring_checking = 1'b0;
    reset_shadow();
    tx_queue.delete();
    ring_expected.delete();
    tx_active = 1'b0;
    tx_data_phase = 1'b0;
    tx_packet = '{header: '0, data: '0, tag: -1, held_until: -1, expect_idle: 1'b0};
    ring_in_taken = 1'b0;
    ring_out_taken = 1'b0;
    ring_out_hold = 1'b0;
    ring_out_hold_data = '0;
    packets_pushed = 0;
    packets_done = 0;
    reads_issued = 0;
    reads_answered = 0;
    read_values.delete();
    copy_state = COPY_UNKNOWN;
    copy_changed_at = 0;
    holds_known = 1'b0;
    holds_changed_at = 0;
    ring_reset_armed = 1'b0;
    ring_reset_active = 1'b0;
    ring_release_now = 1'b0;
    ring_reset_hold = 0;
    ring_reset_done = 1'b0;
    held_tested = 1'b0;
    for (int address = 0; address < 256; address++) future[address] = reset_value(8'(address));
    probe_next = 0;
  endtask

  // irq flags

  function automatic void flags_touched(input int slack);
    realtime settled;
    settled = $realtime + (slack + 1) * period_ns;
    if (settled > flags_changed_at) flags_changed_at = settled;
  endfunction

  function automatic void event_done();
    done_ambiguous = (cycle + 1 <= done_free_until);
    flag_done = 1'b1;
    if (cycle + DONE_SLACK > done_free_until) done_free_until = cycle + DONE_SLACK;
    flags_touched(DONE_SLACK);
  endfunction

  function automatic void event_error();
    flag_error = 1'b1;
    error_free_until = cycle + INPUT_SLACK;
    flags_touched(INPUT_SLACK);
  endfunction

  function automatic void event_clear();
    flag_done = 1'b0;
    flag_error = 1'b0;
    done_ambiguous = 1'b0;
    done_free_until = cycle + INPUT_SLACK;
    error_free_until = cycle + INPUT_SLACK;
    flags_touched(INPUT_SLACK);
  endfunction

  function automatic void flags_reset();
    flag_done = 1'b0;
    flag_error = 1'b0;
    done_ambiguous = 1'b0;
    done_free_until = cycle;
    error_free_until = cycle;
    flags_changed_at = $realtime + 2 * period_ns;
  endfunction

  // result beats of the super-blocks completed before the watched one
  function automatic int beats_before_watch();
    int earlier;
    earlier = complete_count;
    if (done_watch >= 0 && outcome[done_watch] == COMPLETE) earlier--;
    return earlier * SUPERBLOCK_BEATS;
  endfunction

  // 0 or 1 where the flag is known at this sample, 2 otherwise
  function automatic int done_known();
    if (done_ambiguous || cycle <= done_free_until) return 2;
    return int'(flag_done);
  endfunction

  function automatic int error_known();
    if (cycle <= error_free_until) return 2;
    return int'(flag_error);
  endfunction

  // copy state

  function automatic void copy_event(input int state);
    copy_state = state;
    copy_changed_at = $realtime;
  endfunction

  // bench's model of the input unit

  function automatic void clear_tiles();
    for (int t = 0; t < TILES; t++) begin
      tile_open[t] = 1'b0;
      tile_next_frame[t] = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) frame_seen[f] = 1'b0;
  endfunction

  task automatic start_superblock(input int number);
    superblock_index++;
    if (superblock_index >= case_superblocks || case_first_beat[superblock_index] != number)
      fail($sformatf("beat %0d starts a super-block where the case has none", number));
    if (superblock_index > 0 && outcome[superblock_index - 1] == RUNNING)
      outcome[superblock_index - 1] = ABANDONED;
    superblock_frames = copy_frames[superblock_index];
    if (superblock_frames != case_frames[superblock_index])
      fail($sformatf("super-block %0d: the committed FRAMES gives %0d frames, the case %0d",
                     superblock_index, superblock_frames, case_frames[superblock_index]));
    outcome[superblock_index] = RUNNING;
    discarding = 1'b0;
    clear_tiles();
    event_clear();
    done_watch = superblock_index;
    done_watch_armed = (out_count >= beats_before_watch());
    done_watch_low = 1'b0;
    done_watch_from = cycle + 1;
  endtask

  task automatic abandon(input string reason, input int number);
    errors_seen++;
    $display("beat %0d is a stream error (%s) at clk cycle %0d", number, reason, cycle);
    outcome[superblock_index] = ABANDONED;
    superblock_end_cycle[superblock_index] = cycle;
    discarding = 1'b1;
    if (copy_state == COPY_PENDING) copy_event(COPY_UNKNOWN);
    event_error();
  endtask

  task automatic complete_superblock();
    int index;
    longint interval;
    index = superblock_index;
    outcome[index] = COMPLETE;
    superblock_last_beat_cycle[index] = cycle;
    superblock_end_cycle[index] = cycle;
    complete_order[complete_count] = index;
    complete_count++;
    out_available += SUPERBLOCK_BEATS;
    discarding = 1'b1;
    if (copy_state == COPY_PENDING) copy_event(COPY_UNKNOWN);
    ready_block_from = cycle + READY_SLACK + 1;
    ready_block_until_out = complete_count * SUPERBLOCK_BEATS - RESULT_READ_MARGIN;
    for (int f = 1; f < superblock_frames; f++) begin
      interval = frame_first_cycle[f] - frame_first_cycle[f - 1];
      if (interval > frame_cycles_max) frame_cycles_max = interval;
    end
    $display("super-block %0d input complete at clk cycle %0d", index, cycle);
  endtask

  task automatic accept_beat(input logic [255:0] beat, input int number);
    int tile;
    bit first;
    bit last;
    bit start;
    tile = int'(beat[3:0]);
    first = beat[4];
    last = beat[5];
    start = beat[6];

    if (discarding) begin
      if (tile == 0 && first && start) start_superblock(number);
      else return;
    end

    if (tile >= TILES) begin
      abandon("tile index 12 or more", number);
      return;
    end
    if (!first && !tile_open[tile]) begin
      abandon("continuation without an open frame", number);
      return;
    end
    if (first && tile_open[tile]) begin
      abandon("first beat with an open frame", number);
      return;
    end
    if (first && start != (tile_next_frame[tile] == 0)) begin
      abandon("start flag does not match frame 0", number);
      return;
    end
    if (first && tile_next_frame[tile] >= superblock_frames) begin
      abandon("frame beyond the super-block's count", number);
      return;
    end

    if (first) begin
      tile_open[tile] = 1'b1;
      if (!frame_seen[tile_next_frame[tile]]) begin
        frame_seen[tile_next_frame[tile]] = 1'b1;
        frame_first_cycle[tile_next_frame[tile]] = cycle;
      end
    end
    if (last) begin
      tile_open[tile] = 1'b0;
      tile_next_frame[tile]++;
      for (int t = 0; t < TILES; t++)
        if (tile_next_frame[t] != superblock_frames) return;
      complete_superblock();
    end
  endtask

  // core side: sample just before the edge, drive just after it

  task automatic check_core_outputs();
    int done_state;
    int error_state;

    if (rst_n === 1'b0) begin
      if (in_ready !== 1'b0) fail("in_ready is not low in core reset");
      if (out_valid !== 1'b0) fail("out_valid is not low in core reset");
      if (irq !== 1'b0) fail("irq is not low in core reset");
      return;
    end
    if (in_ready !== 1'b0 && in_ready !== 1'b1) fail("in_ready is unknown");
    if (out_valid !== 1'b0 && out_valid !== 1'b1) fail("out_valid is unknown");
    if (irq !== 1'b0 && irq !== 1'b1) fail("irq is unknown");
    if (out_ready !== 1'b0 && out_ready !== 1'b1) fail("bench drives out_ready unknown");

    // the reset synchronizer keeps in_ready low for three edges after release
    if (test_mode === 1'b0 && cycle <= core_release_cycle + 2 && in_ready !== 1'b0)
      fail("in_ready rose before the core reset synchronizer released");

    if (out_hold) begin
      if (out_valid !== 1'b1) fail("out_valid fell before the beat was taken");
      if (out_data !== out_hold_data) fail("out_data changed before the beat was taken");
    end
    if (out_valid === 1'b1 && out_count >= out_available)
      fail($sformatf("out_valid with no completed super-block waiting (beat %0d)", out_count));

    if (ready_block_from >= 0 && cycle >= ready_block_from && out_count < ready_block_until_out
        && in_ready !== 1'b0)
      fail($sformatf("in_ready high while the result is still being read (%0d beats out)", out_count));

    done_state = done_known();
    error_state = error_known();
    if ((done_state == 1 || error_state == 1) && irq !== 1'b1)
      fail($sformatf("irq is low with done %0d and error %0d", flag_done, flag_error));
    if (done_state == 0 && error_state == 0 && irq !== 1'b0)
      fail("irq is high with neither done nor error");
    if (done_watch_armed && cycle >= done_watch_from && irq === 1'b0) done_watch_low = 1'b1;
  endtask

  task automatic sample_core();
    cycle++;
    in_taken = 1'b0;
    out_taken = 1'b0;
    // nothing counts before the first reset has acted
    if (!core_checking) begin
      out_hold = 1'b0;
      return;
    end
    check_core_outputs();

    if (rst_n === 1'b1 && in_valid === 1'b1 && in_ready === 1'b1) in_taken = 1'b1;
    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) out_taken = 1'b1;
    out_hold = (rst_n === 1'b1 && out_valid === 1'b1 && out_ready !== 1'b1);
    out_hold_data = out_data;

    if (in_taken) begin
      last_progress_cycle = cycle;
      accept_beat(in_data, in_index);
      in_index++;
    end

    if (out_taken) begin
      last_progress_cycle = cycle;
      if (out_data !== out_beats[out_count]) begin
        $display("expected %032h", out_beats[out_count]);
        $display("received %032h", out_data);
        fail($sformatf("output beat %0d (super-block %0d, row %0d, beat %0d of the row) differs",
                       out_count, complete_order[out_count / SUPERBLOCK_BEATS],
                       (out_count % SUPERBLOCK_BEATS) / 16, out_count % 16));
      end
      out_count++;
      if (out_count % SUPERBLOCK_BEATS == 0) begin
        int index;
        longint tail;
        index = complete_order[out_count / SUPERBLOCK_BEATS - 1];
        tail = cycle - superblock_last_beat_cycle[index];
        if (tail > tail_cycles_max) tail_cycles_max = tail;
        $display("super-block %0d output done at clk cycle %0d, %0d cycles after its last beat",
                 index, cycle, tail);
        // irq must have told this super-block's done from the one before
        if (index == done_watch && !done_watch_low)
          fail($sformatf("irq stayed high from the start of super-block %0d, once the results before it had left, to its last output beat",
                         index));
        event_done();
        if (index == done_watch) begin
          done_watch = -1;
          done_watch_armed = 1'b0;
        end else if (done_watch >= 0 && !done_watch_armed && out_count >= beats_before_watch()) begin
          done_watch_armed = 1'b1;
          done_watch_from = cycle + 1;
        end
      end
    end

    if (cycle - last_progress_cycle > STALL_LIMIT)
      fail($sformatf("no beat moved for %0d cycles (beat %0d of %0d in, %0d of %0d out)",
                     STALL_LIMIT, in_index, beat_total, out_count, out_total));
    if (cycle > longint'(SUPERBLOCK_CYCLE_LIMIT) * (case_superblocks + 1))
      fail("watchdog: the run took too many cycles");
  endtask

  function automatic bit may_offer(input int number);
    for (int k = 0; k < case_superblocks; k++)
      if (case_first_beat[k] == number) return config_ready[k];
    return 1'b1;
  endfunction

  task automatic drive_out_ready();
    if (mode_backpressure) begin
      // long spells low, spells high and spells of short toggles
      if (out_stall_left == 0) begin
        out_stall_phase = $urandom_range(2, 0);
        case (out_stall_phase)
          0: out_stall_left = $urandom_range(600, 100);
          1: out_stall_left = $urandom_range(200, 20);
          default: out_stall_left = $urandom_range(300, 50);
        endcase
      end
      out_stall_left--;
      case (out_stall_phase)
        0: out_ready = 1'b0;
        1: out_ready = 1'b1;
        default: out_ready = $urandom_range(1, 0);
      endcase
    end else begin
      out_ready = !chance(out_stall_percent);
    end
  endtask

  // in the malformed run tile 0's first beat of a later frame waits 300 to 500 cycles, so that a
  // stream error there lands while the tiles run passes with bank reads in flight
  function automatic bit frame_pause(input int number);
    logic [255:0] beat;
    beat = in_beats[number];
    if (!mode_malformed || discarding || beat[3:0] != 4'd0 || !beat[4] || tile_next_frame[0] == 0)
      return 1'b0;
    if (frame_pause_beat != number) begin
      frame_pause_beat = number;
      frame_pause_left = $urandom_range(500, 300);
    end
    if (frame_pause_left == 0) return 1'b0;
    frame_pause_left--;
    return 1'b1;
  endfunction

  task automatic drive_core();
    if (in_taken || in_valid !== 1'b1) begin
      if (in_index < beat_total && may_offer(in_index) && !frame_pause(in_index)
          && !chance(input_gap_percent)) begin
        in_valid = 1'b1;
        in_data = in_beats[in_index];
      end else begin
        in_valid = 1'b0;
        in_data = junk256();
      end
    end
    drive_out_ready();
  endtask

  task automatic core_loop();
    @(posedge clk);
    forever begin
      #(core_drive_delay);
      drive_core();

      if (core_release_now) begin
        // release in mid-cycle, away from either edge
        core_release_now = 1'b0;
        #(clk_high - core_drive_delay);
        rst_n = 1'b1;
        core_release_cycle = cycle + 1;
        flags_reset();
        #(period_ns - clk_high - sample_skew);
      end else if (core_pulse_armed) begin
        // a pulse between two edges: only the synchronizer's clear can see it
        core_pulse_armed = 1'b0;
        #0.1;
        rst_n = 1'b0;
        #0.05;
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || irq !== 1'b0)
          fail("core outputs did not fall with a short rst_n pulse");
        #0.25;
        rst_n = 1'b1;
        $display("core reset pulse of 0.3 ns at clk cycle %0d", cycle);
        copy_event(COPY_UNKNOWN);
        holds_known = 1'b0;
        holds_changed_at = $realtime;
        ready_block_from = -1;
        core_release_cycle = cycle + 1;
        flags_reset();
        core_pulse_done = 1'b1;
        #(core_sample_delay - 0.4);
      end else if (core_reset_armed && in_valid === 1'b1 && in_ready === 1'b1) begin
        // fall just before an edge where a beat is offered; in_ready must drop with it
        core_reset_armed = 1'b0;
        #(core_sample_delay - 0.2);
        rst_n = 1'b0;
        #0.05;
        if (in_ready !== 1'b0) fail("in_ready did not fall with rst_n");
        if (out_valid !== 1'b0) fail("out_valid did not fall with rst_n");
        if (irq !== 1'b0) fail("irq did not fall with rst_n");
        $display("core reset at clk cycle %0d with beat %0d offered", cycle + 1, in_index);
        if (superblock_index >= 0 && outcome[superblock_index] == RUNNING) begin
          outcome[superblock_index] = RESET;
          superblock_end_cycle[superblock_index] = cycle;
        end
        discarding = 1'b1;
        clear_tiles();
        flags_reset();
        copy_event(COPY_UNKNOWN);
        holds_known = 1'b0;
        holds_changed_at = $realtime;
        out_hold = 1'b0;
        ready_block_from = -1;
        core_reset_hold = 8;
        #(0.2 - 0.05);
      end else begin
        #(core_sample_delay);
      end

      sample_core();
      if (core_reset_hold > 0) begin
        core_reset_hold--;
        if (core_reset_hold == 0) begin
          core_release_now = 1'b1;
          core_reset_done = 1'b1;
        end
      end
      @(posedge clk);
    end
  endtask

  // ring side

  task automatic ring_push(input logic [15:0] header_word, input logic [15:0] data_word,
                           input int held_until, input bit expect_idle, output int tag);
    ring_packet_t packet;
    tag = -1;
    // value of each register once every queued write is done
    if (header_word[15:14] == OP_WRITE && header_word[13:8] == NODE && field_mask(header_word[7:0]) != 0)
      future[header_word[7:0]] = data_word & field_mask(header_word[7:0]);
    if (header_word[15:14] == OP_READ && header_word[13:8] == NODE) begin
      tag = reads_issued;
      reads_issued++;
    end
    packet.header = header_word;
    packet.data = data_word;
    packet.tag = tag;
    packet.held_until = held_until;
    packet.expect_idle = expect_idle;
    tx_queue.push_back(packet);
    packets_pushed++;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    int tag;
    ring_push(header(OP_WRITE, NODE, address), data, -1, 1'b0, tag);
  endtask

  task automatic ring_read(input logic [7:0] address, output int tag);
    ring_push(header(OP_READ, NODE, address), 16'($urandom()), -1, 1'b0, tag);
  endtask

  task automatic ring_read_only(input logic [7:0] address);
    int tag;
    ring_read(address, tag);
  endtask

  task automatic ring_foreign();
    logic [1:0] op;
    logic [5:0] node;
    int tag;
    op = 2'($urandom_range(3, 0));
    node = 6'($urandom_range(63, 0));
    // op 2 and 3 pass even when they name this node
    if (node == NODE && op < OP_RESPONSE) node = node ^ 6'h01;
    ring_push(header(op, node, 8'($urandom())), 16'($urandom()), -1, 1'b0, tag);
  endtask

  task automatic wait_read(input int tag, output logic [15:0] value);
    wait (reads_answered > tag);
    value = read_values[tag];
  endtask

  task automatic ring_in_accepted(input logic [15:0] word);
    ring_word_t expected;
    logic [7:0] address;
    address = tx_packet.header[7:0];
    if (!tx_data_phase) begin
      if (tx_packet.held_until >= 0) begin
        if (superblock_end_cycle[tx_packet.held_until] < 0)
          fail("the ring took a word behind a write that the pending copy must hold");
        $display("read of %02h behind a held write taken at ring cycle %0d", tx_packet.header[7:0],
                 ring_cycle);
      end

      // the header tells what leaves the node
      if (tx_packet.header[13:8] == NODE && tx_packet.header[15:14] == OP_READ) begin
        expected = '{value: header(OP_RESPONSE, NODE, address), mask: 16'hffff, kind: WORD_EXACT,
                     tag: -1, issued: $realtime, expect_idle: 1'b0};
        ring_expected.push_back(expected);
        expected.tag = tx_packet.tag;
        expected.expect_idle = tx_packet.expect_idle;
        if (address == ADDRESS_COMMIT) begin
          expected.kind = WORD_COMMIT;
          expected.value = 16'h0000;
          expected.mask = 16'hfffe;
        end else if (address == ADDRESS_STATUS) begin
          expected.kind = WORD_STATUS;
          expected.value = 16'h0000;
          expected.mask = 16'hfff0;
        end else begin
          expected.kind = WORD_READ;
          expected.value = shadow[address];
          expected.mask = 16'hffff;
        end
        ring_expected.push_back(expected);
      end else if (!(tx_packet.header[13:8] == NODE && tx_packet.header[15:14] == OP_WRITE)) begin
        expected = '{value: tx_packet.header, mask: 16'hffff, kind: WORD_EXACT, tag: -1,
                     issued: $realtime, expect_idle: 1'b0};
        ring_expected.push_back(expected);
        expected.value = tx_packet.data;
        ring_expected.push_back(expected);
      end
    end else begin
      if (tx_packet.header[13:8] == NODE && tx_packet.header[15:14] == OP_WRITE) begin
        if (field_mask(address) != 0) shadow[address] = word & field_mask(address);
        if (address == ADDRESS_COMMIT) begin
          if (superblock_index >= 0 && outcome[superblock_index] == RUNNING && !discarding)
            copy_event(COPY_PENDING);
          else
            copy_event(COPY_UNKNOWN);
        end
      end
    end
  endtask

  task automatic check_read_response(input ring_word_t expected, input logic [15:0] word);
    bit copy_stable;
    bit flags_stable;
    int done_state;
    copy_stable = (copy_changed_at < expected.issued);
    flags_stable = (flags_changed_at + STATUS_SYNC_RING_CYCLES * ring_period_ns < expected.issued);

    if (expected.kind == WORD_COMMIT) begin
      if (copy_stable && copy_state == COPY_PENDING && word[0] !== 1'b1)
        fail("COMMIT reads 0 while the copy must still be pending");
      if (copy_stable && copy_state == COPY_IDLE && word[0] !== 1'b0)
        fail("COMMIT reads 1 with no copy requested");
      if (word[0] === 1'b0 && copy_stable) copy_event(COPY_IDLE);
    end

    if (expected.kind == WORD_STATUS) begin
      if (copy_stable && copy_state == COPY_PENDING && word[2] !== 1'b1)
        fail("STATUS shows no copy in progress while the copy must still be pending");
      if (copy_stable && copy_state == COPY_IDLE && word[2] !== 1'b0)
        fail("STATUS shows a copy in progress with none requested");
      if (expected.expect_idle && word[2] !== 1'b0)
        fail("STATUS read behind a held write shows the copy still in progress");
      if (holds_known && holds_changed_at + STATUS_SYNC_RING_CYCLES * ring_period_ns < expected.issued
          && word[3] !== 1'b1)
        fail("STATUS shows no copy held by the core");
      if (flags_stable) begin
        done_state = done_ambiguous ? 2 : int'(flag_done);
        if (done_state != 2 && word[0] !== flag_done)
          fail($sformatf("STATUS.done reads %0d, irq's done flag is %0d", word[0], flag_done));
        if (word[1] !== flag_error)
          fail($sformatf("STATUS.error reads %0d, irq's error flag is %0d", word[1], flag_error));
      end
      if (word[2] === 1'b0 && word[3] === 1'b1 && copy_stable) begin
        copy_event(COPY_IDLE);
        if (!holds_known) begin
          holds_known = 1'b1;
          holds_changed_at = $realtime;
        end
      end
    end
  endtask

  task automatic ring_out_accepted(input logic [15:0] word);
    ring_word_t expected;
    if (ring_expected.size() == 0) fail($sformatf("ring word %04h leaves with nothing expected", word));
    expected = ring_expected.pop_front();
    if ((word & expected.mask) !== (expected.value & expected.mask))
      fail($sformatf("ring word %04h leaves where %04h (mask %04h) is expected",
                     word, expected.value, expected.mask));
    if (expected.kind != WORD_EXACT) begin
      check_read_response(expected, word);
      read_values[expected.tag] = word;
      reads_answered = expected.tag + 1;
    end
  endtask

  task automatic check_ring_outputs();
    if (ring_rst_n === 1'b0) begin
      if (ring_in_ready !== 1'b0) fail("ring_in_ready is not low in ring reset");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid is not low in ring reset");
      return;
    end
    if (ring_in_ready !== 1'b0 && ring_in_ready !== 1'b1) fail("ring_in_ready is unknown");
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
    if (ring_out_hold) begin
      if (ring_out_valid !== 1'b1) fail("ring_out_valid fell before the word was taken");
      if (ring_out_data !== ring_out_hold_data) fail("ring_out_data changed before the word was taken");
    end
  endtask

  task automatic sample_ring();
    ring_cycle++;
    ring_in_taken = 1'b0;
    ring_out_taken = 1'b0;
    if (!ring_checking) begin
      ring_out_hold = 1'b0;
      return;
    end
    check_ring_outputs();
    if (ring_rst_n === 1'b1 && ring_in_valid === 1'b1 && ring_in_ready === 1'b1) ring_in_taken = 1'b1;
    if (ring_rst_n === 1'b1 && ring_out_valid === 1'b1 && ring_out_ready === 1'b1) ring_out_taken = 1'b1;
    ring_out_hold = (ring_rst_n === 1'b1 && ring_out_valid === 1'b1 && ring_out_ready !== 1'b1);
    ring_out_hold_data = ring_out_data;
    if (ring_in_taken) ring_in_accepted(ring_in_data);
    if (ring_out_taken) ring_out_accepted(ring_out_data);
    if (ring_in_taken || ring_out_taken || (!tx_active && ring_expected.size() == 0))
      ring_last_progress = ring_cycle;
    if (ring_cycle - ring_last_progress > RING_STALL_LIMIT)
      fail($sformatf("no ring word moved for %0d ring cycles (%0d words expected, %0d packets queued)",
                     RING_STALL_LIMIT, ring_expected.size(), tx_queue.size()));
  endtask

  task automatic next_ring_word();
    if (ring_in_taken) begin
      if (tx_data_phase) begin
        tx_active = 1'b0;
        tx_data_phase = 1'b0;
        packets_done++;
      end else begin
        tx_data_phase = 1'b1;
      end
    end
    if (!tx_active && tx_queue.size() > 0) begin
      tx_packet = tx_queue.pop_front();
      tx_active = 1'b1;
      tx_data_phase = 1'b0;
    end
    if (ring_in_taken || ring_in_valid !== 1'b1) begin
      // a gap may fall between packets or between the words of one
      if (tx_active && (ring_release_now || !chance(ring_gap_percent))) begin
        ring_in_valid = 1'b1;
        ring_in_data = tx_data_phase ? tx_packet.data : tx_packet.header;
        if (tx_packet.held_until >= 0 && superblock_end_cycle[tx_packet.held_until] < 0)
          held_tested = 1'b1;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'($urandom());
      end
    end
  endtask

  task automatic ring_reset_flush();
    tx_queue.delete();
    ring_expected.delete();
    tx_active = 1'b0;
    tx_data_phase = 1'b0;
    ring_out_hold = 1'b0;
    reads_answered = reads_issued;
    reset_shadow();
    for (int address = 0; address < 256; address++) future[address] = shadow[address];
    copy_event(COPY_UNKNOWN);
    holds_changed_at = $realtime + 3 * ring_period_ns;
  endtask

  task automatic ring_loop();
    @(posedge ring_clk);
    forever begin
      #(ring_drive_delay);
      if (ring_release_now) begin
        // release in mid-cycle and offer the first word at once
        #(ring_high - ring_drive_delay);
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b0;
        next_ring_word();
        ring_release_now = 1'b0;
        if (ring_in_valid !== 1'b1) fail("bench has no ring write ready after the ring reset");
        ring_out_ready = !chance(ring_stall_percent);
        #(ring_period_ns - ring_high - sample_skew);
      end else if (ring_reset_hold > 0) begin
        ring_in_valid = 1'b1;
        ring_in_data = 16'($urandom());
        ring_out_ready = !chance(ring_stall_percent);
        #(ring_sample_delay);
      end else begin
        next_ring_word();
        ring_out_ready = !chance(ring_stall_percent);
        if (ring_reset_armed && tx_active && tx_data_phase && packets_done >= 8) begin
          // fall between the words of a packet, with its data word offered
          ring_reset_armed = 1'b0;
          ring_in_valid = 1'b1;
          ring_in_data = tx_packet.data;
          #(ring_sample_delay - 1.0);
          ring_rst_n = 1'b0;
          #0.05;
          if (ring_in_ready !== 1'b0) fail("ring_in_ready did not fall with ring_rst_n");
          if (ring_out_valid !== 1'b0) fail("ring_out_valid did not fall with ring_rst_n");
          $display("ring reset at ring cycle %0d with %0d ring words in flight", ring_cycle + 1,
                   ring_expected.size());
          ring_reset_flush();
          ring_reset_active = 1'b1;
          ring_reset_hold = 3;
          #(1.0 - 0.05);
        end else begin
          #(ring_sample_delay);
        end
      end

      sample_ring();
      if (ring_reset_hold > 0) begin
        ring_reset_hold--;
        if (ring_reset_hold == 0) ring_release_now = 1'b1;
      end else if (ring_reset_active && !ring_release_now && ring_rst_n === 1'b1) begin
        ring_reset_active = 1'b0;
        ring_reset_done = 1'b1;
      end
      @(posedge ring_clk);
    end
  endtask

  // clocks; ring_clk starts at an odd phase to clk

  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    wait (ring_period_ns > 0.0);
    #1.337;
    forever begin
      #(ring_low) ring_clk = 1'b1;
      #(ring_high) ring_clk = 1'b0;
    end
  end

  // configuration over the ring

  task automatic write_config(input int index);
    for (int i = 0; i < config_total; i++)
      if (int'(config_words[i][31:24]) == index)
        ring_write(config_words[i][23:16], config_words[i][15:0]);
  endtask

  task automatic poll_commit();
    logic [15:0] value;
    int tag;
    forever begin
      ring_read(ADDRESS_COMMIT, tag);
      wait_read(tag, value);
      if (value[0] === 1'b0) break;
      repeat (8) @(posedge ring_clk);
    end
  endtask

  // a configuration write behind a commit during a running super-block is held until it ends;
  // the probe rewrites the register's own value and reads it back
  task automatic probe_held_write(input int running);
    logic [7:0] probes [7] = '{ADDRESS_FRAMES, ADDRESS_GAIN, ADDRESS_GAIN + 8'd7, ADDRESS_SHIFT,
                               ADDRESS_SHIFT + 8'd3, ADDRESS_WEIGHT, ADDRESS_WEIGHT + 8'd63};
    logic [7:0] address;
    int tag;
    address = probes[probe_next % 7];
    probe_next++;
    ring_write(address, future[address]);
    ring_push(header(OP_READ, NODE, address), 16'($urandom()), running, 1'b0, tag);
  endtask

  task automatic commit(input int index);
    ring_write(ADDRESS_COMMIT, 16'($urandom()));
    if (index > 0 && outcome[index - 1] == RUNNING) probe_held_write(index - 1);
    poll_commit();
    copy_frames[index] = int'(shadow[ADDRESS_FRAMES][2:0]) + 1;
  endtask

  task automatic wait_started(input int index);
    wait (superblock_index >= index);
  endtask

  task automatic check_status_flags();
    logic [15:0] value;
    int tag;
    // wait until the flags have settled and passed the synchronizer
    while (flags_changed_at + (STATUS_SYNC_RING_CYCLES + 1) * ring_period_ns >= $realtime)
      @(posedge ring_clk);
    ring_read(ADDRESS_STATUS, tag);
    wait_read(tag, value);
    if (flags_changed_at + STATUS_SYNC_RING_CYCLES * ring_period_ns >= $realtime)
      fail("flags changed while STATUS was being read");
    $display("STATUS reads %04h with done %0d and error %0d", value, flag_done, flag_error);
  endtask

  task automatic ring_write_sequence();
    logic [15:0] value;
    logic [15:0] gain_before;
    logic [7:0] gain_address;
    int tag;

    // packets for other nodes, read-only and unused addresses, bits above a field
    repeat (3) ring_foreign();
    gain_address = ADDRESS_GAIN + 8'($urandom_range(7, 0));
    ring_write(gain_address, shadow[gain_address] | 16'hf000);
    ring_write(8'h05, 16'hbeef);
    ring_write(ADDRESS_ID, 16'h1234);
    ring_write(ADDRESS_STATUS, 16'hffff);
    ring_read_only(gain_address);
    ring_read_only(8'h05);
    ring_read_only(ADDRESS_ID);
    ring_read_only(ADDRESS_STATUS);

    // the next super-block's configuration, with foreign packets among the writes
    for (int i = 0; i < config_total; i++)
      if (int'(config_words[i][31:24]) == 1) begin
        ring_write(config_words[i][23:16], config_words[i][15:0]);
        if (i % 4 == 0) ring_foreign();
      end

    // commit while super-block 0 runs: COMMIT and STATUS must show it pending
    ring_write(ADDRESS_COMMIT, 16'h0001);
    ring_read_only(ADDRESS_COMMIT);
    ring_read_only(ADDRESS_STATUS);
    ring_foreign();

    // a write during the pending copy is carried out after it, and the ring stops behind it
    gain_address = ADDRESS_GAIN;
    gain_before = future[gain_address];
    ring_write(gain_address, gain_before ^ 16'h00a5);
    ring_push(header(OP_READ, NODE, gain_address), 16'h0000, 0, 1'b0, tag);
    ring_push(header(OP_READ, NODE, ADDRESS_STATUS), 16'h0000, -1, 1'b1, tag);
    ring_foreign();

    // the ring registers keep what was written
    for (int i = 0; i < config_total; i++)
      if (int'(config_words[i][31:24]) == 1) ring_read_only(config_words[i][23:16]);
    ring_read_only(8'h04);
    ring_read_only(8'h20);
    ring_read_only(8'h80);
    ring_read_only(8'hff);
    ring_foreign();
    ring_read(ADDRESS_ID, tag);
    wait_read(tag, value);
    poll_commit();
    copy_frames[1] = int'(shadow[ADDRESS_FRAMES][2:0]) + 1;

    // later super-blocks expect the listed value
    ring_write(gain_address, gain_before);
    ring_read(gain_address, tag);
    wait_read(tag, value);
  endtask

  task automatic ring_reset_sequence();
    bit written [256];
    int first_write;
    int tag;
    logic [15:0] value;

    // reads and foreign packets flow when the ring reset falls
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 0) ring_read_only(8'($urandom_range(3, 0)));
      else if (i % 3 == 1) ring_read_only(ADDRESS_GAIN + 8'($urandom_range(7, 0)));
      else ring_foreign();
    end
    ring_reset_armed = 1'b1;
    wait (ring_reset_active);

    // registers are back at reset values, so rewrite super-blocks 0 and 1
    for (int address = 0; address < 256; address++) written[address] = 1'b0;
    first_write = -1;
    for (int i = 0; i < config_total; i++)
      if (int'(config_words[i][31:24]) <= 1 && first_write < 0) first_write = i;
    if (first_write >= 0) ring_write(config_words[first_write][23:16], config_words[first_write][15:0]);
    else ring_write(ADDRESS_FRAMES, shadow[ADDRESS_FRAMES]);
    for (int i = 0; i < config_total; i++)
      if (int'(config_words[i][31:24]) <= 1 && !written[config_words[i][23:16]]) begin
        written[config_words[i][23:16]] = 1'b1;
        ring_read_only(config_words[i][23:16]);
      end
    ring_read_only(ADDRESS_ID);
    ring_read_only(ADDRESS_FRAMES);
    ring_foreign();
    for (int i = first_write + 1; i < config_total; i++)
      if (first_write >= 0 && int'(config_words[i][31:24]) <= 1)
        ring_write(config_words[i][23:16], config_words[i][15:0]);
    for (int address = 0; address < 256; address++)
      if (written[address]) ring_read_only(8'(address));
    wait (ring_reset_done);
    repeat (STATUS_SYNC_RING_CYCLES + 2) @(posedge ring_clk);
    ring_read(ADDRESS_STATUS, tag);
    wait_read(tag, value);
    commit(1);
  endtask

  task automatic core_reset_sequence();
    int tag;
    logic [15:0] value;

    // super-block 1's values go into the ring registers, and the core copies them after its reset
    write_config(1);
    ring_read(ADDRESS_FRAMES, tag);
    wait_read(tag, value);
    begin
      bit changed;
      changed = 1'b0;
      for (int f = 0; f < MAX_FRAMES; f++)
        if (shadow[ADDRESS_GAIN + f] != 16'h0100) changed = 1'b1;
      if (!changed) fail("core_reset case leaves every gain at its reset value");
    end
    copy_frames[1] = int'(shadow[ADDRESS_FRAMES][2:0]) + 1;
    wait (in_index > case_first_beat[0] + 24 || in_index >= beat_total);
    core_reset_armed = 1'b1;
    wait (core_reset_done);
    wait (rst_n === 1'b1);
    repeat (STATUS_SYNC_RING_CYCLES + 2) @(posedge ring_clk);
    forever begin
      ring_read(ADDRESS_STATUS, tag);
      wait_read(tag, value);
      if (value[2] === 1'b0 && value[3] === 1'b1) break;
      repeat (4) @(posedge ring_clk);
    end
  endtask

  // with test_mode high and scan_en low the design runs from the reset pins, since the bypass
  // skips both synchronizers
  task automatic test_mode_sequence();
    int tag;
    logic [15:0] value;

    // both resets fall in mid-cycle, and test_mode rises while they are low
    @(posedge clk);
    #(clk_high);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_flush();
    discarding = 1'b1;
    clear_tiles();
    flags_reset();
    holds_known = 1'b0;
    holds_changed_at = $realtime;
    out_hold = 1'b0;
    ready_block_from = -1;
    #0.05;
    test_mode = 1'b1;
    #0.05;
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || irq !== 1'b0)
      fail("core outputs are not low in test mode with rst_n low");
    if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
      fail("ring outputs are not low in test mode with ring_rst_n low");
    $display("test mode set at clk cycle %0d with both resets low", cycle);

    repeat (4) @(posedge ring_clk);
    #(ring_high);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_high);
    rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    flags_reset();

    // the ring answers, and the core takes a fresh copy and opens its input
    ring_read(ADDRESS_ID, tag);
    wait_read(tag, value);
    forever begin
      ring_read(ADDRESS_STATUS, tag);
      wait_read(tag, value);
      if (value[2] === 1'b0 && value[3] === 1'b1) break;
      repeat (4) @(posedge ring_clk);
    end
    @(posedge clk);
    #(clk_high);
    if (in_ready !== 1'b1) fail("in_ready is low in test mode while the core holds a copy");
    $display("test mode: the ring and the core run from the reset pins at clk cycle %0d", cycle);
  endtask

  task automatic sequencer();
    wait (resets_released);
    write_config(0);
    commit(0);
    holds_known = 1'b1;
    holds_changed_at = $realtime;
    config_ready[0] = 1'b1;
    for (int k = 1; k < case_superblocks; k++) begin
      wait_started(k - 1);
      if (k == 1 && mode_ring_write) ring_write_sequence();
      else if (k == 1 && mode_ring_reset) ring_reset_sequence();
      else if (k == 1 && mode_core_reset) core_reset_sequence();
      else begin
        write_config(k);
        commit(k);
      end
      if (mode_malformed && !case_complete[k - 1]) begin
        wait (outcome[k - 1] != RUNNING || errors_seen > 0);
        check_status_flags();
      end
      config_ready[k] = 1'b1;
    end
  endtask

  // main

  initial begin
    init_state();
    read_settings();
    load_case();
    if (mode_interleave) interleave_case();
    fork
      core_loop();
      ring_loop();
      sequencer();
    join_none

    // both resets fall together, then the ring and the core leave reset in mid-cycle
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.05;
    core_checking = 1'b1;
    ring_checking = 1'b1;
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || irq !== 1'b0)
      fail("core outputs did not fall with rst_n");
    if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
      fail("ring outputs did not fall with ring_rst_n");
    repeat (4) @(posedge ring_clk);
    #(ring_high);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_high);
    rst_n = 1'b1;
    core_release_cycle = cycle + 1;
    flags_reset();
    resets_released = 1'b1;

    // the run ends when every beat has gone in and out and the ring is quiet
    wait (in_index >= beat_total && out_count >= out_total && superblock_index == case_superblocks - 1
          && (mode_ring_reset ? ring_reset_done : 1'b1));
    repeat (200) @(posedge clk);
    wait (tx_queue.size() == 0 && !tx_active && ring_expected.size() == 0);
    repeat (50) @(posedge clk);

    for (int k = 0; k < case_superblocks; k++)
      if ((outcome[k] == COMPLETE) != case_complete[k])
        fail($sformatf("super-block %0d: the bench finds outcome %0d, the case %s", k, outcome[k],
                       case_complete[k] ? "complete" : "not complete"));
    // a second core reset, far shorter than a cycle, must still clear the done flag
    if (mode_core_reset) begin
      core_pulse_armed = 1'b1;
      wait (core_pulse_done);
      repeat (20) @(posedge clk);
      if (irq !== 1'b0) fail("irq is high after a short core reset");
      check_status_flags();
    end else if (case_complete[case_superblocks - 1] && irq !== 1'b1) begin
      fail("irq is low after the last super-block");
    end
    if (mode_ring_reset) test_mode_sequence();
    if (mode_malformed && errors_seen == 0) fail("malformed case gave no stream error");
    if (mode_ring_write && !held_tested) fail("super-block 0 ended before the word behind the held write was offered");

    if (mode_figures) begin
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
      $display("FIGURE lanes %0d", lanes);
    end
    if (mode_tail) $display("FIGURE superblock_tail_cycles %0d", tail_cycles_max);
    $display("%0d clk cycles, %0d ring cycles, %0d beats in, %0d beats out, %0d ring packets",
             cycle, ring_cycle, in_index, out_count, packets_done);
    $display("BENCH PASS");
    $finish;
  end

endmodule
