// Beat latency from an idle X1

module vsc_tb_beat_latency;
  timeunit 1ns;
  timeprecision 1ps;

  import vsc_pkg::*;
  import vsc_tb_pkg::*;

  // Edges from the lane transfer to the one that raises l2_valid for its line, with AGE 0x001 and THRESHOLD 0:
  // allocation at n+7, close at n+10 and 12 edges to the L2. A flushed residue is written one cycle after the beat
  // of its transfer. The L2 model records the edge that samples l2_valid, one later.
  localparam int LINE_LATENCY = 22;
  localparam int RESIDUE_LATENCY = 23;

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
  string test_name = "same_edge";
  int seed = 1;
  longint watchdog_cycles = 20000;

  // check counts
  int cases_run = 0;
  longint latency_faults = 0;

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

  // run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("[%0d] test %s: %0d cases, %0d latency faults", cycle, test_name, cases_run, latency_faults);
    $display("[%0d] test %s: %0d errors", cycle, test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic wait_config_taken();
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      u_ahb.read(REG_STATUS, status);
      if (!status[2])
        return;
    end
    fail("CFG_PENDING stays set");
  endtask

  // Release both resets, then close each line one cycle after it opens and keep no spare entries.
  task automatic start_run();
    wait_cycles(3);
    u_ahb.reset_release();
    wait_cycles(6);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_cycles(6);
    if (l2_active !== 1'b1 || lane_ready !== 1'b1 || desc_ready !== 1'b1)
      fail($sformatf("l2_active %b lane_ready %b desc_ready %b six edges after the core reset", l2_active, lane_ready,
                     desc_ready));
    u_ahb.write(REG_AGE, 32'h0000_0001);
    u_ahb.write(REG_THRESHOLD, 32'h0000_0000);
    wait_config_taken();
    u_ahb.expect_read(REG_AGE, 32'h0000_0001);
    u_ahb.expect_read(REG_THRESHOLD, 32'h0000_0000);
    $display("[%0d] reset released, AGE 0x001, THRESHOLD 0, test %s", cycle, test_name);
  endtask

  task automatic wait_stream_idle(input int limit = 400);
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

  // Compare the L2 image with the bytes stored so far
  task automatic check_image();
    int exact;
    exact = 0;
    foreach (expected_byte[address]) begin
      if (!memory_byte.exists(address))
        fail($sformatf("byte %h never written, %h stored", address, expected_byte[address]));
      else if (memory_byte[address] != expected_byte[address])
        fail($sformatf("byte %h is %h, %h stored", address, memory_byte[address], expected_byte[address]));
      else
        exact++;
    end
    $display("[%0d] image checked: %0d bytes exact", cycle, exact);
  endtask

  // One unit-stride store on an idle collector, its descriptor offered lead edges ahead of its first transfer. Each
  // of the count half-lines must reach the L2 exactly once, at its edge counted from the first transfer.
  task automatic timed_store(input string what, input logic [39:0] base, input logic [1:0] ew, input int vl,
                             input int lead, input int count, input address_t first_half, input int first_latency,
                             input address_t second_half = '0, input int second_latency = 0);
    address_t halves[$];
    int latency[$];
    lane_t held[$];
    longint lane_index;
    longint desc_index;
    longint beat_mark;
    longint taken;
    halves.push_back(first_half);
    latency.push_back(first_latency);
    if (count > 1) begin
      halves.push_back(second_half);
      latency.push_back(second_latency);
    end
    cases_run++;
    wait_cycles(40);
    @(negedge clk);
    lane_index = lane_accepts;
    desc_index = desc_accepts;
    beat_mark = l2_beats;

    // hold the transfers back for the lead
    queue_unit(base, ew, vl, 100);
    held = lane_queue;
    lane_queue.delete();
    repeat (lead) @(negedge clk);
    lane_queue = held;
    wait_stream_idle();
    if (lane_accepts == lane_index || desc_accepts == desc_index) begin
      fail($sformatf("%s: store not taken", what));
      return;
    end
    taken = lane_accept_cycle[lane_index];
    if (taken - desc_accept_cycle[desc_index] != longint'(lead))
      fail($sformatf("%s: descriptor taken at %0d and first transfer at %0d, %0d edges apart expected", what,
                     desc_accept_cycle[desc_index], taken, lead));

    // find each half-line's L2 write and time it
    wait_beats(beat_mark + halves.size(), 200);
    wait_cycles(30);
    if (l2_beats != beat_mark + halves.size())
      fail($sformatf("%s: %0d L2 writes, %0d expected", what, l2_beats - beat_mark, halves.size()));
    foreach (halves[h]) begin
      longint seen;
      seen = -1;
      for (longint k = beat_mark; k < l2_beats; k++) begin
        if (l2_beat_addr[k] == halves[h] && seen < 0)
          seen = l2_beat_cycle[k] - 1;
      end
      if (seen < 0) begin
        latency_faults++;
        fail($sformatf("%s: no L2 write to %h", what, halves[h]));
      end else begin
        $display("[%0d] %s: l2_valid for %h at n+%0d, n+%0d expected", cycle, what, halves[h], seen - taken,
                 latency[h]);
        if (seen - taken != longint'(latency[h])) begin
          latency_faults++;
          fail($sformatf("%s: l2_valid for %h at n+%0d, n+%0d expected", what, halves[h], seen - taken, latency[h]));
        end
      end
    end
  endtask

  // One aligned beat, EW 64 and vl 4 at a 64-byte boundary
  task automatic aligned_store(input logic [39:0] line, input int lead);
    timed_store($sformatf("aligned beat, descriptor %0d edges ahead", lead), line, EW64, 4, lead, 1, address_t'(line),
                LINE_LATENCY);
  endtask

  // EW 8 and vl 8 at byte 60, so that the flushed residue (bytes 64 to 67) alone opens the next line
  task automatic residue_store(input logic [39:0] line, input int lead);
    timed_store($sformatf("flushed residue, descriptor %0d edges ahead", lead), line + 40'd60, EW8, 8, lead, 2,
                address_t'(line + 40'h20), LINE_LATENCY, address_t'(line + 40'h40), RESIDUE_LATENCY);
  endtask

  // tests

  task automatic test_same_edge();
    start_run();
    aligned_store(40'h10_0000, 0);
    check_image();
  endtask

  task automatic test_residue();
    start_run();
    residue_store(40'h20_0000, 0);
    check_image();
  endtask

  task automatic test_desc_ahead();
    start_run();
    for (int lead = 1; lead <= 3; lead++) begin
      aligned_store(40'h30_0000 + 40'(lead * 4096), lead);
      residue_store(40'h38_0000 + 40'(lead * 4096), lead);
    end
    check_image();
  endtask

  // A unit-stride stream of four transfers whose descriptor comes with the first, the lane source always valid.
  task automatic test_stream();
    longint lane_index;
    longint desc_index;
    longint beat_mark;
    longint taken;
    start_run();
    cases_run++;
    @(negedge clk);
    lane_index = lane_accepts;
    desc_index = desc_accepts;
    beat_mark = l2_beats;
    queue_unit(40'h40_0000, EW64, 16, 100);
    wait_stream_idle();
    if (lane_accepts != lane_index + 4 || desc_accepts != desc_index + 1) begin
      fail($sformatf("stream: %0d transfers and %0d descriptors taken, 4 and 1 expected", lane_accepts - lane_index,
                     desc_accepts - desc_index));
      return;
    end
    taken = lane_accept_cycle[lane_index];
    if (desc_accept_cycle[desc_index] != taken)
      fail($sformatf("stream: descriptor taken at %0d and first transfer at %0d, one edge expected",
                     desc_accept_cycle[desc_index], taken));
    $display("[%0d] stream: transfers taken at n+%0d, n+%0d, n+%0d, n+%0d", cycle, 0,
             lane_accept_cycle[lane_index + 1] - taken, lane_accept_cycle[lane_index + 2] - taken,
             lane_accept_cycle[lane_index + 3] - taken);
    for (int k = 1; k < 4; k++) begin
      if (lane_accept_cycle[lane_index + k] - taken != longint'(k)) begin
        latency_faults++;
        fail($sformatf("stream: transfer %0d taken at n+%0d, n+%0d expected", k, lane_accept_cycle[lane_index + k] - taken,
                       k));
      end
    end
    wait_beats(beat_mark + 4, 200);
    wait_cycles(30);
    check_image();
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
    case (test_name)
      "same_edge": test_same_edge();
      "residue": test_residue();
      "desc_ahead": test_desc_ahead();
      "stream": test_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
