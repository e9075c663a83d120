// Store collector top-level testbench

module vsc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vsc_pkg::*;
  import vsc_tb_pkg::*;

  // ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic test_mode;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic lane_valid;
  logic lane_ready;
  logic lane_active;
  logic [BEAT_W-1:0] lane_data;
  logic [BEAT_BYTES-1:0] lane_pred;
  logic desc_valid;
  logic desc_ready;
  logic [ADDR_W-1:0] desc_base;
  logic [31:0] desc_stride;
  logic [1:0] desc_ew;
  logic [15:0] desc_vl;
  logic l2_valid;
  logic [ADDR_W-1:0] l2_addr;
  logic [BEAT_W-1:0] l2_data;
  logic [BEAT_BYTES-1:0] l2_be;
  logic l2_credit;
  logic l2_active;
  logic ahb_sel;
  logic [31:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;

  // run settings
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 60000;
  longint release_cycle = 0;
  bit core_started = 1'b0;
  bit ahb_started = 1'b0;
  bit active_seen = 1'b0;
  longint active_cycle = 0;
  bit lane_active_seen = 1'b0;
  longint lane_active_cycle = 0;
  bit lane_ready_seen = 1'b0;
  longint lane_ready_cycle = 0;
  bit credit_error_expected = 1'b0;

  vsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_active(lane_active),
    .lane_data(lane_data),
    .lane_pred(lane_pred),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_ew(desc_ew),
    .desc_vl(desc_vl),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_be(l2_be),
    .l2_credit(l2_credit),
    .l2_active(l2_active),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata)
  );

  vsc_tb_stream u_stream (
    .clk(clk),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_active(lane_active),
    .lane_data(lane_data),
    .lane_pred(lane_pred),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_base(desc_base),
    .desc_stride(desc_stride),
    .desc_ew(desc_ew),
    .desc_vl(desc_vl)
  );

  vsc_tb_l2 u_l2 (
    .clk(clk),
    .l2_valid(l2_valid),
    .l2_addr(l2_addr),
    .l2_data(l2_data),
    .l2_be(l2_be),
    .l2_credit(l2_credit),
    .l2_active(l2_active)
  );

  vsc_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata)
  );

  // Start clocks. hclk runs at a quarter of clk and is offset so that no edges meet.
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 0.3);
        forever #(period_ns * 2.0) hclk = ~hclk;
      end
    join_none
  end

  // count edges and watch the time
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // Check the ports held low in core reset. They follow the reset combinationally, so look just after it falls.
  // The reset at time 0 is left out, since the design may start from any state until its first edge.
  always @(negedge rst_n) begin
    #(period_ns * 0.05);
    if (cycle > 2 && (lane_ready !== 1'b0 || desc_ready !== 1'b0 || l2_valid !== 1'b0 || l2_active !== 1'b0
                      || lane_active !== 1'b0))
      fail($sformatf("core reset asserted but lane_ready %b desc_ready %b l2_valid %b l2_active %b lane_active %b",
                     lane_ready, desc_ready, l2_valid, l2_active, lane_active));
  end

  always @(posedge clk) begin
    if (cycle > 2 && !rst_n && (lane_ready !== 1'b0 || desc_ready !== 1'b0 || l2_valid !== 1'b0 || l2_active !== 1'b0
                                || lane_active !== 1'b0))
      fail("a port is active while rst_n is low");
    if (core_started && $isunknown({lane_ready, desc_ready, l2_valid, l2_active, lane_active}))
      fail("unknown value on a control output after reset");
    if (core_started && rst_n && (lane_active !== 1'b1 || l2_active !== 1'b1))
      fail($sformatf("lane_active %b l2_active %b out of core reset", lane_active, l2_active));

    // the L2 outputs are zero between beats
    if (core_started && rst_n && !l2_valid && (l2_addr !== '0 || l2_be !== '0 || l2_data !== '0))
      fail($sformatf("L2 outputs not zero without l2_valid: l2_addr %h l2_be %h", l2_addr, l2_be));
    if (rst_n && l2_active && !active_seen) begin
      active_seen = 1'b1;
      active_cycle = cycle;
    end
    if (rst_n && lane_active && !lane_active_seen) begin
      lane_active_seen = 1'b1;
      lane_active_cycle = cycle;
    end
    if (rst_n && lane_ready && !lane_ready_seen) begin
      lane_ready_seen = 1'b1;
      lane_ready_cycle = cycle;
    end
    if (!rst_n) begin
      active_seen = 1'b0;
      lane_active_seen = 1'b0;
      lane_ready_seen = 1'b0;
    end
  end

  // check the slave response on every hclk edge
  always @(posedge hclk) begin
    if (ahb_started && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      fail($sformatf("HREADYOUT %b HRESP %b", ahb_readyout, ahb_resp));
  end

  // run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("[%0d] test %s: %0d errors, %0d lane transfers, %0d descriptors, %0d L2 beats",
             cycle, test_name, errors, lane_accepts, desc_accepts, l2_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // Print the verdict ahead of $error, since a simulator may stop at the first $error.
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Release rst_n between clock edges, as an asynchronous reset would be.
  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * (0.1 + 0.08 * real'(random_below(10))));
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * (0.2 + 0.07 * real'(random_below(10))));
    rst_n = 1'b0;
    core_started = 1'b0;
    begin_phase();
  endtask

  // Check that l2_active, and a transfer offered through the reset, come by the fourth edge after rst_n rises.
  task automatic check_release(input bit expect_transfers);
    wait_cycles(6);
    core_started = 1'b1;
    if (!active_seen || active_cycle > release_cycle + 3)
      fail($sformatf("l2_active not up by the fourth edge after rst_n rose (seen %b at %0d, release %0d)",
                     active_seen, active_cycle, release_cycle));
    if (!lane_active_seen || !lane_ready_seen || lane_active_cycle != lane_ready_cycle
        || lane_active_cycle > release_cycle + 3)
      fail($sformatf("lane_active (seen %b at %0d) does not rise with lane_ready (seen %b at %0d) by the fourth edge after %0d",
                     lane_active_seen, lane_active_cycle, lane_ready_seen, lane_ready_cycle, release_cycle));
    if (!expect_transfers)
      return;
    if (lane_accepts == lane_mark || lane_accept_cycle[lane_mark] > release_cycle + 3)
      fail("lane transfer offered through the reset not taken by the fourth edge after release");
    if (desc_accepts == desc_mark || desc_accept_cycle[desc_mark] > release_cycle + 3)
      fail("descriptor offered through the reset not taken by the fourth edge after release");
  endtask

  task automatic start_run();
    logic [31:0] status;
    wait_cycles(3);
    u_ahb.reset_release();
    ahb_started = 1'b1;

    // the AHB side is up while the core is still held in reset
    read_status(status);
    if ((status & 32'hD) !== 32'hD)
      fail($sformatf("STATUS reads %h with the core in reset, CORE_IN_RESET, CFG_PENDING and FLUSH_DONE expected", status));
    wait_cycles(6);
    release_core_reset();
    check_release(1'b0);
    if (lane_ready !== 1'b1 || desc_ready !== 1'b1)
      fail("lane_ready or desc_ready low after reset");
    wait_config_taken();
    $display("[%0d] reset released, test %s", cycle, test_name);
  endtask

  task automatic read_status(output logic [31:0] status);
    u_ahb.read(REG_STATUS, status);
  endtask

  task automatic wait_config_taken();
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      read_status(status);
      if (!status[2])
        return;
    end
    fail("CFG_PENDING stays set");
  endtask

  // Poll STATUS until BUSY reads 0, with no FLUSH written.
  task automatic expect_idle(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 150; poll++) begin
      read_status(status);
      if (!status[1]) begin
        $display("[%0d] STATUS.BUSY fell %s", cycle, what);
        return;
      end
    end
    fail($sformatf("STATUS.BUSY never falls %s", what));
  endtask

  task automatic write_config(input logic [31:0] address, input logic [31:0] value);
    u_ahb.write(address, value);
    wait_config_taken();
  endtask

  task automatic set_age(input int limit, input int shift);
    write_config(REG_AGE, 32'((shift << 8) | limit));
  endtask

  task automatic wait_stream_idle(input int limit = 40000);
    longint start;
    start = cycle;
    while (lane_queue.size() != 0 || desc_queue.size() != 0 || lane_valid || desc_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("stream not taken: %0d transfers and %0d descriptors left", lane_queue.size(), desc_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_beats(input longint count, input int limit);
    longint start;
    start = cycle;
    while (l2_beats < count && cycle - start < limit)
      @(posedge clk);
  endtask

  // Flush until the core reports idle, then make sure nothing more comes out.
  task automatic drain_everything();
    logic [31:0] status;
    longint beats;
    bit idle;
    wait_stream_idle();
    wait_cycles(16);
    idle = 1'b0;
    for (int attempt = 0; attempt < 8 && !idle; attempt++) begin
      u_ahb.write(REG_CTRL, 32'h1);
      wait_config_taken();
      for (int poll = 0; poll < 80 && !idle; poll++) begin
        read_status(status);
        idle = !status[1];
      end
    end
    if (!idle)
      fail("STATUS.BUSY never falls");
    beats = l2_beats;
    wait_cycles(200);
    if (l2_beats != beats)
      fail($sformatf("%0d L2 beats after STATUS.BUSY fell", l2_beats - beats));
    $display("[%0d] drained, %0d L2 beats", cycle, l2_beats);
  endtask

  // compare the L2 image byte by byte
  task automatic check_image();
    int exact;
    int older;
    exact = 0;
    older = 0;
    foreach (expected_byte[address]) begin
      if (!memory_byte.exists(address))
        fail($sformatf("byte %h never written, expected %h", address, expected_byte[address]));
      else if (memory_byte[address] != expected_byte[address])
        fail($sformatf("byte %h is %h, expected %h", address, memory_byte[address], expected_byte[address]));
      else if (memory_phase[address] != phase)
        fail($sformatf("byte %h holds a value from before the last core reset", address));
      exact++;
    end
    foreach (memory_byte[address]) begin
      if (expected_byte.exists(address))
        continue;
      if (!loose_set.exists(address) || !loose_set[address][memory_byte[address]])
        fail($sformatf("byte %h written with %h, which no store writes", address, memory_byte[address]));
      else if (memory_phase[address] == phase)
        fail($sformatf("byte %h written after the core reset by a store from before it", address));
      older++;
    end
    $display("[%0d] image checked: %0d bytes exact, %0d bytes from before a core reset", cycle, exact, older);
  endtask

  // Read the counters once the status image has caught up.
  task automatic check_counters();
    logic [31:0] value;
    wait_cycles(160);
    u_ahb.expect_read(REG_DESC_COUNT, 32'(desc_accepts - desc_mark));
    u_ahb.expect_read(REG_ERROR_COUNT, 32'(error_accepts - error_mark));
    u_ahb.expect_read(REG_LINE_COUNT, 32'(l2_beats - line_mark));
    u_ahb.read(REG_BEAT_COUNT, value);
    if (value < beats_low || value > beats_high)
      fail($sformatf("BEAT_COUNT %0d outside %0d to %0d", value, beats_low, beats_high));
    u_ahb.expect_read(REG_STATUS, {27'h0, credit_error_expected, 4'h8}, 32'h1F);
    $display("[%0d] counters: %0d descriptors, %0d errors, %0d beats, %0d lines", cycle,
             desc_accepts - desc_mark, error_accepts - error_mark, value, l2_beats - line_mark);
  endtask

  task automatic finish_checks();
    drain_everything();
    check_image();
    check_counters();
  endtask

  // time one partial store to the L2 port
  task automatic measure_aging(input logic [39:0] base, input int limit, input int shift, output longint latency);
    longint beats;
    longint accepted;
    beats = l2_beats;
    queue_unit(base, EW32, 3, 100);
    wait_stream_idle();
    accepted = last_lane_accept;
    wait_beats(beats + 1, limit * (1 << shift) + 400);
    if (l2_beats <= beats) begin
      fail($sformatf("no line drains with AGE_LIMIT %0d AGE_SHIFT %0d", limit, shift));
      latency = 0;
      return;
    end
    latency = l2_beat_cycle[beats] - accepted;
    $display("[%0d] AGE_LIMIT %0d AGE_SHIFT %0d: drained after %0d cycles", cycle, limit, shift, latency);
  endtask

  // Check an aging time against the time with AGE_LIMIT 1 and AGE_SHIFT 0, which closes one cycle after allocation.
  // The L-th tick after allocation comes (L - 1) * 2^S + 1 to L * 2^S cycles after it, whatever the tick phase.
  task automatic check_aging(input logic [39:0] base, input int limit, input int shift, input longint reference);
    longint latency;
    longint low;
    longint high;
    measure_aging(base, limit, shift, latency);
    if (shift == 0) begin
      low = reference + limit - 1;
      high = low;
    end else begin
      low = reference + (limit - 1) * (1 << shift) - 1;
      high = reference + limit * (1 << shift);
    end
    if (latency < low || latency > high)
      fail($sformatf("line drains %0d cycles after its store with AGE_LIMIT %0d AGE_SHIFT %0d, window %0d to %0d",
                     latency, limit, shift, low, high));
  endtask

  // Take the reference aging time and hold it to the pipeline's bounds.
  task automatic reference_aging(input logic [39:0] base, output longint reference);
    set_age(1, 0);
    measure_aging(base, 1, 0, reference);
    if (reference < 12 || reference > 40)
      fail($sformatf("line drains %0d cycles after its store with AGE_LIMIT 1, outside 12 to 40", reference));
  endtask

  // tests

  task automatic test_workload();
    int unit_transfers;
    int strided_transfers;
    int first;
    int last;
    real in_pct;
    real out_pct;
    real strided_pct;
    longint start;
    l2_slots = 64;
    assume_carry = 1'b1;
    start_run();
    start = cycle;

    // aligned unit-stride, then a strip-mined misaligned loop, then stride 512
    for (int k = 0; k < 16; k++)
      queue_unit(40'h10_0000 + 40'(k * 2048), EW64, 256, 100);
    for (int k = 0; k < 160; k++)
      queue_unit(40'h1004 + 40'(k * 256), EW32, 64, 100);
    unit_transfers = lane_queue.size();
    queue_store(make_desc(40'h40_0000, 512, EW32, 1200), 100);
    strided_transfers = lane_queue.size() - unit_transfers;
    $display("[%0d] workload queued: %0d unit-stride and %0d strided transfers", cycle, unit_transfers, strided_transfers);
    wait_stream_idle();
    $display("[%0d] workload taken", cycle);
    drain_everything();
    check_image();
    check_counters();

    // lane transfers per cycle over the unit-stride part
    first = 16;
    last = unit_transfers - 1;
    in_pct = 100.0 * real'(last - first + 1) / real'(lane_accept_cycle[last] - lane_accept_cycle[first] + 1);

    // L2 beats per cycle inside the misaligned loop, clear of its first line, which waits for aging
    first = 1100;
    last = 2250;
    out_pct = 100.0 * real'(last - first + 1) / real'(l2_beat_cycle[last] - l2_beat_cycle[first] + 1);

    // Strided elements are counted where the lane port consumes them: a transfer holds 8 elements, so those of
    // transfers first to last - 1 are issued between the two accepts.
    first = unit_transfers + 8;
    last = unit_transfers + strided_transfers - 2;
    strided_pct = 100.0 * real'(8 * (last - first)) / real'(lane_accept_cycle[last] - lane_accept_cycle[first]);

    $display("FIGURE in_beats_pct %.2f", in_pct);
    $display("FIGURE out_beats_pct %.2f", out_pct);
    $display("FIGURE strided_elements_pct %.2f", strided_pct);
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  task automatic test_registers();
    logic [31:0] status;
    bit pending_seen;
    start_run();

    // reset values
    u_ahb.expect_read(REG_CTRL, 32'h0);
    u_ahb.expect_read(REG_AGE, 32'h0000_0408);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_000E);
    u_ahb.expect_read(REG_STATUS, 32'h8);
    u_ahb.expect_read(REG_DESC_COUNT, 32'h0);
    u_ahb.expect_read(REG_BEAT_COUNT, 32'h0);
    u_ahb.expect_read(REG_LINE_COUNT, 32'h0);
    u_ahb.expect_read(REG_ERROR_COUNT, 32'h0);
    u_ahb.expect_read(REG_ID, BLOCK_ID);
    $display("[%0d] reset values read", cycle);

    // unmapped offsets and aliases of the register index
    u_ahb.expect_read(32'h24, 32'h0);
    u_ahb.expect_read(32'h7C, 32'h0);
    u_ahb.expect_read(32'hFC, 32'h0);
    u_ahb.write(32'h24, 32'hFFFF_FFFF);
    u_ahb.expect_read(32'h24, 32'h0);
    u_ahb.expect_read(32'h0000_0108, 32'h0000_000E);
    u_ahb.expect_read(32'hABCD_0E20, BLOCK_ID);
    u_ahb.expect_read(32'h1000_0004, 32'h0000_0408);

    // read-back, with reserved bits reading 0
    u_ahb.write(REG_AGE, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_AGE, 32'h0000_0F0F);
    u_ahb.write(REG_THRESHOLD, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_003F);
    u_ahb.write(REG_AGE, 32'h0000_0A05);
    u_ahb.expect_read(REG_AGE, 32'h0000_0A05);
    u_ahb.write(32'h0000_0208, 32'h0000_0011);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_0011);
    $display("[%0d] read-back done", cycle);

    // Put other values on the unused byte lanes, so that a slave taking the wrong lane fails.
    u_ahb.write(REG_AGE + 1, 32'hAAAA_03AA, 3'd0);
    u_ahb.expect_read(REG_AGE, 32'h0000_0305);
    u_ahb.write(REG_AGE, 32'h5555_5507, 3'd0);
    u_ahb.expect_read(REG_AGE, 32'h0000_0307);
    u_ahb.write(REG_AGE + 2, 32'hFFFF_0000, 3'd1);
    u_ahb.expect_read(REG_AGE, 32'h0000_0307);
    u_ahb.write(REG_AGE + 3, 32'hFF00_0000, 3'd0);
    u_ahb.expect_read(REG_AGE, 32'h0000_0307);
    u_ahb.write(REG_AGE, 32'hCCCC_0B02, 3'd1);
    u_ahb.expect_read(REG_AGE, 32'h0000_0B02);
    u_ahb.write(REG_THRESHOLD + 1, 32'h0000_3F00, 3'd0);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_0011);
    u_ahb.write(REG_THRESHOLD, 32'h0000_FF15, 3'd0);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_0015);
    $display("[%0d] sub-word writes done", cycle);

    // read-only registers ignore writes
    u_ahb.write(REG_ID, 32'h0);
    u_ahb.write(REG_DESC_COUNT, 32'h1234);
    u_ahb.write(REG_STATUS, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_ID, BLOCK_ID);
    u_ahb.expect_read(REG_DESC_COUNT, 32'h0);

    // transfers that are not taken: IDLE, BUSY, not selected, HREADY low
    u_ahb.ignored_write(REG_THRESHOLD, 32'h1, 1'b1, 2'b00, 1'b1);
    u_ahb.ignored_write(REG_THRESHOLD, 32'h2, 1'b1, 2'b01, 1'b1);
    u_ahb.ignored_write(REG_THRESHOLD, 32'h3, 1'b0, 2'b10, 1'b1);
    u_ahb.ignored_write(REG_THRESHOLD, 32'h4, 1'b1, 2'b10, 1'b0);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_0015);

    // FLUSH reads back 0
    u_ahb.write(REG_CTRL, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_CTRL, 32'h0);
    $display("[%0d] ignored transfers done", cycle);

    // CFG_PENDING rises after a write and falls once the core has the image
    u_ahb.write(REG_THRESHOLD, 32'h0000_000E);
    pending_seen = 1'b0;
    for (int poll = 0; poll < 3; poll++) begin
      read_status(status);
      pending_seen |= status[2];
    end
    if (!pending_seen)
      fail("CFG_PENDING not seen after a register write");
    wait_config_taken();
    u_ahb.write(REG_AGE, 32'h0000_0408);
    wait_config_taken();

    // a few stores for the counters
    queue_unit(40'h8000, EW64, 8, 100);
    queue_store(make_desc(40'h8104, 8, EW64, 4), 100);
    queue_store(make_desc(40'h8200, 64, EW16, 6), 100);
    queue_unit(40'h8400, EW8, 0, 100);
    finish_checks();
    u_ahb.expect_read(REG_AGE, 32'h0000_0408);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_000E);
  endtask

  task automatic test_elements();
    lane_gap_pct = 30;
    desc_gap_pct = 40;
    l2_credit_gap_pct = 25;
    l2_slots = 6;
    l2_drain_period = 2;
    start_run();

    // each element width
    for (int ew = 0; ew < 4; ew++) begin
      int size;
      logic [39:0] base;
      size = 1 << ew;
      base = 40'h3_0000 + 40'(ew * 'h1000);

      // full line, two beats back to back
      queue_unit(base, 2'(ew), 64 / size, 100);

      // base one element past a beat, ending inside a beat
      queue_unit(base + 40'h100 + 40'(size), 2'(ew), 100 / size + 1, 100);

      // sparse and all-off predicates
      queue_unit(base + 40'h200 + 40'(3 * size), 2'(ew), 90 / size + 3, 40);
      queue_unit(base + 40'h300, 2'(ew), 64 / size, 0);

      // vl of 0 and 1
      queue_unit(base + 40'h380, 2'(ew), 0, 100);
      queue_unit(base + 40'h3C0 + 40'(2 * size), 2'(ew), 1, 100);

      // overlapping stores, the later one wins
      queue_unit(base + 40'h400, 2'(ew), 32 / size, 100);
      queue_unit(base + 40'h408, 2'(ew), 16 / size, 100);
      queue_unit(base + 40'h408, 2'(ew), 16 / size, 100);

      // the same half-line again right behind
      queue_unit(base + 40'h420, 2'(ew), 8 / size + 1, 100);

      // misaligned base and stride write nothing
      if (ew != 0) begin
        queue_unit(base + 40'h500 + 40'(size / 2), 2'(ew), 12, 100);
        queue_store(make_desc(base + 40'h600, 3 * size + 1, 2'(ew), 5), 100);
        queue_store(make_desc(base + 40'h680 + 40'(size / 2), 2 * size, 2'(ew), 5), 100);
      end
      $display("[%0d] element width %0d queued", cycle, 8 * size);
    end

    // a long store ending inside a transfer
    queue_unit(40'h3_8000, EW8, 1000, 70);
    queue_unit(40'h3_8800, EW16, 333, 90);
    wait_stream_idle();
    $display("[%0d] element stores taken", cycle);

    // Lane transfers that come before their descriptor wait in the lane queue.
    begin
      desc_t held;
      longint waiting_start;
      lane_gap_pct = 0;
      queue_unit(40'h3_9000, EW64, 24, 100);
      held = desc_queue.pop_back();
      waiting_start = lane_accepts;
      wait_cycles(40);
      if (lane_accepts - waiting_start > 2)
        fail($sformatf("%0d lane transfers taken with no descriptor", lane_accepts - waiting_start));
      desc_queue.push_back(held);
      wait_stream_idle();
    end

    // Sparse and all-off stores into one bank with AGE_LIMIT 1, so that entries close and free every few cycles
    // while empty beats are dropped around them. BUSY must fall with no FLUSH.
    expect_idle("after the element stores");
    set_age(1, 0);
    for (int k = 0; k < 6; k++) begin
      queue_store(make_desc(40'h3_A000 + 40'(k * 8), 512, EW8, 48), 50);
      queue_store(make_desc(40'h3_A004 + 40'(k * 8), 512, EW8, 48), 0);
      queue_unit(40'h3_A000 + 40'(k * 'h1000), EW16, 48, 0);
      queue_store(make_desc(40'h3_A040 + 40'(k * 'h1000), 512, EW32, 8), 25);
    end
    wait_stream_idle();
    expect_idle("after sparse and all-off stores to one bank");
    finish_checks();
  endtask

  task automatic test_strides();
    int strides[12];
    l2_credit_gap_pct = 10;
    l2_slots = 12;
    start_run();

    // every width against strides below, at and above a line, zero and negative
    for (int round = 0; round < 2; round++) begin
      lane_gap_pct = round * 30;
      desc_gap_pct = round * 20;
      for (int ew = 0; ew < 4; ew++) begin
        int size;
        logic [39:0] base;
        size = 1 << ew;
        strides = '{2 * size, 3 * size, 64 + size, 128, 512, 4096, 0, -size, -(64 + size), -512, 32'h1_0000, -4 * size};
        base = 40'h5_0000 + 40'(round * 'h40_0000) + 40'(ew * 'h8_0000) + 40'h4_0000;
        for (int k = 0; k < 12; k++) begin
          int vl;
          int pct;
          vl = 3 + random_below(20);
          pct = (k % 4 == 3) ? 40 : 100;
          if (k == 5 && round == 1)
            pct = 0;
          queue_store(make_desc(base + 40'(k * 'h1000) + 40'(size * random_below(4)), strides[k], 2'(ew), vl), pct);
        end

        // a misaligned unit-stride store leaves a residue ahead of a strided one
        queue_unit(base + 40'hE004 + 40'(size == 8 ? 4 : 0), 2'(ew), 40 / size + 1, 100);
        queue_store(make_desc(base + 40'hE040, 24, 2'(ew), 6), 100);
      end
      $display("[%0d] stride round %0d queued", cycle, round);
      wait_stream_idle();
    end

    // Keep far apart tags in one bank, with the high address bits exercised.
    queue_store(make_desc(40'hF0_0000_0000, 32'h0800_0000, EW64, 20), 100);
    queue_store(make_desc(40'h80_0000_0040, 32'hF000_0000, EW32, 12), 100);
    finish_checks();
  endtask

  task automatic test_cam_full();
    longint taken;
    longint mark;
    logic [39:0] base;
    l2_slots = 4;
    l2_drain_period = 0;
    start_run();

    // Starve the L2 and send many lines to bank 3, so closed entries fill the CAM and the lane port stops.
    base = 40'h12_0000;
    for (int k = 0; k < 3 * ENTRIES; k++)
      queue_unit(base + 40'hC0 + 40'(k * 512), EW64, 1, 100);
    wait_cycles(1500);
    taken = lane_accepts;
    $display("[%0d] starved: %0d of %0d transfers taken, %0d L2 beats", cycle, taken, 3 * ENTRIES, l2_beats);
    if (l2_beats != 4)
      fail($sformatf("%0d L2 beats with 4 credits given", l2_beats));
    if (taken >= 3 * ENTRIES || lane_ready !== 1'b0)
      fail("lane port still taking transfers with the CAM full");
    wait_cycles(200);
    if (lane_accepts != taken)
      fail("lane port moved while the L2 was starved");

    // release the credits
    l2_drain_period = 1;
    wait_stream_idle();
    $display("[%0d] released, all transfers taken", cycle);

    // a slow L2 against a stream over every bank
    l2_drain_period = 5;
    l2_credit_gap_pct = 30;
    for (int k = 0; k < 6; k++)
      queue_unit(40'h13_0000 + 40'(k * 512), EW64, 64, 100);
    for (int k = 0; k < 16; k++)
      queue_unit(40'h14_0000 + 40'(k * 72), EW32, 5, 100);
    wait_stream_idle();
    l2_drain_period = 1;
    l2_credit_gap_pct = 0;

    // Starve the L2 again and send lines to every bank in turn until the lane port stops. Each bank then holds
    // closed lines in every entry and five beats in its input queue, which leave in order once credits come.
    wait_cycles(300);
    l2_drain_period = 0;
    wait_cycles(50);
    mark = l2_beats;
    for (int k = 0; k < ENTRIES + QUEUE_DEPTH + 2; k++)
      for (int b = 0; b < 8; b++)
        queue_unit(line_address(40'h15_0000, b, k), EW64, 1, 100);
    wait_cycles(1500);
    taken = lane_accepts;
    $display("[%0d] starved with every bank full: %0d transfers waiting, %0d L2 beats", cycle, lane_queue.size(),
             l2_beats - mark);
    if (lane_queue.size() == 0 || lane_ready !== 1'b0)
      fail("lane port still taking transfers with every bank full");
    wait_cycles(200);
    if (lane_accepts != taken)
      fail("lane port moved while the L2 was starved");
    l2_drain_period = 1;
    wait_stream_idle();
    wait_beats(mark + 8 * (ENTRIES + QUEUE_DEPTH + 2), 2000);
    check_once(mark, "after every bank was full");
    $display("[%0d] released, %0d L2 beats", cycle, l2_beats - mark);
    finish_checks();
  endtask

  // Line k of a bank in a region: every bank has its own lines, and line k lands in entry k of an empty bank.
  function automatic logic [39:0] line_address(logic [39:0] region, int bank, int k);
    return region + 40'(k * 512) + 40'(bank * 64);
  endfunction

  // Check that the lines drained since a mark come out of each bank in the order given, leaving out full lines.
  task automatic check_bank_order(input longint mark, input logic [39:0] order[8][$], input bit full_line[address_t],
                                  input int least);
    int seen[8];
    for (int b = 0; b < 8; b++)
      seen[b] = 0;
    for (longint k = mark; k < l2_beats; k++) begin
      int b;
      if (full_line.exists(address_t'({l2_beat_addr[k][39:6], 6'h0})))
        continue;
      b = int'(l2_beat_addr[k][8:6]);
      if (seen[b] >= order[b].size() || l2_beat_addr[k] != order[b][seen[b]])
        fail($sformatf("line %h drained from bank %0d in place %0d, oldest open line first expected",
                       l2_beat_addr[k], b, seen[b]));
      seen[b]++;
    end
    for (int b = 0; b < 8; b++) begin
      if (seen[b] < least)
        fail($sformatf("bank %0d closed %0d lines under the threshold, %0d at least expected", b, seen[b], least));
    end
  endtask

  // one line in each of the first count entries of every bank
  task automatic open_lines(input logic [39:0] region, input int count);
    for (int k = 0; k < count; k++)
      for (int b = 0; b < 8; b++)
        queue_unit(line_address(region, b, k), EW64, 1, 100);
  endtask

  task automatic expect_beats(input longint count, input int limit, input string what);
    wait_beats(count, limit);
    wait_cycles(50);
    if (l2_beats != count)
      fail($sformatf("%0d L2 beats %s, %0d expected", l2_beats, what, count));
  endtask

  // every half-line since a mark reached the L2 once
  task automatic check_once(input longint mark, input string what);
    bit seen[address_t];
    for (longint k = mark; k < l2_beats; k++) begin
      if (seen.exists(l2_beat_addr[k]))
        fail($sformatf("half-line %h reached the L2 twice %s", l2_beat_addr[k], what));
      seen[l2_beat_addr[k]] = 1'b1;
    end
  endtask

  // L2 beats since a mark from two banks in consecutive cycles, so granted in consecutive cycles
  function automatic bit granted_back_to_back(longint mark, int first_bank, int second_bank);
    for (longint k = mark; k + 1 < l2_beats; k++) begin
      if (int'(l2_beat_addr[k][8:6]) == first_bank && int'(l2_beat_addr[k + 1][8:6]) == second_bank
          && l2_beat_cycle[k + 1] == l2_beat_cycle[k] + 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Offset in its line of the lone byte of one half of line k in bank b. Over the 32 rounds each half of each line
  // takes every offset once, the upper one because 7 is odd.
  function automatic int lone_offset(int round, int k, int b, int half);
    int lower;
    lower = (k + round) % 32;
    return half ? 32 + (7 * lower + b) % 32 : lower;
  endfunction

  // Give every entry of every bank, in turn, a line with one byte in each half at every offset. A closed line drains
  // each half that holds a valid byte, so a half whose lone byte is overlooked goes missing at the L2.
  task automatic test_lone_bytes();
    l2_slots = 32;
    start_run();

    // Aging off and THRESHOLD 0, so lines leave by FLUSH and line k of each emptied bank opens entry k.
    write_config(REG_AGE, 32'h0);
    write_config(REG_THRESHOLD, 32'h0);

    // one byte in each half of line k of every bank
    for (int round = 0; round < 32; round++) begin
      logic [39:0] region;
      bit active[];
      bit seen[address_t];
      longint mark;
      int missing;
      region = 40'hD0_0000 + 40'(round * ENTRIES * 512);
      active = new[ENTRIES * 512];
      for (int k = 0; k < ENTRIES; k++) begin
        for (int b = 0; b < 8; b++) begin
          active[k * 512 + b * 64 + lone_offset(round, k, b, 0)] = 1'b1;
          active[k * 512 + b * 64 + lone_offset(round, k, b, 1)] = 1'b1;
        end
      end

      // Send the round whole, then flush it.
      mark = l2_beats;
      queue_bytes(region, active);
      wait_stream_idle();
      u_ahb.write(REG_CTRL, 32'h1);
      wait_beats(mark + 16 * ENTRIES, 3000);

      // every half once, and nothing else
      for (longint n = mark; n < l2_beats; n++) begin
        if (l2_beat_addr[n] < region || l2_beat_addr[n] >= region + 40'(ENTRIES * 512))
          fail($sformatf("round %0d: half-line %h is not of this round", round, l2_beat_addr[n]));
        else if (seen.exists(l2_beat_addr[n]))
          fail($sformatf("round %0d: half-line %h reached the L2 twice", round, l2_beat_addr[n]));
        seen[l2_beat_addr[n]] = 1'b1;
      end
      missing = 0;
      for (int k = 0; k < ENTRIES; k++) begin
        for (int b = 0; b < 8; b++) begin
          for (int half = 0; half < 2; half++) begin
            address_t address;
            address = line_address(region, b, k) + 40'(32 * half);
            if (!seen.exists(address)) begin
              missing++;
              fail($sformatf("round %0d: %s half %h of the line in entry %0d of bank %0d, byte %0d alone, never reached the L2",
                             round, half ? "upper" : "lower", address, k, b, lone_offset(round, k, b, half)));
            end
          end
        end
      end

      // stop at the first round with a half missing
      if (missing > 0)
        break;
      $display("[%0d] round %0d: %0d half-lines with a lone byte each, entry 0 lower byte %0d", cycle, round,
               16 * ENTRIES, round);
    end
    finish_checks();
  endtask

  task automatic test_flush();
    logic [31:0] status;
    longint mark;
    int lines;
    l2_slots = 24;
    start_run();

    // Aging off and THRESHOLD 0. AGE_SHIFT 0 lets ages run up to their limit of 15.
    write_config(REG_AGE, 32'h0);
    write_config(REG_THRESHOLD, 32'h0);

    // A threshold of 0 still closes the oldest line of a bank with no free entry, so the open-line phases below
    // keep one entry of each bank free.
    lines = ENTRIES - 1;

    // Open all but one entry of every bank, then hit each line again, newest first, so all merge.
    open_lines(40'h20_0000, lines);
    for (int k = lines - 1; k >= 0; k--)
      for (int b = 0; b < 8; b++)
        queue_unit(line_address(40'h20_0000, b, k) + 40'h10, EW32, 3, 100);
    wait_stream_idle();

    // A register write other than FLUSH closes nothing.
    u_ahb.write(REG_THRESHOLD, 32'h0);
    u_ahb.write(REG_AGE, 32'h0);
    wait_config_taken();
    wait_cycles(300);
    if (l2_beats != 0)
      fail($sformatf("%0d L2 beats from open lines before FLUSH", l2_beats));
    read_status(status);
    if (!status[1])
      fail("STATUS.BUSY low with open lines");

    // Two FLUSH writes back to back merge into one, and each line drains once. Every bank is ready at once,
    // so neighbouring banks are granted in consecutive cycles and must not meet in the gather chain.
    u_ahb.write(REG_CTRL, 32'h1);
    u_ahb.write(REG_CTRL, 32'h1);
    u_ahb.expect_read(REG_CTRL, 32'h0);
    expect_beats(8 * lines, 1000, "after FLUSH");
    check_once(0, "after FLUSH");
    if (!granted_back_to_back(0, 0, 1) || !granted_back_to_back(0, 3, 4))
      fail("banks 0 and 1, or 3 and 4, never granted in consecutive cycles after FLUSH");
    read_status(status);
    if (status[1])
      fail("STATUS.BUSY high after the flush drained");
    $display("[%0d] flush drained %0d half-lines", cycle, l2_beats);

    // Fill all but one entry of every bank to the last byte: each line closes by itself.
    mark = l2_beats;
    open_lines(40'h21_0000, lines);
    for (int k = 0; k < lines; k++)
      for (int b = 0; b < 8; b++)
        queue_unit(line_address(40'h21_0000, b, k) + 40'h8, EW64, 7, 100);
    wait_stream_idle();
    expect_beats(mark + 16 * lines, 1000, "from full lines");
    check_once(mark, "from full lines");
    $display("[%0d] full lines drained %0d half-lines", cycle, l2_beats - mark);

    // Let ages reach 15 with aging off, then set AGE_LIMIT 15 with ticks too slow to add any: every line must close.
    mark = l2_beats;
    open_lines(40'h22_0000, lines);
    wait_stream_idle();
    wait_cycles(100);
    if (l2_beats != mark)
      fail($sformatf("%0d lines closed with aging off", l2_beats - mark));
    set_age(15, 15);
    expect_beats(mark + 8 * lines, 1000, "from lines aged past the limit");
    check_once(mark, "from aged lines");
    $display("[%0d] aged lines drained %0d half-lines", cycle, l2_beats - mark);

    // Fill all but one entry of every bank newest first, so that each line leaves the tail of its bank's age order.
    // The oldest-first check below needs that order intact.
    write_config(REG_AGE, 32'h0);
    mark = l2_beats;
    open_lines(40'h24_0000, lines);
    for (int k = lines - 1; k >= 0; k--)
      for (int b = 0; b < 8; b++)
        queue_unit(line_address(40'h24_0000, b, k) + 40'h8, EW64, 7, 100);
    wait_stream_idle();
    expect_beats(mark + 16 * lines, 1000, "from full lines filled newest first");
    check_once(mark, "from full lines filled newest first");
    $display("[%0d] full lines filled newest first drained %0d half-lines", cycle, l2_beats - mark);

    // With aging off and THRESHOLD 0, one line more than a bank has entries makes the bank close its oldest lines, and
    // the lane port goes on. A stride-512 store into each bank opens a line an element. The bank closes a line a cycle
    // until the first closed entry is free again, 9 + column cycles later, so only the oldest few drain.
    mark = l2_beats;
    for (int b = 0; b < 8; b++)
      queue_store(make_desc(line_address(40'h23_0000, b, 0), 512, EW64, ENTRIES + 1), 100);
    wait_stream_idle(4000);
    wait_cycles(200);
    begin
      int drained[8];
      int left;
      for (int b = 0; b < 8; b++)
        drained[b] = 0;
      for (longint k = mark; k < l2_beats; k++) begin
        int b;
        b = int'(l2_beat_addr[k][8:6]);
        if (l2_beat_addr[k] != line_address(40'h23_0000, b, drained[b]))
          fail($sformatf("line %h drained from bank %0d in place %0d, oldest line first expected",
                         l2_beat_addr[k], b, drained[b]));
        drained[b]++;
      end
      for (int b = 0; b < 8; b++) begin
        if (drained[b] < 1 || drained[b] > 12)
          fail($sformatf("%0d lines drained from bank %0d given %0d lines with AGE and THRESHOLD 0, 1 to 12 expected",
                         drained[b], b, ENTRIES + 1));
      end
      $display("[%0d] %0d lines to each bank: %0d to %0d oldest closed for the entry", cycle, ENTRIES + 1,
               drained.min()[0], drained.max()[0]);

      // Fill the lines left open to the last byte, the last entry's included: each closes by itself.
      mark = l2_beats;
      left = 0;
      for (int b = 0; b < 8; b++) begin
        for (int k = drained[b]; k <= ENTRIES; k++) begin
          queue_unit(line_address(40'h23_0000, b, k) + 40'h8, EW64, 7, 100);
          left++;
        end
      end
      wait_stream_idle();
      expect_beats(mark + 2 * left, 1000, "from the lines left open, filled");
      check_once(mark, "from the lines left open, filled");
      $display("[%0d] filled lines drained %0d half-lines", cycle, l2_beats - mark);
    end
    finish_checks();
  endtask

  task automatic test_age_threshold();
    longint reference;
    longint mark;
    logic [39:0] order[8][$];
    bit no_full_lines[address_t];
    bit full_lines[address_t];
    l2_slots = 24;
    start_run();
    write_config(REG_THRESHOLD, 32'h0);

    // With AGE_SHIFT 0 every line of every entry ages alike. Lines sent back to back may wait in the lane queue,
    // so their common time may exceed the reference by up to two cycles more than AGE_LIMIT - 1.
    reference_aging(40'h23_0000, reference);

    // Half 0 then half 1 of a line with AGE_LIMIT 1, 0 to 8 idle cycles apart on the lane port. Half 1 either merges
    // while the entry closes or opens a new entry, and both halves reach the L2 either way.
    begin
      bit idle_seen[int];
      for (int delay = -1; delay <= 8; delay++) begin
        logic [39:0] line;
        longint first;
        int idle;
        line = 40'h23_4000 + 40'((delay + 1) * 64);
        mark = l2_beats;
        first = lane_accepts;
        queue_unit(line, EW64, 3, 100);
        if (delay >= 0) begin
          while (lane_accepts == first)
            @(posedge clk);
          wait_cycles(delay);
        end
        queue_unit(line + 40'h20, EW64, 3, 100);
        wait_stream_idle();
        idle = int'(lane_accept_cycle[first + 1] - lane_accept_cycle[first]) - 1;
        idle_seen[idle] = 1'b1;
        wait_beats(mark + 2, 200);
        wait_cycles(30);
        if (beats_in(mark, line, line + 40'h40) != 2 || l2_beats != mark + 2)
          fail($sformatf("line %h with its halves %0d cycles apart: %0d L2 beats, its two halves expected",
                         line, idle, l2_beats - mark));
      end
      for (int idle = 0; idle <= 8; idle++) begin
        if (!idle_seen.exists(idle))
          fail($sformatf("no halves sent %0d cycles apart", idle));
      end
      $display("[%0d] halves of a closing line sent 0 to 8 cycles apart", cycle);
    end
    set_age(3, 0);
    mark = l2_beats;
    begin
      longint accept_mark;
      longint shortest;
      longint longest;
      accept_mark = lane_accepts;
      shortest = 1000;
      longest = 0;
      for (int k = 0; k < ENTRIES; k++)
        for (int b = 0; b < 8; b++)
          queue_unit(line_address(40'h24_0000, b, k), EW32, 3, 100);
      wait_stream_idle();
      wait_beats(mark + 8 * ENTRIES, 600);
      if (l2_beats != mark + 8 * ENTRIES)
        fail($sformatf("%0d of %0d aged lines drained", l2_beats - mark, 8 * ENTRIES));
      // The first two stores enter the lane queue before it fills, so they wait less and take no part in the common time.
      for (longint k = 0; k < 8 * ENTRIES && mark + k < l2_beats; k++) begin
        longint latency;
        latency = l2_beat_cycle[mark + k] - lane_accept_cycle[accept_mark + k];
        if (l2_beat_addr[mark + k] != line_address(40'h24_0000, int'(k % 8), int'(k / 8)))
          fail($sformatf("aged line %h drained in place %0d", l2_beat_addr[mark + k], k));
        if (k > 1 && latency < shortest)
          shortest = latency;
        if (k > 1 && latency > longest)
          longest = latency;
      end
      $display("[%0d] aged %0d lines after %0d to %0d cycles", cycle, l2_beats - mark, shortest, longest);
      if (shortest != longest || shortest < reference + 2 || shortest > reference + 4)
        fail($sformatf("lines drain %0d to %0d cycles after their stores with AGE_LIMIT 3, one time from %0d to %0d expected",
                       shortest, longest, reference + 2, reference + 4));
    end

    // With AGE_SHIFT 2 a tick closes up to four lines at once, so each may wait for the others to drain.
    set_age(2, 2);
    mark = l2_beats;
    begin
      longint accept_mark;
      accept_mark = lane_accepts;
      for (int k = 0; k < ENTRIES; k++)
        for (int b = 0; b < 8; b++)
          queue_unit(line_address(40'h26_0000, b, k), EW32, 3, 100);
      wait_stream_idle();
      wait_beats(mark + 8 * ENTRIES, 600);
      if (l2_beats != mark + 8 * ENTRIES)
        fail($sformatf("%0d of %0d aged lines drained", l2_beats - mark, 8 * ENTRIES));
      for (longint k = 0; k < 8 * ENTRIES && mark + k < l2_beats; k++) begin
        longint latency;
        int line;
        line = int'((l2_beat_addr[mark + k] - 40'h26_0000) >> 6);
        latency = l2_beat_cycle[mark + k] - lane_accept_cycle[accept_mark + line];
        if (latency < reference + 3 || latency > reference + 14)
          fail($sformatf("line %h drains %0d cycles after its store with AGE_LIMIT 2 AGE_SHIFT 2, window %0d to %0d",
                         l2_beat_addr[mark + k], latency, reference + 3, reference + 14));
      end
      $display("[%0d] aged %0d lines with AGE_SHIFT 2", cycle, l2_beats - mark);
    end

    // single lines for other limits and tick lengths
    set_age(15, 0);
    check_aging(40'h25_0040, 15, 0, reference);
    set_age(2, 3);
    check_aging(40'h25_0080, 2, 3, reference);
    set_age(4, 4);
    check_aging(40'h25_00C0, 4, 4, reference);
    set_age(3, 6);
    check_aging(40'h25_0100, 3, 6, reference);
    set_age(1, 2);
    check_aging(40'h25_0140, 1, 2, reference);

    // Age every entry but the last. A stride-512 store with every other element inactive opens a line in one bank
    // every two cycles, and AGE_LIMIT 15 with AGE_SHIFT 2 keeps 31 of them open. Two lines then reach the limit at
    // each tick and close on consecutive cycles, so once the lane queue runs steady, from the fifth line on, the
    // lines reach the L2 one and three cycles apart in turn. A line that starts a tick old joins the pair before
    // and breaks the pattern. Passes put 0 to 3 empty descriptors, a cycle each, after the first element, so that
    // every entry is allocated at every phase of the tick.
    set_age(15, 2);
    for (int pause = 0; pause < 4; pause++) begin
      for (int b = 0; b < 8; b++) begin
        logic [39:0] first_line;
        longint accept_mark;
        int latency;
        accept_mark = lane_accepts;
        mark = l2_beats;
        first_line = line_address(40'h27_0000 + 40'(pause * 'h2_0000), b, 0);
        queue_store(make_desc(first_line, 512, EW64, 1), 100);
        for (int k = 0; k < pause; k++)
          queue_store(make_desc(first_line, 512, EW64, 0), 100);
        queue_store(make_desc(first_line + 40'h400, 512, EW64, 2 * ENTRIES - 5), 100, 2);
        wait_stream_idle();
        wait_beats(mark + ENTRIES - 1, 400);
        if (l2_beats != mark + ENTRIES - 1) begin
          fail($sformatf("%0d of %0d lines of bank %0d drained with AGE_LIMIT 15 AGE_SHIFT 2", l2_beats - mark,
                         ENTRIES - 1, b));
          continue;
        end

        // the first line within its aging window
        latency = int'(l2_beat_cycle[mark] - lane_accept_cycle[accept_mark]) - reference;
        if (latency < 56 || latency > 59)
          fail($sformatf("first line of bank %0d drains %0d cycles after the reference with AGE_LIMIT 15 AGE_SHIFT 2, 56 to 59 expected",
                         b, latency));

        // the others in allocation order and in pairs
        for (int k = 0; k < ENTRIES - 1; k++) begin
          longint gap;
          longint previous_gap;
          if (l2_beat_addr[mark + k] != first_line + 40'(k * 1024))
            fail($sformatf("line %h of bank %0d drained in place %0d, allocation order expected", l2_beat_addr[mark + k], b, k));
          if (k < 4)
            continue;
          gap = l2_beat_cycle[mark + k] - l2_beat_cycle[mark + k - 1];
          previous_gap = l2_beat_cycle[mark + k - 1] - l2_beat_cycle[mark + k - 2];
          if ((gap != 1 && gap != 3) || (k > 4 && gap + previous_gap != 4))
            fail($sformatf("line %h in entry %0d of bank %0d drains %0d cycles after the line before, pairs of lines at each tick expected",
                           l2_beat_addr[mark + k], k, b, gap));
        end
      end
      $display("[%0d] every entry aged, %0d cycles after the first line", cycle, pause);
    end

    // Use up the L2's credits, so that full lines close but keep their entries for a while.
    write_config(REG_AGE, 32'h0);
    wait_cycles(100);
    l2_drain_period = 0;
    for (int k = 0; k < l2_slots / 2; k++)
      queue_unit(line_address(40'h2F_0000, k % 8, k), EW64, 8, 100);
    wait_stream_idle();

    // Open partial lines around full ones in every bank, free the full ones, then open more lines in their entries,
    // so that age order and entry order differ.
    for (int b = 0; b < 8; b++)
      order[b].delete();
    for (int k = 0; k < 16; k++) begin
      for (int b = 0; b < 8; b++) begin
        if ((k + b) % 3 == 1 || (k * b) % 5 == 2) begin
          queue_unit(line_address(40'h30_0000, b, 20 + k), EW64, 8, 100);
        end else begin
          queue_unit(line_address(40'h30_0000, b, k), EW64, 1, 100);
          order[b].push_back(line_address(40'h30_0000, b, k));
        end
      end
    end
    wait_stream_idle();
    l2_drain_period = 1;
    wait_cycles(200);
    for (int k = 40; k < 46; k++) begin
      for (int b = 0; b < 8; b++) begin
        queue_unit(line_address(40'h30_0000, b, k), EW64, 1, 100);
        order[b].push_back(line_address(40'h30_0000, b, k));
      end
    end
    wait_stream_idle();

    // THRESHOLD equal to the free entries of the fullest bank closes nothing there, one more closes the oldest first.
    mark = l2_beats;
    begin
      int fullest;
      fullest = 0;
      for (int b = 0; b < 8; b++)
        if (order[b].size() > fullest)
          fullest = order[b].size();
      write_config(REG_THRESHOLD, 32'(ENTRIES - fullest));
      wait_cycles(200);
      if (l2_beats != mark)
        fail($sformatf("%0d lines closed with no bank below THRESHOLD", l2_beats - mark));
      write_config(REG_THRESHOLD, 32'(ENTRIES - 1));
    end
    wait_cycles(400);
    $display("[%0d] threshold closed %0d lines", cycle, l2_beats - mark);
    check_bank_order(mark, order, no_full_lines, 2);

    // Under steady pressure partial lines close oldest first, while full lines close out of turn.
    drain_everything();
    write_config(REG_THRESHOLD, 32'(ENTRIES - 4));
    mark = l2_beats;
    for (int b = 0; b < 8; b++)
      order[b].delete();
    for (int k = 0; k < 3 * ENTRIES; k++) begin
      for (int b = 0; b < 8; b++) begin
        logic [39:0] line;
        line = line_address(40'h40_0000, b, k);
        if (random_below(5) == 0) begin
          queue_unit(line, EW64, 8, 100);
          full_lines[line] = 1'b1;
        end else begin
          queue_unit(line, EW64, 1, 100);
          order[b].push_back(line);
        end
      end
    end
    wait_stream_idle();
    wait_cycles(300);
    $display("[%0d] steady threshold closed %0d half-lines", cycle, l2_beats - mark);
    check_bank_order(mark, order, full_lines, 2 * ENTRIES);
    finish_checks();
  endtask

  task automatic test_idle_bank();
    longint reference;
    start_run();
    reference_aging(40'h60_4000, reference);
    wait_cycles(40);
    set_age(1, 2);

    // One line a bank, each drained and the bank left idle before the next. A late wake shows as a longer time.
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 8; b++) begin
        check_aging(40'h60_0000 + 40'(round * 'h2000) + 40'(b * 64 + round * 32), 1, 2, reference);
        wait_cycles(40);
      end
    end

    // the same bytes again after the bank went idle
    check_aging(40'h60_0000, 1, 2, reference);
    wait_cycles(40);
    check_aging(40'h60_0000, 1, 2, reference);
    wait_cycles(40);

    // A second line to the same bank at each time around the moment the bank stops its clock after the first line
    // drains, so that the wake meets the stopped gate 0 to 5 cycles later. Each line drains once and on time.
    set_age(1, 0);
    for (int bank = 2; bank < 8; bank += 5) begin
      longint first;
      longint mark;
      int rate_first;
      real rate;
      for (longint delay = reference - 12; delay <= reference + 2; delay++) begin
        logic [39:0] line;
        longint latency;
        line = 40'h62_0000 + 40'(bank * 64) + 40'((delay - reference + 12) * 512);
        first = lane_accepts;
        mark = l2_beats;
        queue_unit(line, EW32, 3, 100);
        while (lane_accepts == first)
          @(posedge clk);
        wait_cycles(int'(delay));
        queue_unit(line + 40'h1_0000, EW32, 3, 100);
        wait_stream_idle();
        wait_beats(mark + 2, 300);
        wait_cycles(20);
        if (l2_beats != mark + 2 || l2_beat_addr[mark + 1] != line + 40'h1_0000) begin
          fail($sformatf("bank %0d, second line %0d cycles after the first: %0d L2 beats, the two lines expected",
                         bank, delay, l2_beats - mark));
          continue;
        end
        latency = l2_beat_cycle[mark + 1] - lane_accept_cycle[first + 1];
        if (latency != reference)
          fail($sformatf("bank %0d, second line %0d cycles after the first drains after %0d cycles, %0d expected",
                         bank, delay, latency, reference));
      end
      $display("[%0d] bank %0d woken around the stop of its clock", cycle, bank);

      // The bank's credits are all back: a stride-512 store into it runs at one element a cycle.
      expect_idle($sformatf("after the wakes of bank %0d", bank));
      first = lane_accepts;
      queue_store(make_desc(40'h64_0000 + 40'(bank * 64), 512, EW64, 64), 100);
      mark = l2_beats;
      wait_stream_idle();
      wait_beats(mark + 64, 400);
      rate_first = int'(first) + 2;
      rate = 100.0 * real'(4 * 12) / real'(lane_accept_cycle[rate_first + 12] - lane_accept_cycle[rate_first]);
      $display("[%0d] stride-512 store into bank %0d at %.1f elements per 100 cycles", cycle, bank, rate);
      if (rate < 99.9)
        fail($sformatf("stride-512 store into bank %0d after its wakes runs at %.1f elements per 100 cycles", bank, rate));
    end

    // every bank woken at once
    for (int b = 0; b < 8; b++)
      queue_unit(40'h61_0000 + 40'(b * 64 + 4), EW32, 4, 100);
    finish_checks();
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    longint reference;
    longint beats;
    int held;
    lane_gap_pct = 10;
    desc_gap_pct = 10;
    l2_slots = 8;
    l2_drain_period = 6;
    start_run();
    reference_aging(40'h72_0000, reference);
    set_age(6, 3);
    write_config(REG_THRESHOLD, 32'd16);

    // traffic in flight
    for (int k = 0; k < 60; k++) begin
      if (k % 3 == 2)
        queue_store(make_desc(40'h70_0000 + 40'(k * 8), 200, EW64, 10), 80);
      else
        queue_unit(40'h70_0000 + 40'(k * 'h100) + 40'(4 * (k % 5)), EW32, 20 + k, 90);
    end
    wait_cycles(400);
    if (lane_queue.size() == 0)
      fail("traffic finished before the core reset");
    $display("[%0d] core reset with %0d L2 beats held and %0d transfers waiting", cycle, l2_occupied, lane_queue.size());

    // Assert rst_n alone, stop the L2 drain, and offer a store through the reset.
    assert_core_reset();
    l2_drain_period = 0;
    lane_gap_pct = 0;
    desc_gap_pct = 0;
    queue_unit(40'h70_0040, EW64, 8, 100);
    wait_cycles(20);

    // Write the configuration while the core is in reset.
    for (int poll = 0; poll < 20; poll++) begin
      read_status(status);
      if (status[0])
        break;
    end
    if (!status[0])
      fail("STATUS.CORE_IN_RESET not set in core reset");
    u_ahb.write(REG_AGE, 32'h0000_0302);
    u_ahb.write(REG_THRESHOLD, 32'd20);
    u_ahb.expect_read(REG_AGE, 32'h0000_0302);
    u_ahb.expect_read(REG_THRESHOLD, 32'd20);
    u_ahb.expect_read(REG_STATUS, 32'h5, 32'h5);
    if (lane_accepts != lane_mark || desc_accepts != desc_mark)
      fail("transfer taken in core reset");

    // The L2 keeps the beats it holds; let it drain until at least three slots are free.
    l2_drain_period = 1;
    while (l2_occupied > l2_slots - 3)
      @(posedge clk);
    l2_drain_period = 0;
    @(posedge clk);
    held = l2_occupied;
    $display("[%0d] releasing core reset, L2 holds %0d beats", cycle, held);
    release_core_reset();
    check_release(1'b1);

    // the configuration written in reset reaches the core
    wait_config_taken();
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h1);
    check_aging(40'h71_0000, 2, 3, reference);

    // The freed slots are granted once: the core sends exactly that many beats while the L2 is stopped.
    for (int k = 0; k < 12; k++)
      queue_unit(40'h70_0000 + 40'(k * 'h100) + 40'(4 * (k % 5)), EW32, 3, 100);
    wait_stream_idle();
    wait_cycles(300);
    beats = l2_beats - line_mark;
    if (beats != l2_slots - held)
      fail($sformatf("%0d L2 beats after the core reset with %0d slots free", beats, l2_slots - held));
    l2_drain_period = 1;
    finish_checks();
    u_ahb.expect_read(REG_AGE, 32'h0000_0302);
    u_ahb.expect_read(REG_THRESHOLD, 32'd20);
  endtask

  // L2 beats since a mark within an address range
  function automatic int beats_in(longint mark, logic [39:0] low, logic [39:0] high);
    int count;
    count = 0;
    for (longint k = mark; k < l2_beats; k++) begin
      if (l2_beat_addr[k] >= low && l2_beat_addr[k] < high)
        count++;
    end
    return count;
  endfunction

  task automatic test_ahb_reset();
    logic [31:0] data;
    longint reference;
    longint released;
    l2_slots = 16;
    start_run();
    reference_aging(40'h93_0000, reference);

    // Aging off with ticks 32768 cycles apart, so the open lines stay young, and THRESHOLD 0, which closes nothing
    // while a bank has a free entry.
    write_config(REG_AGE, 32'h0000_0F00);
    write_config(REG_THRESHOLD, 32'h0);
    for (int k = 0; k < 4; k++)
      queue_unit(40'h90_0000 + 40'(k * 64 + 16), EW64, 2, 100);
    for (int k = 0; k < 40; k++)
      queue_unit(40'h91_0000 + 40'(k * 128), EW64, 16, 100);
    wait_cycles(60);

    // Reset the AHB side alone in mid-traffic and offer a write while it is low.
    $display("[%0d] hresetn asserted with %0d transfers waiting", cycle, lane_queue.size());
    u_ahb.reset_assert();
    ahb_started = 1'b0;
    u_ahb.ignored_write(REG_AGE, 32'h0000_0101, 1'b1, 2'b10, 1'b1);
    u_ahb.ignored_write(REG_THRESHOLD, 32'h0000_0003, 1'b1, 2'b10, 1'b1);
    u_ahb.release_write_read(REG_THRESHOLD, 32'h0000_000A, REG_THRESHOLD, data);
    released = cycle;
    ahb_started = 1'b1;
    if (data !== 32'h0000_000A)
      fail($sformatf("THRESHOLD written in the first cycle after hresetn reads %h", data));
    u_ahb.expect_read(REG_AGE, 32'h0000_0408);
    u_ahb.expect_read(REG_CTRL, 32'h0);
    u_ahb.expect_read(REG_ID, BLOCK_ID);
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h1);
    $display("[%0d] hresetn released", cycle);

    // No flush comes with the reset: the open lines wait for the default aging, 8 ticks of 16 cycles.
    while (cycle < released + 80)
      @(posedge clk);
    if (beats_in(0, 40'h90_0000, 40'h90_0100) != 0)
      fail("open lines drained right after hresetn, as if flushed");
    wait_config_taken();
    wait_stream_idle();
    wait_cycles(300);
    if (beats_in(0, 40'h90_0000, 40'h90_0100) != 4)
      fail($sformatf("%0d of 4 open lines drained on default aging after hresetn", beats_in(0, 40'h90_0000, 40'h90_0100)));
    check_aging(40'h92_0000, 8, 4, reference);
    finish_checks();
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_000A);
  endtask

  task automatic test_random();
    logic [39:0] regions[2];
    int limit;
    int shift;
    int threshold;
    int batches;
    lane_gap_pct = random_below(40);
    desc_gap_pct = random_below(40);
    l2_credit_gap_pct = random_below(40);
    l2_slots = 4 + random_below(29);
    l2_drain_period = 1 + random_below(3);
    start_run();

    // Two regions that differ in one tag bit share banks and line offsets.
    regions[0] = {8'(1 + random_below(250)), 16'(random64()), 16'h0};
    regions[1] = regions[0] ^ (40'h1 << (17 + random_below(22)));
    $display("[%0d] regions %h and %h, %0d L2 slots", cycle, regions[0], regions[1], l2_slots);

    batches = 12;
    for (int batch = 0; batch < batches; batch++) begin
      // new configuration
      limit = random_below(16);
      shift = random_below(7);
      threshold = random_below(41);
      if (limit == 0 && threshold == 0)
        threshold = 8;
      u_ahb.write(REG_AGE, 32'((shift << 8) | limit));
      u_ahb.write(REG_THRESHOLD, 32'(threshold));

      // a batch of mixed stores
      for (int k = 0; k < 20; k++) begin
        int kind;
        int ew;
        int size;
        int pct;
        int stride;
        logic [39:0] base;
        kind = random_below(10);
        ew = random_below(4);
        size = 1 << ew;
        pct = (random_below(4) == 0) ? random_below(101) : 100;
        base = regions[random_below(2)] + 40'h8000 + 40'(size * random_below(16384 / size));
        if (kind < 4) begin
          queue_unit(base, 2'(ew), random_below(5) == 0 ? random_below(3) : random_below(300), pct);
        end else if (kind < 6) begin
          queue_unit(previous_end, previous_ew, 1 + random_below(120), pct);
        end else if (kind < 9) begin
          stride = size * (int'(random_below(41)) - 20);
          if (random_below(3) == 0)
            stride = 64 * (int'(random_below(17)) - 8);
          queue_store(make_desc(base, stride, 2'(ew), random_below(40)), pct);
        end else begin
          queue_store(make_desc(base + 40'(ew == 0 ? 0 : 1), size + (ew == 0 ? 0 : 1), 2'(ew), random_below(30)), pct);
        end
      end

      // sometimes flush or wait in the middle
      if (random_below(3) == 0)
        u_ahb.write(REG_CTRL, 32'h1);
      wait_cycles(random_below(300));
      $display("[%0d] batch %0d queued, AGE %0d/%0d THRESHOLD %0d, %0d transfers waiting",
               cycle, batch, limit, shift, threshold, lane_queue.size());
    end
    finish_checks();
  endtask

  // core reset, residue, credit and flush cases

  // Check that every tracked byte of the stores complete from one cycle to before another is in the L2 image now.
  task automatic check_stores_landed(input longint from_cycle, input longint cutoff, input string what);
    int missing;
    int checked;
    missing = 0;
    checked = 0;
    foreach (tracked_address[k]) begin
      int id;
      id = tracked_store[k];
      if (!store_done_cycle.exists(id) || store_done_cycle[id] < from_cycle || store_done_cycle[id] >= cutoff)
        continue;
      checked++;
      if (!memory_byte.exists(tracked_address[k]) || memory_byte[tracked_address[k]] != tracked_value[k]) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("byte %h of store %0d, taken at %0d, not in the L2 %s", tracked_address[k], id,
                         store_done_cycle[id], what));
      end
    end
    if (missing > 0)
      fail($sformatf("%0d of %0d bytes taken from cycle %0d to %0d not in the L2 %s", missing, checked, from_cycle,
                     cutoff, what));
    else if (checked == 0)
      fail($sformatf("no store taken from cycle %0d to %0d to check %s", from_cycle, cutoff, what));
    else
      $display("[%0d] %0d bytes of the stores taken from cycle %0d to %0d are in the L2 %s", cycle, checked, from_cycle,
               cutoff, what);
  endtask

  // cycle at which the last tracked byte of the stores complete from one cycle to before another reached the L2
  function automatic longint last_landed(longint from_cycle, longint cutoff);
    longint last;
    last = 0;
    foreach (tracked_address[k]) begin
      int id;
      id = tracked_store[k];
      if (store_done_cycle.exists(id) && store_done_cycle[id] >= from_cycle && store_done_cycle[id] < cutoff
          && memory_cycle.exists(tracked_address[k])
          && memory_cycle[tracked_address[k]] > last)
        last = memory_cycle[tracked_address[k]];
    end
    return last;
  endfunction

  // Poll STATUS until FLUSH_DONE reads 1. FLUSH_DONE with CFG_PENDING means a FLUSH still held back was counted.
  task automatic wait_flush_done(input int polls, input string what, output longint done_cycle);
    logic [31:0] status;
    done_cycle = 0;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status);
      if (status[3]) begin
        if (status[2])
          fail($sformatf("STATUS %h: FLUSH_DONE with CFG_PENDING %s", status, what));
        done_cycle = cycle;
        $display("[%0d] FLUSH_DONE read 1 %s", cycle, what);
        return;
      end
    end
    fail($sformatf("FLUSH_DONE never reads 1 %s", what));
  endtask

  task automatic expect_flush_pending(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[3] !== 1'b0)
      fail($sformatf("STATUS reads %h right after FLUSH %s, FLUSH_DONE 0 expected", status, what));
  endtask

  // Watch the lane and descriptor ports over a window of edges. The flush holds both low.
  longint ready_high_cycle[$];

  always @(posedge clk) begin
    if (lane_ready === 1'b1 || desc_ready === 1'b1)
      ready_high_cycle.push_back(cycle);
  end

  task automatic expect_ports_held(input longint first, input longint last, input string what);
    int count;
    count = 0;
    foreach (ready_high_cycle[k]) begin
      if (ready_high_cycle[k] >= first && ready_high_cycle[k] <= last)
        count++;
    end
    if (count > 0)
      fail($sformatf("lane_ready or desc_ready high at %0d edges from %0d to %0d %s", count, first, last, what));
    else
      $display("[%0d] lane_ready and desc_ready low from %0d to %0d %s", cycle, first, last, what);
  endtask

  // The source abandons the store cut by a core reset and offers later stores whole.
  task automatic test_core_reset_source();
    int cuts[3] = '{10, 1, 31};
    lane_gap_pct = 0;
    desc_gap_pct = 0;
    l2_slots = 16;
    track_bytes = 1'b1;
    start_run();

    for (int round = 0; round < 3; round++) begin
      logic [39:0] region;
      int first_id;
      int cut_id;
      int after_id;
      int taken;
      longint transfers_out;
      region = 40'h7A_0000 + 40'(round * 'h1_0000);

      // A: 128 elements of 64 bits, 32 transfers, with one more store queued behind it in rounds 1 and 2
      first_id = store_count;
      cut_id = store_count;
      queue_store(make_desc(region, 8, EW64, 128), 100);
      if (round != 0)
        queue_store(make_desc(region + 40'h800, 8, EW64, 16), 100);
      while (!store_lanes_taken.exists(cut_id) || store_lanes_taken[cut_id] < cuts[round]) begin
        @(posedge clk);
        #(period_ns * 0.1);
      end
      taken = store_lanes_taken[cut_id];

      // Assert rst_n alone before the next edge. The source keeps its queue.
      #(period_ns * (0.2 + 0.1 * real'(round)));
      rst_n = 1'b0;
      core_started = 1'b0;
      begin_phase(1'b1);
      $display("[%0d] core reset after %0d of 32 transfers of store %0d", cycle, taken, cut_id);
      wait_cycles(2);
      if (!store_dropped.exists(cut_id))
        fail($sformatf("source did not abandon store %0d cut by the core reset", cut_id));
      if (store_lanes_taken[cut_id] != taken)
        fail($sformatf("store %0d: %0d transfers taken, %0d when rst_n fell", cut_id, store_lanes_taken[cut_id], taken));

      // Stores queued before the reset and not started are held and must land exactly.
      foreach (tracked_address[k]) begin
        if (tracked_store[k] > cut_id && tracked_store[k] < store_count && !store_started.exists(tracked_store[k]))
          expect_byte(tracked_address[k], tracked_value[k]);
      end
      for (int id = cut_id + 1; id < store_count; id++) begin
        if (!store_started.exists(id)) begin
          beats_low += store_transfers[id];
          beats_high += store_transfers[id];
          $display("[%0d] store %0d held through the reset", cycle, id);
        end else begin
          $display("[%0d] store %0d started before the reset and abandoned", cycle, id);
        end
      end

      // B and later stores offered through the reset
      after_id = store_count;
      queue_store(make_desc(region + 40'h1000, 8, EW64, 40), 100);
      queue_store(make_desc(region + 40'h1800, 4, EW32, 100), 100);
      queue_store(make_desc(region + 40'h2000, 64, EW64, 12), 100);
      wait_cycles(4);
      release_core_reset();
      check_release(1'b1);
      queue_store(make_desc(region + 40'h3000, 8, EW64, 64), 100);
      finish_checks();

      // Nothing of the abandoned transfers reaches the L2, and every store from B on landed whole.
      transfers_out = 0;
      foreach (tracked_address[k]) begin
        int id;
        id = tracked_store[k];
        if (id < first_id || !store_dropped.exists(id) || tracked_transfer[k] < store_lanes_taken[id])
          continue;
        transfers_out++;
        if (memory_byte.exists(tracked_address[k]))
          fail($sformatf("byte %h of an abandoned transfer of store %0d written", tracked_address[k], id));
      end
      for (int id = after_id; id < store_count; id++) begin
        if (store_dropped.exists(id) || !store_done_cycle.exists(id))
          fail($sformatf("store %0d offered after the reset not taken whole", id));
      end
      $display("[%0d] round %0d: %0d bytes of abandoned transfers never written", cycle, round, transfers_out);
    end
    track_bytes = 1'b0;
  endtask

  // Find the cycle of the first L2 beat to a half-line since a mark.
  function automatic longint beat_cycle_of(longint mark, logic [39:0] address);
    for (longint k = mark; k < l2_beats; k++) begin
      if (l2_beat_addr[k] == address)
        return l2_beat_cycle[k];
    end
    return -1;
  endfunction

  // A residue whose next lane data is late leaves X3 as a beat of its own.
  task automatic test_residue_late();
    longint reference;
    l2_slots = 16;
    start_run();

    // With AGE_LIMIT 1 and AGE_SHIFT 0 a line drains a fixed time after its allocation. An aligned beat, written
    // 8 edges after its transfer, gives the reference, so a residue written by the ninth edge drains at most one
    // cycle later. Its first half has no active element, so the residue allocates the line.
    reference_aging(40'h1_8000, reference);
    for (int variant = 0; variant < 2; variant++) begin
      lane_t held[$];
      logic [39:0] base;
      longint mark;
      longint first;
      longint accepted;
      longint drained;
      base = 40'h1_9010 + 40'(variant * 'h1000);
      mark = l2_beats;
      first = lane_accepts;
      if (variant == 0) begin
        // the residue carries into the next descriptor, whose lane data is withheld
        queue_store(make_desc(base, 8, EW64, 4), 100, 1, 2);
        queue_store(make_desc(base + 40'h20, 8, EW64, 4), 100);
        held.push_back(lane_queue.pop_back());

        // The withheld data makes the residue a beat of its own, so the carry saves no beat.
        beats_low += 1;
      end else begin
        // the residue waits for the second transfer of its own store, which is withheld
        queue_store(make_desc(base, 8, EW64, 8), 100, 1, 2);
        held.push_back(lane_queue.pop_back());
        beats_low += 1;
        beats_high += 1;
      end
      while (lane_accepts == first)
        @(posedge clk);
      accepted = lane_accept_cycle[first];
      wait_cycles(100);
      drained = beat_cycle_of(mark, base + 40'h10);
      if (drained < 0)
        fail($sformatf("residue %h not drained 100 cycles after its transfer while the next lane data is withheld",
                       base + 40'h10));
      else if (drained - accepted > reference + 1)
        fail($sformatf("residue %h drains %0d cycles after its transfer, %0d at most for a write by the ninth edge",
                       base + 40'h10, drained - accepted, reference + 1));
      else
        $display("[%0d] residue %h drained %0d cycles after its transfer, reference %0d", cycle, base + 40'h10,
                 drained - accepted, reference);
      if (lane_accepts != first + 1)
        fail("withheld lane data taken");
      while (held.size() != 0)
        lane_queue.push_back(held.pop_front());
      wait_stream_idle();
      wait_cycles(60);
    end

    // Aging off: the carried residue stays in its line until FLUSH, which must bring it out while the next
    // store's data is still withheld. Store A covers 0x1010 to 0x102F, B starts where A ends.
    write_config(REG_AGE, 32'h0);
    expect_idle("before the residue stores");
    wait_cycles(160);
    begin
      lane_t held[$];
      logic [31:0] beats_before;
      logic [31:0] beats_after;
      longint first;
      longint accepted;
      longint done;
      u_ahb.read(REG_BEAT_COUNT, beats_before);
      track_bytes = 1'b1;
      first = lane_accepts;
      queue_store(make_desc(40'h1010, 8, EW64, 4), 100);
      queue_store(make_desc(40'h1030, 8, EW64, 4), 100);
      held.push_back(lane_queue.pop_back());
      beats_low += 1;
      while (lane_accepts == first)
        @(posedge clk);
      accepted = lane_accept_cycle[first];
      wait_cycles(20);
      u_ahb.write(REG_CTRL, 32'h1);
      wait_flush_done(60, "with the next store's data withheld", done);
      check_stores_landed(accepted, cycle, "after FLUSH with the next store's data withheld");
      for (int b = 0; b < 16; b++) begin
        if (!memory_byte.exists(40'h1020 + 40'(b)))
          fail($sformatf("residue byte %h not in the L2 after FLUSH", 40'h1020 + 40'(b)));
      end
      if (cycle - accepted >= 200)
        fail("FLUSH_DONE took longer than the lane data was withheld");
      while (cycle < accepted + 200)
        @(posedge clk);
      $display("[%0d] lane data of the next store released", cycle);
      while (held.size() != 0)
        lane_queue.push_back(held.pop_front());
      track_bytes = 1'b0;
      drain_everything();
      wait_cycles(160);
      u_ahb.read(REG_BEAT_COUNT, beats_after);
      if (beats_after - beats_before != 4)
        fail($sformatf("BEAT_COUNT rose by %0d for the two stores, 4 expected with the residue sent alone",
                       beats_after - beats_before));
      else
        $display("[%0d] BEAT_COUNT rose by 4, the residue counted as a beat of its own", cycle);
    end
    finish_checks();
  endtask

  // Reset the core with the L2 holding count beats, after the L2 granted three credits and held back five.
  task automatic credit_reset(input int count, input int drained, output int free_slots);
    longint mark;
    assert_core_reset();
    l2_drain_period = 0;
    l2_credit_allowance = 3;
    wait_cycles(4);
    release_core_reset();
    check_release(1'b0);
    wait_cycles(10);
    if (l2_outstanding != 3)
      fail($sformatf("L2 model granted %0d credits, 3 expected", l2_outstanding));

    // spend count of the three credits on full lines
    mark = l2_beats;
    for (int k = 0; k < count; k++)
      queue_unit(40'hA0_0000 + 40'((k + 8 * int'(phase)) * 'h200), EW64, 4, 100);
    wait_stream_idle();
    wait_beats(mark + count, 400);
    wait_cycles(20);
    $display("[%0d] L2 holds %0d beats, %0d credits with the core, %0d owed", cycle, l2_occupied, l2_outstanding,
             l2_slots - l2_occupied - l2_outstanding);

    // Reset with credits owed, free drained slots while l2_active is low, then queue full lines for after.
    assert_core_reset();
    l2_credit_allowance = -1;
    for (int k = 0; k < 12; k++)
      queue_unit(40'hA1_0000 + 40'((k + 16 * int'(phase)) * 'h100), EW64, 8, 100);
    wait_cycles(4);
    l2_drain_period = 1;
    while (l2_occupied > count - drained)
      @(posedge clk);
    l2_drain_period = 0;
    free_slots = l2_slots - l2_occupied;
    $display("[%0d] releasing core reset with %0d slots free", cycle, free_slots);
    release_core_reset();
    check_release(1'b1);
  endtask

  // The L2 recounts its free slots at each rise of l2_active, held-back credits included.
  task automatic test_l2_credit_reset();
    int free_slots;
    longint beats;
    l2_slots = 8;
    l2_drain_period = 0;
    start_run();

    for (int round = 0; round < 2; round++) begin
      credit_reset(round == 0 ? 0 : 3, round == 0 ? 0 : 2, free_slots);
      wait_stream_idle();
      wait_cycles(300);
      beats = l2_beats - line_mark;
      if (beats != free_slots || l2_occupied != l2_slots)
        fail($sformatf("%0d L2 beats with %0d slots free after the reset, L2 holds %0d", beats, free_slots, l2_occupied));
      else
        $display("[%0d] %0d L2 beats fill the %0d free slots, no overflow", cycle, beats, free_slots);
      l2_drain_period = 3;
      finish_checks();
      l2_drain_period = 0;
    end

    // Self-test of the overflow check: an L2 that grants its held-back credits on top must overflow.
    $display("[%0d] overflow self-test with an L2 that breaks the credit rule", cycle);
    l2_double_credit = 1'b1;
    l2_expect_overflow = 1'b1;
    credit_reset(3, 2, free_slots);
    wait_stream_idle();
    wait_cycles(300);
    if (l2_overflows == 0)
      fail("overflow check did not fire for an L2 that grants held-back credits twice");
    else
      $display("[%0d] overflow check fired %0d times for the rule-breaking L2, as it must", cycle, l2_overflows);
    l2_expect_overflow = 1'b0;
    l2_double_credit = 1'b0;
  endtask

  // partial lines over every bank, each store in a line of its own
  task automatic queue_partial_lines(input logic [39:0] region, input int count);
    for (int k = 0; k < count; k++)
      queue_unit(region + 40'(k * 64) + 40'(8 * (k % 4)), EW32, 2 + k % 5, 100);
  endtask

  // FLUSH_DONE falls at the FLUSH write and rises once every store taken before it has left on the L2 port.
  task automatic test_flush_done();
    logic [31:0] status;
    longint cutoff;
    longint done;
    longint taken;
    longint last;
    l2_slots = 16;
    start_run();
    u_ahb.expect_read(REG_STATUS, 32'h8, 32'hF);

    // Aging off and THRESHOLD at its reset value, so open lines leave only by FLUSH.
    write_config(REG_AGE, 32'h0);
    track_bytes = 1'b1;

    // FLUSH right behind an AGE write that starts a configuration transfer
    queue_partial_lines(40'hB0_0000, 24);
    wait_stream_idle();
    wait_cycles(20);
    u_ahb.write(REG_AGE, 32'h0000_0F00);
    u_ahb.write(REG_CTRL, 32'h1);
    cutoff = cycle;
    expect_flush_pending("behind an AGE write");
    wait_flush_done(80, "after FLUSH behind an AGE write", done);
    check_stores_landed(0, cutoff, "when FLUSH_DONE reads 1");

    // Two FLUSH writes back to back, with a store taken between them
    queue_partial_lines(40'hB1_0000, 16);
    wait_stream_idle();
    wait_cycles(20);
    u_ahb.write(REG_CTRL, 32'h1);
    queue_partial_lines(40'hB1_8000, 2);
    u_ahb.write(REG_CTRL, 32'h1);
    cutoff = cycle;
    expect_flush_pending("written twice");
    wait_flush_done(120, "after two FLUSH writes", done);
    check_stores_landed(0, cutoff, "after two FLUSH writes");

    // FLUSH under heavy traffic with the L2 credits withheld: the ports stay low and FLUSH_DONE 0 until the lines drain.
    l2_credit_hold = 1'b1;
    for (int k = 0; k < 24; k++)
      queue_unit(40'hB2_0000 + 40'(k * 'h100), EW64, 16, 100);
    queue_partial_lines(40'hB2_8000, 24);
    for (int k = 0; k < 24; k++)
      queue_unit(40'hB3_0000 + 40'(k * 'h100) + 40'(4 * (k % 3)), EW32, 20, 90);
    wait_cycles(30);
    u_ahb.write(REG_CTRL, 32'h1);
    cutoff = cycle;
    expect_flush_pending("under traffic");
    wait_config_taken();
    taken = cycle;
    for (int poll = 0; poll < 30; poll++) begin
      read_status(status);
      if (status[3])
        fail($sformatf("FLUSH_DONE reads 1 while the L2 gives no credit (STATUS %h)", status));
    end
    if (lane_queue.size() == 0)
      fail("no lane transfer waiting while the flush is held by the L2");
    $display("[%0d] flush held %0d cycles by the L2 with %0d transfers waiting", cycle, cycle - taken, lane_queue.size());
    l2_credit_hold = 1'b0;
    wait_flush_done(120, "once the L2 gives credits", done);
    check_stores_landed(0, cutoff, "after the flush under traffic");
    last = last_landed(0, cutoff);
    expect_ports_held(taken, last, "while the flush drained");
    wait_stream_idle();

    // FLUSH during a core reset: it acts once the core takes the configuration after the reset, and closes the
    // lines of the stores offered through the reset.
    drain_everything();
    assert_core_reset();
    queue_partial_lines(40'hB4_0000, 3);
    wait_cycles(4);
    u_ahb.write(REG_CTRL, 32'h1);
    expect_flush_pending("during a core reset");
    wait_cycles(4);
    release_core_reset();
    check_release(1'b1);
    wait_flush_done(120, "after FLUSH written during a core reset", done);
    check_stores_landed(release_cycle, release_cycle + 8, "after FLUSH written during a core reset");
    track_bytes = 1'b0;
    finish_checks();
  endtask

  // A core reset of 1 ns still brings the programmed configuration back to the core.
  task automatic test_short_core_reset();
    logic [31:0] status;
    longint reference;
    l2_slots = 16;
    start_run();
    reference_aging(40'hC0_0000, reference);
    u_ahb.write(REG_AGE, 32'h0000_0302);
    u_ahb.write(REG_THRESHOLD, 32'd20);
    wait_config_taken();
    check_aging(40'hC0_0040, 2, 3, reference);

    for (int round = 0; round < 4; round++) begin
      bit in_reset_seen;
      // a partial line lost in the reset
      queue_unit(40'hC1_0000 + 40'(round * 64), EW32, 3, 100);
      wait_cycles(10 + 3 * round);

      // Pulse rst_n for 1 ns, a quarter of an hclk period.
      @(posedge clk);
      #(period_ns * (0.15 + 0.2 * real'(round)));
      rst_n = 1'b0;
      core_started = 1'b0;
      begin_phase();
      #1.0;
      rst_n = 1'b1;
      release_cycle = cycle;
      $display("[%0d] rst_n pulsed low for 1 ns", cycle);

      // CORE_IN_RESET reads 1 until fresh status arrives
      in_reset_seen = 1'b0;
      for (int poll = 0; poll < 8 && !in_reset_seen; poll++) begin
        read_status(status);
        in_reset_seen = status[0];
      end
      if (!in_reset_seen)
        fail("CORE_IN_RESET never reads 1 after a 1 ns core reset");
      check_release(1'b0);

      // the programmed values reach the core again
      wait_cycles(100);
      wait_config_taken();
      u_ahb.expect_read(REG_STATUS, 32'h0, 32'h5);
      u_ahb.expect_read(REG_AGE, 32'h0000_0302);
      u_ahb.expect_read(REG_THRESHOLD, 32'd20);
      check_aging(40'hC2_0000 + 40'(round * 64), 2, 3, reference);
      $display("[%0d] round %0d: CORE_IN_RESET seen, AGE 2/3 in force after the short reset", cycle, round);
    end
    finish_checks();
  endtask

  // credit saturation and CREDIT_ERROR

  // Status is at most 16 hclk plus 16 clk cycles old, which is 80 clk cycles at the bench's clocks.
  localparam int STATUS_CYCLES = 16 * 4 + 16;

  // Hold the L2's credits back from the start, with room for more credits than the counter holds.
  task automatic start_without_credits();
    l2_slots = 512;
    l2_credit_allowance = 0;
    start_run();
  endtask

  // Let the L2 grant exactly count credits, and wait until the core has counted the last one.
  task automatic give_credits(input int count);
    l2_credit_allowance = count;
    while (l2_credit_allowance != 0)
      @(posedge clk);
    wait_cycles(3);
  endtask

  // Let the L2 credit its free slots again.
  task automatic resume_credits(input int slots);
    l2_slots = slots;
    l2_credit_allowance = -1;
  endtask

  // Fill the idle counter to 255, check that CREDIT_ERROR stays 0, then give one credit more, which the core must
  // drop. The L2 can't see the drop, so the bench takes the credit off the L2's count of credits held by the core.
  task automatic drop_credit(output longint drop_cycle);
    give_credits(255 - l2_outstanding);
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);
    give_credits(1);
    drop_cycle = l2_credit_cycle[$] + 1;
    l2_outstanding--;
    credit_error_expected = 1'b1;
    $display("[%0d] credit given at a full count, dropped at edge %0d", cycle, drop_cycle);
  endtask

  // full lines over every bank, line k in bank k mod 8
  task automatic queue_full_lines(input logic [39:0] region, input int count);
    for (int k = 0; k < count; k++)
      queue_unit(line_address(region, k % 8, k / 8), EW64, 8, 100);
  endtask

  // A credit at a full count with no grant is dropped, so the 255 credits held pay for exactly 255 half-lines.
  task automatic test_credit_overflow();
    longint dropped;
    longint mark;
    start_without_credits();
    drop_credit(dropped);

    // 260 half-lines against the 255 credits held
    mark = l2_beats;
    queue_full_lines(40'hE0_0000, 130);
    wait_stream_idle();
    expect_beats(mark + 255, 2000, "from the 255 credits held after the drop");
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);
    $display("[%0d] %0d half-lines sent on the credits held, BUSY and CREDIT_ERROR read 1", cycle, l2_beats - mark);

    resume_credits(16);
    finish_checks();
  endtask

  // A credit at a full count in the cycle of a grant is kept. The lane-to-beat time of a full line is taken with
  // credits in hand, then the same line goes to the same idle bank at a full count, with one credit timed so that
  // the counter takes it in the grant cycle of the first half. That credit is given 10 cycles before the half's
  // beat, one cycle less than a credit that the half waits for.
  task automatic test_credit_full_grant();
    longint mark;
    longint first;
    longint latency;
    longint pay;
    longint wanted;
    start_without_credits();

    // credit to beat, for a line that waits at an empty count
    mark = l2_beats;
    queue_unit(line_address(40'hE8_0000, 5, 0), EW64, 8, 100);
    wait_stream_idle();
    wait_cycles(100);
    if (l2_beats != mark)
      fail($sformatf("%0d L2 beats with no credit given", l2_beats - mark));
    give_credits(1);
    wait_beats(mark + 1, 100);
    pay = l2_beat_cycle[mark] - l2_credit_cycle[$];
    if (pay != 11)
      fail($sformatf("a credit pays for a half-line %0d cycles later, 11 expected", pay));
    give_credits(1);
    wait_beats(mark + 2, 100);

    // lane to beat, with credits in hand
    give_credits(4);
    wait_cycles(100);
    mark = l2_beats;
    first = lane_accepts;
    queue_unit(line_address(40'hE8_0000, 5, 1), EW64, 8, 100);
    wait_stream_idle();
    wait_beats(mark + 2, 200);
    latency = l2_beat_cycle[mark] - lane_accept_cycle[first];
    $display("[%0d] credit to beat %0d cycles, lane to beat %0d cycles", cycle, pay, latency);

    // fill the counter, with no error at a full count
    wait_cycles(100);
    give_credits(255 - l2_outstanding);
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);

    // Send the line again and time one credit to reach the counter with the grant of its first half.
    mark = l2_beats;
    first = lane_accepts;
    queue_unit(line_address(40'hE8_0000, 5, 2), EW64, 8, 100);
    do begin
      @(posedge clk);
      #(period_ns * 0.1);
    end while (lane_accepts == first);
    wanted = lane_accept_cycle[first] + latency - pay + 1;
    if (wanted - 1 <= cycle)
      fail($sformatf("lane to beat %0d cycles leaves no time to time a credit", latency));
    while (cycle < wanted - 1) begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
    l2_credit_allowance = 1;
    wait_beats(mark + 2, 200);
    if (l2_beat_cycle[mark] != lane_accept_cycle[first] + latency || l2_credit_cycle[$] != wanted)
      fail($sformatf("credit at %0d and first beat at %0d, credit at %0d and beat at %0d planned", l2_credit_cycle[$],
                     l2_beat_cycle[mark], wanted, lane_accept_cycle[first] + latency));
    else
      $display("[%0d] credit counted at a full count in the grant cycle of the beat at %0d", cycle, l2_beat_cycle[mark]);
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);

    // The credit was kept, so the core holds 254 and spends exactly that.
    mark = l2_beats;
    queue_full_lines(40'hE9_0000, 130);
    wait_stream_idle();
    expect_beats(mark + 254, 2000, "from the 254 credits left after the full count");
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);
    resume_credits(16);
    finish_checks();
  endtask

  // Drains go on after a dropped credit and spend exactly the credits counted: the 255 held, then those that an L2
  // of 200 slots grants as its slots drain. The L2 model fails any half-line sent without a credit.
  task automatic test_credit_after_drop();
    longint dropped;
    longint mark;
    int held;
    start_without_credits();
    drop_credit(dropped);

    // traffic against a slow L2 that credits each slot again once it drains
    resume_credits(200);
    l2_drain_period = 2;
    l2_credit_gap_pct = 30;
    lane_gap_pct = 20;
    mark = l2_beats;
    queue_full_lines(40'hE2_0000, 180);
    wait_stream_idle();
    expect_beats(mark + 360, 3000, "from traffic after the drop");
    while (l2_occupied != 0)
      @(posedge clk);
    wait_cycles(50);

    // Hold the credits: the core holds what the L2 counts, and spends exactly that.
    l2_credit_allowance = 0;
    l2_drain_period = 1;
    l2_credit_gap_pct = 0;
    lane_gap_pct = 0;
    wait_cycles(20);
    held = l2_outstanding;
    mark = l2_beats;
    queue_full_lines(40'hE3_0000, held / 2 + 3);
    wait_stream_idle();
    expect_beats(mark + held, 2000, "from the credits held after the traffic");
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);
    $display("[%0d] %0d half-lines sent on the %0d credits held after the traffic", cycle, l2_beats - mark, held);
    resume_credits(16);
    finish_checks();
  endtask

  // A FLUSH after a dropped credit drains on the credits held, waits once they run out, and completes when the L2
  // gives credits again.
  task automatic test_credit_drop_flush();
    logic [31:0] status;
    longint dropped;
    longint mark;
    longint tracked;
    longint cutoff;
    longint done;
    start_without_credits();

    // Aging off and THRESHOLD 0, so partial lines leave only by FLUSH.
    write_config(REG_AGE, 32'h0);
    write_config(REG_THRESHOLD, 32'h0);
    drop_credit(dropped);

    // spend 234 of the 255 credits on full lines
    mark = l2_beats;
    queue_full_lines(40'hE5_0000, 117);
    wait_stream_idle();
    expect_beats(mark + 234, 2000, "from full lines after the drop");

    // 40 partial lines of one half each, against the 21 credits left
    tracked = cycle;
    track_bytes = 1'b1;
    for (int k = 0; k < 40; k++)
      queue_unit(line_address(40'hE6_0000, k % 8, k / 8) + 40'h8, EW32, 3, 100);
    wait_stream_idle();
    wait_cycles(100);
    if (l2_beats != mark + 234)
      fail($sformatf("%0d L2 beats before FLUSH, 234 expected from the full lines alone", l2_beats - mark));
    mark = l2_beats;
    u_ahb.write(REG_CTRL, 32'h1);
    cutoff = cycle;
    expect_flush_pending("after a dropped credit");
    wait_cycles(300);
    read_status(status);
    if (status[3] || l2_beats - mark != 21)
      fail($sformatf("STATUS %h and %0d L2 beats after FLUSH with 21 credits held, FLUSH_DONE 0 and 21 beats expected",
                     status, l2_beats - mark));
    resume_credits(16);
    wait_flush_done(80, "once the L2 gives credits after the drop", done);
    check_stores_landed(tracked, cutoff, "after the FLUSH that followed a dropped credit");
    if (l2_beats - mark != 40)
      fail($sformatf("%0d L2 beats from 40 partial lines after FLUSH", l2_beats - mark));
    u_ahb.expect_read(REG_STATUS, 32'h18, 32'h1F);
    track_bytes = 1'b0;
    finish_checks();
  endtask

  // CREDIT_ERROR reads 1 once status taken after the drop has arrived, within the status bound, and stays 1 through
  // traffic, configuration writes and FLUSH.
  task automatic test_credit_error_status();
    logic [31:0] status;
    longint dropped;
    longint arrived;
    start_without_credits();
    drop_credit(dropped);

    // poll from the drop on
    arrived = 0;
    for (int poll = 0; poll < 20 && arrived == 0; poll++) begin
      read_status(status);
      if (status[4])
        arrived = cycle;
      else if (cycle > dropped + STATUS_CYCLES + 4)
        fail($sformatf("CREDIT_ERROR reads 0 %0d cycles after the drop", cycle - dropped));
    end
    if (arrived == 0)
      fail("CREDIT_ERROR never reads 1 after a dropped credit");
    else
      $display("[%0d] CREDIT_ERROR read 1 %0d cycles after the drop", cycle, arrived - dropped);
    u_ahb.expect_read(REG_STATUS, 32'h18, 32'h1F);

    // traffic, configuration writes and FLUSH leave it set
    resume_credits(16);
    write_config(REG_AGE, 32'h0000_0201);
    write_config(REG_THRESHOLD, 32'd20);
    for (int k = 0; k < 24; k++)
      queue_unit(40'hE7_0000 + 40'(k * 'h100) + 40'(4 * (k % 3)), EW32, 20, 90);
    drain_everything();
    u_ahb.expect_read(REG_STATUS, 32'h18, 32'h1F);
    finish_checks();
  endtask

  // After hresetn alone, CREDIT_ERROR reads 0 like BUSY until the first status image arrives, and 1 again after the
  // status bound. Each round releases hresetn at another point of the status handshake, with a STATUS read in the
  // first cycle after the release. When the image arrives at that very edge, the read shows it whole.
  task automatic test_credit_error_ahb_reset();
    logic [31:0] status;
    longint dropped;
    longint mark;
    int hidden;
    start_without_credits();
    drop_credit(dropped);

    // leave five half-lines waiting for credits, so that BUSY stays 1
    mark = l2_beats;
    queue_full_lines(40'hEA_0000, 130);
    wait_stream_idle();
    expect_beats(mark + 255, 2000, "from the 255 credits held after the drop");
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);

    hidden = 0;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(4 * round + 1);
      u_ahb.reset_assert();
      ahb_started = 1'b0;
      u_ahb.release_read(REG_STATUS, status);
      ahb_started = 1'b1;
      if (status[0] !== 1'b0 || status[2] !== 1'b1)
        fail($sformatf("STATUS reads %h in the first cycle after hresetn, CORE_IN_RESET 0 and CFG_PENDING 1 expected",
                       status));
      if (status[4] === 1'b0 && status[1] === 1'b0)
        hidden++;
      else if (status[4] !== 1'b1 || status[1] !== 1'b1)
        fail($sformatf("STATUS reads %h in the first cycle after hresetn, BUSY and CREDIT_ERROR of one image expected",
                       status));
      else
        $display("[%0d] round %0d: the first status image arrived at the first edge after hresetn", cycle, round);

      // after the status bound
      wait_cycles(STATUS_CYCLES);
      u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);
    end
    if (hidden == 0)
      fail("CREDIT_ERROR and BUSY never read 0 in the first cycle after hresetn");
    $display("[%0d] CREDIT_ERROR and BUSY read 0 in the first cycle after hresetn in %0d of 6 rounds, 1 after the bound",
             cycle, hidden);

    // The AHB registers are back at their reset values, and the core keeps its state.
    u_ahb.expect_read(REG_AGE, 32'h0000_0408);
    u_ahb.expect_read(REG_ID, BLOCK_ID);
    resume_credits(16);
    finish_checks();
  endtask

  // rst_n alone clears CREDIT_ERROR and the credit count. A STATUS read in the first cycle after the release reads
  // CORE_IN_RESET 1, and the first status after the reset reads CREDIT_ERROR 0.
  task automatic test_credit_error_core_reset();
    logic [31:0] status;
    longint dropped;
    bit fresh;
    start_without_credits();
    write_config(REG_THRESHOLD, 32'd20);
    drop_credit(dropped);
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h10, 32'h11);

    // Reset the core alone for longer than CORE_IN_RESET takes to rise, and read STATUS at the first hclk edge after
    // the release.
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    u_ahb.read_next_edge(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[2] !== 1'b1)
      fail($sformatf("STATUS reads %h in the first cycle after rst_n, CORE_IN_RESET and CFG_PENDING 1 expected", status));
    check_release(1'b0);

    // CREDIT_ERROR reads 0 in the first read that CORE_IN_RESET no longer marks stale
    fresh = 1'b0;
    for (int poll = 0; poll < 30 && !fresh; poll++) begin
      read_status(status);
      if (!status[0]) begin
        fresh = 1'b1;
        if (status[4])
          fail($sformatf("STATUS reads %h in the first fresh status after rst_n, CREDIT_ERROR 0 expected", status));
      end
    end
    if (!fresh)
      fail("CORE_IN_RESET never falls after rst_n");
    credit_error_expected = 1'b0;

    // The count starts again from 0: 255 credits fill it with no error.
    give_credits(255);
    wait_cycles(STATUS_CYCLES);
    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h11);
    u_ahb.expect_read(REG_THRESHOLD, 32'd20);
    $display("[%0d] CREDIT_ERROR cleared by rst_n, 255 credits counted again with no error", cycle);
    resume_credits(16);
    finish_checks();
  endtask

  // Bring the bench back to its starting state for the next test of a run: both resets, empty images, defaults.
  task automatic restart_bench(input string next);
    l2_drain_period = 1;
    l2_credit_hold = 1'b0;
    l2_credit_allowance = -1;
    wait_cycles(20);
    while (l2_occupied != 0)
      @(posedge clk);
    u_ahb.reset_assert();
    ahb_started = 1'b0;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    core_started = 1'b0;
    begin_phase();
    loose_set.delete();
    memory_byte.delete();
    memory_phase.delete();
    memory_cycle.delete();
    lane_gap_pct = 0;
    desc_gap_pct = 0;
    l2_credit_gap_pct = 0;
    l2_slots = 16;
    assume_carry = 1'b0;
    track_bytes = 1'b0;
    credit_error_expected = 1'b0;
    test_name = next;
    $display("[%0d] bench restarted for test %s", cycle, next);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "registers": test_registers();
      "elements": test_elements();
      "strides": test_strides();
      "cam_full": test_cam_full();
      "lone_bytes": test_lone_bytes();
      "flush": test_flush();
      "age_threshold": test_age_threshold();
      "idle_bank": test_idle_bank();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "random": test_random();
      "core_reset_source": test_core_reset_source();
      "residue_late": test_residue_late();
      "l2_credit_reset": test_l2_credit_reset();
      "flush_done": test_flush_done();
      "short_core_reset": test_short_core_reset();
      "credit_overflow": test_credit_overflow();
      "credit_full_grant": test_credit_full_grant();
      "credit_after_drop": test_credit_after_drop();
      "credit_drop_flush": test_credit_drop_flush();
      "credit_error_status": test_credit_error_status();
      "credit_error_ahb_reset": test_credit_error_ahb_reset();
      "credit_error_core_reset": test_credit_error_core_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
    $display("[%0d] test %s done, %0d errors so far", cycle, name, errors);
  endtask

  // main sequence
  // Assert rst_n by a falling edge just after time 0. A random start can hold
  // it low already, and the reset synchronizer clears only on the edge.
  initial begin
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("[0] test %s, seed %0d", test_name, seed);

    // A run may name several tests, separated by commas, each started from both resets.
    begin
      string names[$];
      string list;
      int start;
      list = test_name;
      start = 0;
      for (int k = 0; k <= list.len(); k++) begin
        if (k == list.len() || list[k] == ",") begin
          names.push_back(list.substr(start, k - 1));
          start = k + 1;
        end
      end
      foreach (names[k]) begin
        if (k > 0)
          restart_bench(names[k]);
        else
          test_name = names[k];
        run_test(names[k]);
      end
      test_name = list;
    end
    finish_run();
  end

endmodule
