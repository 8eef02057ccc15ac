module pyr_tile_store
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic scan_en,
  input  logic write,
  input  logic [4:0] index,
  input  logic [WORD_BITS-1:0] data,
  output logic [20*WORD_BITS-1:0] words
);

  // five slots of four words, each word behind its own gate
  for (genvar w = 0; w < 20; w++) begin : g_word
    logic word_clk;
    logic [WORD_BITS-1:0] word_q;

    pyr_icg u_icg (
      .clk(clk),
      .enable(run && write && index == 5'(w)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= data;
    end

    assign words[w*WORD_BITS +: WORD_BITS] = word_q;
  end

endmodule
