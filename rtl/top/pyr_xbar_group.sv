module pyr_xbar_group
  import pyr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic stall,
  input  logic [SLOTS-1:0] tile_req_valid,
  input  logic [SLOTS-1:0] tile_req_write,
  input  logic [SLOTS*TILE_ADDR_BITS-1:0] tile_req_addr,
  input  logic [SLOTS*WORD_BITS-1:0] tile_req_wdata,
  output logic [SLOTS-1:0] tile_rsp_valid,
  output logic [SLOTS*WORD_BITS-1:0] tile_rsp_data,
  input  logic out_req_valid,
  input  logic [1:0] out_req_bank,
  input  logic [BANK_ADDR_BITS-1:0] out_req_word,
  output logic out_grant,
  output logic out_ret_valid,
  output logic [WORD_BITS-1:0] out_ret_data,
  output logic flag,
  output logic idle
);

  // the output port is served after the three tile slots
  localparam int PORTS = SLOTS + 1;
  localparam int OUT_PORT = SLOTS;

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

  // tile ports
  logic [GROUP_BANKS-1:0] head_request [SLOTS];
  logic [SLOTS-1:0] head_write;
  logic [BANK_ADDR_BITS-1:0] head_word [SLOTS];
  logic [WORD_BITS-1:0] head_wdata [SLOTS];
  logic [SLOTS-1:0] granted;
  logic [SLOTS-1:0] return_valid;
  logic [WORD_BITS-1:0] return_data [PORTS];
  logic [SLOTS-1:0] backlog;
  logic [SLOTS-1:0] port_idle;

  for (genvar s = 0; s < SLOTS; s++) begin : g_port
    pyr_xbar_port #(
      .SLOT(s)
    ) u_port (
      .clk(clk),
      .frozen_clk(frozen_clk),
      .advance(advance),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .tile_req_valid(tile_req_valid[s]),
      .tile_req_write(tile_req_write[s]),
      .tile_req_addr(tile_req_addr[s*TILE_ADDR_BITS +: TILE_ADDR_BITS]),
      .tile_req_wdata(tile_req_wdata[s*WORD_BITS +: WORD_BITS]),
      .tile_rsp_valid(tile_rsp_valid[s]),
      .tile_rsp_data(tile_rsp_data[s*WORD_BITS +: WORD_BITS]),
      .head_request(head_request[s]),
      .head_write(head_write[s]),
      .head_word(head_word[s]),
      .head_wdata(head_wdata[s]),
      .granted(granted[s]),
      .return_valid(return_valid[s]),
      .return_data(return_data[s]),
      .backlog(backlog[s]),
      .idle(port_idle[s])
    );
  end

  // arbitration and banks
  logic [SLOTS-1:0] grant [GROUP_BANKS];
  logic [GROUP_BANKS-1:0] out_grants;
  logic [GROUP_BANKS-1:0] conflict;
  logic [GROUP_BANKS-1:0] served_read;
  logic [1:0] served_port [GROUP_BANKS];
  logic [WORD_BITS-1:0] bank_rdata [GROUP_BANKS];

  for (genvar b = 0; b < GROUP_BANKS; b++) begin : g_bank
    logic [SLOTS-1:0] request;
    logic enable;
    logic write;
    logic [BANK_ADDR_BITS-1:0] word;
    logic [WORD_BITS-1:0] wdata;
    logic [1:0] port;

    for (genvar s = 0; s < SLOTS; s++) begin : g_request
      assign request[s] = head_request[s][b];
    end

    // lowest slot first
    assign grant[b] = request & ~(request - SLOTS'(1));
    assign out_grants[b] = out_req_valid && out_req_bank == 2'(b) && request == '0;
    assign conflict[b] = (request & (request - SLOTS'(1))) != '0;

    // grants are one-hot, so each bank input is a single AND-OR level
    always_comb begin
      enable = out_grants[b] || request != '0;
      write = 1'b0;
      word = {BANK_ADDR_BITS{out_grants[b]}} & out_req_word;
      wdata = '0;
      port = 2'(OUT_PORT);
      for (int s = 0; s < SLOTS; s++) begin
        write = write | (grant[b][s] & head_write[s]);
        word = word | ({BANK_ADDR_BITS{grant[b][s]}} & head_word[s]);
        wdata = wdata | ({WORD_BITS{grant[b][s]}} & head_wdata[s]);
        if (grant[b][s]) begin
          port = 2'(s);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        served_read[b] <= 1'b0;
        served_port[b] <= 2'd0;
      end else begin
        served_read[b] <= enable && !write;
        served_port[b] <= port;
      end
    end

    pyr_bank u_bank (
      .clk(clk),
      .enable(enable),
      .write(write),
      .addr(word),
      .wdata(wdata),
      .rdata(bank_rdata[b])
    );
  end

  // a head is granted by the one bank it asks for
  always_comb begin
    granted = '0;
    for (int b = 0; b < GROUP_BANKS; b++) begin
      granted = granted | grant[b];
    end
  end

  assign out_grant = |out_grants;

  // read data to the port that was served one cycle ago
  logic [PORTS-1:0] port_return;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_return[p] = 1'b0;
      return_data[p] = '0;
      for (int b = 0; b < GROUP_BANKS; b++) begin
        port_return[p] = port_return[p] | (served_read[b] && served_port[b] == 2'(p));
        return_data[p] = return_data[p] | ({WORD_BITS{served_read[b] && served_port[b] == 2'(p)}} & bank_rdata[b]);
      end
    end
  end

  assign return_valid = port_return[SLOTS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ret_valid <= 1'b0;
    end else begin
      out_ret_valid <= port_return[OUT_PORT];
    end
  end

  pyr_load_reg #(
    .WIDTH(WORD_BITS)
  ) u_out_return (
    .clk(clk),
    .load(port_return[OUT_PORT]),
    .scan_en(scan_en),
    .d(return_data[OUT_PORT]),
    .q(out_ret_data)
  );

  // output reads never count towards the stall
  logic tile_read_pending;

  always_comb begin
    tile_read_pending = 1'b0;
    for (int b = 0; b < GROUP_BANKS; b++) begin
      if (served_read[b] && served_port[b] != 2'(OUT_PORT)) begin
        tile_read_pending = 1'b1;
      end
    end
  end

  assign flag = |conflict || |backlog;
  assign idle = &port_idle && !tile_read_pending;

endmodule
