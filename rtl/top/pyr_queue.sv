module pyr_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [COUNT_BITS-1:0] count,
  output logic [WIDTH-1:0] head
);

  // the head is a register of its own; the other entries form a ring behind it and are
  // written in place, so only the head has an input mux
  localparam int SPARE = DEPTH - 1;
  localparam int POINTER_BITS = SPARE > 1 ? $clog2(SPARE) : 1;

  logic head_full;
  logic head_load;
  logic [WIDTH-1:0] head_next;

  assign head_full = count != '0;
  assign head_load = pop || (push && !head_full);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  if (SPARE == 0) begin : g_single
    assign head_next = push_data;
  end else begin : g_ring
    logic [COUNT_BITS-1:0] spare_count;
    logic spare_write;
    logic spare_read;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [WIDTH-1:0] spare [SPARE];

    assign spare_count = head_full ? count - COUNT_BITS'(1) : '0;
    assign spare_read = pop && spare_count != '0;
    assign spare_write = push && head_full && !(pop && spare_count == '0);

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (spare_write) begin
          write_pointer <= write_pointer == POINTER_BITS'(SPARE - 1) ? '0 : write_pointer + POINTER_BITS'(1);
        end
        if (spare_read) begin
          read_pointer <= read_pointer == POINTER_BITS'(SPARE - 1) ? '0 : read_pointer + POINTER_BITS'(1);
        end
      end
    end

    for (genvar i = 0; i < SPARE; i++) begin : g_entry
      pyr_load_reg #(
        .WIDTH(WIDTH)
      ) u_entry (
        .clk(clk),
        .load(spare_write && write_pointer == POINTER_BITS'(i)),
        .scan_en(scan_en),
        .d(push_data),
        .q(spare[i])
      );
    end

    // one-hot selects keep the head mux to a single AND-OR level
    always_comb begin
      head_next = {WIDTH{spare_count == '0}} & push_data;
      for (int i = 0; i < SPARE; i++) begin
        head_next = head_next | ({WIDTH{spare_count != '0 && read_pointer == POINTER_BITS'(i)}} & spare[i]);
      end
    end
  end

  pyr_load_reg #(
    .WIDTH(WIDTH)
  ) u_head (
    .clk(clk),
    .load(head_load),
    .scan_en(scan_en),
    .d(head_next),
    .q(head)
  );

endmodule
