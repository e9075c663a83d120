// Clock gating checks

package vsc_tb_gating_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANK_COUNT = 8;

  // root gate edges of each bank, counted by the probe on its gate cell
  longint root_edges[BANK_COUNT] = '{default: 0};
  bit root_probed[BANK_COUNT] = '{default: 1'b0};

  // bench state for the gate probes, kept by the idle monitor
  bit monitor_bound = 1'b0;
  logic bench_test_mode = 1'b0;
  bit collector_idle = 1'b0;

  function automatic bit path_has(string path, string name);
    for (int k = 0; k + name.len() <= path.len(); k++)
      if (path.substr(k, k + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  // Take the bank number from an instance path. The RTL, the flattened
  // copies and the netlists all keep u_bankN in the path.
  function automatic int bank_of(string path);
    string digit;
    for (int k = 0; k + 6 < path.len(); k++) begin
      digit = path.substr(k + 6, k + 6);
      if (path.substr(k, k + 5) == "u_bank" && digit >= "0" && digit <= "7")
        return digit.atoi();
    end
    return -1;
  endfunction
endpackage


// Idle monitor, bound to the bench

module vsc_tb_idle_monitor
  import vsc_tb_pkg::*;
  import vsc_tb_gating_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        hclk,
  input logic        hresetn,
  input logic        test_mode,
  input logic        lane_valid,
  input logic        lane_ready,
  input logic        desc_valid,
  input logic        desc_ready,
  input logic        ahb_sel,
  input logic [31:0] ahb_addr,
  input logic [1:0]  ahb_trans,
  input logic        ahb_write,
  input logic        ahb_ready,
  input logic [31:0] ahb_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  // A status read counts only this long after the last transfer or reset.
  // The image that it returns is up to 49 core cycles old in these runs, and
  // the handshake round trip bounds it near 53.
  localparam int QUIET_CYCLES = 64;

  longint quiet = 0;
  longint window_start = 0;
  longint windows = 0;
  bit status_read = 1'b0;

  initial monitor_bound = 1'b1;

  always @(test_mode) bench_test_mode = test_mode;

  // Close the window at once on a core reset, which opens every root gate
  always @(negedge rst_n) begin
    quiet = 0;
    close_window();
  end

  // Count quiet cycles
  always @(posedge clk) begin
    if (!rst_n || !hresetn || test_mode !== 1'b0 || (lane_valid && lane_ready) || (desc_valid && desc_ready)) begin
      quiet = 0;
      close_window();
    end else begin
      quiet++;
    end
  end

  // Watch for STATUS reads
  always @(posedge hclk)
    status_read = hresetn && ahb_sel && ahb_trans[1] && ahb_ready && !ahb_write && ahb_addr[7:2] == 6'h03;

  // Open the window on BUSY and CORE_IN_RESET low, sampled as the bench samples read data
  always @(negedge hclk) begin
    if (status_read && ahb_rdata[1:0] === 2'b00 && quiet >= QUIET_CYCLES && !collector_idle) begin
      collector_idle = 1'b1;
      window_start = cycle;
      windows++;
      $display("[%0d] gating: STATUS shows the collector idle, every root gate must stay shut", cycle);
    end
  end

  function automatic void close_window();
    if (collector_idle)
      $display("[%0d] gating: idle window %0d closed after %0d cycles", cycle, windows, cycle - window_start);
    collector_idle = 1'b0;
  endfunction
endmodule


// Gate cell probe, bound to every instance of the bank gate cell

module vsc_tb_gate_probe
  import vsc_tb_pkg::*;
  import vsc_tb_gating_pkg::*;
(
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  string path = "";
  int bank = -1;
  bit root = 1'b0;
  longint idle_edges = 0;
  longint pin_faults = 0;

  // Find the bank and the gate
  initial begin
    path = $sformatf("%m");
    bank = bank_of(path);
    root = bank >= 0 && path_has(path, "root_gate");
    if (root)
      root_probed[bank] = 1'b1;
  end

  // Count the root gate's edges, none of which may pass in an idle window
  always @(posedge gated_clk) begin
    if (root) begin
      root_edges[bank]++;
      if (collector_idle) begin
        idle_edges++;
        if (idle_edges == 1)
          fail($sformatf("bank %0d: root gate passes an edge in an idle window", bank));
      end
    end
  end

  // Check the test enable against test_mode
  always @(negedge clk) begin
    if (monitor_bound && test_enable !== bench_test_mode) begin
      pin_faults++;
      if (pin_faults == 1)
        fail($sformatf("%s: test enable %b with test_mode %b", path, test_enable, bench_test_mode));
    end
  end
endmodule


// Root gate rule, bound to the bank at its ports

module vsc_tb_bank_gate_check
  import vsc_tb_pkg::*;
  import vsc_tb_gating_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic wake,
  input logic beat_valid,
  input logic stat_busy
);
  timeunit 1ns;
  timeprecision 1ps;

  int bank = -1;
  bit reset_seen = 1'b0;
  bit started = 1'b0;
  longint sampled_cycle = -1;
  longint edges_before = 0;
  longint rule_faults = 0;
  longint beat_faults = 0;
  longint reset_faults = 0;
  logic [2:0] reset_history = '0;
  logic [2:0] edge_low = '0;
  longint edge_cycle = -1;
  longint edge_sampled = -1;
  logic [1:0] wake_history = '0;
  logic busy_before = 1'b0;
  logic beat_before = 1'b0;
  logic test_before = 1'b0;

  initial bank = bank_of($sformatf("%m"));

  // Sample rst_n at each edge, before the edge's own updates. At the falling
  // edge after edge k, edge_low holds rst_n low at edges k, k-1 and k-2 from
  // bit 0 up. The bench advances cycle at the edge, so this process reads the
  // count of the cycle that the edge ends; a missed edge starts again.
  always @(posedge clk) begin
    if (cycle != edge_cycle + 1)
      edge_sampled = 0;
    edge_cycle = cycle;
    edge_sampled++;
    edge_low = {edge_low[1:0], rst_n === 1'b0};
  end

  // Sample in the middle of each cycle, after the edge at its start, and
  // compare that edge with the terms of the cycle before it. Verilator can
  // skip this process at a falling edge at which the bench's rst_n rises, so
  // a sample that does not follow the last one by a cycle starts the history
  // again.
  always @(negedge clk) begin
    logic passed;
    logic expected;
    longint count;
    count = bank >= 0 ? root_edges[bank] - edges_before : 0;
    passed = count != 0;
    edges_before += count;
    if (cycle != sampled_cycle + 1) begin
      reset_history = '0;
    end else if (count > 1)
      fail($sformatf("bank %0d: root gate passes %0d edges in one cycle", bank, count));
    sampled_cycle = cycle;

    // Check once the reset has acted and the bank has been out of it for three cycles
    if (reset_seen && reset_history == 3'b111 && bank >= 0 && root_probed[bank]) begin
      if (!started) begin
        started = 1'b1;
        $display("[%0d] gating: bank %0d root gate rule checked from here", cycle, bank);
      end
      expected = busy_before || wake_history[1] || test_before;
      if (passed !== expected) begin
        rule_faults++;
        if (rule_faults == 1)
          fail($sformatf("bank %0d: root gate %s an edge with stat_busy %b a cycle before and wake %b two cycles before",
                         bank, passed ? "passes" : "stops", busy_before, wake_history[1]));
      end
      if (beat_before && (!passed || !wake_history[1])) begin
        beat_faults++;
        if (beat_faults == 1)
          fail($sformatf("bank %0d: beat_valid with wake %b in the cycle before, root gate %s the edge that takes the beat",
                         bank, wake_history[1], passed ? "passes" : "stops"));
      end
    end

    // In reset: the rule passes every edge from the second after rst_n falls
    // to the second after it rises, so this edge must pass when rst_n was low
    // at the edge before it or at the one before that. Checked where the
    // edge samples of rst_n run without a gap up to this edge.
    if (bank >= 0 && root_probed[bank] && edge_sampled >= 3 && edge_cycle + 1 == cycle
        && (edge_low[1] || edge_low[2]) && !passed) begin
      reset_faults++;
      if (reset_faults == 1)
        fail($sformatf("bank %0d: root gate stops an edge in reset", bank));
    end

    if (!rst_n)
      reset_seen = 1'b1;
    reset_history = {reset_history[1:0], rst_n === 1'b1};

    wake_history = {wake_history[0], wake === 1'b1};
    busy_before = stat_busy === 1'b1;
    beat_before = beat_valid === 1'b1;
    test_before = test_mode !== 1'b0;
  end
endmodule


// Column register hold, bound to each column register

module vsc_tb_column_check
  import vsc_tb_pkg::*;
  import vsc_pkg::TAG_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  north_load,
  input logic                  south_load,
  input logic [TAG_W-1:0]      beat_tag,
  input logic                  beat_half,
  input logic [BEAT_W-1:0]     beat_data,
  input logic [BEAT_BYTES-1:0] beat_be
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [TAG_W-1:0]      tag;
    logic                  half;
    logic [BEAT_W-1:0]     data;
    logic [BEAT_BYTES-1:0] be;
  } beat_t;

  string path = "";
  bit reset_seen = 1'b0;
  bit loaded = 1'b1;
  beat_t held = '0;
  longint sampled_cycle = -1;
  longint faults = 0;

  initial path = $sformatf("%m");

  // Sample in the middle of each cycle; the beat may change only after a load
  always @(negedge clk) begin
    beat_t now;
    now = '{tag: beat_tag, half: beat_half, data: beat_data, be: beat_be};
    if (reset_seen && !loaded && cycle == sampled_cycle + 1 && now !== held) begin
      faults++;
      if (faults == 1)
        fail($sformatf("%s: beat outputs change after a cycle without a load", path));
    end
    if (!rst_n)
      reset_seen = 1'b1;
    sampled_cycle = cycle;
    held = now;
    loaded = north_load !== 1'b0 || south_load !== 1'b0;
  end
endmodule


// Attach the checks
bind vsc_tb vsc_tb_idle_monitor u_gating_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .hclk       (hclk),
  .hresetn    (hresetn),
  .test_mode  (test_mode),
  .lane_valid (lane_valid),
  .lane_ready (lane_ready),
  .desc_valid (desc_valid),
  .desc_ready (desc_ready),
  .ahb_sel    (ahb_sel),
  .ahb_addr   (ahb_addr),
  .ahb_trans  (ahb_trans),
  .ahb_write  (ahb_write),
  .ahb_ready  (ahb_ready),
  .ahb_rdata  (ahb_rdata)
);

// The gate cell and the bank's ports exist in the RTL, in flattened copies
// and in netlists, and the bank checks use nothing else. The column register
// exists only in the RTL. A bind whose module is absent attaches nothing, so
// a netlist run still builds.
bind ICGx2_ASAP7_75t_R vsc_tb_gate_probe u_gating_probe (
  .clk         (CLK),
  .test_enable (SE),
  .gated_clk   (GCLK)
);

bind vsc_bank vsc_tb_bank_gate_check u_gating_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .wake       (wake),
  .beat_valid (beat_valid),
  .stat_busy  (stat_busy)
);

bind vsc_column_reg vsc_tb_column_check u_gating_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .north_load (north_load),
  .south_load (south_load),
  .beat_tag   (beat_tag),
  .beat_half  (beat_half),
  .beat_data  (beat_data),
  .beat_be    (beat_be)
);
