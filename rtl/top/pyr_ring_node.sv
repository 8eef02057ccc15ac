module pyr_ring_node
  import pyr_pkg::*;
(
  input  logic ring_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [RING_BITS-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [RING_BITS-1:0] out_data,
  output logic [2:0] frames,
  output logic [MAX_FRAMES*GAIN_BITS-1:0] gains,
  output logic [LEVELS*SHIFT_BITS-1:0] shifts,
  output logic [LEVELS*TABLE_BITS-1:0] weights,
  output logic copy_request,
  input  logic copy_ack,
  input  logic want_copy,
  input  logic have_copy,
  input  logic done_flag,
  input  logic error_flag
);

  localparam int FIFO_DEPTH = 2;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_FRAMES = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;

  // crossings from the core
  logic ack_synced;
  logic want_synced;
  logic have_synced;
  logic done_synced;
  logic error_synced;

  pyr_sync u_ack_sync (
    .clk(ring_clk),
    .clear_n(rst_n),
    .d(copy_ack),
    .q(ack_synced)
  );

  pyr_sync u_want_sync (
    .clk(ring_clk),
    .clear_n(rst_n),
    .d(want_copy),
    .q(want_synced)
  );

  pyr_sync u_have_sync (
    .clk(ring_clk),
    .clear_n(rst_n),
    .d(have_copy),
    .q(have_synced)
  );

  pyr_sync u_done_sync (
    .clk(ring_clk),
    .clear_n(rst_n),
    .d(done_flag),
    .q(done_synced)
  );

  pyr_sync u_error_sync (
    .clk(ring_clk),
    .clear_n(rst_n),
    .d(error_flag),
    .q(error_synced)
  );

  // input queue
  logic push;
  logic pop;
  logic [1:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic [RING_BITS-1:0] head;
  logic head_valid;

  assign push = in_valid && in_ready;
  assign head_valid = fifo_count != 2'd0;
  assign fifo_count_next = 3'(fifo_count) + 3'(push) - 3'(pop);

  pyr_queue #(
    .WIDTH(RING_BITS),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk(ring_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(1'b0),
    .push(push),
    .push_data(in_data),
    .pop(pop),
    .count(fifo_count),
    .head(head)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= fifo_count_next < 3'(FIFO_DEPTH);
    end
  end

  // header fields
  logic local_node;
  logic head_write;
  logic head_read;
  logic [7:0] head_address;
  logic held_class;

  assign local_node = head[13:8] == RING_NODE;
  assign head_write = local_node && head[15:14] == OP_WRITE;
  assign head_read = local_node && head[15:14] == OP_READ;
  assign head_address = head[7:0];

  // writes that change the configuration or start a copy
  assign held_class = head_address == ADDR_FRAMES
                   || head_address == ADDR_COMMIT
                   || (head_address >= 8'h08 && head_address <= 8'h13)
                   || (head_address >= 8'h40 && head_address <= 8'h7f);

  // packet state
  logic data_phase;
  logic [1:0] kind;
  logic [7:0] address;
  logic copy_busy;
  logic out_free;
  logic header_take;
  logic write_now;
  logic load_out;
  logic [RING_BITS-1:0] out_next;
  logic [RING_BITS-1:0] read_value;

  assign copy_busy = copy_request || ack_synced;
  assign out_free = !out_valid || out_ready;

  always_comb begin
    pop = 1'b0;
    header_take = 1'b0;
    write_now = 1'b0;
    load_out = 1'b0;
    out_next = head;
    if (head_valid && !data_phase) begin
      if (head_write) begin
        if (!(held_class && copy_busy)) begin
          pop = 1'b1;
          header_take = 1'b1;
        end
      end else if (out_free) begin
        pop = 1'b1;
        header_take = 1'b1;
        load_out = 1'b1;
        if (head_read) begin
          out_next = {OP_RESPONSE, head[13:0]};
        end
      end
    end else if (head_valid) begin
      if (kind == KIND_WRITE) begin
        pop = 1'b1;
        write_now = 1'b1;
      end else if (out_free) begin
        pop = 1'b1;
        load_out = 1'b1;
        if (kind == KIND_READ) begin
          out_next = read_value;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      kind <= KIND_FORWARD;
      address <= 8'h00;
    end else if (header_take) begin
      data_phase <= 1'b1;
      address <= head_address;
      if (head_write) begin
        kind <= KIND_WRITE;
      end else if (head_read) begin
        kind <= KIND_READ;
      end else begin
        kind <= KIND_FORWARD;
      end
    end else if (pop) begin
      data_phase <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_out) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load_out) begin
      out_data <= out_next;
    end
  end

  // copy request
  logic commit_write;
  logic write_open;
  logic want_start;

  assign commit_write = write_now && address == ADDR_COMMIT;
  assign write_open = data_phase && kind == KIND_WRITE;

  // a copy requested by the core must not start between a write's header and its data
  assign want_start = want_synced && !copy_busy && !write_open && !(header_take && head_write);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      copy_request <= 1'b0;
    end else if (copy_request) begin
      copy_request <= !ack_synced;
    end else begin
      copy_request <= commit_write || want_start;
    end
  end

  // registers, written through clock gates; reset loads every register at once
  logic [GAIN_BITS-1:0] gain_next;
  logic [SHIFT_BITS-1:0] shift_next;
  logic [WEIGHT_BITS-1:0] weight_next;
  logic [2:0] frames_next;

  assign frames_next = rst_n ? head[2:0] : 3'd3;
  assign gain_next = rst_n ? head[GAIN_BITS-1:0] : 12'h100;
  assign shift_next = rst_n ? head[SHIFT_BITS-1:0] : 4'd4;
  assign weight_next = rst_n ? head[WEIGHT_BITS-1:0] : 8'h80;

  pyr_load_reg #(
    .WIDTH(3)
  ) u_frames (
    .clk(ring_clk),
    .load(!rst_n || (write_now && address == ADDR_FRAMES)),
    .scan_en(scan_en),
    .d(frames_next),
    .q(frames)
  );

  for (genvar f = 0; f < MAX_FRAMES; f++) begin : g_gain
    pyr_load_reg #(
      .WIDTH(GAIN_BITS)
    ) u_gain (
      .clk(ring_clk),
      .load(!rst_n || (write_now && address == 8'h08 + 8'(f))),
      .scan_en(scan_en),
      .d(gain_next),
      .q(gains[f*GAIN_BITS +: GAIN_BITS])
    );
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_shift
    pyr_load_reg #(
      .WIDTH(SHIFT_BITS)
    ) u_shift (
      .clk(ring_clk),
      .load(!rst_n || (write_now && address == 8'h10 + 8'(k))),
      .scan_en(scan_en),
      .d(shift_next),
      .q(shifts[k*SHIFT_BITS +: SHIFT_BITS])
    );
  end

  for (genvar i = 0; i < LEVELS * TABLE_ENTRIES; i++) begin : g_weight
    pyr_load_reg #(
      .WIDTH(WEIGHT_BITS)
    ) u_weight (
      .clk(ring_clk),
      .load(!rst_n || (write_now && address == 8'h40 + 8'(i))),
      .scan_en(scan_en),
      .d(weight_next),
      .q(weights[i*WEIGHT_BITS +: WEIGHT_BITS])
    );
  end

  // read data
  always_comb begin
    read_value = '0;
    if (address == ADDR_ID) begin
      read_value = ENGINE_ID;
    end else if (address == ADDR_FRAMES) begin
      read_value[2:0] = frames;
    end else if (address == ADDR_COMMIT) begin
      read_value[0] = copy_busy;
    end else if (address == ADDR_STATUS) begin
      read_value[3:0] = {have_synced, copy_busy, error_synced, done_synced};
    end else if (address[7:3] == 5'b00001) begin
      read_value[GAIN_BITS-1:0] = gains[address[2:0]*GAIN_BITS +: GAIN_BITS];
    end else if (address[7:2] == 6'b000100) begin
      read_value[SHIFT_BITS-1:0] = shifts[address[1:0]*SHIFT_BITS +: SHIFT_BITS];
    end else if (address[7:6] == 2'b01) begin
      read_value[WEIGHT_BITS-1:0] = weights[address[5:0]*WEIGHT_BITS +: WEIGHT_BITS];
    end
  end

endmodule
