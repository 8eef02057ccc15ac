module pyr_request_queue #(
  parameter int WIDTH = 8,
  parameter int FLAG_BITS = 1,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic [FLAG_BITS-1:0] push_flags,
  input  logic pop,
  output logic [COUNT_BITS-1:0] count,
  output logic head_valid,
  output logic [WIDTH-1:0] head,
  output logic [FLAG_BITS-1:0] head_flags
);

  // push_data comes from a register far from the queue, so it is written straight into the
  // entry that the write pointer selects and only the read side has a mux. The flags are read
  // through a copy of the read pointer of their own, away from the wide data mux's select tree.
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] flag_select;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [FLAG_BITS-1:0] flags [DEPTH];

  // count and pointers, with push and pop as selects only
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;
  logic [COUNT_BITS-1:0] count_popped;

  assign count_up = count + COUNT_BITS'(1);
  assign count_down = count - COUNT_BITS'(1);
  assign count_popped = pop ? count_down : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      flag_select <= DEPTH'(1);
    end else begin
      count <= push ? (pop ? count : count_up) : count_popped;
      head_valid <= push || count_popped != '0;
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        flag_select <= {flag_select[DEPTH-2:0], flag_select[DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pyr_load_reg #(
      .WIDTH(FLAG_BITS + WIDTH)
    ) u_entry (
      .clk(clk),
      .load(push && write_select[i]),
      .scan_en(scan_en),
      .d({push_flags, push_data}),
      .q({flags[i], entry[i]})
    );
  end

  // head
  always_comb begin
    head = '0;
    head_flags = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_select[i]}} & entry[i]);
      head_flags = head_flags | ({FLAG_BITS{flag_select[i]}} & flags[i]);
    end
  end

endmodule
