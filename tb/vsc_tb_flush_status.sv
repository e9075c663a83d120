// FLUSH_DONE against stale status

package vsc_tb_flush_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // the core's reference flush toggle and flush request, as the probes see them
  bit cfg_probed = 1'b0;
  bit control_probed = 1'b0;
  logic core_flush_base;
  logic core_flush_request;
endpackage


// Core probe, bound to the configuration crossing for the reference toggle
// and to the flush control for the flush request

module vsc_tb_core_probe
  import vsc_tb_flush_pkg::*;
#(
  parameter bit REQUEST = 1'b0
) (
  input logic value
);
  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    if (REQUEST)
      control_probed = 1'b1;
    else
      cfg_probed = 1'b1;
  end

  always @(value) begin
    if (REQUEST)
      core_flush_request = value;
    else
      core_flush_base = value;
  end
endmodule


module vsc_tb_flush_status;
  timeunit 1ns;
  timeprecision 1ps;

  import vsc_pkg::*;
  import vsc_tb_pkg::*;
  import vsc_tb_flush_pkg::*;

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
  real hclk_ratio = 4.0;
  real hclk_slip_ns = 0.0;
  real slip_step = 0.25;
  string test_name = "two_flush";
  longint watchdog_cycles = 200000;
  longint hcycle = 0;

  // lines stored ahead of the FLUSH write of a trial, and the L2 beats before them
  localparam int LINES = 16;
  address_t trial_line[LINES];
  longint trial_mark = 0;
  bit flush_written = 1'b0;
  string trial_name = "";

  // lines stored after a core reset, and the core's hold of the FLUSH
  address_t reset_line[LINES];
  int reset_store[LINES];
  int reset_lines_queued = 0;
  bit reset_trial = 1'b0;
  logic flush_reference;
  bit flush_taken = 1'b0;
  bit flush_started = 1'b0;
  longint flush_start_cycle = 0;
  longint reset_cycle = 0;
  longint release_cycle = 0;

  // check counts
  int trials = 0;
  int early_done_trials = 0;
  bit early_done_seen = 1'b0;
  longint status_reads = 0;
  longint early_done_reads = 0;

  vsc_top dut (.*);

  vsc_tb_stream u_stream (.*);

  vsc_tb_l2 u_l2 (.*);

  // count edges and watch the time
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // Watch inside the design, through the probes, for the core taking and starting the FLUSH of a core reset trial,
  // because the ports show neither against the reset. The core's reference toggle changes when it takes the FLUSH,
  // even when the reset then cancels it, and the flush request marks the edge before which stores belong to the
  // flush. A flattened copy of the design has neither module, so no probe is bound there, and those trials are then
  // judged at the ports alone: FLUSH_DONE must read 1 in the end, and the second FLUSH must send every line.
  function automatic bit probed();
    return cfg_probed && control_probed;
  endfunction

  always @(posedge clk) begin
    if (probed() && reset_trial && flush_written && !flush_taken && core_flush_base !== flush_reference)
      flush_taken = 1'b1;
    if (probed() && reset_trial && flush_written && !flush_started && core_flush_request === 1'b1) begin
      flush_started = 1'b1;
      flush_start_cycle = cycle - 1;
    end
  end

  // Check the slave response on every hclk edge out of reset
  always @(posedge hclk) begin
    if (hresetn === 1'b1 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      fail($sformatf("HREADYOUT %b HRESP %b", ahb_readyout, ahb_resp));
  end

  // run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("[%0d] test %s at hclk %.1f times the clk period: %0d trials, %0d STATUS reads", cycle, test_name,
             hclk_ratio, trials, status_reads);
    $display("[%0d] test %s: FLUSH_DONE read 1 early in %0d reads of %0d trials", cycle, test_name,
             early_done_reads, early_done_trials);
    $display("[%0d] test %s: %0d errors", cycle, test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Lengthen the next hclk half period by slip_step clk periods, a quarter unless a test sets it, so that each trial
  // meets clk at the next phase. Edges of the two clocks still never meet.
  task automatic slip_hclk();
    hclk_slip_ns = period_ns * slip_step;
  endtask

  // Slip hclk by a sixteenth of a clk period each trial from now on. Move it half a step off that grid once first,
  // so that edges of the two clocks never meet at any ratio in use.
  task automatic use_fine_slip();
    hclk_slip_ns = period_ns / 32.0;
    repeat (2)
      @(posedge hclk);
    slip_step = 1.0 / 16.0;
  endtask

  // AHB master
  // Transfers go out one a cycle, each address phase in the data phase of the one before. Read data is taken in
  // the middle of its data phase.
  typedef enum {IDLE, READ, WRITE} kind_t;

  typedef struct {
    kind_t kind;
    logic [31:0] address;
    logic [31:0] data;
  } transfer_t;

  transfer_t burst[$];

  function automatic void add_transfer(kind_t kind, logic [31:0] address, logic [31:0] data = '0);
    transfer_t transfer;
    transfer.kind = kind;
    transfer.address = address;
    transfer.data = data;
    burst.push_back(transfer);
  endfunction

  task automatic after_hclk_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic drive_bus_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_ready = 1'b1;
  endtask

  // Send the queued burst and return the read data and the hclk edge at which each data phase ends. With release
  // set, hresetn rises with the first address phase.
  task automatic send_burst(input bit release_reset, output logic [31:0] data[$], output longint ended[$]);
    data.delete();
    ended.delete();
    for (int k = 0; k <= burst.size(); k++) begin
      after_hclk_edge();
      if (k == 0 && release_reset)
        hresetn = 1'b1;
      if (k > 0)
        ahb_wdata = burst[k - 1].data;
      if (k < burst.size() && burst[k].kind != IDLE) begin
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_write = burst[k].kind == WRITE;
        ahb_addr = burst[k].address;
        ahb_size = 3'd2;
        ahb_ready = 1'b1;
      end else begin
        drive_bus_idle();
      end
      if (k > 0) begin
        @(negedge hclk);
        data.push_back(ahb_rdata);
        ended.push_back(hcycle + 1);
        if (burst[k - 1].kind == READ && $isunknown(ahb_rdata))
          fail($sformatf("read %h returns unknown bits %h", burst[k - 1].address, ahb_rdata));
      end
    end
    burst.delete();
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] data[$];
    longint ended[$];
    add_transfer(WRITE, address, value);
    send_burst(1'b0, data, ended);
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic [31:0] data[$];
    longint ended[$];
    add_transfer(READ, address);
    send_burst(1'b0, data, ended);
    value = data[0];
  endtask

  // FLUSH_DONE check
  function automatic bit on_l2_port(address_t line);
    for (longint beat = trial_mark; beat < l2_beats; beat++) begin
      if (l2_beat_addr[beat] == line)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Count the trial's lines not yet seen on the L2 port.
  function automatic int lines_missing();
    int missing;
    missing = 0;
    foreach (trial_line[k])
      missing += !on_l2_port(trial_line[k]);
    return missing;
  endfunction

  // Count the lines stored after a core reset that the FLUSH must send but that are not yet on the L2 port. Those are
  // the lines taken before the core started the FLUSH, and none when it took the FLUSH before the reset.
  function automatic int reset_lines_missing();
    int missing;
    missing = 0;
    if (!flush_started)
      return 0;
    for (int k = 0; k < reset_lines_queued; k++) begin
      if (store_done_cycle.exists(reset_store[k]) && store_done_cycle[reset_store[k]] < flush_start_cycle)
        missing += !on_l2_port(reset_line[k]);
    end
    return missing;
  endfunction

  // After the FLUSH write of a trial, FLUSH_DONE must read 0 while a line of the trial is missing, and while
  // CFG_PENDING shows that the core has not yet taken the latest FLUSH. No other register is written then. After a
  // core reset CFG_PENDING also waits for the image sent at the release, so the core's own copy of the flush toggle
  // tells instead whether it has taken the FLUSH.
  function automatic void check_status(logic [31:0] status, string what);
    int missing;
    bit waiting;
    status_reads++;
    if (!flush_written || !status[3] || (reset_trial && !probed()))
      return;
    missing = reset_trial ? reset_lines_missing() : lines_missing();
    waiting = reset_trial ? !flush_taken : status[2];
    if (missing == 0 && !waiting)
      return;
    early_done_reads++;
    if (!early_done_seen)
      early_done_trials++;
    early_done_seen = 1'b1;
    if (missing > 0 && reset_trial)
      fail($sformatf("%s: STATUS %h %s reads FLUSH_DONE 1 with %0d lines stored after the core reset and before the flush started not yet on the L2 port",
                     trial_name, status, what, missing));
    else if (missing > 0)
      fail($sformatf("%s: STATUS %h %s reads FLUSH_DONE 1 with %0d of %0d lines stored before the FLUSH write not yet on the L2 port",
                     trial_name, status, what, missing, LINES));
    else
      fail($sformatf("%s: STATUS %h %s reads FLUSH_DONE 1 before the core has taken the FLUSH", trial_name, status,
                     what));
  endfunction

  task automatic read_status(output logic [31:0] status, input string what);
    read_register(REG_STATUS, status);
    check_status(status, what);
  endtask

  // Poll STATUS until FLUSH_DONE reads 1, then check that every line has left exactly once. The trial ends there.
  task automatic wait_flush_done(input int polls);
    logic [31:0] status;
    longint start;
    start = cycle;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status, "while polling");
      if (status[3]) begin
        if (l2_beats - trial_mark != LINES)
          fail($sformatf("%s: %0d L2 beats from %0d lines", trial_name, l2_beats - trial_mark, LINES));
        $display("[%0d] %s: FLUSH_DONE read 1 after %0d polls, %0d cycles, with %0d of %0d lines on the L2 port",
                 cycle, trial_name, poll + 1, cycle - start, LINES - lines_missing(), LINES);
        flush_written = 1'b0;
        return;
      end
    end
    fail($sformatf("%s: FLUSH_DONE never reads 1 in %0d polls, %0d of %0d lines on the L2 port", trial_name, polls,
                   LINES - lines_missing(), LINES));
    flush_written = 1'b0;
  endtask

  task automatic wait_config_taken();
    logic [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      read_status(status, "while waiting for CFG_PENDING");
      if (!status[2])
        return;
    end
    fail("CFG_PENDING stays set");
  endtask

  task automatic wait_stream_idle();
    longint start;
    start = cycle;
    while (lane_queue.size() != 0 || desc_queue.size() != 0 || lane_valid || desc_valid) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("stream not taken: %0d transfers and %0d descriptors left", lane_queue.size(),
                       desc_queue.size()));
        return;
      end
    end
  endtask

  // Release both resets, the AHB side first, and wait for the reset image to reach the core. The L2 takes one
  // half-line every four hclk cycles into four slots, so that a flush of the 16 lines lasts about 50 hclk cycles
  // at every clock ratio.
  task automatic start_run();
    l2_slots = 4;
    l2_drain_period = int'(4.0 * hclk_ratio);
    wait_cycles(3);
    after_hclk_edge();
    hresetn = 1'b1;
    wait_cycles(6);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_cycles(6);
    wait_config_taken();
    $display("[%0d] reset released, test %s, hclk %.1f times the clk period", cycle, test_name, hclk_ratio);
  endtask

  // Aging off and THRESHOLD 1, so the open lines leave only by FLUSH.
  task automatic hold_lines_open();
    write_register(REG_AGE, 32'h0);
    write_register(REG_THRESHOLD, 32'h1);
    wait_config_taken();
  endtask

  // Open one partial line in each of 16 consecutive lines, two in every bank, and let them settle.
  task automatic open_lines(input logic [39:0] region);
    foreach (trial_line[k]) begin
      trial_line[k] = address_t'(region + 40'(k * 64));
      queue_unit(region + 40'(k * 64), EW64, 2, 100);
    end
    wait_stream_idle();
    wait_cycles(30);
    trial_mark = l2_beats;
    if (lines_missing() != LINES)
      fail($sformatf("%s: a line reached the L2 before FLUSH", trial_name));
  endtask

  // Open the trial's lines at another phase of the clocks, then wait delay hclk cycles.
  task automatic begin_trial(input string name, input int delay);
    trial_name = name;
    trials++;
    flush_written = 1'b0;
    early_done_seen = 1'b0;
    slip_hclk();
    open_lines(40'h40_0000 + 40'(trials * 'h1000));
    repeat (delay)
      after_hclk_edge();
  endtask

  // Send the queued transfers, then a FLUSH write, a read of ID and a read of STATUS, one a cycle, and poll until
  // FLUSH_DONE reads 1. Returns the hclk edge at which the data phase of each transfer ends.
  task automatic flush_and_poll(input bit release_reset, output longint ended[$]);
    logic [31:0] data[$];
    int last;
    add_transfer(WRITE, REG_CTRL, 32'h1);
    add_transfer(READ, REG_ID);
    add_transfer(READ, REG_STATUS);
    flush_written = 1'b1;
    send_burst(release_reset, data, ended);
    last = data.size() - 1;
    if (data[last - 1] !== BLOCK_ID)
      fail($sformatf("%s: ID reads %h", trial_name, data[last - 1]));
    $display("[%0d] %s: STATUS right after the FLUSH write and ID reads %h", cycle, trial_name, data[last]);
    check_status(data[last], "after the FLUSH write and ID");
    wait_flush_done(120);
  endtask

  // tests

  // Case A: a FLUSH write, then reads of AGE one a cycle, then a second FLUSH write whose data phase ends five to
  // seven hclk edges after the first, then ID and STATUS. The second write arrives about when the core takes the
  // first, while the status image in hand was taken before. Each trial starts the writes 0 to 7 hclk cycles after
  // the lines settle, to meet the status handshake at each of its steps.
  task automatic test_two_flush();
    start_run();
    hold_lines_open();
    for (int reads = 4; reads <= 6; reads++) begin
      for (int delay = 0; delay < 8; delay++) begin
        longint ended[$];
        begin_trial($sformatf("second FLUSH at h+%0d, delay %0d", reads + 1, delay), delay);
        add_transfer(WRITE, REG_CTRL, 32'h1);
        for (int k = 0; k < reads; k++)
          add_transfer(READ, REG_AGE);
        flush_and_poll(1'b0, ended);
        if (ended[reads + 1] - ended[0] != reads + 1)
          fail($sformatf("%s: writes end at h and h+%0d", trial_name, ended[reads + 1] - ended[0]));
      end
    end
  endtask

  // Case B: with an odd number of FLUSH writes taken, pulse hresetn for one hclk edge, then write FLUSH with its
  // address phase at the first to eighth edge after the release, then read ID and STATUS. Status images taken
  // before the AHB reset reached the core still show the flush that the odd count left.
  task automatic test_flush_after_ahb_reset();
    longint ended[$];
    start_run();
    hold_lines_open();
    begin_trial("first FLUSH", 0);
    flush_and_poll(1'b0, ended);

    for (int gap = 0; gap < 8; gap++) begin
      for (int delay = 0; delay < 4; delay++) begin
        longint released;
        hold_lines_open();
        begin_trial($sformatf("FLUSH %0d hclk cycles after hresetn, delay %0d", gap, delay), delay);

        // hresetn low for one edge, released in step with hclk
        after_hclk_edge();
        hresetn = 1'b0;
        drive_bus_idle();
        released = hcycle + 1;
        for (int k = 0; k < gap; k++)
          add_transfer(IDLE, REG_ID);
        flush_and_poll(1'b1, ended);
        if (ended[gap] - 1 - released != gap + 1)
          fail($sformatf("%s: FLUSH write taken at edge %0d after the release", trial_name, ended[gap] - 1 - released));
      end
    end
  endtask

  // FLUSH at each phase of the status handshake: one FLUSH write, then ID and STATUS, with hclk slipped by a
  // sixteenth of a clk period each trial over a whole hclk period, and the write started 0 to 11 hclk cycles after the
  // lines settle. A status snapshot started at the clk edge after the core takes the FLUSH shows no flush running
  // and arrives after CFG_PENDING falls.
  task automatic test_flush_phase();
    int steps;
    longint ended[$];
    start_run();
    hold_lines_open();

    use_fine_slip();

    steps = int'($ceil(16.0 * hclk_ratio));
    for (int step = 0; step < steps; step++) begin
      for (int delay = 0; delay < 12; delay++) begin
        begin_trial($sformatf("FLUSH at phase %0d/16, delay %0d", step, delay), delay);
        flush_and_poll(1'b0, ended);
      end
    end
  endtask

  // Assert rst_n just after a clk edge for four edges, release it in step with clk, and store one partial line in
  // each of 16 new lines at once.
  task automatic pulse_core_reset();
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    reset_cycle = cycle;
    begin_phase();
    repeat (4)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    release_cycle = cycle;
    trial_mark = l2_beats;
    foreach (reset_line[k]) begin
      reset_line[k] = address_t'(40'h80_0000 + 40'(trials * 'h1000) + 40'(k * 64));
      reset_store[k] = store_count;
      queue_unit(40'h80_0000 + 40'(trials * 'h1000) + 40'(k * 64), EW64, 2, 100);
    end
    reset_lines_queued = LINES;
  endtask

  // Core reset around the FLUSH: a FLUSH write, ID and STATUS, then STATUS polls, while rst_n falls offset clk edges
  // after the write starts. Stores taken before the reset are lost. Lines stored after it and before the core
  // starts the FLUSH must reach the L2 before FLUSH_DONE reads 1. A second FLUSH then sends every line stored
  // after the reset.
  task automatic core_reset_trial(input int offset);
    int polls;
    logic [31:0] data[$];
    longint ended[$];
    flush_reference = core_flush_base;
    flush_taken = 1'b0;
    flush_started = 1'b0;
    reset_lines_queued = 0;
    reset_trial = 1'b1;
    add_transfer(WRITE, REG_CTRL, 32'h1);
    add_transfer(READ, REG_ID);
    add_transfer(READ, REG_STATUS);
    flush_written = 1'b1;
    fork
      begin
        logic [31:0] status;
        bit done;
        send_burst(1'b0, data, ended);
        if (data[1] !== BLOCK_ID)
          fail($sformatf("%s: ID reads %h", trial_name, data[1]));
        check_status(data[2], "after the FLUSH write and ID");
        done = data[2][3];
        polls = 0;
        while (polls < 200 && !done) begin
          read_status(status, "while polling");
          done = status[3];
          polls++;
        end
        if (!done)
          fail($sformatf("%s: FLUSH_DONE never reads 1 in 200 polls", trial_name));
      end
      begin
        repeat (offset)
          @(posedge clk);
        pulse_core_reset();
      end
    join
    if (!probed())
      $display("[%0d] %s: rst_n low from edge %0d to %0d, no probe bound, FLUSH_DONE read 1 after %0d polls", cycle,
               trial_name, reset_cycle, release_cycle, polls);
    else if (!flush_taken)
      $display("[%0d] %s: rst_n low from edge %0d to %0d, FLUSH not taken, FLUSH_DONE read 1 after %0d polls", cycle,
               trial_name, reset_cycle, release_cycle, polls);
    else if (!flush_started)
      $display("[%0d] %s: rst_n low from edge %0d to %0d, FLUSH taken and cancelled, FLUSH_DONE read 1 after %0d polls",
               cycle, trial_name, reset_cycle, release_cycle, polls);
    else
      $display("[%0d] %s: rst_n low from edge %0d to %0d, flush started at edge %0d, FLUSH_DONE read 1 after %0d polls",
               cycle, trial_name, reset_cycle, release_cycle, flush_start_cycle, polls);
    reset_trial = 1'b0;
    flush_written = 1'b0;

    // send the lines stored after the reset
    wait_stream_idle();
    wait_config_taken();
    trial_line = reset_line;
    trial_name = {trial_name, ", second FLUSH"};
    early_done_seen = 1'b0;
    flush_and_poll(1'b0, ended);
  endtask

  // Core reset at each clk edge from the start of the FLUSH write until well after the core has taken it, four
  // times over with hclk slipped by a sixteenth of a clk period each trial.
  task automatic test_core_reset_flush();
    int reach;
    start_run();
    if (probed())
      $display("[%0d] core reset trials: probes bound in the configuration crossing and the flush control", cycle);
    else if ($test$plusargs("need_probes"))
      fail("core reset trials: +need_probes given, but no probe is bound");
    else
      $display("[%0d] core reset trials: no probe bound, judged at the ports alone", cycle);
    hold_lines_open();

    use_fine_slip();

    reach = int'(3.0 * hclk_ratio) + 12;
    for (int round = 0; round < 4; round++) begin
      for (int offset = 0; offset <= reach; offset++) begin
        begin_trial($sformatf("core reset %0d clk edges after the FLUSH write starts, round %0d", offset, round), round);
        core_reset_trial(offset);
      end
    end
  endtask

  // main sequence
  // Assert rst_n by a falling edge just after time 0, since the reset synchronizer clears only on the edge.
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_addr = '0;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
    drive_bus_idle();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("hclk_ratio=%f", hclk_ratio));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(1);

    // Start clocks, hclk offset so that no edges meet.
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 0.3);
        forever begin
          #(period_ns * hclk_ratio / 2.0 + hclk_slip_ns);
          hclk_slip_ns = 0.0;
          hclk = ~hclk;
        end
      end
    join_none

    #0.1;
    rst_n = 1'b0;
    $display("[0] test %s, hclk %.1f times the clk period of %.2f ns", test_name, hclk_ratio, period_ns);
    case (test_name)
      "two_flush": test_two_flush();
      "flush_after_ahb_reset": test_flush_after_ahb_reset();
      "flush_phase": test_flush_phase();
      "core_reset_flush": test_core_reset_flush();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule


// Attach the probes. A bind whose module is absent attaches nothing, so a
// flattened copy of the design still builds.
bind vsc_cfg_cdc vsc_tb_core_probe #(.REQUEST(1'b0)) u_flush_probe (
  .value (flush_base_q)
);

bind vsc_flush_control vsc_tb_core_probe #(.REQUEST(1'b1)) u_flush_probe (
  .value (request)
);
