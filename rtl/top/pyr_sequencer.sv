module pyr_sequencer
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic start_request,
  output logic start_taken,
  input  logic aborting,
  output logic abort_done,
  output logic dispatch_block,
  input  logic [2:0] frames,
  input  logic [TILES-1:0] tile_done,
  input  logic crossbar_idle,
  output logic busy,
  output logic cmd_valid,
  output logic [CMD_BITS-1:0] cmd,
  output logic [2:0] cmd_frame,
  output logic [1:0] cmd_level,
  output logic job_valid,
  output logic job_halo,
  output logic job_accumulator,
  input  logic job_ready
);

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    ISSUE,
    SETTLE,
    FINISH,
    HALO_START,
    HALO_WAIT,
    OUTPUT,
    ABORT_BLOCK,
    ABORT_ISSUE,
    ABORT_SETTLE,
    ABORT_FINISH,
    ABORT_FLUSH
  } state_t;

  // steps of a frame, then of the collapse
  localparam logic [3:0] STEP_DECODE = 4'd0;
  localparam logic [3:0] STEP_REDUCE0 = 4'd1;
  localparam logic [3:0] STEP_BLEND0 = 4'd2;
  localparam logic [3:0] STEP_REDUCE1 = 4'd3;
  localparam logic [3:0] STEP_BLEND1 = 4'd4;
  localparam logic [3:0] STEP_REDUCE2 = 4'd5;
  localparam logic [3:0] STEP_HALO = 4'd6;
  localparam logic [3:0] STEP_BLEND2 = 4'd7;
  localparam logic [3:0] STEP_BLEND3 = 4'd8;
  localparam logic [3:0] STEP_COLLAPSE_HALO = 4'd9;
  localparam logic [3:0] STEP_RECON2 = 4'd10;
  localparam logic [3:0] STEP_RECON1 = 4'd11;
  localparam logic [3:0] STEP_RECON0 = 4'd12;
  localparam logic [3:0] STEP_OUTPUT = 4'd13;

  // a tile lowers done at most three enabled edges after the command leaves this unit
  localparam logic [2:0] SETTLE_CYCLES = 3'd5;

  logic frozen_clk;
  logic advance;

  pyr_stall_gate u_stall_gate (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .gated_clk(frozen_clk),
    .advance(advance)
  );

  // the idle flag lags by one cycle, the done flags by two enabled edges, so a request
  // that leaves a tile with its done is always seen in the crossbar
  logic idle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= crossbar_idle;
    end
  end

  state_t state;
  logic [3:0] step;
  logic [2:0] frame;
  logic [2:0] settle;
  logic done_seen;
  logic done_confirmed;
  logic pass_over;

  assign pass_over = done_confirmed && idle_seen;

  // command of the current step
  logic [3:0] step_op;
  logic [1:0] step_level;
  logic step_halo;

  always_comb begin
    step_op = OP_NOP;
    step_level = 2'd0;
    step_halo = 1'b0;
    case (step)
      STEP_DECODE: begin
        step_op = OP_DECODE;
      end
      STEP_REDUCE0: begin
        step_op = OP_REDUCE;
      end
      STEP_BLEND0: begin
        step_op = OP_BLEND;
      end
      STEP_REDUCE1: begin
        step_op = OP_REDUCE;
        step_level = 2'd1;
      end
      STEP_BLEND1: begin
        step_op = OP_BLEND;
        step_level = 2'd1;
      end
      STEP_REDUCE2: begin
        step_op = OP_REDUCE;
        step_level = 2'd2;
      end
      STEP_HALO: begin
        step_halo = 1'b1;
      end
      STEP_BLEND2: begin
        step_op = OP_BLEND;
        step_level = 2'd2;
      end
      STEP_BLEND3: begin
        step_op = OP_BLEND;
        step_level = 2'd3;
      end
      STEP_COLLAPSE_HALO: begin
        step_halo = 1'b1;
      end
      STEP_RECON2: begin
        step_op = OP_RECON;
        step_level = 2'd2;
      end
      STEP_RECON1: begin
        step_op = OP_RECON;
        step_level = 2'd1;
      end
      STEP_RECON0: begin
        step_op = OP_RECON;
      end
      default: begin
        step_op = OP_NOP;
      end
    endcase
  end

  logic abort_state;
  logic first_frame;

  assign abort_state = state == ABORT_BLOCK
                    || state == ABORT_ISSUE
                    || state == ABORT_SETTLE
                    || state == ABORT_FINISH
                    || state == ABORT_FLUSH;
  assign first_frame = frame == 3'd0 && step < STEP_COLLAPSE_HALO;

  assign start_taken = state == IDLE && start_request && !aborting;
  assign abort_done = state == ABORT_FLUSH;
  assign dispatch_block = abort_state;
  assign busy = state != IDLE;

  always_comb begin
    cmd_valid = 1'b0;
    cmd = {1'b0, first_frame, step_level, step_op};
    if (state == ISSUE) begin
      cmd_valid = 1'b1;
    end else if (state == ABORT_ISSUE) begin
      cmd_valid = 1'b1;
      cmd = {4'd0, OP_ABORT};
    end
  end

  assign cmd_frame = frame;
  assign cmd_level = step_level;
  assign job_valid = state == HALO_START || state == OUTPUT;
  assign job_halo = state == HALO_START;
  assign job_accumulator = step == STEP_COLLAPSE_HALO;

  always_ff @(posedge frozen_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= STEP_DECODE;
      frame <= 3'd0;
      settle <= 3'd0;
      done_seen <= 1'b0;
      done_confirmed <= 1'b0;
    end else begin
      done_seen <= &tile_done;
      done_confirmed <= done_seen;
      if (aborting && !abort_state && state != OUTPUT) begin
        state <= ABORT_BLOCK;
      end else begin
        case (state)
          IDLE: begin
            if (start_taken) begin
              step <= STEP_DECODE;
              frame <= 3'd0;
              state <= NEXT;
            end
          end
          NEXT: begin
            if (step == STEP_OUTPUT) begin
              state <= OUTPUT;
            end else if (step_halo) begin
              state <= HALO_START;
            end else begin
              state <= ISSUE;
            end
          end
          ISSUE: begin
            settle <= SETTLE_CYCLES;
            state <= SETTLE;
          end
          SETTLE: begin
            settle <= settle - 3'd1;
            if (settle == 3'd1) begin
              state <= FINISH;
            end
          end
          FINISH: begin
            if (pass_over) begin
              state <= NEXT;
              if (step == STEP_BLEND3 && frame != frames) begin
                step <= STEP_DECODE;
                frame <= frame + 3'd1;
              end else begin
                step <= step + 4'd1;
              end
            end
          end
          HALO_START: begin
            if (job_ready) begin
              state <= HALO_WAIT;
            end
          end
          HALO_WAIT: begin
            if (job_ready) begin
              step <= step + 4'd1;
              state <= NEXT;
            end
          end
          OUTPUT: begin
            if (job_ready) begin
              state <= IDLE;
            end
          end
          ABORT_BLOCK: begin
            state <= ABORT_ISSUE;
          end
          ABORT_ISSUE: begin
            settle <= SETTLE_CYCLES;
            state <= ABORT_SETTLE;
          end
          ABORT_SETTLE: begin
            settle <= settle - 3'd1;
            if (settle == 3'd1) begin
              state <= ABORT_FINISH;
            end
          end
          ABORT_FINISH: begin
            if (pass_over) begin
              state <= ABORT_FLUSH;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
