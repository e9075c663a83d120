diff -ruN a/tb/vsc_tb.sv b/tb/vsc_tb.sv
--- a/tb/vsc_tb.sv
+++ b/tb/vsc_tb.sv
@@ -60,6 +60,7 @@
   longint lane_active_cycle = 0;
   bit lane_ready_seen = 1'b0;
   longint lane_ready_cycle = 0;
+  bit credit_error_expected = 1'b0;
 
   vsc_top dut (
     .clk(clk),
@@ -406,7 +407,7 @@
     u_ahb.read(REG_BEAT_COUNT, value);
     if (value < beats_low || value > beats_high)
       fail($sformatf("BEAT_COUNT %0d outside %0d to %0d", value, beats_low, beats_high));
-    u_ahb.expect_read(REG_STATUS, 32'h8, 32'hF);
+    u_ahb.expect_read(REG_STATUS, {27'h0, credit_error_expected, 4'h8}, 32'h1F);
     $display("[%0d] counters: %0d descriptors, %0d errors, %0d beats, %0d lines", cycle,
              desc_accepts - desc_mark, error_accepts - error_mark, value, l2_beats - line_mark);
   endtask
@@ -529,7 +530,7 @@
     u_ahb.expect_read(REG_BEAT_COUNT, 32'h0);
     u_ahb.expect_read(REG_LINE_COUNT, 32'h0);
     u_ahb.expect_read(REG_ERROR_COUNT, 32'h0);
-    u_ahb.expect_read(REG_ID, 32'h5653_0001);
+    u_ahb.expect_read(REG_ID, BLOCK_ID);
     $display("[%0d] reset values read", cycle);
 
     // unmapped offsets and aliases of the register index
@@ -539,7 +540,7 @@
     u_ahb.write(32'h24, 32'hFFFF_FFFF);
     u_ahb.expect_read(32'h24, 32'h0);
     u_ahb.expect_read(32'h0000_0108, 32'h0000_000E);
-    u_ahb.expect_read(32'hABCD_0E20, 32'h5653_0001);
+    u_ahb.expect_read(32'hABCD_0E20, BLOCK_ID);
     u_ahb.expect_read(32'h1000_0004, 32'h0000_0408);
 
     // read-back, with reserved bits reading 0
@@ -574,7 +575,7 @@
     u_ahb.write(REG_ID, 32'h0);
     u_ahb.write(REG_DESC_COUNT, 32'h1234);
     u_ahb.write(REG_STATUS, 32'hFFFF_FFFF);
-    u_ahb.expect_read(REG_ID, 32'h5653_0001);
+    u_ahb.expect_read(REG_ID, BLOCK_ID);
     u_ahb.expect_read(REG_DESC_COUNT, 32'h0);
 
     // transfers that are not taken: IDLE, BUSY, not selected, HREADY low
@@ -1503,7 +1504,7 @@
       fail($sformatf("THRESHOLD written in the first cycle after hresetn reads %h", data));
     u_ahb.expect_read(REG_AGE, 32'h0000_0408);
     u_ahb.expect_read(REG_CTRL, 32'h0);
-    u_ahb.expect_read(REG_ID, 32'h5653_0001);
+    u_ahb.expect_read(REG_ID, BLOCK_ID);
     u_ahb.expect_read(REG_STATUS, 32'h0, 32'h1);
     $display("[%0d] hresetn released", cycle);
 
@@ -2099,6 +2100,374 @@
     finish_checks();
   endtask
 
+  // credit saturation and CREDIT_ERROR
+
+  // Status is at most 16 hclk plus 16 clk cycles old, which is 80 clk cycles at the bench's clocks.
+  localparam int STATUS_CYCLES = 16 * 4 + 16;
+
+  // Hold the L2's credits back from the start, with room for more credits than the counter holds.
+  task automatic start_without_credits();
+    l2_slots = 512;
+    l2_credit_allowance = 0;
+    start_run();
+  endtask
+
+  // Let the L2 grant exactly count credits, and wait until the core has counted the last one.
+  task automatic give_credits(input int count);
+    l2_credit_allowance = count;
+    while (l2_credit_allowance != 0)
+      @(posedge clk);
+    wait_cycles(3);
+  endtask
+
+  // Let the L2 credit its free slots again.
+  task automatic resume_credits(input int slots);
+    l2_slots = slots;
+    l2_credit_allowance = -1;
+  endtask
+
+  // Fill the idle counter to 255, check that CREDIT_ERROR stays 0, then give one credit more, which the core must
+  // drop. The L2 can't see the drop, so the bench takes the credit off the L2's count of credits held by the core.
+  task automatic drop_credit(output longint drop_cycle);
+    give_credits(255 - l2_outstanding);
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);
+    give_credits(1);
+    drop_cycle = l2_credit_cycle[$] + 1;
+    l2_outstanding--;
+    credit_error_expected = 1'b1;
+    $display("[%0d] credit given at a full count, dropped at edge %0d", cycle, drop_cycle);
+  endtask
+
+  // full lines over every bank, line k in bank k mod 8
+  task automatic queue_full_lines(input logic [39:0] region, input int count);
+    for (int k = 0; k < count; k++)
+      queue_unit(line_address(region, k % 8, k / 8), EW64, 8, 100);
+  endtask
+
+  // A credit at a full count with no grant is dropped, so the 255 credits held pay for exactly 255 half-lines.
+  task automatic test_credit_overflow();
+    longint dropped;
+    longint mark;
+    start_without_credits();
+    drop_credit(dropped);
+
+    // 260 half-lines against the 255 credits held
+    mark = l2_beats;
+    queue_full_lines(40'hE0_0000, 130);
+    wait_stream_idle();
+    expect_beats(mark + 255, 2000, "from the 255 credits held after the drop");
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);
+    $display("[%0d] %0d half-lines sent on the credits held, BUSY and CREDIT_ERROR read 1", cycle, l2_beats - mark);
+
+    resume_credits(16);
+    finish_checks();
+  endtask
+
+  // A credit at a full count in the cycle of a grant is kept. The lane-to-beat time of a full line is taken with
+  // credits in hand, then the same line goes to the same idle bank at a full count, with one credit timed so that
+  // the counter takes it in the grant cycle of the first half. That credit is given 10 cycles before the half's
+  // beat, one cycle less than a credit that the half waits for.
+  task automatic test_credit_full_grant();
+    longint mark;
+    longint first;
+    longint latency;
+    longint pay;
+    longint wanted;
+    start_without_credits();
+
+    // credit to beat, for a line that waits at an empty count
+    mark = l2_beats;
+    queue_unit(line_address(40'hE8_0000, 5, 0), EW64, 8, 100);
+    wait_stream_idle();
+    wait_cycles(100);
+    if (l2_beats != mark)
+      fail($sformatf("%0d L2 beats with no credit given", l2_beats - mark));
+    give_credits(1);
+    wait_beats(mark + 1, 100);
+    pay = l2_beat_cycle[mark] - l2_credit_cycle[$];
+    if (pay != 11)
+      fail($sformatf("a credit pays for a half-line %0d cycles later, 11 expected", pay));
+    give_credits(1);
+    wait_beats(mark + 2, 100);
+
+    // lane to beat, with credits in hand
+    give_credits(4);
+    wait_cycles(100);
+    mark = l2_beats;
+    first = lane_accepts;
+    queue_unit(line_address(40'hE8_0000, 5, 1), EW64, 8, 100);
+    wait_stream_idle();
+    wait_beats(mark + 2, 200);
+    latency = l2_beat_cycle[mark] - lane_accept_cycle[first];
+    $display("[%0d] credit to beat %0d cycles, lane to beat %0d cycles", cycle, pay, latency);
+
+    // fill the counter, with no error at a full count
+    wait_cycles(100);
+    give_credits(255 - l2_outstanding);
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);
+
+    // Send the line again and time one credit to reach the counter with the grant of its first half.
+    mark = l2_beats;
+    first = lane_accepts;
+    queue_unit(line_address(40'hE8_0000, 5, 2), EW64, 8, 100);
+    do begin
+      @(posedge clk);
+      #(period_ns * 0.1);
+    end while (lane_accepts == first);
+    wanted = lane_accept_cycle[first] + latency - pay + 1;
+    if (wanted - 1 <= cycle)
+      fail($sformatf("lane to beat %0d cycles leaves no time to time a credit", latency));
+    while (cycle < wanted - 1) begin
+      @(posedge clk);
+      #(period_ns * 0.1);
+    end
+    l2_credit_allowance = 1;
+    wait_beats(mark + 2, 200);
+    if (l2_beat_cycle[mark] != lane_accept_cycle[first] + latency || l2_credit_cycle[$] != wanted)
+      fail($sformatf("credit at %0d and first beat at %0d, credit at %0d and beat at %0d planned", l2_credit_cycle[$],
+                     l2_beat_cycle[mark], wanted, lane_accept_cycle[first] + latency));
+    else
+      $display("[%0d] credit counted at a full count in the grant cycle of the beat at %0d", cycle, l2_beat_cycle[mark]);
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);
+
+    // The credit was kept, so the core holds 254 and spends exactly that.
+    mark = l2_beats;
+    queue_full_lines(40'hE9_0000, 130);
+    wait_stream_idle();
+    expect_beats(mark + 254, 2000, "from the 254 credits left after the full count");
+    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h10);
+    resume_credits(16);
+    finish_checks();
+  endtask
+
+  // Drains go on after a dropped credit and spend exactly the credits counted: the 255 held, then those that an L2
+  // of 200 slots grants as its slots drain. The L2 model fails any half-line sent without a credit.
+  task automatic test_credit_after_drop();
+    longint dropped;
+    longint mark;
+    int held;
+    start_without_credits();
+    drop_credit(dropped);
+
+    // traffic against a slow L2 that credits each slot again once it drains
+    resume_credits(200);
+    l2_drain_period = 2;
+    l2_credit_gap_pct = 30;
+    lane_gap_pct = 20;
+    mark = l2_beats;
+    queue_full_lines(40'hE2_0000, 180);
+    wait_stream_idle();
+    expect_beats(mark + 360, 3000, "from traffic after the drop");
+    while (l2_occupied != 0)
+      @(posedge clk);
+    wait_cycles(50);
+
+    // Hold the credits: the core holds what the L2 counts, and spends exactly that.
+    l2_credit_allowance = 0;
+    l2_drain_period = 1;
+    l2_credit_gap_pct = 0;
+    lane_gap_pct = 0;
+    wait_cycles(20);
+    held = l2_outstanding;
+    mark = l2_beats;
+    queue_full_lines(40'hE3_0000, held / 2 + 3);
+    wait_stream_idle();
+    expect_beats(mark + held, 2000, "from the credits held after the traffic");
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);
+    $display("[%0d] %0d half-lines sent on the %0d credits held after the traffic", cycle, l2_beats - mark, held);
+    resume_credits(16);
+    finish_checks();
+  endtask
+
+  // A FLUSH after a dropped credit drains on the credits held, waits once they run out, and completes when the L2
+  // gives credits again.
+  task automatic test_credit_drop_flush();
+    logic [31:0] status;
+    longint dropped;
+    longint mark;
+    longint tracked;
+    longint cutoff;
+    longint done;
+    start_without_credits();
+
+    // Aging off and THRESHOLD 0, so partial lines leave only by FLUSH.
+    write_config(REG_AGE, 32'h0);
+    write_config(REG_THRESHOLD, 32'h0);
+    drop_credit(dropped);
+
+    // spend 234 of the 255 credits on full lines
+    mark = l2_beats;
+    queue_full_lines(40'hE5_0000, 117);
+    wait_stream_idle();
+    expect_beats(mark + 234, 2000, "from full lines after the drop");
+
+    // 40 partial lines of one half each, against the 21 credits left
+    tracked = cycle;
+    track_bytes = 1'b1;
+    for (int k = 0; k < 40; k++)
+      queue_unit(line_address(40'hE6_0000, k % 8, k / 8) + 40'h8, EW32, 3, 100);
+    wait_stream_idle();
+    wait_cycles(100);
+    if (l2_beats != mark + 234)
+      fail($sformatf("%0d L2 beats before FLUSH, 234 expected from the full lines alone", l2_beats - mark));
+    mark = l2_beats;
+    u_ahb.write(REG_CTRL, 32'h1);
+    cutoff = cycle;
+    expect_flush_pending("after a dropped credit");
+    wait_cycles(300);
+    read_status(status);
+    if (status[3] || l2_beats - mark != 21)
+      fail($sformatf("STATUS %h and %0d L2 beats after FLUSH with 21 credits held, FLUSH_DONE 0 and 21 beats expected",
+                     status, l2_beats - mark));
+    resume_credits(16);
+    wait_flush_done(80, "once the L2 gives credits after the drop", done);
+    check_stores_landed(tracked, cutoff, "after the FLUSH that followed a dropped credit");
+    if (l2_beats - mark != 40)
+      fail($sformatf("%0d L2 beats from 40 partial lines after FLUSH", l2_beats - mark));
+    u_ahb.expect_read(REG_STATUS, 32'h18, 32'h1F);
+    track_bytes = 1'b0;
+    finish_checks();
+  endtask
+
+  // CREDIT_ERROR reads 1 once status taken after the drop has arrived, within the status bound, and stays 1 through
+  // traffic, configuration writes and FLUSH.
+  task automatic test_credit_error_status();
+    logic [31:0] status;
+    longint dropped;
+    longint arrived;
+    start_without_credits();
+    drop_credit(dropped);
+
+    // poll from the drop on
+    arrived = 0;
+    for (int poll = 0; poll < 20 && arrived == 0; poll++) begin
+      read_status(status);
+      if (status[4])
+        arrived = cycle;
+      else if (cycle > dropped + STATUS_CYCLES + 4)
+        fail($sformatf("CREDIT_ERROR reads 0 %0d cycles after the drop", cycle - dropped));
+    end
+    if (arrived == 0)
+      fail("CREDIT_ERROR never reads 1 after a dropped credit");
+    else
+      $display("[%0d] CREDIT_ERROR read 1 %0d cycles after the drop", cycle, arrived - dropped);
+    u_ahb.expect_read(REG_STATUS, 32'h18, 32'h1F);
+
+    // traffic, configuration writes and FLUSH leave it set
+    resume_credits(16);
+    write_config(REG_AGE, 32'h0000_0201);
+    write_config(REG_THRESHOLD, 32'd20);
+    for (int k = 0; k < 24; k++)
+      queue_unit(40'hE7_0000 + 40'(k * 'h100) + 40'(4 * (k % 3)), EW32, 20, 90);
+    drain_everything();
+    u_ahb.expect_read(REG_STATUS, 32'h18, 32'h1F);
+    finish_checks();
+  endtask
+
+  // After hresetn alone, CREDIT_ERROR reads 0 like BUSY until the first status image arrives, and 1 again after the
+  // status bound. Each round releases hresetn at another point of the status handshake, with a STATUS read in the
+  // first cycle after the release. When the image arrives at that very edge, the read shows it whole.
+  task automatic test_credit_error_ahb_reset();
+    logic [31:0] status;
+    longint dropped;
+    longint mark;
+    int hidden;
+    start_without_credits();
+    drop_credit(dropped);
+
+    // leave five half-lines waiting for credits, so that BUSY stays 1
+    mark = l2_beats;
+    queue_full_lines(40'hEA_0000, 130);
+    wait_stream_idle();
+    expect_beats(mark + 255, 2000, "from the 255 credits held after the drop");
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);
+
+    hidden = 0;
+    for (int round = 0; round < 6; round++) begin
+      wait_cycles(4 * round + 1);
+      u_ahb.reset_assert();
+      ahb_started = 1'b0;
+      u_ahb.release_read(REG_STATUS, status);
+      ahb_started = 1'b1;
+      if (status[0] !== 1'b0 || status[2] !== 1'b1)
+        fail($sformatf("STATUS reads %h in the first cycle after hresetn, CORE_IN_RESET 0 and CFG_PENDING 1 expected",
+                       status));
+      if (status[4] === 1'b0 && status[1] === 1'b0)
+        hidden++;
+      else if (status[4] !== 1'b1 || status[1] !== 1'b1)
+        fail($sformatf("STATUS reads %h in the first cycle after hresetn, BUSY and CREDIT_ERROR of one image expected",
+                       status));
+      else
+        $display("[%0d] round %0d: the first status image arrived at the first edge after hresetn", cycle, round);
+
+      // after the status bound
+      wait_cycles(STATUS_CYCLES);
+      u_ahb.expect_read(REG_STATUS, 32'h12, 32'h13);
+    end
+    if (hidden == 0)
+      fail("CREDIT_ERROR and BUSY never read 0 in the first cycle after hresetn");
+    $display("[%0d] CREDIT_ERROR and BUSY read 0 in the first cycle after hresetn in %0d of 6 rounds, 1 after the bound",
+             cycle, hidden);
+
+    // The AHB registers are back at their reset values, and the core keeps its state.
+    u_ahb.expect_read(REG_AGE, 32'h0000_0408);
+    u_ahb.expect_read(REG_ID, BLOCK_ID);
+    resume_credits(16);
+    finish_checks();
+  endtask
+
+  // rst_n alone clears CREDIT_ERROR and the credit count. A STATUS read in the first cycle after the release reads
+  // CORE_IN_RESET 1, and the first status after the reset reads CREDIT_ERROR 0.
+  task automatic test_credit_error_core_reset();
+    logic [31:0] status;
+    longint dropped;
+    bit fresh;
+    start_without_credits();
+    write_config(REG_THRESHOLD, 32'd20);
+    drop_credit(dropped);
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h10, 32'h11);
+
+    // Reset the core alone for longer than CORE_IN_RESET takes to rise, and read STATUS at the first hclk edge after
+    // the release.
+    assert_core_reset();
+    wait_cycles(20);
+    release_core_reset();
+    u_ahb.read_next_edge(REG_STATUS, status);
+    if (status[0] !== 1'b1 || status[2] !== 1'b1)
+      fail($sformatf("STATUS reads %h in the first cycle after rst_n, CORE_IN_RESET and CFG_PENDING 1 expected", status));
+    check_release(1'b0);
+
+    // CREDIT_ERROR reads 0 in the first read that CORE_IN_RESET no longer marks stale
+    fresh = 1'b0;
+    for (int poll = 0; poll < 30 && !fresh; poll++) begin
+      read_status(status);
+      if (!status[0]) begin
+        fresh = 1'b1;
+        if (status[4])
+          fail($sformatf("STATUS reads %h in the first fresh status after rst_n, CREDIT_ERROR 0 expected", status));
+      end
+    end
+    if (!fresh)
+      fail("CORE_IN_RESET never falls after rst_n");
+    credit_error_expected = 1'b0;
+
+    // The count starts again from 0: 255 credits fill it with no error.
+    give_credits(255);
+    wait_cycles(STATUS_CYCLES);
+    u_ahb.expect_read(REG_STATUS, 32'h0, 32'h11);
+    u_ahb.expect_read(REG_THRESHOLD, 32'd20);
+    $display("[%0d] CREDIT_ERROR cleared by rst_n, 255 credits counted again with no error", cycle);
+    resume_credits(16);
+    finish_checks();
+  endtask
+
   // Bring the bench back to its starting state for the next test of a run: both resets, empty images, defaults.
   task automatic restart_bench(input string next);
     l2_drain_period = 1;
@@ -2124,6 +2493,7 @@
     l2_slots = 16;
     assume_carry = 1'b0;
     track_bytes = 1'b0;
+    credit_error_expected = 1'b0;
     test_name = next;
     $display("[%0d] bench restarted for test %s", cycle, next);
   endtask
@@ -2147,6 +2517,13 @@
       "l2_credit_reset": test_l2_credit_reset();
       "flush_done": test_flush_done();
       "short_core_reset": test_short_core_reset();
+      "credit_overflow": test_credit_overflow();
+      "credit_full_grant": test_credit_full_grant();
+      "credit_after_drop": test_credit_after_drop();
+      "credit_drop_flush": test_credit_drop_flush();
+      "credit_error_status": test_credit_error_status();
+      "credit_error_ahb_reset": test_credit_error_ahb_reset();
+      "credit_error_core_reset": test_credit_error_core_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
     $display("[%0d] test %s done, %0d errors so far", cycle, name, errors);
diff -ruN a/tb/vsc_tb_ahb.sv b/tb/vsc_tb_ahb.sv
--- a/tb/vsc_tb_ahb.sv
+++ b/tb/vsc_tb_ahb.sv
@@ -136,4 +136,30 @@
     check_response("read after hresetn");
   endtask
 
+  // Release hresetn with a read behind it, so that the first edge after the release takes the read.
+  task automatic release_read(input logic [31:0] address, output logic [31:0] data);
+    after_edge();
+    hresetn = 1'b1;
+    drive_address(1'b1, NONSEQ, 1'b0, address, 3'd2);
+    after_edge();
+    drive_idle();
+    @(negedge hclk);
+    data = ahb_rdata;
+    check_response("read after hresetn");
+    if ($isunknown(data))
+      fail($sformatf("read %h after hresetn returns unknown bits %h", address, data));
+  endtask
+
+  // Read with the address phase at the next edge. The caller must stand clear of an edge, with the bus idle.
+  task automatic read_next_edge(input logic [31:0] address, output logic [31:0] data);
+    drive_address(1'b1, NONSEQ, 1'b0, address, 3'd2);
+    after_edge();
+    drive_idle();
+    @(negedge hclk);
+    data = ahb_rdata;
+    check_response($sformatf("read %h at the next edge", address));
+    if ($isunknown(data))
+      fail($sformatf("read %h at the next edge returns unknown bits %h", address, data));
+  endtask
+
 endmodule
diff -ruN a/tb/vsc_tb_l2.sv b/tb/vsc_tb_l2.sv
--- a/tb/vsc_tb_l2.sv
+++ b/tb/vsc_tb_l2.sv
@@ -32,6 +32,7 @@
     // deliver the credit of this cycle
     if (credit_q && l2_active) begin
       l2_outstanding++;
+      l2_credit_cycle.push_back(cycle);
       if (l2_credit_allowance > 0)
         l2_credit_allowance--;
     end
diff -ruN a/tb/vsc_tb_pkg.sv b/tb/vsc_tb_pkg.sv
--- a/tb/vsc_tb_pkg.sv
+++ b/tb/vsc_tb_pkg.sv
@@ -15,6 +15,9 @@
   localparam logic [31:0] REG_ERROR_COUNT = 32'h1C;
   localparam logic [31:0] REG_ID = 32'h20;
 
+  // identification value of this release
+  localparam logic [31:0] BLOCK_ID = 32'h5653_0002;
+
   // element widths
   localparam logic [1:0] EW8 = 2'd0;
   localparam logic [1:0] EW16 = 2'd1;
@@ -96,6 +99,7 @@
   int l2_bonus = 0;
   longint l2_beat_cycle[$];
   address_t l2_beat_addr[$];
+  longint l2_credit_cycle[$];
 
   // reference image: exact values of this phase, every value of this phase, older phases' values
   byte unsigned expected_byte[address_t];
