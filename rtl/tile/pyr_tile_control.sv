module pyr_tile_control
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_cmd_valid,
  input  logic cmd_valid,
  input  logic [CMD_BITS-1:0] cmd,
  input  logic [GAIN_BITS-1:0] cmd_gain,
  output logic done,
  output logic decode_start,
  output logic decode_abort,
  output logic [GAIN_BITS-1:0] decode_gain,
  input  logic decode_valid,
  input  logic [6:0] decode_addr,
  input  logic [WORD_BITS-1:0] decode_data,
  input  logic decode_busy,
  input  logic rsp_valid,
  output logic store_write,
  output logic [4:0] store_index,
  output logic [1:0] level,
  output logic recon,
  output logic first,
  output logic row_fire,
  output logic row_top,
  output logic row_bottom,
  output logic [2:0] row_base,
  output logic [9:0] row_quotients,
  output logic [5:0] step_row,
  output logic [1:0] step_word,
  output logic [2:0] step_group,
  output logic [1:0] ring,
  output logic setup_load,
  output logic expand_run,
  output logic [2:0] expand_advance,
  output logic [1:0] setup_level,
  output logic [5:0] setup_row,
  output logic [1:0] setup_word,
  output logic [2:0] setup_group,
  output logic out_left,
  output logic [2:0] out_group,
  input  logic [(LANES+3)/2*PIXEL_BITS-1:0] reduce_lanes,
  input  logic [LANES*PIXEL_BITS-1:0] expand_lanes,
  output logic req_valid,
  output logic req_write,
  output logic [TILE_ADDR_BITS-1:0] req_addr,
  output logic [WORD_BITS-1:0] req_wdata
);

  localparam int WORD_STEPS = (WORD_PIXELS + LANES - 1) / LANES;
  localparam int OUTPUTS = (LANES + 1) / 2 + 1;
  localparam int STAGES = 4;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] REDUCE = 2'd2;
  localparam logic [1:0] EXPAND = 2'd3;

  localparam logic [1:0] TAG_WINDOW = 2'd0;
  localparam logic [1:0] TAG_FINE = 2'd1;
  localparam logic [1:0] TAG_ACC = 2'd2;

  function automatic logic [8:0] g_base(input logic [1:0] k);
    case (k)
      2'd0: return 9'(G0_BASE);
      2'd1: return 9'(G1_BASE);
      2'd2: return 9'(G2_BASE);
      default: return 9'(G3_BASE);
    endcase
  endfunction

  function automatic logic [8:0] a_base(input logic [1:0] k);
    case (k)
      2'd0: return 9'(A0_BASE);
      2'd1: return 9'(A1_BASE);
      2'd2: return 9'(A2_BASE);
      default: return 9'(A3_BASE);
    endcase
  endfunction

  logic [1:0] kind;
  logic [1:0] level_q;
  logic recon_q;
  logic first_q;
  logic ending;

  assign level = level_q;
  assign recon = recon_q;
  assign first = first_q;

  // command from the input register
  logic [3:0] op;
  logic [1:0] op_level;
  logic abort;
  logic take;
  logic step_fire;
  logic start_decode;
  logic start_reduce;
  logic start_expand;
  logic start_pass;

  assign op = cmd[3:0];
  assign op_level = cmd[5:4];
  assign abort = cmd_valid && op == OP_ABORT;
  assign take = cmd_valid && !abort && kind == IDLE && !ending;
  assign start_decode = take && op == OP_DECODE;
  assign start_reduce = take && op == OP_REDUCE && op_level != 2'd3;
  assign start_expand = take && (op == OP_BLEND || (op == OP_RECON && op_level != 2'd3));
  assign start_pass = start_decode || start_reduce || start_expand;

  always_ff @(posedge clk) begin
    if (cmd_valid && op == OP_DECODE) begin
      decode_gain <= cmd_gain;
    end
  end

  // pass shape
  logic reducing;
  logic expanding;
  logic [2:0] row_words;
  logic [4:0] half_rows;
  logic [5:0] fine_rows;
  logic [7:0] fine_words;
  logic has_coarse;
  logic [4:0] coarse_rows;
  logic [1:0] coarse_words;
  logic [4:0] coarse_size;
  logic out_three;
  logic acc_stream;
  logic [8:0] window_base;
  logic [8:0] fine_base;
  logic [8:0] acc_base;
  logic [8:0] out_base;
  logic [4:0] window_groups;
  logic [1:0] window_words_last;
  logic [4:0] window_lag;

  assign reducing = kind == REDUCE;
  assign expanding = kind == EXPAND;

  always_comb begin
    row_words = (level_q == 2'd3) ? 3'd1 : 3'd4 >> level_q;
    half_rows = 5'd16 >> level_q;
    fine_rows = (level_q == 2'd3) ? 6'd2 : 6'd32 >> level_q;
    fine_words = (level_q == 2'd3) ? 8'd2 : 8'd128 >> (2 * level_q);
    has_coarse = level_q != 2'd3;
    case (level_q)
      2'd0: coarse_rows = 5'd18;
      2'd1: coarse_rows = 5'd10;
      default: coarse_rows = 5'd1;
    endcase
    coarse_words = (level_q == 2'd1) ? 2'd1 : 2'd2;
    coarse_size = (level_q == 2'd0) ? 5'd16 : 5'd8;
    out_three = level_q == 2'd2;
    case (level_q)
      2'd0: window_lag = 5'd1;
      2'd1: window_lag = 5'd3;
      default: window_lag = 5'd8;
    endcase
    acc_stream = !recon_q && !first_q;
    fine_base = recon_q ? a_base(level_q) : g_base(level_q);
    acc_base = a_base(level_q);
    out_base = g_base(level_q + 2'd1);

    if (reducing) begin
      window_base = g_base(level_q);
      window_groups = half_rows;
      window_words_last = 2'(row_words - 3'd1);
    end else begin
      window_base = recon_q ? a_base(level_q + 2'd1) : g_base(level_q + 2'd1);
      window_groups = has_coarse ? coarse_rows : 5'd0;
      window_words_last = 2'(coarse_words - 2'd1);
    end
  end

  // reduce rows arrive in groups: rows 0 to 2, then the two rows each
  // output row adds, then the last row alone
  function automatic logic [1:0] group_rows_last(
    input logic reduce_pass,
    input logic [4:0] group,
    input logic [4:0] groups
  );
    if (!reduce_pass) begin
      return 2'd0;
    end else if (group == 5'd0) begin
      return 2'd2;
    end else if (group == groups - 5'd1) begin
      return 2'd0;
    end
    return 2'd1;
  endfunction

  function automatic logic [4:0] window_row(
    input logic reduce_pass,
    input logic [4:0] group,
    input logic [1:0] row,
    input logic [4:0] groups,
    input logic [4:0] size
  );
    if (reduce_pass) begin
      if (group == 5'd0) begin
        return 5'(row);
      end
      return 5'(group * 5'd2 + 5'd1 + 5'(row));
    end else if (groups == 5'd1) begin
      return 5'd0;
    end else if (group == 5'd0) begin
      return 5'd1;
    end else if (group == groups - 5'd1) begin
      return size - 5'd2;
    end
    return group - 5'd1;
  endfunction

  // counters
  logic [4:0] issue_group;
  logic [1:0] issue_word;
  logic [1:0] issue_row;
  logic [4:0] arrive_group;
  logic [1:0] arrive_word;
  logic [1:0] arrive_row;
  logic [7:0] fine_issued;
  logic [7:0] fine_arrived;
  logic [7:0] acc_issued;
  logic [7:0] acc_arrived;
  logic [5:0] cy;
  logic [1:0] ck;
  logic [2:0] cg;
  logic [7:0] fc;
  logic h_valid;
  logic h_end;
  logic [3:0] h_row;
  logic [1:0] h_word;
  logic [2:0] h_group;

  always_comb begin
    case (level_q)
      2'd0: fc = {cy, ck};
      2'd1: fc = {1'b0, cy, ck[0]};
      default: fc = {2'b00, cy};
    endcase
  end

  assign step_row = cy;
  assign step_word = ck;
  assign step_group = cg;
  assign ring = fc[1:0];
  assign out_left = h_word == 2'd0;
  assign out_group = h_group;

  // consumer step
  logic step_last_group;
  logic step_row_end;
  logic window_ready;
  logic reduce_ok;
  logic expand_ok;

  always_comb begin
    step_last_group = cg == 3'(WORD_STEPS - 1);
    step_row_end = step_last_group && ck == 2'(row_words - 3'd1);
    window_ready = 6'(arrive_group) > cy || (6'(arrive_group) == cy && arrive_word > ck);
    reduce_ok = cy < 6'(half_rows) && window_ready;

    expand_ok = cy < fine_rows
      && (!has_coarse || 6'(arrive_group) > (level_q == 2'd2 ? 6'd0 : 6'(cy[5:1]) + 6'd2))
      && fine_arrived > fc
      && (!acc_stream || acc_arrived > fc);

    step_fire = !abort && ((reducing && reduce_ok) || (expanding && expand_ok));
    row_fire = reducing && step_fire;
  end

  // expand pipeline tags
  logic tag_valid [STAGES];
  logic [7:0] tag_word [STAGES];
  logic [2:0] tag_group [STAGES];
  logic e_complete;

  assign e_complete = expanding && tag_valid[STAGES-1] && tag_group[STAGES-1] == 3'(WORD_STEPS - 1);

  // the expand pipeline's first stage takes every edge of a pass, the later ones only a step's
  assign expand_run = expanding;
  assign expand_advance = {tag_valid[2], tag_valid[1], tag_valid[0]};

  // horizontal outputs of the step one cycle back
  function automatic int step_width(input int g);
    return (WORD_PIXELS - g * LANES < LANES) ? WORD_PIXELS - g * LANES : LANES;
  endfunction

  function automatic int output_offset(input int g, input int o);
    int found;
    found = 0;
    for (int e = 0; e < LANES; e++) begin
      if (e < step_width(g) && (g * LANES + e) % 2 == 0) begin
        if (found == o) begin
          return e;
        end
        found++;
      end
    end
    return -1;
  endfunction

  logic out_valid [OUTPUTS];
  logic [3:0] out_x [OUTPUTS];
  logic [2:0] out_position [OUTPUTS];
  logic out_complete [OUTPUTS];
  logic out_spill [OUTPUTS];
  logic h_complete;
  logic h_high;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    int column;

    always_comb begin
      column = 0;
      out_valid[o] = 1'b0;
      out_x[o] = 4'(half_rows - 5'd1);
      if (o == OUTPUTS - 1) begin
        out_valid[o] = h_valid && h_end;
      end else begin
        for (int g = 0; g < WORD_STEPS; g++) begin
          if (h_group == 3'(g) && output_offset(g, o) >= 0) begin
            column = 8 * int'(h_word) + g * LANES + output_offset(g, o);
            out_valid[o] = h_valid && column >= 2;
            out_x[o] = 4'((column - 2) / 2);
          end
        end
      end
      out_position[o] = out_three ? {h_row[0], out_x[o][1:0]} : out_x[o][2:0];
      out_complete[o] = out_valid[o] && (out_three ? (out_x[o][1:0] == 2'd3 && h_row[0]) : out_x[o][2:0] == 3'd7);
    end
  end

  // an output after the one that completes a word belongs to the next word
  always_comb begin
    h_complete = 1'b0;
    h_high = 1'b0;
    for (int o = 0; o < OUTPUTS; o++) begin
      out_spill[o] = out_valid[o] && h_complete;
      if (out_complete[o]) begin
        h_complete = 1'b1;
        h_high = out_x[o][3];
      end
    end
  end

  // writes
  logic write_now;
  logic [8:0] write_addr;

  always_comb begin
    write_now = (reducing && h_complete) || e_complete;
    if (reducing) begin
      if (out_three) begin
        write_addr = out_base + 9'(h_row[3:1]);
      end else if (level_q == 2'd0) begin
        write_addr = out_base + 9'({h_row, h_high});
      end else begin
        write_addr = out_base + 9'(h_row);
      end
    end else begin
      write_addr = acc_base + 9'(tag_word[STAGES-1]);
    end
  end

  // reads
  logic [2:0] inflight;
  logic [2:0] stale;
  logic [1:0] tag_fifo [MAX_READS];
  logic [2:0] tag_count;
  logic window_ok;
  logic fine_ok;
  logic acc_ok;
  logic read_ok;
  logic issue_window;
  logic issue_fine;
  logic issue_acc;
  logic issue;
  logic [4:0] issue_window_row;
  logic [8:0] read_addr;

  always_comb begin
    // a reduce row may replace the row held window_lag output rows back
    if (reducing) begin
      window_ok = issue_group < window_groups
        && (issue_group <= window_lag || 6'(cy) + 6'(window_lag) > 6'(issue_group)
            || (6'(cy) + 6'(window_lag) == 6'(issue_group) && ck > issue_word));
    end else begin
      window_ok = expanding && issue_group < window_groups
        && (issue_group < 5'd3 || 7'(cy) + 7'd5 >= 7'(issue_group) * 7'd2);
    end

    fine_ok = expanding && fine_issued < fine_words && 9'(fine_issued) <= 9'(fc) + 9'd3;
    acc_ok = expanding && acc_stream && acc_issued < fine_words && 9'(acc_issued) <= 9'(fc) + 9'd3;
    read_ok = !abort && !write_now && 3'(inflight) < 3'(MAX_READS);

    issue_window = read_ok && window_ok;
    issue_fine = read_ok && !window_ok && fine_ok && (!acc_ok || fine_issued <= acc_issued);
    issue_acc = read_ok && !window_ok && acc_ok && !issue_fine;
    issue = issue_window || issue_fine || issue_acc;

    issue_window_row = window_row(reducing, issue_group, issue_row, window_groups, coarse_size);
    if (issue_window) begin
      if (reducing) begin
        read_addr = window_base + 9'(issue_window_row) * 9'(row_words) + 9'(issue_word);
      end else begin
        read_addr = window_base + 9'(issue_window_row) * 9'(coarse_words) + 9'(issue_word);
      end
    end else if (issue_fine) begin
      read_addr = fine_base + 9'(fine_issued);
    end else begin
      read_addr = acc_base + 9'(acc_issued);
    end
  end

  // responses
  logic response;
  logic live;
  logic [1:0] head;
  logic [4:0] arrive_window_row;
  logic [4:0] arrive_slot_word;
  logic [2:0] arrive_quotient;

  always_comb begin
    response = rsp_valid && inflight != 3'd0;
    live = response && stale == 3'd0 && tag_count != 3'd0 && !abort;
    head = tag_fifo[0];
    arrive_window_row = window_row(reducing, arrive_group, arrive_row, window_groups, coarse_size);
    arrive_quotient = 3'(arrive_window_row / 5'd5);
    case (level_q)
      2'd0: arrive_slot_word = 5'(arrive_word);
      2'd1: arrive_slot_word = 5'({arrive_quotient[0], arrive_word[0]});
      default: arrive_slot_word = 5'(arrive_quotient[1:0]);
    endcase

    store_write = live;
    case (head)
      TAG_WINDOW: begin
        if (reducing) begin
          store_index = 5'(arrive_window_row % 5'd5) * 5'd4 + arrive_slot_word;
        end else begin
          store_index = 5'(arrive_group % 5'd3) * 5'd4 + 5'(arrive_word);
        end
      end
      TAG_FINE: store_index = 5'd12 + 5'(fine_arrived[1:0]);
      default: store_index = 5'd16 + 5'(acc_arrived[1:0]);
    endcase
  end

  // pass end
  logic decode_watch;
  logic decode_finish;
  logic pass_end;

  always_comb begin
    pass_end = (reducing && h_valid && h_end && h_row == 4'(half_rows - 5'd1))
      || (e_complete && tag_word[STAGES-1] == fine_words - 8'd1)
      || (kind == DECODE && decode_finish);
  end

  // done falls with the command at the port, one edge ahead of the input register,
  // because the sequencer samples done two edges after it issues; the reset is
  // folded in so that the port passes through one gate
  always_ff @(posedge clk) begin
    done <= !rst_n || (!port_cmd_valid && (done || ending));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind <= IDLE;
      level_q <= 2'd0;
      recon_q <= 1'b0;
      first_q <= 1'b0;
      ending <= 1'b0;
      decode_start <= 1'b0;
      decode_abort <= 1'b0;
      decode_watch <= 1'b0;
      decode_finish <= 1'b0;
    end else begin
      decode_start <= start_decode;
      decode_abort <= abort;

      if (abort) begin
        kind <= IDLE;
        ending <= 1'b1;
      end else if (take) begin
        level_q <= op_level;
        recon_q <= op == OP_RECON;
        first_q <= cmd[6];
        if (start_decode) begin
          kind <= DECODE;
        end else if (start_reduce) begin
          kind <= REDUCE;
        end else if (start_expand) begin
          kind <= EXPAND;
        end else begin
          ending <= 1'b1;
        end
      end else if (pass_end) begin
        kind <= IDLE;
        ending <= 1'b1;
      end else if (ending) begin
        ending <= 1'b0;
      end

      // the decode unit raises busy at the edge that takes start
      if (abort || start_pass) begin
        decode_watch <= 1'b0;
        decode_finish <= 1'b0;
      end else begin
        decode_watch <= decode_watch || decode_start;
        decode_finish <= kind == DECODE && decode_watch && !decode_busy;
      end
    end
  end

  // step counters, with the next position given out so that datapath
  // selections can be set up a cycle ahead
  always_comb begin
    setup_load = start_pass || step_fire;
    setup_level = start_pass ? op_level : level_q;
    setup_row = cy;
    setup_word = ck;
    setup_group = cg;
    if (start_pass) begin
      setup_row = 6'd0;
      setup_word = 2'd0;
      setup_group = 3'd0;
    end else if (step_fire) begin
      if (!step_last_group) begin
        setup_group = cg + 3'd1;
      end else begin
        setup_group = 3'd0;
        if (ck != 2'(row_words - 3'd1)) begin
          setup_word = ck + 2'd1;
        end else begin
          setup_word = 2'd0;
          setup_row = cy + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      cy <= 6'd0;
      ck <= 2'd0;
      cg <= 3'd0;
      h_valid <= 1'b0;
    end else begin
      h_valid <= reducing && step_fire;
      cy <= setup_row;
      ck <= setup_word;
      cg <= setup_group;
    end
  end

  // slot of each vertical tap for the next source row, set up ahead so
  // that the window selection does not wait on the division by five
  logic row_setup;
  logic [5:0] following_row;
  logic [2:0] following_base;
  logic [1:0] following_quotient [5];

  // a pass starts from row 0, and each row end moves to the row after
  always_comb begin
    row_setup = start_pass || (reducing && step_fire && step_row_end);
    following_row = cy + 6'd1;
    following_base = 3'((7'(following_row) * 7'd2 + 7'd3) % 7'd5);
    for (int s = 0; s < 5; s++) begin
      following_quotient[s] = 2'((7'(following_row) * 7'd2 + 7'((s + 5 - int'(following_base)) % 5) - 7'd2) / 7'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (row_setup) begin
      if (start_pass) begin
        row_top <= 1'b1;
        row_bottom <= 1'b0;
        row_base <= 3'd3;
        row_quotients <= '0;
      end else begin
        row_top <= 1'b0;
        row_bottom <= following_row == 6'(half_rows - 5'd1);
        row_base <= following_base;
        for (int s = 0; s < 5; s++) begin
          row_quotients[2*s +: 2] <= following_quotient[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start_pass) begin
      for (int s = 0; s < STAGES; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= expanding && step_fire;
      for (int s = 1; s < STAGES; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    h_end <= step_row_end;
    h_row <= cy[3:0];
    h_word <= ck;
    h_group <= cg;
  end

  always_ff @(posedge clk) begin
    tag_word[0] <= fc;
    tag_group[0] <= cg;
    for (int s = 1; s < STAGES; s++) begin
      tag_word[s] <= tag_word[s-1];
      tag_group[s] <= tag_group[s-1];
    end
  end

  // read issue and arrival positions
  always_ff @(posedge clk) begin
    if (!rst_n || abort || start_pass) begin
      issue_group <= 5'd0;
      issue_word <= 2'd0;
      issue_row <= 2'd0;
      arrive_group <= 5'd0;
      arrive_word <= 2'd0;
      arrive_row <= 2'd0;
      fine_issued <= 8'd0;
      fine_arrived <= 8'd0;
      acc_issued <= 8'd0;
      acc_arrived <= 8'd0;
    end else begin
      if (issue_window) begin
        if (issue_row != group_rows_last(reducing, issue_group, window_groups)) begin
          issue_row <= issue_row + 2'd1;
        end else begin
          issue_row <= 2'd0;
          if (issue_word != window_words_last) begin
            issue_word <= issue_word + 2'd1;
          end else begin
            issue_word <= 2'd0;
            issue_group <= issue_group + 5'd1;
          end
        end
      end
      if (issue_fine) begin
        fine_issued <= fine_issued + 8'd1;
      end
      if (issue_acc) begin
        acc_issued <= acc_issued + 8'd1;
      end

      if (live && head == TAG_WINDOW) begin
        if (arrive_row != group_rows_last(reducing, arrive_group, window_groups)) begin
          arrive_row <= arrive_row + 2'd1;
        end else begin
          arrive_row <= 2'd0;
          if (arrive_word != window_words_last) begin
            arrive_word <= arrive_word + 2'd1;
          end else begin
            arrive_word <= 2'd0;
            arrive_group <= arrive_group + 5'd1;
          end
        end
      end
      if (live && head == TAG_FINE) begin
        fine_arrived <= fine_arrived + 8'd1;
      end
      if (live && head == TAG_ACC) begin
        acc_arrived <= acc_arrived + 8'd1;
      end
    end
  end

  // outstanding reads; those issued before an abort are dropped on return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 3'd0;
      stale <= 3'd0;
      tag_count <= 3'd0;
    end else begin
      inflight <= inflight + 3'(issue) - 3'(response);
      if (abort) begin
        stale <= inflight - 3'(response);
        tag_count <= 3'd0;
      end else begin
        if (response && stale != 3'd0) begin
          stale <= stale - 3'd1;
        end
        tag_count <= tag_count + 3'(issue) - 3'(live);
      end
    end
  end

  logic [1:0] issue_tag;

  assign issue_tag = issue_window ? TAG_WINDOW : (issue_fine ? TAG_FINE : TAG_ACC);

  always_ff @(posedge clk) begin
    for (int e = 0; e < MAX_READS; e++) begin
      if (live) begin
        if (issue && 3'(e) == tag_count - 3'd1) begin
          tag_fifo[e] <= issue_tag;
        end else if (e < MAX_READS - 1) begin
          tag_fifo[e] <= tag_fifo[e+1];
        end
      end else if (issue && 3'(e) == tag_count) begin
        tag_fifo[e] <= issue_tag;
      end
    end
  end

  // bank port
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
    end else if (kind == DECODE && decode_valid) begin
      req_valid <= 1'b1;
      req_write <= 1'b1;
      req_addr <= 9'(decode_addr);
    end else if (write_now) begin
      req_valid <= 1'b1;
      req_write <= 1'b1;
      req_addr <= write_addr;
    end else if (issue) begin
      req_valid <= 1'b1;
      req_write <= 1'b0;
      req_addr <= read_addr;
    end else begin
      req_valid <= 1'b0;
    end
  end

  // write data is gathered in place, LANES pixels a step; with three lanes
  // a reduce step can complete a word and start the next, so the first
  // pixel of the next word is held for one edge
  logic spill_valid;
  logic [2:0] spill_position;
  logic [PIXEL_BITS-1:0] spill_pixel;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= 1'b0;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (reducing && out_spill[o]) begin
          spill_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (out_spill[o]) begin
        spill_position <= out_position[o];
        spill_pixel <= reduce_lanes[o*PIXEL_BITS +: PIXEL_BITS];
      end
    end
  end

  for (genvar p = 0; p < WORD_PIXELS; p++) begin : g_wdata
    localparam int GROUP = p / LANES;
    localparam int LANE = p % LANES;

    always_ff @(posedge clk) begin
      if (kind == DECODE && decode_valid) begin
        req_wdata[p*PIXEL_BITS +: PIXEL_BITS] <= decode_data[p*PIXEL_BITS +: PIXEL_BITS];
      end else if (reducing) begin
        if (spill_valid && spill_position == 3'(p)) begin
          req_wdata[p*PIXEL_BITS +: PIXEL_BITS] <= spill_pixel;
        end
        for (int o = 0; o < OUTPUTS; o++) begin
          if (out_valid[o] && !out_spill[o] && out_position[o] == 3'(p)) begin
            req_wdata[p*PIXEL_BITS +: PIXEL_BITS] <= reduce_lanes[o*PIXEL_BITS +: PIXEL_BITS];
          end
        end
      end else if (expanding && tag_valid[STAGES-1] && tag_group[STAGES-1] == 3'(GROUP)) begin
        req_wdata[p*PIXEL_BITS +: PIXEL_BITS] <= expand_lanes[LANE*PIXEL_BITS +: PIXEL_BITS];
      end
    end
  end

endmodule
