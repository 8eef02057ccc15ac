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

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] land;

  // entries shift towards the head, so the head is a register
  assign land = count - COUNT_BITS'(pop);
  assign head = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic take;
    logic shift;
    logic [WIDTH-1:0] next;

    assign take = push && (land == COUNT_BITS'(i));
    assign shift = pop && (COUNT_BITS'(i + 1) < count);

    if (i == DEPTH - 1) begin : g_last
      assign next = push_data;
    end else begin : g_inner
      assign next = take ? push_data : entry[i+1];
    end

    pyr_load_reg #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .load(take || shift),
      .scan_en(scan_en),
      .d(next),
      .q(entry[i])
    );
  end

endmodule
