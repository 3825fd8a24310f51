Release 1.1's changes to release 1.0's RTL, made by make function-patch (diff -ruN of rtl/ at 5ce480c and rtl/)
diff -ruN a/rtl/ketch_apb_regs.sv b/rtl/ketch_apb_regs.sv
--- a/rtl/ketch_apb_regs.sv
+++ b/rtl/ketch_apb_regs.sv
@@ -20,7 +20,6 @@
   input  logic [15:0] drop_count,
   input  logic [15:0] period_count,
   input  logic        period_done,
-  input  logic        window_dropped,
   input  logic        window_done,
   output logic        event_mute,
   output logic        request_start,
@@ -82,6 +81,8 @@
   logic [12:0] acc_addr;
   logic [1:0]  settle_count;
   logic [15:0] core_count_mask;
+  logic [15:0] drop_count_seen;
+  logic        window_dropped;
   logic        start;
   logic        core_access;
   logic        local_error;
@@ -331,6 +332,18 @@
   // The Gray codes return to 0 together when the core enters reset, so the counts read 0 until it leaves.
   assign core_count_mask = {16{core_reset_n}};
 
+  // Drops can come in consecutive cycles of clk, faster than a toggle could carry them, so WINDOW_DROPPED is raised
+  // here from any change of the synchronized drop count, however many drops the change holds.
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      drop_count_seen <= '0;
+    end else begin
+      drop_count_seen <= drop_count;
+    end
+  end
+
+  assign window_dropped = (drop_count != drop_count_seen) & ~event_mute;
+
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
       events <= '0;
diff -ruN a/rtl/ketch_cdc_bundle.sv b/rtl/ketch_cdc_bundle.sv
--- a/rtl/ketch_cdc_bundle.sv
+++ b/rtl/ketch_cdc_bundle.sv
@@ -15,8 +15,10 @@
   output logic [WIDTH-1:0] destination_data
 );
 
+  logic             running;             // source out of reset for at least one clock edge
   logic             dirty;
   logic             request;
+  logic             sent;                // request as seen by the load, changed only at clock edges
   logic             request_sync;
   logic             acknowledge;
   logic             acknowledge_sync;
@@ -27,18 +29,23 @@
   logic [WIDTH-1:0] held_data;
 
   // SOURCE SIDE
-  // Data is loaded only while request and acknowledge are both low, so it is stable whenever the destination can sample it.
-  assign load = dirty & ~request & ~acknowledge_sync & ~hold;
+  // Data is loaded only while no request is out, so it is stable whenever the destination can take it. The
+  // destination sees a source reset a few of its cycles late and may still take the word meanwhile, so the load
+  // stays closed for the whole reset, and it reads the request from a copy that the reset clears only at a clock
+  // edge. A request cleared at once would open the clock gate between edges.
+  assign load = running & dirty & ~sent & ~acknowledge_sync & ~hold;
 
   always_ff @(posedge source_clk or negedge source_rst_n) begin
     if (!source_rst_n) begin
-      dirty   <= 1'b1;
-      request <= 1'b0;
-    end else if (hold) begin
+      running <= 1'b0;
       dirty   <= 1'b1;
       request <= 1'b0;
     end else begin
-      if (load) begin
+      running <= 1'b1;
+      if (hold) begin
+        dirty   <= 1'b1;
+        request <= 1'b0;
+      end else if (load) begin
         dirty   <= update;
         request <= 1'b1;
       end else begin
@@ -52,7 +59,17 @@
     end
   end
 
-  assign pending = dirty | request;
+  always_ff @(posedge source_clk) begin
+    if (!running | hold) begin
+      sent <= 1'b0;
+    end else if (load) begin
+      sent <= 1'b1;
+    end else if (acknowledge_sync) begin
+      sent <= 1'b0;
+    end
+  end
+
+  assign pending = dirty | request | hold;
 
   ketch_clock_gate u_load_gate (
     .clk         (source_clk),
diff -ruN a/rtl/ketch_cdc_request.sv b/rtl/ketch_cdc_request.sv
--- a/rtl/ketch_cdc_request.sv
+++ b/rtl/ketch_cdc_request.sv
@@ -21,7 +21,9 @@
   input  logic [RESPONSE_WIDTH-1:0] answer_data
 );
 
+  logic                     running;     // source out of reset for at least one clock edge
   logic                     request;
+  logic                     sent;        // request as seen by the load, changed only at clock edges
   logic                     request_sync;
   logic                     acknowledge;
   logic                     acknowledge_sync;
@@ -33,17 +35,33 @@
   logic [REQUEST_WIDTH-1:0] held_request;
 
   // SOURCE SIDE
-  assign load = start & ~request & ~acknowledge_sync;
+  // As in the settings crossing, the load reads the request from a copy that a source reset clears only at a
+  // clock edge, and stays closed for the whole reset, so that the destination never takes a changing request.
+  assign load = running & start & ~sent & ~acknowledge_sync;
 
   always_ff @(posedge source_clk or negedge source_rst_n) begin
     if (!source_rst_n) begin
+      running <= 1'b0;
       request <= 1'b0;
