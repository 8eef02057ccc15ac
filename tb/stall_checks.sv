`timescale 1ns/1ps

package stall_checks_pkg;

  localparam int GROUPS = 4;
  localparam int SLOTS = 3;
  localparam int PORTS = GROUPS * SLOTS;
  localparam int GROUP_BANKS = 4;
  localparam int RESET_QUIET_CYCLES = 8;

  // 19 stall gates, 480 in the tiles, 15 load gates of the frozen domain, 12 return registers and
  // 84 queue entries; a gate missed by its name must fail the run, not pass unchecked
  localparam int WATCHED_GATES = 610;

  // clock gate roles
  localparam int ROLE_NONE = 0;
  localparam int ROLE_STALL_GATE = 1;
  localparam int ROLE_FROZEN = 2;
  localparam int ROLE_TILE_SIDE = 3;
  localparam int ROLE_RETURN = 4;
  localparam int ROLE_QUEUE_WRITE = 5;

  // One copy of the state serves every bound checker. Its functions are static class methods
  // because the simulator would otherwise inline them into each of the clock gate cells.
  class monitor;

    static longint cycle;
    static longint quiet_until;
    static string test_name = "workload";
    static string top_place;

    // decision register D, seen only where the top is simulated as its RTL
    static bit decision_present;
    static bit decision_now;
    static bit decision_last;
    static bit decision_last_valid;

    // stall registers S, which must all agree
    static int stall_registers;
    static int stall_reports;
    static bit stall_now;
    static string stall_first;
    static bit stall_last;
    static bit stall_last_valid;
    static longint frozen_cycles;
    static longint frozen_stretches;

    // gated clocks, by their place below the design
    static string gate_place [$];
    static int gate_role [$];
    static int gate_port [$];

    // tile ports, numbered 3g + s
    static bit tile_side_load [PORTS];
    static bit tile_side_load_last [PORTS];
    static bit return_load [PORTS];
    static bit return_load_last [PORTS];
    static int return_count [PORTS];

    // writes into the request queues and the return queues' spare entries of a group
    static int queue_writes [GROUPS];

    static function bit checking();
      return cycle > quiet_until;
    endfunction

    static function void fail(input string check, input string place, input string message);
      $display("BENCH FAIL %s: %s at %s: %s (clk cycle %0d, %0.3f ns)", test_name, check, place, message,
               cycle, $realtime);
      $finish;
    endfunction

    static function int find(input string text, input string part);
      for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part) return i;
      return -1;
    endfunction

    // the number in brackets after name, or -1
    static function int index_after(input string text, input string name);
      int at = find(text, {name, "["});
      int value = 0;
      if (at < 0) return -1;
      for (int i = at + name.len() + 1; i < text.len() && text[i] != "]"; i++)
        value = value * 10 + (text[i] - "0");
      return value;
    endfunction

    // the instance path below dut, less the checker's own name
    static function string place_of(input string path);
      int at = find(path, ".dut.");
      string rest = at < 0 ? path : path.substr(at + 5, path.len() - 1);
      for (int i = rest.len() - 1; i > 0; i--)
        if (rest[i] == ".") return rest.substr(0, i - 1);
      return "dut";
    endfunction

    static function void start(input string path);
      top_place = place_of(path);
      void'($value$plusargs("test=%s", test_name));
      quiet_until = RESET_QUIET_CYCLES;
    endfunction

    static function void rest();
      quiet_until = cycle + RESET_QUIET_CYCLES;
    endfunction

    // S in the current cycle, from one register
    static function void report_stall(input string place, input bit value);
      if (!checking()) return;
      if (decision_present && decision_last_valid && value != decision_last)
        fail("stall-register", place, $sformatf("S is %0d, but D was %0d one cycle before", value, decision_last));
      if (stall_reports != 0 && value != stall_now)
        fail("stall-register", place, $sformatf("S is %0d, but %s holds %0d", value, stall_first, stall_now));
      if (stall_reports == 0) begin
        stall_now = value;
        stall_first = place;
      end
      stall_reports++;
    endfunction

    static function int add_gate(input string path);
      string place = place_of(path);
      int role = ROLE_NONE;
      if (find(place, "u_tile.u_icg") >= 0 || find(place, "u_stall_gate.u_gate") >= 0)
        role = ROLE_STALL_GATE;
      else if (find(place, "u_tile.") >= 0 || find(place, "u_broadcast.") >= 0 || find(place, "u_dispatch.u_beat") >= 0)
        role = ROLE_FROZEN;
      else if (find(place, "u_port.u_tile_side") >= 0)
        role = ROLE_TILE_SIDE;
      else if (find(place, "u_port.u_return.") >= 0)
        role = ROLE_RETURN;
      else if (find(place, "u_out_return") < 0 && find(place, "u_return_queue.u_head") < 0 && index_after(place, "g_group") >= 0)
        role = ROLE_QUEUE_WRITE;
      if (role == ROLE_NONE) return -1;
      if (role == ROLE_STALL_GATE) stall_registers++;
      gate_place.push_back(place);
      gate_role.push_back(role);
      gate_port.push_back(role == ROLE_QUEUE_WRITE ? index_after(place, "g_group")
                                                   : index_after(place, "g_group") * SLOTS + index_after(place, "g_port"));
      return gate_place.size() - 1;
    endfunction

    // a gated clock's edge, against S of the cycle before
    static function void report_gate(input int gate, input bit enable, input bit test_enable, input bit rose);
      int role = gate_role[gate];
      int port = gate_port[gate];
      if (role == ROLE_STALL_GATE) report_stall(gate_place[gate], !enable);
      if (checking() && stall_last_valid && !test_enable && role <= ROLE_TILE_SIDE) begin
        if (role == ROLE_STALL_GATE && !rose && !stall_last)
          fail("stall-gate", gate_place[gate], "the clock stopped although S was low in the cycle before");
        if (rose && stall_last)
          fail("stall-gate", gate_place[gate], "the clock ran although S was high in the cycle before");
      end
      if (rose) begin
        case (role)
          ROLE_TILE_SIDE: tile_side_load[port] = 1'b1;
          ROLE_RETURN: return_load[port] = 1'b1;
          ROLE_QUEUE_WRITE: queue_writes[port]++;
          default: ;
        endcase
      end
    endfunction

    // at the edge that ends the cycle, once every unit has reported it
    static function void end_cycle(input bit reset_n, input bit test_enable);
      bit push;
      bit pop;
      int loads;
      int spares;

      if (!reset_n || test_enable) rest();

      if (cycle == 0 && gate_place.size() != WATCHED_GATES)
        fail("stall-gate", top_place, $sformatf("%0d clock gates found by name, %0d expected", gate_place.size(),
                                                WATCHED_GATES));

      if (checking()) begin
        if (stall_reports != stall_registers)
          fail("stall-register", top_place, $sformatf("%0d of %0d stall registers reported S", stall_reports,
                                                      stall_registers));
        if (stall_now) frozen_cycles++;
        if (stall_now && stall_last_valid && !stall_last) frozen_stretches++;
      end

      for (int g = 0; g < GROUPS; g++) begin
        loads = 0;
        spares = 0;
        for (int p = g * SLOTS; p < (g + 1) * SLOTS; p++) begin
          loads += int'(tile_side_load_last[p]);

          // A spare entry of a return queue takes read data only behind data that the tile has
          // not taken, and a tile takes the head at every enabled edge.
          push = return_load_last[p];
          pop = return_count[p] != 0 && !stall_last;
          spares += int'(push && return_count[p] != 0 && !(pop && return_count[p] == 1));
          return_count[p] = checking() ? return_count[p] + int'(push) - int'(pop) : 0;

          tile_side_load_last[p] = tile_side_load[p];
          tile_side_load[p] = 1'b0;
          return_load_last[p] = return_load[p];
          return_load[p] = 1'b0;
        end

        // each T register is pushed once, at the edge after it was loaded
        if (checking() && stall_last_valid && queue_writes[g] != loads + spares)
          fail("queue-writes", $sformatf("g_group[%0d].u_group", g),
               $sformatf("%0d queue entries written, expected %0d pushes of T registers loaded at the edge before and %0d spare return entries",
                         queue_writes[g], loads, spares));
        queue_writes[g] = 0;
      end

      stall_last = stall_now;
      stall_last_valid = checking() && stall_reports != 0;
      stall_reports = 0;
      decision_last = decision_now;
      decision_last_valid = decision_present && checking();
      cycle++;
    endfunction

    // The conflicts case is built so that tiles of a group ask for one bank at once, so a run of
    // it without a stall has lost the decision. The count is printed only on request, because the
    // bench's verdict must stay its last line.
    static function void summary();
      if ($test$plusargs("stall_summary"))
        $display("stall checks: %0d stall registers, %0d gated clocks, %0d frozen cycles in %0d stretches, D %0s",
                 stall_registers, gate_place.size(), frozen_cycles, frozen_stretches,
                 decision_present ? "checked" : "not seen");
      if (test_name == "conflicts" && frozen_stretches == 0)
        $display("BENCH FAIL %s: stall-seen at %s: no cycle with S high in the whole run (clk cycle %0d, %0.3f ns)",
                 test_name, top_place, cycle, $realtime);
    endfunction

  endclass

endpackage

// every clock gate cell, in the RTL and in a flattened netlist alike
module stall_checks_gate (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  int gate;
  bit rose;

  initial gate = stall_checks_pkg::monitor::add_gate($sformatf("%m"));

  always @(posedge GCLK) rose = 1'b1;

  always @(negedge CLK) begin
    if (gate >= 0) stall_checks_pkg::monitor::report_gate(gate, ENA, SE, rose);
    rose = 1'b0;
  end

endmodule

module stall_checks_decision (
  input logic clk,
  input logic [3:0] group_flag,
  input logic stall
);

  import stall_checks_pkg::monitor;

  string place;
  bit flags_last;
  bit flags_last_valid;

  initial begin
    place = monitor::place_of($sformatf("%m"));
    monitor::decision_present = 1'b1;
  end

  always @(negedge clk) begin
    if (flags_last_valid && monitor::checking() && stall != flags_last)
      monitor::fail("stall-decision", place, $sformatf("D is %0d, but the flags were %0d one cycle before", stall, flags_last));
    flags_last_valid = monitor::checking();
    flags_last = |group_flag;
    monitor::decision_now = stall;
  end

endmodule

module stall_checks_flag (
  input logic clk,
  input logic [3*4-1:0] heads,
  input logic [3*3-1:0] counts,
  input logic flag
);

  import stall_checks_pkg::*;

  string place;
  bit expected;
  int requests;

  initial place = monitor::place_of($sformatf("%m"));

  always @(negedge clk) begin
    expected = 1'b0;
    for (int b = 0; b < GROUP_BANKS; b++) begin
      requests = 0;
      for (int s = 0; s < SLOTS; s++) requests += int'(heads[s * GROUP_BANKS + b]);
      if (requests >= 2) expected = 1'b1;
    end
    for (int s = 0; s < SLOTS; s++)
      if (counts[s * 3 +: 3] >= 3'd2) expected = 1'b1;
    if (monitor::checking() && flag != expected)
      monitor::fail("stall-flag", place, $sformatf("the flag is %0d, the queue heads and counts give %0d", flag, expected));
  end

endmodule

// a copy of S in a unit without a clock gate of its own
module stall_checks_copy (
  input logic clk,
  input logic stall_copy
);

  import stall_checks_pkg::monitor;

  string place;

  initial begin
    place = {monitor::place_of($sformatf("%m")), ".stall_copy"};
    monitor::stall_registers++;
  end

  always @(negedge clk) monitor::report_stall(place, stall_copy);

endmodule

module stall_checks (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  import stall_checks_pkg::monitor;

  initial monitor::start($sformatf("%m"));

  always @(negedge rst_n) monitor::rest();

  always @(posedge clk) monitor::end_cycle(rst_n, scan_en);

  final monitor::summary();

endmodule

// The top and the clock gate cells are bound in every build, flattened or not. The other
// units are bound where they stand as RTL, and have no instance in a flattened top.
bind chancel_pyr stall_checks u_stall_checks (.clk(clk), .rst_n(rst_n), .scan_en(scan_en));
bind ICGx2_ASAP7_75t_L stall_checks_gate u_stall_checks (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
bind pyr_stall_decision stall_checks_decision u_stall_checks (.clk(clk), .group_flag(group_flag), .stall(stall));
bind pyr_xbar_group stall_checks_flag u_stall_checks (
  .clk(clk),
  .heads({head_request[2], head_request[1], head_request[0]}),
  .counts({g_port[2].u_port.queue_count, g_port[1].u_port.queue_count, g_port[0].u_port.queue_count}),
  .flag(flag)
);
bind pyr_input stall_checks_copy u_stall_checks (.clk(clk), .stall_copy(stall_copy));
bind pyr_output stall_checks_copy u_stall_checks (.clk(clk), .stall_copy(stall_copy));
