`timescale 1ns/1ps

module pyr_input_tb;

  localparam int TILES = 12;
  localparam int MAX_FRAMES = 8;
  localparam int BEAT_BITS = 256;
  localparam int ERROR_LATENCY = 4;
  localparam int FLAG_LATENCY = 3;
  localparam int BEAT_LATENCY = 40;
  localparam int STUCK_CYCLES = 300;
  localparam int MAX_CYCLES = 40000;
  localparam int HISTORY_LINES = 24;

  typedef enum int {MODE_DISCARDING, MODE_WAITING, MODE_ACTIVE} mode_t;
  typedef enum int {OUTCOME_ACCEPT, OUTCOME_ERROR, OUTCOME_DROP} outcome_t;
  typedef enum int {
    CAUSE_NONE,
    CAUSE_NO_SUPERBLOCK,
    CAUSE_UNKNOWN_TILE,
    CAUSE_NOT_OPEN,
    CAUSE_ALREADY_OPEN,
    CAUSE_START_FLAG,
    CAUSE_EXTRA_FRAME,
    CAUSE_FRAME_AHEAD,
    CAUSE_FOURTH_BEAT,
    CAUSE_SECOND_THIRD,
    CAUSE_COUNT
  } cause_t;
  typedef enum int {PLAN_LEGAL, PLAN_BEYOND, PLAN_OTHER} plan_t;

  typedef struct {
    plan_t kind;
    cause_t cause;
  } plan_entry_t;

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    bit park;
    bit starts;
    bit final_beat;
    longint taken;
  } expected_t;

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    cause_t cause;
    longint taken;
  } error_t;

  int seed;
  bit trace;
  real period_ns;
  real drive_delay;
  real sample_skew;
  longint cycle;
  bit failed;

  logic clk = 1'b0;
  logic bench_clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic in_ready;
  logic [BEAT_BITS-1:0] in_data;
  logic [2:0] frames;
  logic busy;
  logic start_request;
  logic aborting;
  logic abort_flush;
  logic abort_done;
  logic superblock_done;
  logic done_flag;
  logic error_flag;
  logic irq;
  logic head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic head_park;

  // outputs sampled sample_skew before each rising edge of clk
  logic in_ready_s;
  logic aborting_s;
  logic done_flag_s;
  logic error_flag_s;
  logic irq_s;
  logic head_valid_s;
  logic [BEAT_BITS-1:0] head_data_s;
  logic head_park_s;

  // abort_done is gated with aborting to avoid a second flush in the cycle after the abort, when a
  // first beat that waited in the input register can be pushed
  assign abort_done = abort_flush && aborting;

  pyr_input dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .stall(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .have_copy(1'b1),
    .frames(frames),
    .busy(busy),
    .start_request(start_request),
    .start_taken(start_request),
    .aborting(aborting),
    .abort_done(abort_done),
    .superblock_done(superblock_done),
    .done_flag(done_flag),
    .error_flag(error_flag),
    .irq(irq),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_park(head_park),
    .dispatch(head_valid)
  );

  string history [$];

  function automatic void remember(input string line);
    if (trace) $display("- %s", line);
    history.push_back(line);
    if (history.size() > HISTORY_LINES) void'(history.pop_front());
  endfunction

  function automatic void fail(input string check, input string message);
    if (failed) return;
    failed = 1'b1;
    foreach (history[i]) $display("- %s", history[i]);
    $display("BENCH FAIL %s: %s (seed %0d, clk cycle %0d)", check, message, seed, cycle);
    $finish;
  endfunction

  function automatic int pick(input int low, input int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit percent(input int chance);
    return $urandom_range(99, 0) < chance;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [BEAT_BITS-1:0] make_beat(input int tile, input bit first, input bit last, input bit start);
    logic [BEAT_BITS-1:0] data = random_word();
    data[6:0] = {start, last, first, 4'(tile)};
    return data;
  endfunction

  function automatic string describe(input logic [BEAT_BITS-1:0] data);
    string flags = "";
    if (data[4]) flags = {flags, " first"};
    if (data[5]) flags = {flags, " last"};
    if (data[6]) flags = {flags, " start"};
    return $sformatf("tile %0d%s (%h)", data[3:0], flags, data[31:7]);
  endfunction

  function automatic string cause_name(input cause_t cause);
    case (cause)
      CAUSE_NO_SUPERBLOCK: return "not a first beat of a super-block";
      CAUSE_UNKNOWN_TILE: return "tile 12 or more";
      CAUSE_NOT_OPEN: return "no open frame";
      CAUSE_ALREADY_OPEN: return "first beat into an open frame";
      CAUSE_START_FLAG: return "start flag wrong";
      CAUSE_EXTRA_FRAME: return "all frames received";
      CAUSE_FRAME_AHEAD: return "frame after f + 1";
      CAUSE_FOURTH_BEAT: return "fourth beat of frame f + 1";
      CAUSE_SECOND_THIRD: return "second tile's third beat of frame f + 1";
      default: return "none";
    endcase
  endfunction

  // reference of the stream rules
  mode_t mode;
  int frame_count;
  bit open [TILES];
  int next_frame [TILES];
  int beats [TILES];
  bit extra_used;

  function automatic int earliest();
    int frame = next_frame[0];
    for (int t = 1; t < TILES; t++) begin
      if (next_frame[t] < frame) frame = next_frame[t];
    end
    return frame;
  endfunction

  function automatic outcome_t classify(input logic [6:0] header, output bit park, output cause_t cause);
    int tile = int'(header[3:0]);
    bit first = header[4];
    bit start = header[6];
    bit starts = tile == 0 && first && start;
    int lead;
    int position;

    park = 1'b0;
    cause = CAUSE_NONE;
    if (mode == MODE_DISCARDING) return starts ? OUTCOME_ACCEPT : OUTCOME_DROP;
    if (mode == MODE_WAITING) begin
      if (starts) return OUTCOME_ACCEPT;
      cause = CAUSE_NO_SUPERBLOCK;
      return OUTCOME_ERROR;
    end

    if (tile >= TILES) cause = CAUSE_UNKNOWN_TILE;
    else if (!first && !open[tile]) cause = CAUSE_NOT_OPEN;
    else if (first && open[tile]) cause = CAUSE_ALREADY_OPEN;
    else if (first && start != (next_frame[tile] == 0)) cause = CAUSE_START_FLAG;
    else if (first && next_frame[tile] >= frame_count) cause = CAUSE_EXTRA_FRAME;
    else begin
      lead = next_frame[tile] - earliest();
      position = first ? 1 : beats[tile] + 1;
      if (lead > 1) cause = CAUSE_FRAME_AHEAD;
      else if (lead == 1 && position >= 4) cause = CAUSE_FOURTH_BEAT;
      else if (lead == 1 && position == 3 && extra_used) cause = CAUSE_SECOND_THIRD;
      else park = lead == 1 && position == 3;
    end
    return cause == CAUSE_NONE ? OUTCOME_ACCEPT : OUTCOME_ERROR;
  endfunction

  // checker state
  expected_t expected [$];
  error_t pending [$];
  bit tail_waiting;
  int done_wait;
  longint done_due;
  int abort_wait;
  bit error_before;
  bit done_before;
  bit aborting_before;
  int held;

  // counts
  int cause_count [CAUSE_COUNT];
  int begins;
  int completed;
  int accepted;
  int parked;
  int dropped;
  int resets;

  // generator state
  plan_entry_t plans [$];
  plan_t plan_kind;
  cause_t plan_cause;
  int plan_number;
  int plan_frames;
  int share [TILES][MAX_FRAMES];
  int ahead_percent;
  int gap_percent;
  int trigger;
  int steps;
  int garbage_left;
  bit reset_armed;
  int reset_plan;
  int reset_step;
  bit draining;
  int quiet_count;
  int reset_left;

  task automatic take_beat(input logic [BEAT_BITS-1:0] data);
    int tile = int'(data[3:0]);
    bit first = data[4];
    bit last = data[5];
    bit park;
    bit starts;
    bit final_beat;
    cause_t cause;
    outcome_t outcome;
    int lowest;
    int frame;
    string note;

    outcome = classify(data[6:0], park, cause);
    case (outcome)
      OUTCOME_ACCEPT: begin
        starts = mode != MODE_ACTIVE;
        if (starts) begin
          mode = MODE_ACTIVE;
          frame_count = int'(frames) + 1;
          for (int t = 0; t < TILES; t++) begin
            open[t] = 1'b0;
            next_frame[t] = 0;
            beats[t] = 0;
          end
          extra_used = 1'b0;
          begins++;
        end

        lowest = earliest();
        frame = next_frame[tile];
        if (first) begin
          open[tile] = 1'b1;
          beats[tile] = 1;
        end else begin
          beats[tile]++;
        end
        note = $sformatf("accepted, frame %0d beat %0d", frame, beats[tile]);
        if (park) note = {note, ", parked"};
        if (park) begin
          extra_used = 1'b1;
          parked++;
        end
        if (last) begin
          open[tile] = 1'b0;
          next_frame[tile]++;
          beats[tile] = 0;
        end
        if (earliest() > lowest) extra_used = 1'b0;

        final_beat = earliest() == frame_count;
        if (final_beat) begin
          mode = MODE_WAITING;
          completed++;
          tail_waiting = 1'b1;
          garbage_left = percent(30) ? pick(1, 3) : 0;
          note = {note, ", super-block complete"};
        end
        accepted++;
        expected.push_back('{data: data, park: park, starts: starts, final_beat: final_beat, taken: cycle});
      end
      OUTCOME_ERROR: begin
        mode = MODE_DISCARDING;
        cause_count[cause]++;
        garbage_left = pick(0, 3);
        pending.push_back('{data: data, cause: cause, taken: cycle});
        note = $sformatf("stream error, %s", cause_name(cause));
      end
      default: begin
        dropped++;
        note = "dropped";
      end
    endcase
    remember($sformatf("%0d in  %s: %s", cycle, describe(data), note));
  endtask

  // generator
  function automatic bit planned_beat(input int tile, output logic [BEAT_BITS-1:0] data);
    int frame = next_frame[tile];
    int position;

    data = '0;
    if (!open[tile] && frame >= frame_count) return 1'b0;
    position = open[tile] ? beats[tile] + 1 : 1;
    data = make_beat(tile, !open[tile], position == share[tile][frame],
                     open[tile] ? bit'($urandom_range(1, 0)) : frame == 0);
    return 1'b1;
  endfunction

  function automatic bit bound_cause(input cause_t cause);
    return cause == CAUSE_FRAME_AHEAD || cause == CAUSE_FOURTH_BEAT || cause == CAUSE_SECOND_THIRD;
  endfunction

  task automatic legal_beat(output logic [BEAT_BITS-1:0] data);
    logic [BEAT_BITS-1:0] options [$];
    logic [BEAT_BITS-1:0] candidate;
    bit ahead = percent(ahead_percent);
    int best = -1;
    bit park;
    cause_t cause;
    outcome_t outcome;

    for (int t = 0; t < TILES; t++) begin
      if (planned_beat(t, candidate)) begin
        outcome = classify(candidate[6:0], park, cause);
        if (outcome == OUTCOME_ACCEPT) begin
          if (ahead && next_frame[t] > best) begin
            options.delete();
            best = next_frame[t];
          end
          if (!ahead || next_frame[t] == best) options.push_back(candidate);
        end
      end
    end
    if (options.size() == 0) begin
      fail("bench", "no tile has a beat within the bound");
      data = '0;
      return;
    end
    data = options[$urandom_range(options.size() - 1, 0)];
  endtask

  task automatic bound_beat(input cause_t wanted, input bit any, output bit found, output logic [BEAT_BITS-1:0] data);
    logic [BEAT_BITS-1:0] options [$];
    logic [BEAT_BITS-1:0] candidate;
    bit park;
    cause_t cause;
    outcome_t outcome;

    for (int t = 0; t < TILES; t++) begin
      if (planned_beat(t, candidate)) begin
        outcome = classify(candidate[6:0], park, cause);
        if (outcome == OUTCOME_ERROR && bound_cause(cause) && (any || cause == wanted)) options.push_back(candidate);
      end
    end
    found = options.size() != 0;
    data = found ? options[$urandom_range(options.size() - 1, 0)] : '0;
  endtask

  task automatic other_beat(input cause_t wanted, output bit found, output logic [BEAT_BITS-1:0] data);
    int tiles [$];
    int tile;
    bit park;
    cause_t cause;
    outcome_t outcome;

    data = '0;
    for (int t = 0; t < TILES; t++) begin
      case (wanted)
        CAUSE_NOT_OPEN: if (!open[t]) tiles.push_back(t);
        CAUSE_ALREADY_OPEN: if (open[t]) tiles.push_back(t);
        CAUSE_START_FLAG: if (!open[t] && next_frame[t] < frame_count) tiles.push_back(t);
        CAUSE_EXTRA_FRAME: if (!open[t] && next_frame[t] >= frame_count) tiles.push_back(t);
        default: ;
      endcase
    end
    found = wanted == CAUSE_UNKNOWN_TILE || tiles.size() != 0;
    if (!found) return;

    tile = tiles.size() != 0 ? tiles[$urandom_range(tiles.size() - 1, 0)] : 0;
    case (wanted)
      CAUSE_UNKNOWN_TILE: data = make_beat(pick(TILES, 15), percent(50), percent(50), percent(50));
      CAUSE_NOT_OPEN: data = make_beat(tile, 1'b0, percent(50), percent(50));
      CAUSE_ALREADY_OPEN: data = make_beat(tile, 1'b1, percent(50), next_frame[tile] == 0);
      CAUSE_START_FLAG: data = make_beat(tile, 1'b1, percent(50), next_frame[tile] != 0);
      default: data = make_beat(tile, 1'b1, percent(50), 1'b0);
    endcase
    outcome = classify(data[6:0], park, cause);
    if (outcome != OUTCOME_ERROR || cause != wanted) fail("bench", $sformatf("made %s for %s", describe(data), cause_name(wanted)));
  endtask

  function automatic logic [BEAT_BITS-1:0] garbage_beat();
    logic [BEAT_BITS-1:0] data;
    do begin
      data = make_beat(pick(0, 15), percent(50), percent(50), percent(50));
    end while (data[3:0] == 4'd0 && data[4] && data[6]);
    return data;
  endfunction

  task automatic start_plan(output logic [BEAT_BITS-1:0] data);
    plan_entry_t entry = plans.pop_front();
    int shortest = 1;
    int longest = 6;
    string kind;

    plan_kind = entry.kind;
    plan_cause = entry.cause;
    plan_number++;
    steps = 0;
    trigger = 0;
    ahead_percent = pick(0, 95);
    plan_frames = pick(1, MAX_FRAMES);
    case (plan_kind)
      PLAN_BEYOND: begin
        ahead_percent = pick(75, 95);
        trigger = pick(0, 60);
        plan_frames = pick(plan_cause == CAUSE_FRAME_AHEAD ? 3 : 2, MAX_FRAMES);
        case (plan_cause)
          CAUSE_FRAME_AHEAD: longest = 3;
          CAUSE_FOURTH_BEAT: shortest = 3;
          default: shortest = 2;
        endcase
      end
      PLAN_OTHER: trigger = pick(0, 30);
      default: ;
    endcase
    for (int t = 0; t < TILES; t++) begin
      for (int f = 0; f < MAX_FRAMES; f++) share[t][f] = pick(shortest, longest);
    end
    gap_percent = pick(0, 40);
    frames = 3'(plan_frames - 1);
    data = make_beat(0, 1'b1, share[0][0] == 1, 1'b1);
    case (plan_kind)
      PLAN_LEGAL: kind = "within the bound";
      PLAN_BEYOND: kind = $sformatf("beyond the bound, %s", cause_name(plan_cause));
      default: kind = $sformatf("stream error, %s", cause_name(plan_cause));
    endcase
    remember($sformatf("%0d super-block %0d: %s, %0d frames, run-ahead %0d%%", cycle, plan_number, kind, plan_frames,
                       ahead_percent));
  endtask

  task automatic next_beat(output bit found, output logic [BEAT_BITS-1:0] data);
    found = 1'b1;
    data = '0;
    if (reset_armed && plan_number >= reset_plan && (mode != MODE_ACTIVE || steps >= reset_step)) begin
      reset_armed = 1'b0;
      draining = 1'b1;
      found = 1'b0;
      return;
    end

    if (mode != MODE_ACTIVE) begin
      if (garbage_left > 0) begin
        garbage_left--;
        data = garbage_beat();
      end else if (plans.size() != 0) begin
        start_plan(data);
      end else begin
        found = 1'b0;
      end
      return;
    end

    steps++;
    if (plan_kind == PLAN_BEYOND && steps > trigger) begin
      bound_beat(plan_cause, steps > trigger + 30, found, data);
      if (found) return;
    end
    if (plan_kind == PLAN_OTHER && steps > trigger) begin
      other_beat(plan_cause, found, data);
      if (found) return;
    end
    found = 1'b1;
    legal_beat(data);
  endtask

  function automatic void reset_reference();
    mode = MODE_DISCARDING;
    garbage_left = pick(0, 3);
    tail_waiting = 1'b0;
    done_wait = 0;
    done_due = -1;
    abort_wait = 0;
    abort_flush = 1'b0;
  endfunction

  // checks of one clk edge
  task automatic observe();
    expected_t out;
    bit clearing = 1'b0;

    superblock_done = 1'b0;
    if (cycle > MAX_CYCLES) fail("watchdog", $sformatf("run longer than %0d cycles", MAX_CYCLES));

    // transfer
    if (rst_n && in_valid && in_ready_s) begin
      if (tail_waiting) fail("in_ready", $sformatf("%s taken before the super-block's last output beat", describe(in_data)));
      take_beat(in_data);
      in_valid = 1'b0;
      held = 0;
    end else if (in_valid) begin
      held++;
      if (held > STUCK_CYCLES) fail("stuck", $sformatf("%s not taken in %0d cycles", describe(in_data), STUCK_CYCLES));
    end

    // queue head
    if (head_valid_s) begin
      remember($sformatf("%0d out %s, head_park %b", cycle, describe(head_data_s), head_park_s));
      if (expected.size() == 0) begin
        fail("accepted", $sformatf("%s left the queue, but the reference accepted no beat", describe(head_data_s)));
      end else begin
        out = expected.pop_front();
        clearing = out.starts;
        if (head_data_s !== out.data) begin
          fail("order", $sformatf("%s left the queue, %s expected", describe(head_data_s), describe(out.data)));
        end else if (head_park_s !== out.park) begin
          fail("park", $sformatf("%s left with head_park %b, %b expected", describe(head_data_s), head_park_s, out.park));
        end
        if (out.starts && (error_flag_s || done_flag_s)) fail("flags", "flags not cleared by the first beat of a super-block");
        if (out.final_beat) done_wait = pick(1, 8);
      end
    end
    if (expected.size() != 0 && cycle - expected[0].taken > BEAT_LATENCY) begin
      fail("accepted", $sformatf("%s accepted by the reference, not out of the queue in %0d cycles", describe(expected[0].data),
                                 BEAT_LATENCY));
    end

    // flags
    if (!rst_n && reset_left < 3 && (error_flag_s || done_flag_s || irq_s)) fail("reset", "irq flags not cleared by the reset");
    if (!rst_n) clearing = 1'b1;
    if (error_flag_s && !error_before) begin
      if (pending.size() == 0) fail("error", "error_flag rose, but no beat taken was a stream error");
      else void'(pending.pop_front());
    end
    if (!error_flag_s && error_before && !clearing) fail("error", "error_flag fell without a super-block's first beat or a reset");
    if (pending.size() != 0 && cycle - pending[0].taken > ERROR_LATENCY) begin
      fail("error", $sformatf("no error_flag after %s (%s)", describe(pending[0].data), cause_name(pending[0].cause)));
    end
    if (done_flag_s && !done_before) begin
      if (done_due < 0) fail("done", "done_flag rose without superblock_done");
      done_due = -1;
    end
    if (!done_flag_s && done_before && !clearing) fail("done", "done_flag fell without a super-block's first beat or a reset");
    if (done_due >= 0 && cycle - done_due > FLAG_LATENCY) fail("done", "no done_flag after superblock_done");
    if (irq_s !== (done_flag_s | error_flag_s)) begin
      fail("irq", $sformatf("irq %b with done_flag %b and error_flag %b", irq_s, done_flag_s, error_flag_s));
    end
    error_before = error_flag_s;
    done_before = done_flag_s;

    // abort handshake
    if (!aborting_s) begin
      abort_flush = 1'b0;
      abort_wait = 0;
    end else if (!aborting_before) begin
      abort_wait = pick(5, 12);
    end else if (abort_wait > 0) begin
      abort_wait--;
      if (abort_wait == 0) abort_flush = 1'b1;
    end
    aborting_before = aborting_s;

    // end of the super-block's output
    if (done_wait > 0) begin
      done_wait--;
      if (done_wait == 0) begin
        superblock_done = 1'b1;
        tail_waiting = 1'b0;
        done_due = cycle;
      end
    end
  endtask

  task automatic drive();
    logic [BEAT_BITS-1:0] data;
    bit found;

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_reference();
        remember($sformatf("%0d reset released", cycle));
      end
      return;
    end

    // a reset waits until the unit is idle, so that no beat taken is lost to it
    if (draining) begin
      if (!in_valid && expected.size() == 0 && pending.size() == 0 && !aborting_s && !tail_waiting && done_wait == 0
          && done_due < 0) begin
        quiet_count++;
      end else begin
        quiet_count = 0;
      end
      if (quiet_count >= 4) begin
        rst_n = 1'b0;
        reset_left = 3;
        draining = 1'b0;
        quiet_count = 0;
        resets++;
        remember($sformatf("%0d reset", cycle));
      end
      return;
    end

    if (in_valid) return;
    in_data = random_word();
    if (percent(gap_percent)) return;
    next_beat(found, data);
    if (found) begin
      in_valid = 1'b1;
      in_data = data;
      held = 0;
    end
  endtask

  function automatic bit idle();
    return plans.size() == 0 && mode != MODE_ACTIVE && garbage_left == 0 && !in_valid && !draining && reset_left == 0
        && expected.size() == 0 && pending.size() == 0 && !tail_waiting && done_wait == 0 && done_due < 0 && !aborting_s;
  endfunction

  task automatic build_plans();
    plan_entry_t entry;
    cause_t bound [3] = '{CAUSE_FRAME_AHEAD, CAUSE_FOURTH_BEAT, CAUSE_SECOND_THIRD};
    cause_t other [5] = '{CAUSE_UNKNOWN_TILE, CAUSE_NOT_OPEN, CAUSE_ALREADY_OPEN, CAUSE_START_FLAG, CAUSE_EXTRA_FRAME};

    for (int round = 0; round < 4; round++) begin
      foreach (bound[i]) plans.push_back('{kind: PLAN_BEYOND, cause: bound[i]});
    end
    foreach (other[i]) plans.push_back('{kind: PLAN_OTHER, cause: other[i]});
    for (int i = 0; i < 9; i++) plans.push_back('{kind: PLAN_LEGAL, cause: CAUSE_NONE});

    // shuffle
    for (int i = plans.size() - 1; i > 0; i--) begin
      int j = pick(0, i);
      entry = plans[i];
      plans[i] = plans[j];
      plans[j] = entry;
    end

    reset_armed = 1'b1;
    reset_plan = pick(3, plans.size() - 3);
    reset_step = pick(1, 40);
  endtask

  task automatic finish_run();
    $display("super-blocks %0d, complete %0d, beats accepted %0d, parked %0d, dropped %0d, resets %0d, cycles %0d",
             begins, completed, accepted, parked, dropped, resets, cycle);
    for (int c = CAUSE_NO_SUPERBLOCK; c < CAUSE_COUNT; c++) begin
      $display("stream errors, %s: %0d", cause_name(cause_t'(c)), cause_count[c]);
    end
    if (cause_count[CAUSE_FRAME_AHEAD] == 0 || cause_count[CAUSE_FOURTH_BEAT] == 0 || cause_count[CAUSE_SECOND_THIRD] == 0) begin
      fail("coverage", "a kind of beat beyond the bound was never sent");
    end else if (parked == 0 || completed == 0 || resets == 0) begin
      fail("coverage", "no parked beat, complete super-block or reset");
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    trace = $test$plusargs("trace");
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
    in_ready_s = in_ready;
    aborting_s = aborting;
    done_flag_s = done_flag;
    error_flag_s = error_flag;
    irq_s = irq;
    head_valid_s = head_valid;
    head_data_s = head_data;
    head_park_s = head_park;
  end

  initial begin
    int idle_cycles = 0;

    cycle = 0;
    failed = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    frames = '0;
    superblock_done = 1'b0;
    abort_flush = 1'b0;
    error_before = 1'b0;
    done_before = 1'b0;
    aborting_before = 1'b0;
    held = 0;
    plan_number = 0;
    gap_percent = 20;
    draining = 1'b0;
    quiet_count = 0;
    foreach (cause_count[i]) cause_count[i] = 0;
    build_plans();
    reset_reference();
    reset_left = 4;

    forever begin
      @(posedge bench_clk);
      cycle++;
      if (cycle > 2) observe();
      if (!failed) begin
        idle_cycles = idle() ? idle_cycles + 1 : 0;
        if (idle_cycles > 10) finish_run();
        else drive();
      end
    end
  end

  // watchdog
  initial begin
    #1;
    #(real'(MAX_CYCLES + 1000) * period_ns);
    fail("watchdog", "run too long");
  end

endmodule