-    end else if (abort) begin
-      request <= 1'b0;
+    end else begin
+      running <= 1'b1;
+      if (abort) begin
+        request <= 1'b0;
+      end else if (load) begin
+        request <= 1'b1;
+      end else if (acknowledge_sync) begin
+        request <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge source_clk) begin
+    if (!running | abort) begin
+      sent <= 1'b0;
     end else if (load) begin
-      request <= 1'b1;
+      sent <= 1'b1;
     end else if (acknowledge_sync) begin
-      request <= 1'b0;
+      sent <= 1'b0;
     end
   end
 
@@ -89,7 +107,9 @@
         valid <= 1'b0;
       end
 
-      if (answer) begin
+      // An answer after the request has fallen or the source has entered reset raises no acknowledge, which a new
+      // request after the reset could take as its own.
+      if (answer & request_sync & ~block) begin
         acknowledge <= 1'b1;
       end else if (!request_sync) begin
         acknowledge <= 1'b0;
diff -ruN a/rtl/ketch_ctrl.sv b/rtl/ketch_ctrl.sv
--- a/rtl/ketch_ctrl.sv
+++ b/rtl/ketch_ctrl.sv
@@ -9,6 +9,7 @@
   input  logic                  presetn,
   input  logic                  core_reset_pclk_n,   // core reset state in the pclk domain
   input  logic                  apb_reset_clk_n,     // APB reset state in the clk domain
+  input  logic                  crossing_rst_n,      // core reset of the count and event sources
   // REGISTER PORT
   input  logic [11:2]           apb_paddr,       // bits [1:0] are ignored
   input  logic                  apb_psel,
@@ -70,7 +71,6 @@
   logic        window_done_core;
   logic        period_done_core;
   logic        window_done_apb;
-  logic        window_dropped_apb;
   logic        period_done_apb;
   logic        event_mute;
   logic        request_start;
@@ -111,7 +111,6 @@
     .drop_count       (drop_count),
     .period_count     (period_count),
     .period_done      (period_done_apb),
-    .window_dropped   (window_dropped_apb),
     .window_done      (window_done_apb),
     .event_mute       (event_mute),
     .request_start    (request_start),
