// Drain path gating checks

package vsc_tb_drain_gating_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // gather stages 0 to 3, then the L2 port
  localparam int GATE_COUNT = 5;
  localparam int L2_GATE = 4;

  // beat gate edges, counted by the probe on each gate cell
  longint beat_edges[GATE_COUNT] = '{default: 0};
  bit beat_probed[GATE_COUNT] = '{default: 1'b0};

  // checker state, for the summary at the end of the run
  bit checker_bound[GATE_COUNT] = '{default: 1'b0};
  longint edges_checked[GATE_COUNT] = '{default: 0};
  longint edges_passed[GATE_COUNT] = '{default: 0};
  longint edges_in_test[GATE_COUNT] = '{default: 0};

  // test_mode as the bench drives it, kept by the drain monitor
  bit drain_monitor_bound = 1'b0;
  logic drive_test_mode = 1'b0;

  function automatic bit contains(string path, string name);
    for (int k = 0; k + name.len() <= path.len(); k++)
      if (path.substr(k, k + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // Take the gate from an instance path. The RTL and the flattened copies
  // both keep u_gatherN or u_l2_port in the path.
  function automatic int gate_of(string path);
    string digit;
    if (contains(path, "u_l2_port"))
      return L2_GATE;
    for (int k = 0; k + 8 < path.len(); k++) begin
      digit = path.substr(k + 8, k + 8);
      if (path.substr(k, k + 7) == "u_gather" && digit >= "0" && digit <= "3")
        return digit.atoi();
    end
    return -1;
  endfunction

  function automatic string gate_name(int gate);
    return gate == L2_GATE ? "L2 port" : $sformatf("gather stage %0d", gate);
  endfunction
endpackage


// Drain monitor, bound to the bench

module vsc_tb_drain_gating_monitor
  import vsc_tb_pkg::*;
  import vsc_tb_drain_gating_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic l2_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUIET_CYCLES = 16;
  localparam int WINDOW_CYCLES = 8;

  bit window_opened = 1'b0;

  initial drain_monitor_bound = 1'b1;

  always @(test_mode) drive_test_mode = test_mode;

  // With +test_mode_window, raise test_mode once for a few cycles, out of
  // reset and after a stretch without l2_valid. No bench test drives
  // test_mode, and a test enable tied low shows only while test_mode is high
  // and the gate's own enable is low. test_mode changes a quarter period
  // after a rising edge, while every gate's latch is closed.
  initial begin
    int quiet;
    if ($test$plusargs("test_mode_window")) begin
      quiet = 0;
      while (quiet < QUIET_CYCLES) begin
        @(posedge clk);
        quiet = (rst_n === 1'b1 && l2_valid === 1'b0) ? quiet + 1 : 0;
      end
      #(vsc_tb.period_ns * 0.25);
      vsc_tb.test_mode = 1'b1;
      window_opened = 1'b1;
      $display("[%0d] gating: test_mode raised for %0d cycles after %0d cycles without l2_valid",
               cycle, WINDOW_CYCLES, QUIET_CYCLES);
      repeat (WINDOW_CYCLES) @(posedge clk);
      #(vsc_tb.period_ns * 0.25);
      vsc_tb.test_mode = 1'b0;
      $display("[%0d] gating: test_mode lowered", cycle);
    end
  end

  // Check that the checkers attached to every gate and report what they saw.
  // A flattened copy of the design keeps no stage or port module, so nothing
  // attaches there and nothing is required.
  final begin
    int bound;
    if ($test$plusargs("test_mode_window") && !window_opened)
      fail("gating: the run ended before the test_mode window");
    bound = 0;
    for (int gate = 0; gate < GATE_COUNT; gate++)
      bound += checker_bound[gate];
    for (int gate = 0; gate < GATE_COUNT && bound > 0; gate++) begin
      if (!checker_bound[gate] || !beat_probed[gate] || edges_checked[gate] == 0)
        fail($sformatf("%s: beat gate rule not checked (checker %b, gate cell %b)",
                       gate_name(gate), checker_bound[gate], beat_probed[gate]));
      else
        $display("[%0d] gating: %s beat gate: %0d edges checked, %0d passed, %0d with test_mode 1",
                 cycle, gate_name(gate), edges_checked[gate], edges_passed[gate], edges_in_test[gate]);
    end
  end
endmodule


// Beat gate probe, bound to every instance of the gate cell

module vsc_tb_beat_gate_probe
  import vsc_tb_pkg::*;
  import vsc_tb_drain_gating_pkg::*;
(
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  string path = "";
  int gate = -1;
  longint pin_faults = 0;

  // Find the gate; any other gate cell is left to the bank checks
  initial begin
    path = $sformatf("%m");
    if (contains(path, "u_beat_gate"))
      gate = gate_of(path);
    if (gate >= 0)
      beat_probed[gate] = 1'b1;
  end

  always @(posedge gated_clk)
    if (gate >= 0)
      beat_edges[gate]++;

  // Check the test enable against the bench's test_mode
  always @(negedge clk) begin
    if (gate >= 0 && drain_monitor_bound && test_enable !== drive_test_mode) begin
      pin_faults++;
      if (pin_faults == 1)
        fail($sformatf("%s: beat gate test enable %b with test_mode %b", gate_name(gate), test_enable, drive_test_mode));
    end
  end
endmodule


// Beat gate rule, bound to each gather stage and to the L2 port

module vsc_tb_beat_gate_check
  import vsc_tb_pkg::*;
  import vsc_tb_drain_gating_pkg::*;
  import vsc_pkg::ADDR_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES;
#(
  parameter bit L2_PORT = 1'b0
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [2:0]            sources,
  input logic                  out_valid,
  input logic [ADDR_W-1:0]     out_addr,
  input logic [BEAT_W-1:0]     out_data,
  input logic [BEAT_BYTES-1:0] out_be
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [ADDR_W-1:0]     addr;
    logic [BEAT_W-1:0]     data;
    logic [BEAT_BYTES-1:0] be;
  } beat_t;

  int gate = -1;
  string name = "";
  bit reset_seen = 1'b0;
  bit started = 1'b0;
  longint edge_cycle = -1;
  longint edge_sampled = 0;
  logic [1:0] edge_low = '0;
  longint sampled_cycle = -1;
  longint edges_before = 0;
  logic [2:0] sources_before = '0;
  logic test_before = 1'b0;
  beat_t held = '0;
  longint pass_faults = 0;
  longint stop_faults = 0;
  longint reset_faults = 0;
  longint test_faults = 0;
  longint hold_faults = 0;
  longint zero_faults = 0;

  initial begin
    gate = gate_of($sformatf("%m"));
    name = gate >= 0 ? gate_name(gate) : $sformatf("%m");
    if (gate >= 0)
      checker_bound[gate] = 1'b1;
  end

  function automatic string source_text(logic [2:0] value);
    if (L2_PORT)
      return $sformatf("in_valid %b valid_q %b", value[1], value[0]);
    return $sformatf("prev_valid %b north_valid %b south_valid %b", value[2], value[1], value[0]);
  endfunction

  // Sample rst_n at each edge, before the edge's own updates. At the falling
  // edge after edge k, edge_low holds rst_n low at edges k and k-1 from bit 0
  // up. rst_n asserts between edges, and when it falls after the sample in
  // the middle of a cycle the gate's latch still sees it before the edge.
  always @(posedge clk) begin
    if (cycle != edge_cycle + 1)
      edge_sampled = 0;
    edge_cycle = cycle;
    edge_sampled++;
    edge_low = {edge_low[0], rst_n === 1'b0};
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
  end

  // Sample in the middle of each cycle and judge the edge at its start by
  // the terms of the cycle before it. A sample that does not follow the last
  // by one cycle starts the history again, as in the bank gate check.
  always @(negedge clk) begin
    beat_t now;
    longint count;
    logic passed;
    logic in_reset;
    logic expected;
    bit following;
    count = gate >= 0 ? beat_edges[gate] - edges_before : 0;
    edges_before += count;
    passed = count != 0;
    now = '{addr: out_addr, data: out_data, be: out_be};
    following = cycle == sampled_cycle + 1;

    // Judge the edge once a reset has acted and its edges are sampled
    if (following && reset_seen && gate >= 0 && beat_probed[gate] && edge_sampled >= 2 && edge_cycle + 1 == cycle) begin
      if (!started) begin
        started = 1'b1;
        $display("[%0d] gating: %s beat gate rule checked from here", cycle, name);
      end
      in_reset = edge_low[0] || edge_low[1];
      expected = (|sources_before) || test_before || in_reset;
      edges_checked[gate]++;
      edges_passed[gate] += passed;
      edges_in_test[gate] += test_before;
      if (count > 1)
        fail($sformatf("%s: beat gate passes %0d edges in one cycle", name, count));
      if (passed && !expected) begin
        pass_faults++;
        if (pass_faults == 1)
          fail($sformatf("%s: beat gate passes an edge with no source valid, test_mode 0 and core_rst_n high (%s)",
                         name, source_text(sources_before)));
      end
      if (!passed && in_reset) begin
        reset_faults++;
        if (reset_faults == 1)
          fail($sformatf("%s: beat gate stops an edge with core_rst_n low at it or at the edge before", name));
      end else if (!passed && test_before) begin
        test_faults++;
        if (test_faults == 1)
          fail($sformatf("%s: beat gate stops an edge with test_mode 1", name));
      end else if (!passed && expected) begin
        stop_faults++;
        if (stop_faults == 1)
          fail($sformatf("%s: beat gate stops an edge with a source valid (%s)", name, source_text(sources_before)));
      end
    end

    // The gated registers change only at an edge that the gate passes
    if (following && reset_seen && gate >= 0 && beat_probed[gate] && !passed && now !== held) begin
      hold_faults++;
      if (hold_faults == 1)
        fail($sformatf("%s: beat registers change at an edge that the beat gate stops", name));
    end

    // The L2 port reads zero between beats once the core reset has ended
    if (L2_PORT && reset_seen && rst_n === 1'b1 && out_valid === 1'b0 && now !== '0) begin
      zero_faults++;
      if (zero_faults == 1)
        fail($sformatf("%s: outputs not zero with l2_valid low after core reset (l2_addr %h, l2_be %h)",
                       name, out_addr, out_be));
    end

    sampled_cycle = cycle;
    sources_before = sources;
    test_before = drain_monitor_bound ? drive_test_mode !== 1'b0 : 1'b0;
    held = now;
  end
endmodule


// Attach the checks
bind vsc_tb vsc_tb_drain_gating_monitor u_drain_gating_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .l2_valid  (l2_valid)
);

// The gate cell exists in the RTL, in flattened copies and in netlists. The
// stage and the port exist only in the RTL, and a bind whose module is
// absent attaches nothing.
bind ICGx2_ASAP7_75t_R vsc_tb_beat_gate_probe u_beat_gate_probe (
  .clk         (CLK),
  .test_enable (SE),
  .gated_clk   (GCLK)
);

bind vsc_gather_stage vsc_tb_beat_gate_check #(.L2_PORT(1'b0)) u_beat_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .sources   ({prev_valid, north_valid, south_valid}),
  .out_valid (out_valid),
  .out_addr  (out_addr),
  .out_data  (out_data),
  .out_be    (out_be)
);

// valid_q is the register behind l2_valid, which the rule names
bind vsc_l2_port vsc_tb_beat_gate_check #(.L2_PORT(1'b1)) u_beat_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .sources   ({1'b0, in_valid, valid_q}),
  .out_valid (l2_valid),
  .out_addr  (l2_addr),
  .out_data  (l2_data),
  .out_be    (l2_be)
);
