// Drain order through the gather chain

package vsc_tb_drain_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANK_COUNT = 8;

  // drains seen at the bank ports, in order
  bit bank_probed[BANK_COUNT] = '{default: 1'b0};
  int drain_bank[$];
  longint drain_cycle[$];
  bit [39:0] drain_address[$];

  // banks whose drain outputs were not zero without drain_valid
  longint bank_idle_faults = 0;

  // Take the bank number from an instance path that holds u_bankN
  function automatic int bank_of(string path);
    string digit;
    for (int k = 0; k + 6 < path.len(); k++) begin
      digit = path.substr(k + 6, k + 6);
      if (path.substr(k, k + 5) == "u_bank" && digit >= "0" && digit <= "7")
        return digit.atoi();
    end
    return -1;
  endfunction

  function automatic int probe_count();
    int count;
    count = 0;
    foreach (bank_probed[b])
      count += bank_probed[b];
    return count;
  endfunction
endpackage


// Drain probe, bound to each bank at its ports

module vsc_tb_drain_probe
  import vsc_tb_pkg::*;
  import vsc_tb_drain_pkg::*;
  import vsc_pkg::TAG_W, vsc_pkg::BEAT_W, vsc_pkg::BEAT_BYTES;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  drain_valid,
  input logic [TAG_W-1:0]      drain_tag,
  input logic                  drain_half,
  input logic [BEAT_W-1:0]     drain_data,
  input logic [BEAT_BYTES-1:0] drain_be
);
  timeunit 1ns;
  timeprecision 1ps;

  int bank = -1;
  int released = 0;
  longint faults = 0;

  initial begin
    bank = bank_of($sformatf("%m"));
    if (bank >= 0)
      bank_probed[bank] = 1'b1;
  end

  // Sample in the middle of each cycle. The bank leaves reset an edge after
  // its rst_n port, so the idle check starts at the second sample.
  always @(negedge clk) begin
    if (rst_n !== 1'b1)
      released = 0;
    else if (released < 2)
      released++;

    // record each drain
    if (bank >= 0 && drain_valid === 1'b1) begin
      drain_bank.push_back(bank);
      drain_cycle.push_back(cycle);
      drain_address.push_back({drain_tag, 3'(bank), drain_half, 5'b0});
    end

    // check the outputs that the gather chain ORs
    if (bank >= 0 && released >= 2 && drain_valid !== 1'b1
        && (drain_valid !== 1'b0 || {drain_tag, drain_half, drain_data, drain_be} !== '0)) begin
      faults++;
      bank_idle_faults++;
      if (faults == 1)
        fail($sformatf("bank %0d: drain outputs not zero with drain_valid %b: tag %h half %b be %h", bank,
                       drain_valid, drain_tag, drain_half, drain_be));
    end
  end
endmodule


// Directed drains from banks 0, 4 and 1

module vsc_tb_drain_order;
  timeunit 1ns;
  timeprecision 1ps;

  import vsc_pkg::*;
  import vsc_tb_pkg::*;
  import vsc_tb_drain_pkg::*;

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
  string test_name = "steady";
  int seed = 1;
  bit need_probes = 1'b0;
  longint watchdog_cycles = 20000;
  longint release_cycle = 0;
  bit core_started = 1'b0;

  // check counts
  longint writes_checked = 0;
  longint write_faults = 0;
  longint unknown_faults = 0;
  longint between_faults = 0;
  longint order_faults = 0;
  bit written_half[address_t];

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

  // Check every L2 write, and the port between writes once the core is out of reset
  always @(posedge clk) begin
    if (rst_n && l2_valid === 1'b1) begin
      check_write();
    end else if (core_started && rst_n && l2_valid !== 1'b0) begin
      unknown_faults++;
      fail("l2_valid unknown out of core reset");
    end else if (core_started && rst_n && {l2_addr, l2_be, l2_data} !== '0) begin
      between_faults++;
      if (between_faults <= 3)
        fail($sformatf("L2 port not zero without l2_valid: l2_addr %h l2_be %h, l2_data %s", l2_addr, l2_be,
                       $isunknown(l2_data) ? "unknown" : l2_data == '0 ? "zero" : "not zero"));
    end
  end

  // Hold one L2 write to the stored image: each enabled byte has its stored value, every other byte is 0, and the
  // half-line is written once in the phase.
  function automatic void check_write();
    address_t half;
    int wrong;
    string first;
    writes_checked++;
    if ($isunknown({l2_addr, l2_be, l2_data})) begin
      unknown_faults++;
      fail($sformatf("L2 write to %h carries unknown bits, l2_be %h", l2_addr, l2_be));
      return;
    end
    half = address_t'({l2_addr[39:5], 5'b0});
    if (written_half.exists(half)) begin
      write_faults++;
      fail($sformatf("L2 write to %h: the half-line was already written in this phase", half));
    end
    written_half[half] = 1'b1;

    // compare byte by byte
    wrong = 0;
    first = "";
    for (int k = 0; k < 32; k++) begin
      address_t address;
      logic [7:0] value;
      string fault;
      address = half + address_t'(k);
      value = l2_data[8 * k +: 8];
      fault = "";
      if (l2_be[k] && !expected_byte.exists(address))
        fault = $sformatf("byte %0d enabled with %h, but no store of this phase wrote it", k, value);
      else if (!l2_be[k] && expected_byte.exists(address))
        fault = $sformatf("byte %0d not enabled, %h stored", k, expected_byte[address]);
      else if (l2_be[k] && value != expected_byte[address])
        fault = $sformatf("byte %0d is %h, %h stored", k, value, expected_byte[address]);
      else if (!l2_be[k] && value != 0)
        fault = $sformatf("byte %0d not enabled but %h, not 0", k, value);
      if (fault != "") begin
        wrong++;
        if (first == "")
          first = fault;
      end
    end
    if (wrong > 0) begin
      write_faults++;
      fail($sformatf("L2 write to %h (bank %0d): %0d of 32 bytes differ from the stored image, first %s", half,
                     int'(half[8:6]), wrong, first));
    end
  endfunction

  // run steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    $display("[%0d] test %s: %0d L2 writes checked, %0d wrong, %0d with unknown bits, %0d order faults", cycle,
             test_name, writes_checked, write_faults, unknown_faults, order_faults);
    $display("[%0d] test %s: %0d cycles with the L2 port not zero between writes, %0d bank drain outputs not zero while idle",
             cycle, test_name, between_faults, bank_idle_faults);
    $display("[%0d] test %s: %0d errors", cycle, test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Say which bank probes are bound. A flattened copy of the design has no vsc_bank, so none is bound there.
  task automatic check_probes();
    int count;
    count = probe_count();
    if (count == BANK_COUNT)
      $display("[%0d] drain order: every bank probed at its ports", cycle);
    else if (count == 0 && !need_probes)
      $display("[%0d] drain order: no bank probe bound, drains judged at the L2 port alone", cycle);
    else
      fail($sformatf("%0d of %0d bank probes bound", count, BANK_COUNT));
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
    written_half.delete();
  endtask

  // Let the ports settle after the release, then check that the L2 and lane ports are up.
  task automatic check_release();
    wait_cycles(6);
    core_started = 1'b1;
    if (l2_active !== 1'b1 || lane_active !== 1'b1 || lane_ready !== 1'b1)
      fail($sformatf("l2_active %b lane_active %b lane_ready %b six edges after the core reset", l2_active, lane_active,
                     lane_ready));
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

  task automatic start_run();
    wait_cycles(3);
    u_ahb.reset_release();
    wait_cycles(6);
    release_core_reset();
    check_release();
    wait_config_taken();
    $display("[%0d] reset released, test %s", cycle, test_name);
  endtask

  // Close each line one cycle after it opens, so that a half-line drains soon after its store.
  task automatic set_quick_age();
    u_ahb.write(REG_AGE, 32'h0000_0001);
    wait_config_taken();
  endtask

  task automatic wait_stream_idle(input int limit = 4000);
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

  // Compare the L2 image with the bytes stored in this phase
  task automatic check_image();
    int exact;
    exact = 0;
    foreach (expected_byte[address]) begin
      if (!memory_byte.exists(address) || memory_phase[address] != phase)
        fail($sformatf("byte %h never written in this phase, %h stored", address, expected_byte[address]));
      else if (memory_byte[address] != expected_byte[address])
        fail($sformatf("byte %h is %h, %h stored", address, memory_byte[address], expected_byte[address]));
      else
        exact++;
    end
    $display("[%0d] image checked: %0d bytes exact", cycle, exact);
  endtask

  // stimulus

  // A random byte mask for one half-line, with at least one byte
  function automatic void random_mask(output bit active[]);
    logic [63:0] value;
    value = random64();
    active = new[32];
    foreach (active[k])
      active[k] = value[k];
    active[value[36:32]] = 1'b1;
  endfunction

  function automatic void range_mask(output bit active[], input int first, input int last, input int step);
    active = new[32];
    for (int k = first; k <= last; k += step)
      active[k] = 1'b1;
  endfunction

  // One half-line store to every bank in each round, each bank's halves in turn
  task automatic queue_rounds(input logic [39:0] region, input int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int b = 0; b < BANK_COUNT; b++) begin
        bit active[];
        random_mask(active);
        queue_bytes(region + 40'(round * 512 + b * 64 + (round % 2) * 32), active);
      end
    end
  endtask

  // The three half-lines lie in lines of their own, with tags 8, 16 and 32 above the region's, so an OR of two of
  // them addresses a line that no store writes.
  function automatic address_t directed_half(logic [39:0] region, int step);
    case (step)
      0: return address_t'(region + 40'h1020);
      1: return address_t'(region + 40'h2100);
      default: return address_t'(region + 40'h4040);
    endcase
  endfunction

  function automatic int directed_bank(int step);
    case (step)
      0: return 0;
      1: return 4;
      default: return 1;
    endcase
  endfunction

  // Bank 0 stores bytes 0 to 15 of its upper half, bank 4 bytes 16 to 31 of its lower half and bank 1 the even bytes.
  task automatic queue_directed(input logic [39:0] region, input int step);
    bit active[];
    case (step)
      0: range_mask(active, 0, 15, 1);
      1: range_mask(active, 16, 31, 1);
      default: range_mask(active, 0, 30, 2);
    endcase
    queue_bytes(directed_half(region, step), active);
  endtask

  // Drain one half-line from each of banks 0, 4 and 1 in turn, each bank left idle before the next store. Each step
  // must give exactly one L2 write, to its half-line, and where the banks are probed, exactly one drain, from its
  // bank, which reaches the L2 through gather stages c to 3 in 5 - c cycles.
  task automatic drain_in_order(input logic [39:0] region, input string what, input bit first_queued);
    longint beat_mark;
    int drain_mark;
    longint drain_seen[3];
    longint write_seen[3];
    longint faults_before;
    bit probed;
    probed = probe_count() == BANK_COUNT;
    faults_before = write_faults + unknown_faults + order_faults;
    beat_mark = l2_beats;
    drain_mark = drain_bank.size();
    for (int step = 0; step < 3; step++) begin
      longint beats;
      int drains;
      int bank;
      address_t half;
      bank = directed_bank(step);
      half = directed_half(region, step);
      beats = l2_beats;
      drains = drain_bank.size();
      drain_seen[step] = -1;
      write_seen[step] = -1;
      if (step > 0 || !first_queued)
        queue_directed(region, step);
      wait_stream_idle();
      wait_beats(beats + 1, 600);
      wait_cycles(40);

      // one write, to the half-line of this bank
      if (l2_beats != beats + 1) begin
        order_faults++;
        fail($sformatf("%0d L2 writes after the store to %h in bank %0d, one expected", l2_beats - beats, half, bank));
      end else begin
        write_seen[step] = l2_beat_cycle[beats];
        $display("[%0d] drain order %s: store to %h in bank %0d, L2 write to %h", cycle, what, half, bank,
                 l2_beat_addr[beats]);
        if (l2_beat_addr[beats] != half) begin
          order_faults++;
          fail($sformatf("L2 write to %h (bank %0d) where the store to %h in bank %0d was expected", l2_beat_addr[beats],
                         int'(l2_beat_addr[beats][8:6]), half, bank));
        end
      end

      // one drain, from this bank and through its own gather column
      if (probed) begin
        if (drain_bank.size() != drains + 1 || drain_bank[drains] != bank) begin
          order_faults++;
          fail($sformatf("%0d drains at the bank ports after the store to bank %0d, first from bank %0d, one from bank %0d expected",
                         drain_bank.size() - drains, bank, drain_bank.size() > drains ? drain_bank[drains] : -1, bank));
        end else begin
          drain_seen[step] = drain_cycle[drains];
          if (drain_address[drains] != half) begin
            order_faults++;
            fail($sformatf("bank %0d drains %h, %h expected", bank, drain_address[drains], half));
          end
          if (write_seen[step] >= 0 && write_seen[step] - drain_seen[step] != longint'(5 - bank % COLUMNS)) begin
            order_faults++;
            fail($sformatf("half-line %h reaches the L2 %0d cycles after bank %0d drains it, %0d expected", half,
                           write_seen[step] - drain_seen[step], bank, 5 - bank % COLUMNS));
          end
        end
      end
    end

    // the whole sequence, in order
    if (l2_beats != beat_mark + 3
        || int'(l2_beat_addr[beat_mark][8:6]) != 0 || int'(l2_beat_addr[beat_mark + 1][8:6]) != 4
        || int'(l2_beat_addr[beat_mark + 2][8:6]) != 1) begin
      order_faults++;
      fail($sformatf("L2 writes %s did not come from banks 0, 4 and 1 in that order", what));
    end
    if (probed && (drain_bank.size() != drain_mark + 3 || drain_bank[drain_mark] != 0 || drain_bank[drain_mark + 1] != 4
                   || drain_bank[drain_mark + 2] != 1)) begin
      order_faults++;
      fail($sformatf("drains at the bank ports %s did not come from banks 0, 4 and 1 in that order", what));
    end
    if (probed)
      $display("[%0d] drain order %s: banks 0, 4, 1 drained at cycles %0d, %0d, %0d, L2 writes at %0d, %0d, %0d", cycle,
               what, drain_seen[0], drain_seen[1], drain_seen[2], write_seen[0], write_seen[1], write_seen[2]);
    else
      $display("[%0d] drain order %s: L2 writes from banks 0, 4, 1 at cycles %0d, %0d, %0d", cycle, what, write_seen[0],
               write_seen[1], write_seen[2]);

    // Report the faults of these three drains alone, since the error messages stop after the first 40.
    $display("[%0d] drain order %s: %0d faults in the three drains", cycle, what,
             write_faults + unknown_faults + order_faults - faults_before);
  endtask

  // tests

  // The directed drains are the first of the run, so every other bank's drain output is still as the reset left it.
  task automatic test_after_power_on();
    start_run();
    set_quick_age();
    if (l2_beats != 0)
      fail($sformatf("%0d L2 writes before the first store", l2_beats));
    drain_in_order(40'h80_0000, "after power-on", 1'b0);
    check_image();
  endtask

  // Every bank drains several half-lines first, so every drain output has carried a beat.
  task automatic test_steady();
    longint mark;
    start_run();
    set_quick_age();
    mark = l2_beats;
    queue_rounds(40'h90_0000, 4);
    wait_stream_idle();
    wait_beats(mark + 4 * BANK_COUNT, 2000);
    wait_cycles(40);
    if (l2_beats != mark + 4 * BANK_COUNT)
      fail($sformatf("%0d L2 writes for %0d half-lines", l2_beats - mark, 4 * BANK_COUNT));
    $display("[%0d] steady traffic: %0d half-lines through every bank", cycle, l2_beats - mark);
    drain_in_order(40'h98_0000, "in steady traffic", 1'b0);
    check_image();
  endtask

  // Cut traffic with a core reset, offer the bank 0 store through it, and drain the three half-lines as the first
  // writes after the reset.
  task automatic test_after_core_reset();
    longint mark;
    start_run();
    set_quick_age();
    mark = l2_beats;
    queue_rounds(40'hA0_0000, 6);
    wait_beats(mark + 12, 2000);
    if (l2_beats >= mark + 6 * BANK_COUNT)
      fail("traffic finished before the core reset");
    $display("[%0d] core reset with %0d transfers waiting and %0d of %0d half-lines written", cycle, lane_queue.size(),
             l2_beats - mark, 6 * BANK_COUNT);
    assert_core_reset();
    queue_directed(40'hA8_0000, 0);
    wait_cycles(8);
    release_core_reset();
    check_release();
    if (lane_accepts == lane_mark || lane_accept_cycle[lane_mark] > release_cycle + 3)
      fail("store offered through the core reset not taken by the fourth edge after release");
    if (l2_beats != line_mark)
      fail($sformatf("%0d L2 writes after the core reset before the directed drains", l2_beats - line_mark));
    drain_in_order(40'hA8_0000, "after a core reset", 1'b1);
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
    need_probes = $test$plusargs("need_probes");
    seed_random(seed);
    $display("[0] test %s, seed %0d", test_name, seed);
    #(period_ns);
    check_probes();
    case (test_name)
      "after_power_on": test_after_power_on();
      "steady": test_steady();
      "after_core_reset": test_after_core_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule


// Attach the probes. A bind whose module is absent attaches nothing, so a
// flattened copy of the design still builds.
bind vsc_bank vsc_tb_drain_probe u_drain_probe (
  .clk         (clk),
  .rst_n       (rst_n),
  .drain_valid (drain_valid),
  .drain_tag   (drain_tag),
  .drain_half  (drain_half),
  .drain_data  (drain_data),
  .drain_be    (drain_be)
);
