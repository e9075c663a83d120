// Four-state reset bench

module vsc_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import vsc_pkg::*;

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

  // Clocks
  real period_ns = 1.0;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end
  initial begin
    hclk = 1'b0;
    #(period_ns / 4.0);
    forever #(2.0 * period_ns) hclk = ~hclk;
  end

  // Idle inputs
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lane_valid = 1'b0;
    lane_data = '0;
    lane_pred = '0;
    desc_valid = 1'b0;
    desc_base = '0;
    desc_stride = '0;
    desc_ew = '0;
    desc_vl = '0;
    l2_credit = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
    ahb_ready = 1'b1;
  end

  // Control outputs on every core cycle
  string phase = "power-up";
  bit checking = 1'b0;
  int unknowns = 0;
  int checked = 0;

  // Narrower values are extended with zeros, which are never unknown.
  task automatic judge(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("reset x: %s is %h at %0.1f ns, %s", name, value, $realtime, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      judge("lane_ready", lane_ready);
      judge("lane_active", lane_active);
      judge("desc_ready", desc_ready);
      judge("l2_valid", l2_valid);
      judge("l2_active", l2_active);
      judge("ahb_readyout", ahb_readyout);
      judge("ahb_resp", ahb_resp);
      if (l2_valid === 1'b1) begin
        judge("l2_addr", l2_addr);
        judge("l2_be", l2_be);
      end
    end
  end

  // Reset sequences
  int settle_cycles = 64;
  initial begin
    void'($value$plusargs("idle_cycles=%d", settle_cycles));

    // Apply both resets from power-up
    $display("reset x: %s, both resets asserted", phase);
    repeat (3) @(posedge clk);
    checking = 1'b1;
    repeat (5) @(posedge clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset x: %s, both resets released at %0.1f ns", phase, $realtime);
    repeat (settle_cycles) @(posedge clk);

    // Reset the core alone
    phase = "core reset alone";
    @(negedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b0;
    $display("reset x: %s, rst_n asserted at %0.1f ns", phase, $realtime);
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (settle_cycles) @(posedge clk);

    // Reset the fabric side alone
    phase = "fabric reset alone";
    @(posedge hclk);
    hresetn <= 1'b0;
    $display("reset x: %s, hresetn asserted at %0.1f ns", phase, $realtime);
    repeat (3) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (settle_cycles) @(posedge clk);

    if (unknowns == 0) begin
      $display("reset x: PASS, %0d cycles checked, no control output unknown", checked);
    end else begin
      $error("reset x: FAIL, %0d unknown control outputs in %0d cycles", unknowns, checked);
    end
    $finish;
  end

endmodule