@@ -167,7 +166,7 @@
     .WIDTH (16)
   ) u_window_count (
     .source_clk        (clk),
-    .source_rst_n      (rst_n),
+    .source_rst_n      (crossing_rst_n),
     .increment         (window_done_core),
     .destination_clk   (pclk),
     .destination_rst_n (presetn),
@@ -178,7 +177,7 @@
     .WIDTH (16)
   ) u_drop_count (
     .source_clk        (clk),
-    .source_rst_n      (rst_n),
+    .source_rst_n      (crossing_rst_n),
     .increment         (window_dropped),
     .destination_clk   (pclk),
     .destination_rst_n (presetn),
@@ -189,7 +188,7 @@
     .WIDTH (16)
   ) u_period_count (
     .source_clk        (clk),
-    .source_rst_n      (rst_n),
+    .source_rst_n      (crossing_rst_n),
     .increment         (period_done_core),
     .destination_clk   (pclk),
     .destination_rst_n (presetn),
@@ -198,7 +197,7 @@
 
   ketch_cdc_event u_window_done_event (
     .source_clk        (clk),
-    .source_rst_n      (rst_n),
+    .source_rst_n      (crossing_rst_n),
     .pulse             (window_done_core),
     .destination_clk   (pclk),
     .destination_rst_n (presetn),
@@ -206,19 +205,9 @@
     .event_pulse       (window_done_apb)
   );
 
-  ketch_cdc_event u_window_dropped_event (
-    .source_clk        (clk),
-    .source_rst_n      (rst_n),
-    .pulse             (window_dropped),
-    .destination_clk   (pclk),
-    .destination_rst_n (presetn),
-    .mute              (event_mute),
-    .event_pulse       (window_dropped_apb)
-  );
-
   ketch_cdc_event u_period_done_event (
     .source_clk        (clk),
-    .source_rst_n      (rst_n),
+    .source_rst_n      (crossing_rst_n),
     .pulse             (period_done_core),
     .destination_clk   (pclk),
     .destination_rst_n (presetn),
diff -ruN a/rtl/ketch_ctrl_sequencer.sv b/rtl/ketch_ctrl_sequencer.sv
--- a/rtl/ketch_ctrl_sequencer.sv
+++ b/rtl/ketch_ctrl_sequencer.sv
@@ -60,16 +60,22 @@
   logic [3:0]  picked_tx;
   logic        take;
   logic        take_window;
+  logic        abandon;                             // ENABLE fell in the period in progress
+  logic        abandon_now;
+  logic        discard_waiting;                     // the window waiting at the abandon is discarded
   logic        period_start;
   logic        period_complete;
   logic        settings_clk;
 
   // WINDOW ADMISSION
   // A period start copies the settings, and a replica write that is still being checked must not see the set change.
+  // A fall of ENABLE in a period is kept until the sequencer is idle, so that the period is abandoned even if ENABLE
+  // is set again before the window being processed ends; the window then waiting is discarded.
+  assign abandon_now  = abandon | (period_active & ~enable);
   assign take_window  = enable & (period_active | ~replica_write_pending);
-  assign take         = (state == IDLE) & ~(period_active & ~enable) & window_ready & ~window_take & ~window_release
-                        & (take_window | ~enable);
-  assign period_start = take & enable & ~period_active;
+  assign take         = (state == IDLE) & ~abandon_now & window_ready & ~window_take & ~window_release
+                        & (take_window | ~enable | discard_waiting);
+  assign period_start = take & enable & ~discard_waiting & ~period_active;
 
   // WORKING SETTINGS
   ketch_clock_gate u_settings_gate (
@@ -101,6 +107,8 @@
     if (!rst_n) begin
       state            <= IDLE;
       period_active    <= 1'b0;
+      abandon          <= 1'b0;
+      discard_waiting  <= 1'b0;
       period_first     <= 1'b0;
       window_in_period <= '0;
       working_active   <= '0;
@@ -123,14 +131,21 @@
       window_done    <= 1'b0;
       period_done    <= 1'b0;
 
+      if (period_active & ~enable) begin
+        abandon <= 1'b1;
+      end
+
       case (state)
         IDLE: begin
-          if (period_active & ~enable) begin
-            period_active  <= 1'b0;
-            working_active <= '0;
+          if (abandon_now) begin
+            period_active   <= 1'b0;
+            working_active  <= '0;
+            abandon         <= 1'b0;
+            discard_waiting <= window_ready;
           end else if (take) begin
-            window_take <= 1'b1;
-            if (enable) begin
+            window_take     <= 1'b1;
+            discard_waiting <= 1'b0;
+            if (enable & ~discard_waiting) begin
               if (period_start) begin
                 period_active    <= 1'b1;
                 period_first     <= 1'b1;
diff -ruN a/rtl/ketch_reset_delay.sv b/rtl/ketch_reset_delay.sv
--- a/rtl/ketch_reset_delay.sv
+++ b/rtl/ketch_reset_delay.sv
@@ -0,0 +1,19 @@
+// Synchronized reset repeated a fixed number of clock edges later, on assertion and release.
+module ketch_reset_delay #(
+  parameter int DELAY = 2
+) (
+  input  logic clk,
+  input  logic rst_n,          // already synchronized to clk
+  input  logic test_mode,      // bypass for scan
+  output logic rst_delayed_n
+);
+
+  logic [DELAY-1:0] stage;
+
+  always_ff @(posedge clk) begin
+    stage <= {stage[DELAY-2:0], rst_n};
+  end
+
+  assign rst_delayed_n = test_mode ? rst_n : stage[DELAY-1];
+
+endmodule
diff -ruN a/rtl/ketch_tsd.sv b/rtl/ketch_tsd.sv
--- a/rtl/ketch_tsd.sv
+++ b/rtl/ketch_tsd.sv
@@ -44,6 +44,7 @@
   logic apb_rst_n;
   logic core_reset_pclk_n;
   logic apb_reset_clk_n;
+  logic crossing_rst_n;
   logic test_enable;
 
   // The core reset asserts and releases at clk edges, so the SRAM pins change only at clock edges.
@@ -63,21 +64,37 @@
     .rst_sync_n (apb_rst_n)
   );
 
-  // Each domain sees the other's reset from the moment the reset pin falls, before any register behind it changes.
-  ketch_reset_sync u_core_reset_pclk_sync (
+  // Each domain takes the other's reset state at its own clock edges, on assertion as well as release, since the
+  // state decides what crossing registers load.
+  ketch_reset_sync #(
+    .SYNCHRONOUS_ASSERT (1'b1)
+  ) u_core_reset_pclk_sync (
     .clk        (pclk),
     .rst_n      (rst_n),
     .test_mode  (test_mode),
     .rst_sync_n (core_reset_pclk_n)
   );
 
-  ketch_reset_sync u_apb_reset_clk_sync (
+  ketch_reset_sync #(
+    .SYNCHRONOUS_ASSERT (1'b1)
+  ) u_apb_reset_clk_sync (
     .clk        (clk),
     .rst_n      (presetn),
     .test_mode  (test_mode),
     .rst_sync_n (apb_reset_clk_n)
   );
 
+  // The counts and event toggles that cross to the APB domain enter reset two clk edges after the rest of the
+  // core, so that the APB domain samples the reset pin no later than their first change.
+  ketch_reset_delay #(
+    .DELAY (2)
+  ) u_crossing_reset (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .test_mode     (test_mode),
+    .rst_delayed_n (crossing_rst_n)
+  );
+
   assign test_enable = scan_en | test_mode;
 
   // SCAN
@@ -297,6 +314,7 @@
     .presetn           (apb_rst_n),
     .core_reset_pclk_n (core_reset_pclk_n),
     .apb_reset_clk_n   (apb_reset_clk_n),
+    .crossing_rst_n    (crossing_rst_n),
     .apb_paddr         (apb_paddr[11:2]),
     .apb_psel          (apb_psel),
     .apb_pwrite        (apb_pwrite),
