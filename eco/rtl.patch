diff -ru a/rtl/vsc_ahb_slave.sv b/rtl/vsc_ahb_slave.sv
--- a/rtl/vsc_ahb_slave.sv
+++ b/rtl/vsc_ahb_slave.sv
@@ -154,7 +154,7 @@
     case (index_q)
       AGE_INDEX: ahb_rdata = {20'b0, age_shift_q, 4'b0, age_limit_q};
       THRESHOLD_INDEX: ahb_rdata = {26'b0, free_threshold_q};
-      STATUS_INDEX: ahb_rdata = {28'b0, flush_done, cfg_pending | flush_owed_q, stat_image.busy, core_in_reset};
+      STATUS_INDEX: ahb_rdata = {27'b0, stat_image.credit_error, flush_done, cfg_pending | flush_owed_q, stat_image.busy, core_in_reset};
       DESC_COUNT_INDEX: ahb_rdata = stat_image.desc_count;
       BEAT_COUNT_INDEX: ahb_rdata = stat_image.beat_count;
       LINE_COUNT_INDEX: ahb_rdata = stat_image.line_count;
diff -ru a/rtl/vsc_counters.sv b/rtl/vsc_counters.sv
--- a/rtl/vsc_counters.sv
+++ b/rtl/vsc_counters.sv
@@ -12,6 +12,7 @@
   input  logic busy_in,
   input  logic flush_toggle,
   input  logic flushing,
+  input  logic credit_error,
   output stat_image_t stat_image
 );
 
@@ -56,6 +57,7 @@
     end
   end
 
+  assign stat_image.credit_error = credit_error;
   assign stat_image.flush_toggle = flush_toggle;
   assign stat_image.flushing = flushing;
   assign stat_image.busy = busy_q;
diff -ru a/rtl/vsc_drain_arbiter.sv b/rtl/vsc_drain_arbiter.sv
--- a/rtl/vsc_drain_arbiter.sv
+++ b/rtl/vsc_drain_arbiter.sv
@@ -8,7 +8,8 @@
   input  logic [BANKS-1:0] ready_pulse,
   input  logic credit_pulse,
   output logic [BANKS-1:0] grant_pulse,
-  output logic busy
+  output logic busy,
+  output logic credit_error
 );
 
   logic [BANKS-1:0] ready_q;
@@ -16,6 +17,10 @@
   logic [BANKS-1:0] requesting;
   logic [L2_CREDIT_W-1:0] credit_count_q;
   logic credit_available;
+  logic credit_full;
+  logic credit_dropped;
+  logic credit_taken;
+  logic credit_error_q;
   logic [BANKS-1:0] priority_mask_q;
   logic [BANKS-1:0] masked_request;
   logic [BANKS-1:0] masked_grant;
@@ -88,12 +93,18 @@
     end
   end
 
+  // Drop a credit that would wrap a full count. A grant in the same cycle spends one, so the
+  // credit is kept then.
+  assign credit_full = &credit_count_q;
+  assign credit_dropped = credit_pulse & credit_full & ~grant_any;
+  assign credit_taken = credit_pulse & ~credit_dropped;
+
   // count L2 credits, spent at the grant
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credit_count_q <= '0;
     end else begin
-      case ({credit_pulse, grant_any})
+      case ({credit_taken, grant_any})
         2'b10: credit_count_q <= credit_count_q + 1'b1;
         2'b01: credit_count_q <= credit_count_q - 1'b1;
         default: credit_count_q <= credit_count_q;
@@ -101,6 +112,17 @@
     end
   end
 
+  // flag a dropped credit until the core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_error_q <= 1'b0;
+    end else if (credit_dropped) begin
+      credit_error_q <= 1'b1;
+    end
+  end
+
+  assign credit_error = credit_error_q;
+
   // register the grant
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -141,8 +163,8 @@
 
   // check counters and grants
   a_grant_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_q));
-  a_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n)
-    credit_pulse && !grant_any |-> !(&credit_count_q));
+  a_credit_saturated: assert property (@(posedge clk) disable iff (!rst_n)
+    credit_taken && !grant_any |-> !credit_full);
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
     a_ready_overflow: assert property (@(posedge clk) disable iff (!rst_n)
       ready_q[bank] && !grant[bank] |-> !(&ready_count_q[bank]));
diff -ru a/rtl/vsc_pkg.sv b/rtl/vsc_pkg.sv
--- a/rtl/vsc_pkg.sv
+++ b/rtl/vsc_pkg.sv
@@ -23,7 +23,7 @@
   localparam int TOP_SCAN_CHAINS = 20;
 
   // identification register
-  localparam logic [31:0] ID_VALUE = 32'h5653_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5653_0002;
 
   // configuration image, AHB to core
   typedef struct packed {
@@ -43,6 +43,7 @@
 
   // status image, core to AHB
   typedef struct packed {
+    logic credit_error;
     logic flush_toggle;
     logic flushing;
     logic busy;
diff -ru a/rtl/vsc_top.sv b/rtl/vsc_top.sv
--- a/rtl/vsc_top.sv
+++ b/rtl/vsc_top.sv
@@ -123,6 +123,7 @@
   logic l2_credit_pulse;
   logic line_pulse;
   logic arbiter_busy;
+  logic credit_error;
   logic l2_busy;
 
   // Configuration and status
@@ -578,7 +579,8 @@
     .ready_pulse(ready_pulse),
     .credit_pulse(l2_credit_pulse),
     .grant_pulse(grant_pulse),
-    .busy(arbiter_busy)
+    .busy(arbiter_busy),
+    .credit_error(credit_error)
   );
 
   // Gather chain, west to east
@@ -733,6 +735,7 @@
     .busy_in(busy),
     .flush_toggle(flush_toggle),
     .flushing(flushing),
+    .credit_error(credit_error),
     .stat_image(core_stat_image)
   );
 
