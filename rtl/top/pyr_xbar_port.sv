module pyr_xbar_port
  import pyr_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic clk,
  input  logic frozen_clk,
  input  logic advance,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tile_req_valid,
  input  logic tile_req_write,
  input  logic [TILE_ADDR_BITS-1:0] tile_req_addr,
  input  logic [WORD_BITS-1:0] tile_req_wdata,
  output logic tile_rsp_valid,
  output logic [WORD_BITS-1:0] tile_rsp_data,
  output logic [GROUP_BANKS-1:0] head_request,
  output logic head_write,
  output logic [BANK_ADDR_BITS-1:0] head_word,
  output logic [WORD_BITS-1:0] head_wdata,
  input  logic granted,
  input  logic return_valid,
  input  logic [WORD_BITS-1:0] return_data,
  output logic backlog,
  output logic idle
);

  localparam int REQUEST_BITS = 1 + TILE_ADDR_BITS + WORD_BITS;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RETURN_COUNT_BITS = $clog2(RETURN_DEPTH + 1);

  // tile-side register, in the frozen domain
  logic t_valid;
  logic [REQUEST_BITS-1:0] t_request;
  logic t_fresh;

  always_ff @(posedge frozen_clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= tile_req_valid;
    end
  end

  pyr_load_reg #(
    .WIDTH(REQUEST_BITS)
  ) u_tile_side (
    .clk(clk),
    .load(advance && tile_req_valid),
    .scan_en(scan_en),
    .d({tile_req_write, tile_req_addr, tile_req_wdata}),
    .q(t_request)
  );

  // set after an enabled edge, so a held T register is pushed only once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_fresh <= 1'b0;
    end else begin
      t_fresh <= advance;
    end
  end

  // bank-side queue
  // Each entry keeps its bank decoded one-hot beside the request, one gate behind T, so the
  // arbiters see a head request without an adder or a compare.
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic queue_valid;
  logic [REQUEST_BITS-1:0] head;
  logic [TILE_ADDR_BITS-1:0] head_addr;
  logic [1:0] push_bank;
  logic [GROUP_BANKS-1:0] push_banks;
  logic [GROUP_BANKS-1:0] head_banks;

  assign push_bank = t_request[WORD_BITS +: 2] + 2'(SLOT);

  for (genvar b = 0; b < GROUP_BANKS; b++) begin : g_push_bank
    assign push_banks[b] = push_bank == 2'(b);
  end

  pyr_request_queue #(
    .WIDTH(REQUEST_BITS),
    .FLAG_BITS(GROUP_BANKS),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(t_valid && t_fresh),
    .push_data(t_request),
    .push_flags(push_banks),
    .pop(granted),
    .count(queue_count),
    .head_valid(queue_valid),
    .head(head),
    .head_flags(head_banks)
  );

  assign head_request = {GROUP_BANKS{queue_valid}} & head_banks;
  assign {head_write, head_addr, head_wdata} = head;
  assign head_word = BANK_ADDR_BITS'(SLOT_WORDS * SLOT) + BANK_ADDR_BITS'(head_addr[TILE_ADDR_BITS-1:2]);
  assign backlog = queue_count >= QUEUE_COUNT_BITS'(2);

  // return register and return queue
  logic ret_valid;
  logic [WORD_BITS-1:0] ret_data;
  logic [RETURN_COUNT_BITS-1:0] return_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= return_valid;
    end
  end

  pyr_load_reg #(
    .WIDTH(WORD_BITS)
  ) u_return (
    .clk(clk),
    .load(return_valid),
    .scan_en(scan_en),
    .d(return_data),
    .q(ret_data)
  );

  pyr_queue #(
    .WIDTH(WORD_BITS),
    .DEPTH(RETURN_DEPTH)
  ) u_return_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(1'b0),
    .push(ret_valid),
    .push_data(ret_data),
    .pop(tile_rsp_valid && advance),
    .count(return_count),
    .head(tile_rsp_data)
  );

  assign tile_rsp_valid = return_count != '0;
  assign idle = !t_valid && !queue_valid && !ret_valid && return_count == '0;

endmodule
