diff --git a/rtl/apb_registers.v b/rtl/apb_registers.v
index 46a25e5..912916f 100644
--- a/rtl/apb_registers.v
+++ b/rtl/apb_registers.v
@@ -14,6 +14,7 @@ module apb_registers (
   output        apb_pready,
   output        apb_pslverr,
   output [2:0]  passes_minus_one,
+  output        hold_correction,
   output [15:0] start_signal,
   output [15:0] start_dark,
   output [15:0] min_signal,
@@ -54,6 +55,7 @@ module apb_registers (
   reg [25:0] core_read_data;
   reg        core_read_identifier;
   reg [2:0]  passes_register;
+  reg        hold_correction_register;  // CONTROL[3], HOLD_CORRECTION
   reg [15:0] start_signal_register;
   reg [15:0] start_dark_register;
   reg [15:0] min_signal_register;
@@ -189,6 +191,7 @@ module apb_registers (
     if (!core_reset_n) begin
       acknowledge           <= 1'b0;
       passes_register       <= 3'd7;
+      hold_correction_register <= 1'b0;
       start_signal_register <= 16'h1000;
       start_dark_register   <= 16'h019a;
       min_signal_register   <= 16'h0200;
@@ -196,7 +199,10 @@ module apb_registers (
       acknowledge <= request_core;
       if (core_access & hold_write) begin
         case (hold_word)
-          WORD_CONTROL:      passes_register       <= hold_data[2:0];
+          WORD_CONTROL: begin
+            passes_register          <= hold_data[2:0];
+            hold_correction_register <= hold_data[3];
+          end
           WORD_START_SIGNAL: start_signal_register <= hold_data;
           WORD_START_DARK:   start_dark_register   <= hold_data;
           WORD_MIN_SIGNAL:   min_signal_register   <= hold_data;
@@ -212,7 +218,7 @@ module apb_registers (
       core_read_identifier <= (hold_word == WORD_ID);
       case (hold_word)
         WORD_ID:           core_read_data <= IDENTIFIER[25:0];
-        WORD_CONTROL:      core_read_data <= {23'd0, passes_register};
+        WORD_CONTROL:      core_read_data <= {22'd0, hold_correction_register, passes_register};
         WORD_STATUS:       core_read_data <= {25'd0, busy};
         WORD_DROP_COUNT:   core_read_data <= {10'd0, drop_count};
         WORD_FRAME_COUNT:  core_read_data <= {10'd0, frame_count};
@@ -227,6 +233,7 @@ module apb_registers (
   end
 
   assign passes_minus_one = passes_register;
+  assign hold_correction  = hold_correction_register;
   assign start_signal     = start_signal_register;
   assign start_dark       = start_dark_register;
   assign min_signal       = min_signal_register;
diff --git a/rtl/ingest.v b/rtl/ingest.v
index a0ceb61..d7a9eea 100644
--- a/rtl/ingest.v
+++ b/rtl/ingest.v
@@ -9,6 +9,7 @@ module ingest (
   output        tt_correction_valid,
   input         correction_update,
   input  [9:0]  correction_value,
+  input         hold_correction,
   output        frame_ready,
   output [9:0]  frame_correction,
   input         frame_take,
@@ -254,6 +255,8 @@ module ingest (
   assign count_read_data = decoding1 ? read_data1 : read_data0;
 
   // correction pipeline from the estimator
+  // While hold_correction is set, a captured frame start neither sends nor clears the pending
+  // correction; a newer update still replaces it.
   always @(posedge gated_clk or negedge reset_n) begin
     if (!reset_n) begin
       update_staged      <= 1'b0;
@@ -264,7 +267,7 @@ module ingest (
       start_seen    <= frame_start_event;
       if (update_staged) begin
         correction_pending <= 1'b1;
-      end else if (start_seen) begin
+      end else if (start_seen & ~hold_correction) begin
         correction_pending <= 1'b0;
       end
     end
@@ -283,8 +286,8 @@ module ingest (
       sent_valid      <= 1'b0;
       sent_correction <= 10'd0;
     end else begin
-      sent_valid <= start_seen & correction_pending;
-      if (start_seen & correction_pending) begin
+      sent_valid <= start_seen & ~hold_correction & correction_pending;
+      if (start_seen & ~hold_correction & correction_pending) begin
         sent_correction <= pending_value;
       end
     end
diff --git a/rtl/ppmrx.v b/rtl/ppmrx.v
index e100244..4d92f87 100644
--- a/rtl/ppmrx.v
+++ b/rtl/ppmrx.v
@@ -63,6 +63,7 @@ module ppmrx #(
 
   // configuration and status
   wire [2:0]  passes_minus_one;
+  wire        hold_correction;
   wire [15:0] start_signal;
   wire [15:0] start_dark;
   wire [15:0] min_signal;
@@ -141,6 +142,7 @@ module ppmrx #(
     .tt_correction_valid          (tt_correction_valid),
     .correction_update            (correction_update),
     .correction_value             (correction_value),
+    .hold_correction              (hold_correction),
     .frame_ready                  (frame_ready),
     .frame_correction             (frame_correction),
     .frame_take                   (frame_take),
@@ -306,6 +308,7 @@ module ppmrx #(
     .apb_pready       (apb_pready),
     .apb_pslverr      (apb_pslverr),
     .passes_minus_one (passes_minus_one),
+    .hold_correction  (hold_correction),
     .start_signal     (start_signal),
     .start_dark       (start_dark),
     .min_signal       (min_signal),
