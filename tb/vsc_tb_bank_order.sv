// Bank close order under the free threshold

`timescale 1ns/1ps

module vsc_tb_bank_order;
  import vsc_pkg::*;

  localparam int LINES = 20;
  localparam int FULL_LINE = 16;
  localparam int GRANT_DELAY = 4;
  localparam int DRAIN_TIMEOUT = 400;
  localparam logic [TAG_W-1:0] TAG_BASE = 31'h0123_4500;

  typedef struct {
    int       line;
    logic     half;
  } half_t;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        wake = 1'b0;
  logic                        beat_valid = 1'b0;
  logic [TAG_W-1:0]            beat_tag = '0;
  logic                        beat_half = 1'b0;
  logic [BEAT_W-1:0]           beat_data = '0;
  logic [BEAT_BYTES-1:0]       beat_be = '0;
  logic                        credit_return;
  logic                        ready_pulse;
  logic                        grant_pulse;
  logic                        drain_valid;
  logic [TAG_W-1:0]            drain_tag;
  logic                        drain_half;
  logic [BEAT_W-1:0]           drain_data;
  logic [BEAT_BYTES-1:0]       drain_be;
  logic [3:0]                  cfg_age_limit = 4'd0;
  logic [3:0]                  cfg_age_shift = 4'd0;
  logic [5:0]                  cfg_free_threshold = 6'd0;
  logic                        cfg_flush = 1'b0;
  logic                        stat_busy;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  int                          cycle = 0;
  int                          errors = 0;
  int                          spent = 0;
  int                          returned = 0;
  int                          owed = 0;
  logic                        ready_seen = 1'b0;
  logic [GRANT_DELAY-1:0]      grant_line = '0;
  logic [2*BEAT_BYTES-1:0]     line_valid [LINES];
  logic [7:0]                  line_bytes [LINES][2*BEAT_BYTES];
  half_t                       expected [$];

  vsc_bank dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .wake               (wake),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .beat_valid         (beat_valid),
    .beat_tag           (beat_tag),
    .beat_half          (beat_half),
    .beat_data          (beat_data),
    .beat_be            (beat_be),
    .credit_return      (credit_return),
    .ready_pulse        (ready_pulse),
    .grant_pulse        (grant_pulse),
    .drain_valid        (drain_valid),
    .drain_tag          (drain_tag),
    .drain_half         (drain_half),
    .drain_data         (drain_data),
    .drain_be           (drain_be),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_age_shift      (cfg_age_shift),
    .cfg_free_threshold (cfg_free_threshold),
    .cfg_flush          (cfg_flush),
    .stat_busy          (stat_busy)
  );

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic logic [7:0] byte_value(int line, int index);
    return 8'(line * 37 + index * 5 + 1);
  endfunction

  // Take credits back as the column register does
  always @(posedge clk) begin
    if (credit_return) begin
      returned <= returned + 1;
    end
  end

  // Grant each announced half once, after the arbiter and column delay
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      owed <= 0;
      grant_line <= '0;
    end else begin
      ready_seen <= ready_pulse;
      owed <= owed + int'(ready_seen) - int'(owed > 0);
      grant_line <= {grant_line[GRANT_DELAY-2:0], owed > 0};
    end
  end

  assign grant_pulse = grant_line[GRANT_DELAY-1];

  // Send one beat when a credit is free, and merge it into the line model
  task automatic send_beat(int line, logic half, logic [BEAT_BYTES-1:0] be);
    while (spent - returned == QUEUE_DEPTH) begin
      @(posedge clk);
    end
    beat_valid <= 1'b1;
    beat_tag <= TAG_BASE + TAG_W'(line);
    beat_half <= half;
    beat_be <= be;
    for (int index = 0; index < BEAT_BYTES; index++) begin
      beat_data[8*index +: 8] <= byte_value(line, BEAT_BYTES * int'(half) + index);
    end
    spent++;
    for (int index = 0; index < BEAT_BYTES; index++) begin
      if (be[index]) begin
        line_valid[line][BEAT_BYTES * int'(half) + index] = 1'b1;
        line_bytes[line][BEAT_BYTES * int'(half) + index] = byte_value(line, BEAT_BYTES * int'(half) + index);
      end
    end
    @(posedge clk);
    beat_valid <= 1'b0;
  endtask

  // Expect the halves of a line that hold a valid byte, lower half first
  function automatic void expect_line(int line);
    for (int half = 0; half < 2; half++) begin
      if (|line_valid[line][BEAT_BYTES*half +: BEAT_BYTES]) begin
        expected.push_back('{line: line, half: 1'(half)});
      end
    end
  endfunction

  // Check every drained half against the next expected one
  always @(posedge clk) begin
    half_t                 next;
    logic [BEAT_BYTES-1:0] be;
    logic [BEAT_W-1:0]     data;
    int                    line;
    if (rst_n && drain_valid) begin
      line = int'(drain_tag - TAG_BASE);
      if (expected.size() == 0) begin
        fail($sformatf("unexpected half %0d of line %0d (tag %h)", drain_half, line, drain_tag));
      end else begin
        next = expected.pop_front();
        if (line != next.line || drain_half != next.half) begin
          fail($sformatf("half %0d of line %0d drained, half %0d of line %0d expected (allocation order)",
                         drain_half, line, next.half, next.line));
        end else begin
          for (int index = 0; index < BEAT_BYTES; index++) begin
            be[index] = line_valid[line][BEAT_BYTES * int'(next.half) + index];
            data[8*index +: 8] = be[index] ? line_bytes[line][BEAT_BYTES * int'(next.half) + index] : 8'h00;
          end
          if (drain_be !== be || drain_data !== data) begin
            fail($sformatf("half %0d of line %0d: byte enables %h, %h expected, or data differs", next.half, line,
                           drain_be, be));
          end
        end
      end
    end
  end

  // Wait until every expected half has drained
  task automatic wait_drained(string what);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < DRAIN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d halves not drained after %0d cycles, next is half %0d of line %0d", what,
                     expected.size(), DRAIN_TIMEOUT, expected[0].half, expected[0].line));
      expected.delete();
    end else begin
      $display("[%0d] %s: drained", cycle, what);
    end
  endtask

  initial begin
    for (int line = 0; line < LINES; line++) begin
      line_valid[line] = '0;
    end

    // Reset with aging off and the threshold at 0, which acts as 1
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    wake <= 1'b1;
    @(posedge clk);
    $display("[%0d] reset released, AGE_LIMIT 0, THRESHOLD 0", cycle);

    // Open one partial line in each of the first entries, in order
    for (int line = 0; line < LINES; line++) begin
      send_beat(line, 1'b0, BEAT_BYTES'(1) << (line % BEAT_BYTES));
    end
    repeat (30) @(posedge clk);
    if (expected.size() != 0) begin
      fail("lines were expected before any closed");
    end
    $display("[%0d] %0d partial lines open", cycle, LINES);

    // Fill a line past allocation slot 15, which closes it as full
    send_beat(FULL_LINE, 1'b0, '1);
    send_beat(FULL_LINE, 1'b1, '1);
    expect_line(FULL_LINE);
    wait_drained($sformatf("full line %0d", FULL_LINE));

    // Raise the threshold above the entry count, so every open line closes, oldest first
    for (int line = 0; line < LINES; line++) begin
      if (line != FULL_LINE) begin
        expect_line(line);
      end
    end
    cfg_free_threshold <= 6'd63;
    $display("[%0d] THRESHOLD 63, %0d lines to close in allocation order", cycle, LINES - 1);
    wait_drained("threshold closes");

    // The bank must be idle once the wake falls
    cfg_free_threshold <= 6'd0;
    wake <= 1'b0;
    repeat (20) @(posedge clk);
    if (stat_busy !== 1'b0) begin
      fail("stat_busy still high with every line drained");
    end

    $display("[%0d] bank order: %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // Print the verdict ahead of $error, since a simulator may stop at the first $error.
      $display("BENCH FAIL");
      $error("bank order failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
