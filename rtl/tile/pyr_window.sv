module pyr_window
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic push,
  input  logic [PAYLOAD_BITS-1:0] push_payload,
  input  logic push_first,
  input  logic push_last,
  input  logic pop,
  output logic head_valid,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  output logic head_first,
  output logic head_last
);

  logic [1:0] valid;
  logic [PAYLOAD_BITS-1:0] tail_payload;
  logic tail_first;
  logic tail_last;
  logic head_from_tail;
  logic head_from_push;
  logic tail_from_push;

  // slot 0 is the head, and the tail moves up when the head leaves
  assign head_from_tail = pop && valid[1];
  assign head_from_push = push && (pop ? !valid[1] : !valid[0]);
  assign tail_from_push = push && (pop ? valid[1] : valid[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= 2'b00;
    end else begin
      valid[0] <= head_from_tail || head_from_push || (valid[0] && !pop);
      valid[1] <= tail_from_push || (valid[1] && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_tail) begin
      head_payload <= tail_payload;
      head_first <= tail_first;
      head_last <= tail_last;
    end else if (head_from_push) begin
      head_payload <= push_payload;
      head_first <= push_first;
      head_last <= push_last;
    end
    if (tail_from_push) begin
      tail_payload <= push_payload;
      tail_first <= push_first;
      tail_last <= push_last;
    end
  end

  assign head_valid = valid[0];

endmodule
