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
diff --git a/model/ppmrx_model.py b/model/ppmrx_model.py
index 3311ea1..e06c20f 100644
--- a/model/ppmrx_model.py
+++ b/model/ppmrx_model.py
@@ -635,13 +635,15 @@ class FrameResult:
 
 
 class Decoder:
-    """revision "base" or "drift"; drift_enable is the DRIFT_ENABLE bit, sampled when a frame is taken"""
+    """revision "base", "drift" or "metal"; drift_enable is the DRIFT_ENABLE bit, sampled when a frame is
+    taken; hold_correction is the metal revision's HOLD_CORRECTION bit, read at each captured frame start"""
 
     def __init__(self, passes=8, start_signal=START_SIGNAL, start_dark=START_DARK,
                  min_signal=MIN_SIGNAL, normalizer="max-star", weights=WT,
-                 revision="base", drift_enable=False, min_rate_signal=MIN_RATE_SIGNAL):
-        assert revision in ("base", "drift")
+                 revision="base", drift_enable=False, min_rate_signal=MIN_RATE_SIGNAL, hold_correction=False):
+        assert revision in ("base", "drift", "metal")
         assert revision == "drift" or not drift_enable
+        assert revision == "metal" or not hold_correction
         self.passes = passes
         self.start_signal = start_signal
         self.start_dark = start_dark
@@ -651,6 +653,7 @@ class Decoder:
         self.revision = revision
         self.drift_enable = drift_enable
         self.min_rate_signal = min_rate_signal
+        self.hold_correction = hold_correction
         self.banks = MessageBanks()
         self.seed = None
         self.record = None
@@ -705,21 +708,28 @@ class Decoder:
         last = passes[-1]
         if last.signal >= self.min_signal:
             correction = last.absolute
-            self.seed = (last.signal, last.dark, last.absolute)
+            new_seed = (last.signal, last.dark, last.absolute)
         else:
             correction = None
-            self.seed = None
-        return FrameResult(info_words(last.decisions), last.decisions, passes, correction,
-                           buffer_correction, first_table)
+            new_seed = None
+        result = FrameResult(info_words(last.decisions), last.decisions, passes, correction,
+                             buffer_correction, first_table, 0 if correction is not None else None)
+        result.new_seed = new_seed
+        if commit:
+            self.commit(result, end_age)
+        return result
 
     # drift revision
 
     def frame_start(self):
-        """a captured frame start: the record ages, and the code to send, if any, is returned"""
+        """a captured frame start: the record ages, and the code to send, if any, is returned; a start
+        that finds HOLD_CORRECTION set sends nothing and leaves the pending correction pending"""
         record = self.record
         if record is None:
             return None
         record["age"] = min(AGE_MAX, record["age"] + 1)
+        if self.hold_correction:
+            return None
         if not record["pending"] and record["rate"] == 0:
             return None
         record["pending"] = False
@@ -872,7 +882,7 @@ def run_link(specs, seed, decoder, delay=3, keep=False, drops=(), enables=None):
     return records, port
 
 
-def drive_link(frames, decoder, delay, counts, keep=None, drops=(), enables=None):
+def drive_link(frames, decoder, delay, counts, keep=None, drops=(), enables=None, holds=None, starts=None):
     """Frame starts 0 to frames - 1 carry the frames, and delay - 1 one-symbol starts follow them.
 
     counts(k, code) gives the counts of frame k binned with the code (offset, rate) in force.
@@ -884,16 +894,22 @@ def drive_link(frames, decoder, delay, counts, keep=None, drops=(), enables=None
     the frame before it still decodes (delay 3 only). Both buffers are busy, so that frame is
     dropped. The frame before ends after it and the listed frame is taken after it, so the
     buffers of both count one more start. enables gives DRIFT_ENABLE as each frame is taken.
+
+    starts maps a frame to the one-symbol starts that follow its fill, each a partial frame that
+    no buffer keeps (delay 2 only), and holds gives HOLD_CORRECTION at every captured start.
     """
     lag = delay - 2
     assert lag in (0, 1)
     assert not drops or (lag == 1 and all(1 <= k < frames for k in drops))
+    assert not starts or lag == 0
     events = []
     for k in range(frames):
         events.append(k)
         if k in drops:
             events.append("drop")
+        events += ["flush"] * (starts or {}).get(k, 0)
     events += ["flush"] * (delay - 1)
+    assert holds is None or len(holds) == len(events)
 
     code = (0, 0)
     port = []
@@ -903,6 +919,8 @@ def drive_link(frames, decoder, delay, counts, keep=None, drops=(), enables=None
     filled = None
     for index, event in enumerate(events):
         in_force = code
+        if holds is not None:
+            decoder.hold_correction = bool(holds[index])
         sent = decoder.frame_start()
         if sent is not None:
             code = sent
@@ -1299,6 +1317,37 @@ def check_cases():
     return passed
 
 
+def check_hold():
+    """The wrap case, whose frames each end before the next starts, in the metal revision: first with
+    HOLD_CORRECTION clear, then set from two starts before frame 4 to three after it. The frames held
+    are binned with the held code, the correction of frame 4 replaces the held one of frame 3, and
+    only the first start with the bit clear sends it."""
+    data = load_case("wrap")
+    frames = 5
+    codes = [signed(value, 10) for value in read_hex(case_path("wrap", "correction"))]
+
+    def counts(k, code):
+        return unpack_counts(data["counts"][k * SYMBOLS:(k + 1) * SYMBOLS])
+
+    runs = [
+        ("bit clear", None, None, [(k + 1, codes[k]) for k in range(frames)]),
+        ("held across frame 4", [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0], {3: 2, 4: 5},
+         [(1, codes[0]), (2, codes[1]), (3, codes[2]), (10, codes[4])]),
+    ]
+    passed = True
+    for what, holds, starts, expected in runs:
+        decoder = case_decoder(data, "metal")
+        results, binned, port = drive_link(frames, decoder, data["delay"], counts, holds=holds, starts=starts)
+        for result, code in zip(results, binned):
+            result.binned = code
+        passed &= compare_case("wrap", data, results, f"metal revision, {what}")
+        sent = [(index, offset) for index, offset, rate in port]
+        if sent != expected:
+            print(f"FAIL wrap metal revision, {what}: corrections on the port {sent} != {expected}")
+            passed = False
+    return passed
+
+
 def main(argv=None):
     parser = argparse.ArgumentParser(prog="ppmrx_model.py")
     commands = parser.add_subparsers(dest="command", required=True)
@@ -1321,6 +1370,10 @@ def main(argv=None):
     if not check_cases():
         print("FAIL case replay")
         return 1
+    if not check_hold():
+        print("FAIL HOLD_CORRECTION replay")
+        return 1
+    print("wrap: metal revision with HOLD_CORRECTION clear and held across frame 4 matches the case files")
     return 0
 
 
diff --git a/tb/ppmrx_tb.sv b/tb/ppmrx_tb.sv
index c5fe6d3..e2e4bad 100644
--- a/tb/ppmrx_tb.sv
+++ b/tb/ppmrx_tb.sv
@@ -16,6 +16,7 @@ module ppmrx_tb;
 
   localparam [31:0] ID_VALUE           = 32'h5050_4D31;
   localparam [31:0] CONTROL_RESET      = 32'h0000_0007;
+  localparam [31:0] HOLD_CORRECTION    = 32'h0000_0008;
   localparam [31:0] START_SIGNAL_RESET = 32'h0000_1000;
   localparam [31:0] START_DARK_RESET   = 32'h0000_019A;
   localparam [31:0] MIN_SIGNAL_RESET   = 32'h0000_0200;
@@ -438,10 +439,25 @@ module ppmrx_tb;
   logic [9:0] correction_expected = 10'b0;
   int         port_index = 0;
   int         corrections_seen = 0;
+  int         corrections_replaced = 0;
+
+  // HOLD_CORRECTION as the core holds it, and a write of it in flight, during which a frame start may see
+  // either value
+  bit         hold_written = 0;
+  bit         hold_changing = 0;
+  int         held_starts = 0;
+  bit         either_sent;
+  int         either_seen = 0;
+  realtime    capture_time;
+
+  always @(posedge core_clk)
+    if (tt_valid && tt_frame_start)
+      capture_time = $realtime;
 
   typedef struct {
     longint     due_edge;
     bit         expect_valid;
+    bit         either;
     logic [9:0] value;
   } correction_check_t;
 
@@ -465,12 +481,20 @@ module ppmrx_tb;
                          port_corrections[port_index][9:0]));
         port_index++;
       end
-      if (due && check.expect_valid && !tt_correction_valid)
+      if (due && check.either) begin
+        either_sent = tt_correction_valid;
+        either_seen++;
+        if (tt_correction_valid) begin
+          if (tt_correction[9:0] !== check.value)
+            fail($sformatf("tt_correction is %h, expected %h", tt_correction[9:0], check.value));
+          correction_pending = 0;
+        end
+      end else if (due && check.expect_valid && !tt_correction_valid)
         fail($sformatf("no tt_correction_valid three cycles after a frame start with correction %h pending",
                        check.value));
       else if (due && check.expect_valid && tt_correction[9:0] !== check.value)
         fail($sformatf("tt_correction is %h, expected %h", tt_correction[9:0], check.value));
-      else if (tt_correction_valid && !(due && check.expect_valid))
+      else if (tt_correction_valid && !(due && (check.expect_valid || check.either)))
         fail($sformatf("unexpected tt_correction_valid with %h", tt_correction[9:0]));
     end
   end
@@ -486,6 +510,8 @@ module ppmrx_tb;
     correction_checks.delete();
     port_index = 0;
     corrections_seen = 0;
+    corrections_replaced = 0;
+    hold_written = 0;
 
     // the time-tagger bins its next frame with the zero that tt_correction shows
     tagger_received = 10'b0;
@@ -504,8 +530,16 @@ module ppmrx_tb;
     end
     check.due_edge = core_edge + 4;
     check.expect_valid = 0;
+    check.either = 0;
     check.value = 10'b0;
-    if (!core_in_reset_window && correction_pending) begin
+
+    // a held correction stays pending, and one whose hold is being written is resolved when it is due
+    if (!core_in_reset_window && correction_pending && hold_changing) begin
+      check.either = 1;
+      check.value = correction_expected;
+    end else if (!core_in_reset_window && correction_pending && hold_written) begin
+      held_starts++;
+    end else if (!core_in_reset_window && correction_pending) begin
       check.expect_valid = 1;
       check.value = correction_expected;
       correction_pending = 0;
@@ -578,6 +612,11 @@ module ppmrx_tb;
         apb_expect(DROP_COUNT_ADDRESS, expected_drops, $sformatf("drop count after frame %0d", frame));
       if (frames_decoded >= target) begin
         if (expected_signal(frame) >= case_config[6]) begin
+          // a newer correction replaces one still pending, which never reaches the port
+          if (correction_pending) begin
+            corrections_replaced++;
+            port_index++;
+          end
           correction_pending = 1;
           correction_expected = expected_offset(frame);
         end
@@ -623,6 +662,7 @@ module ppmrx_tb;
     for (int f = 0; f < frames_sent; f++)
       if (expected_signal(f) >= case_config[6])
         expected++;
+    expected -= corrections_replaced;
     if (corrections_seen != expected)
       fail($sformatf("%0d corrections on the port, model has %0d for %0d frames", corrections_seen, expected,
                      frames_sent));
@@ -1254,11 +1294,11 @@ module ppmrx_tb;
 
     // read and write, unused bits read zero
     set_core_configuration(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
-    expect_all(32'h7, 32'hFFFF, 32'hFFFF, 32'hFFFF, "all ones written");
+    expect_all(32'hF, 32'hFFFF, 32'hFFFF, 32'hFFFF, "all ones written");
     set_core_configuration(32'h0, 32'h0, 32'h0, 32'h0);
     expect_all(32'h0, 32'h0, 32'h0, 32'h0, "zeros written");
     set_core_configuration(32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0F0F_1234, 32'hF0F0_8765);
-    expect_all(32'h2, 32'hA5A5, 32'h1234, 32'h8765, "pattern written");
+    expect_all(32'hA, 32'hA5A5, 32'h1234, 32'h8765, "pattern written");
 
     // back-to-back transfers with no idle cycle between them
     apb_acquire();
@@ -1311,6 +1351,358 @@ module ppmrx_tb;
     expect_all(32'h2, 32'hA5A5, 32'h1234, 32'h8765, "after rejected accesses");
   endtask
 
+  // metal revision
+
+  // a write of CONTROL, during which a frame start may see the old or the new hold
+  task automatic write_control(input bit hold, input logic [2:0] passes);
+    hold_changing = (hold != hold_written);
+    apb_write(CONTROL_ADDRESS, {28'b0, hold, passes});
+    hold_written = hold;
+    hold_changing = 0;
+  endtask
+
+  // one-symbol starts that only carry corrections; each one after another leaves a partial frame dropped
+  int  filler_drops = 0;
+  bit  partial_open = 0;
+
+  task automatic send_filler();
+    if (partial_open)
+      filler_drops++;
+    send_frame(-1, 1, 1);
+    partial_open = 1;
+    core_cycles(8);
+  endtask
+
+  task automatic send_case_frame(input int frame);
+    if (partial_open)
+      filler_drops++;
+    send_frame(frame, 1, SYMBOLS);
+    partial_open = 0;
+    core_cycles(4);
+  endtask
+
+  // case frames first to last, frame k sent once frame k - lag has ended
+  task automatic send_case_frames(input int first, input int last);
+    for (int k = first; k <= last; k++) begin
+      if (k >= case_lag) begin
+        wait (frames_observed >= k - case_lag + 1);
+        core_cycles(20);
+      end
+      send_case_frame(k);
+    end
+  endtask
+
+  task automatic expect_port(input logic [9:0] value, input string what);
+    if (tt_correction !== {6'b0, value})
+      fail($sformatf("%s: tt_correction is %h, expected %h", what, tt_correction, value));
+  endtask
+
+  task automatic expect_held(input int count, input string what);
+    if (held_starts != count)
+      fail($sformatf("%s: %0d frame starts found a correction held, expected %0d", what, held_starts, count));
+  endtask
+
+  // reads a register once the core-in-reset answer is gone
+  task automatic read_after_reset(input logic [11:0] address, output logic [31:0] data);
+    apb_result_t result;
+    int tries;
+    tries = 0;
+    do begin
+      apb_acquire();
+      apb_access(0, address, 32'b0, result);
+      apb_release();
+      tries++;
+    end while ((result.error || result.aborted) && tries < 20);
+    data = result.data;
+    if (result.error || result.aborted)
+      fail($sformatf("read of %h still failing after %0d tries", address, tries));
+  endtask
+
+  // The wrap case, one pass a frame, so each frame's correction is pending before the next frame starts.
+  // First a core reset while a replaced correction is held, then the case again from frame 0 with a hold
+  // across frame 4, a replacement and the release.
+  task automatic run_hold();
+    logic [31:0] data;
+    logic [2:0]  passes;
+    load_case("wrap");
+    if (case_lag != 1 || port_correction_count < 5)
+      fail("case wrap no longer has one pass a frame and a correction from every frame");
+    passes = case_config[1][2:0];
+    power_on();
+    configure_case();
+    fork
+      observe_frame_ends();
+    join_none
+
+    // held from frame 3, whose buffer still records the code of frame 1
+    send_case_frames(0, 2);
+    wait (frames_observed >= 3);
+    core_cycles(20);
+    write_control(1, passes);
+    apb_expect(CONTROL_ADDRESS, HOLD_CORRECTION | passes, "CONTROL with the hold set");
+    send_case_frame(3);
+    send_filler();
+    wait (frames_observed >= 4);
+    send_filler();
+    expect_held(3, "hold before the core reset");
+    expect_port(port_corrections[1][9:0], "held before the core reset");
+    if (corrections_replaced != 1)
+      fail("the correction of frame 3 did not replace the held one of frame 2");
+
+    // an APB reset alone keeps the bit and the pending correction
+    apb_acquire();
+    apb_rst_n = 1'b0;
+    apb_cycles(4);
+    apb_rst_n = 1'b1;
+    apb_cycles(4);
+    apb_release();
+    apb_expect(CONTROL_ADDRESS, HOLD_CORRECTION | passes, "CONTROL after an APB reset");
+    send_filler();
+    expect_held(4, "hold after the APB reset");
+
+    // a core reset clears the bit, loses the pending correction and returns tt_correction to 0
+    assert_core_reset();
+    apb_cycles(5);
+    release_core_reset();
+    read_after_reset(CONTROL_ADDRESS, data);
+    if (data !== CONTROL_RESET)
+      fail($sformatf("CONTROL reads %h after a core reset while held", data));
+    expect_port(10'b0, "after a core reset while held");
+    partial_open = 0;
+    send_filler();
+    core_cycles(10);
+    if (corrections_seen != 0)
+      fail("a correction left the port after a core reset lost it");
+    apb_expect(DROP_COUNT_ADDRESS, 0, "drops after the core reset");
+
+    // the case again, held from frame 4 until frame 4 has ended
+    filler_drops = 0;
+    held_starts = 0;
+    configure_case();
+    send_case_frames(0, 3);
+    wait (frames_observed >= 4);
+    core_cycles(20);
+    write_control(1, passes);
+    send_filler();
+    send_filler();
+    send_case_frame(4);
+    send_filler();
+    expect_held(4, "hold across frame 4");
+    wait (frames_observed >= 5);
+    if (corrections_replaced != 1)
+      fail("the correction of frame 4 did not replace the held one of frame 3");
+    send_filler();
+    send_filler();
+    expect_held(6, "hold after frame 4");
+    expect_port(port_corrections[2][9:0], "held");
+    apb_expect(CONTROL_ADDRESS, HOLD_CORRECTION | passes, "CONTROL while held");
+    apb_read(OFFSET_ADDRESS, data);
+    if (data[25:16] !== port_corrections[2][9:0])
+      fail($sformatf("OFFSET correction field %h while held, expected %h", data[25:16], port_corrections[2][9:0]));
+
+    // the release sends nothing by itself, then the next frame start sends the newest correction once
+    write_control(0, passes);
+    core_cycles(200);
+    expect_port(port_corrections[2][9:0], "released, before the next frame start");
+    send_filler();
+    expect_port(port_corrections[4][9:0], "released");
+    send_filler();
+    core_cycles(10);
+    check_corrections_flushed(5);
+    apb_expect(FRAME_COUNT_ADDRESS, 5, "frames decoded");
+    apb_expect(DROP_COUNT_ADDRESS, filler_drops, "partial frames dropped");
+    apb_expect(CONTROL_ADDRESS, passes, "CONTROL after the release");
+  endtask
+
+  // A write of HOLD_CORRECTION raced against the start of case frame k, at one offset a frame, setting it on
+  // even frames and clearing it on odd ones. A start captured at least two cycles before the access must see
+  // the old value and one captured after apb_pready the new one. Either way a write clearing the bit then
+  // completes and a one-symbol start follows, so the correction leaves exactly once and frame k + 1 is binned
+  // with the code that the case expects.
+  localparam int RACE_FIRST = -5;
+  localparam int RACE_LAST = 19;
+
+  task automatic run_hold_race();
+    int frames;
+    int offsets;
+    int outcomes [2][3][2];
+    logic [2:0] passes;
+    load_case("wrap");
+    offsets = RACE_LAST - RACE_FIRST + 1;
+    frames = 2 * offsets + 2;
+    if (case_lag != 1 || case_frames < frames)
+      fail($sformatf("case wrap has lag %0d and %0d frames, the race needs lag 1 and %0d", case_lag, case_frames,
+                     frames));
+    passes = case_config[1][2:0];
+    for (int s = 0; s < 2; s++)
+      for (int r = 0; r < 3; r++)
+        for (int o = 0; o < 2; o++)
+          outcomes[s][r][o] = 0;
+    power_on();
+    configure_case();
+    fork
+      observe_frame_ends();
+    join_none
+    send_case_frame(0);
+    for (int k = 1; k < frames - 1; k++) begin
+      bit set;
+      int offset;
+      int region;
+      int seen;
+      apb_result_t result;
+      realtime access_start;
+      realtime access_end;
+      set = (k % 2 == 0);
+      offset = RACE_FIRST + (k - 1) / 2;
+      wait (frames_observed >= k);
+      core_cycles(20);
+      if (!set)
+        write_control(1, passes);
+      core_cycles(10);
+      seen = either_seen;
+
+      // the write starts as the core clock edge passes, the frame start up to 5 cycles before or 19 after
+      hold_changing = 1;
+      fork
+        begin
+          if (offset < 0)
+            core_cycles(-offset);
+          apb_acquire();
+          access_start = $realtime;
+          apb_access(1, CONTROL_ADDRESS, {28'b0, set, passes}, result);
+          apb_release();
+          access_end = $realtime - 1.0;
+          if (result.error || result.aborted)
+            fail("racing write of CONTROL failed");
+        end
+        begin
+          if (offset > 0)
+            core_cycles(offset);
+          send_case_frame(k);
+        end
+      join
+      hold_written = set;
+      hold_changing = 0;
+
+      if (either_seen != seen + 1) begin
+        fail($sformatf("frame %0d start with a correction pending was not resolved", k));
+      end else begin
+        // region 0: before the access, 1: during it, 2: after apb_pready
+        if (capture_time + 2.0 * core_period < access_start)
+          region = 0;
+        else if (capture_time > access_end)
+          region = 2;
+        else
+          region = 1;
+        outcomes[set][region][either_sent]++;
+        if (region == 0 && either_sent != set)
+          fail($sformatf("frame %0d start captured before the write of hold %0d used the new value", k, set));
+        if (region == 2 && either_sent == set)
+          fail($sformatf("frame %0d start captured after the write of hold %0d used the old value", k, set));
+      end
+
+      // the correction of frame k - 1 leaves here if the start kept it
+      if (hold_written)
+        write_control(0, passes);
+      send_filler();
+    end
+    wait (frames_observed >= frames - 1);
+    core_cycles(20);
+    send_case_frame(frames - 1);
+    wait (frames_observed >= frames);
+    core_cycles(20);
+    send_filler();
+    core_cycles(10);
+
+    for (int s = 0; s < 2; s++) begin
+      $display("hold %0d written: before the access %0d sent %0d held, during it %0d sent %0d held, %s",
+               s, outcomes[s][0][1], outcomes[s][0][0], outcomes[s][1][1], outcomes[s][1][0],
+               $sformatf("after it %0d sent %0d held", outcomes[s][2][1], outcomes[s][2][0]));
+      for (int r = 0; r < 3; r++)
+        if (outcomes[s][r][0] + outcomes[s][r][1] == 0)
+          fail($sformatf("the offsets never put a frame start in region %0d of a write of hold %0d", r, s));
+    end
+    check_corrections_flushed(frames);
+    apb_expect(FRAME_COUNT_ADDRESS, frames, "frames decoded");
+    apb_expect(DROP_COUNT_ADDRESS, filler_drops, "partial frames dropped");
+  endtask
+
+  // read-back and reset of bit 3, then the faint case with the pass count written beside the hold
+  task automatic run_hold_registers();
+    logic [31:0] data;
+    logic [2:0]  passes;
+    int polls;
+    power_on();
+    apb_expect(CONTROL_ADDRESS, CONTROL_RESET, "CONTROL reset value");
+    apb_write(CONTROL_ADDRESS, 32'hFFFF_FFFF);
+    apb_expect(CONTROL_ADDRESS, 32'hF, "CONTROL all ones written");
+    apb_write(CONTROL_ADDRESS, 32'h0000_0008);
+    apb_expect(CONTROL_ADDRESS, 32'h8, "CONTROL hold alone written");
+    apb_write(CONTROL_ADDRESS, 32'hFFFF_FFF7);
+    apb_expect(CONTROL_ADDRESS, 32'h7, "CONTROL all ones but the hold written");
+    apb_write(CONTROL_ADDRESS, 32'h5A5A_A5AD);
+    apb_expect(CONTROL_ADDRESS, 32'hD, "CONTROL pattern written");
+    apb_expect(START_SIGNAL_ADDRESS, START_SIGNAL_RESET, "START_SIGNAL beside CONTROL");
+
+    // an APB reset alone keeps the bit, a core reset clears it
+    apb_write(CONTROL_ADDRESS, 32'h0000_000C);
+    apb_acquire();
+    apb_rst_n = 1'b0;
+    apb_cycles(4);
+    apb_rst_n = 1'b1;
+    apb_cycles(4);
+    apb_release();
+    apb_expect(CONTROL_ADDRESS, 32'hC, "CONTROL after an APB reset");
+    apb_write(CONTROL_ADDRESS, 32'h0000_000F);
+    assert_core_reset();
+    apb_cycles(5);
+    release_core_reset();
+    read_after_reset(CONTROL_ADDRESS, data);
+    if (data !== CONTROL_RESET)
+      fail($sformatf("CONTROL reads %h after a core reset", data));
+
+    // the pass count goes with the hold from the first frame, and one written while frame 0 decodes applies
+    // only to the next frame taken; both corrections are held and only the newer leaves at the release
+    load_case("faint");
+    passes = case_config[1][2:0];
+    apb_write(START_SIGNAL_ADDRESS, {16'b0, case_config[4]});
+    apb_write(START_DARK_ADDRESS, {16'b0, case_config[5]});
+    apb_write(MIN_SIGNAL_ADDRESS, {16'b0, case_config[6]});
+    write_control(1, passes);
+    fork
+      observe_frame_ends();
+    join_none
+    send_case_frame(0);
+    polls = 0;
+    do begin
+      apb_read(STATUS_ADDRESS, data);
+      polls++;
+    end while (data[0] !== 1'b1 && polls < 200);
+    if (data[0] !== 1'b1)
+      fail("BUSY never rose for frame 0");
+    write_control(1, passes == 3'd0 ? 3'd7 : 3'd0);
+    apb_expect(CONTROL_ADDRESS, HOLD_CORRECTION | (passes == 3'd0 ? 3'd7 : 3'd0), "CONTROL while frame 0 decodes");
+    send_case_frame(1);
+    write_control(1, passes);
+    wait (frames_observed >= 1);
+    core_cycles(20);
+    send_filler();
+    wait (frames_observed >= 2);
+    core_cycles(20);
+    send_filler();
+    expect_held(2, "hold through the faint case");
+    if (corrections_replaced != 1)
+      fail("the correction of frame 1 did not replace the held one of frame 0");
+    write_control(0, passes);
+    apb_expect(CONTROL_ADDRESS, passes, "CONTROL after the release");
+    send_filler();
+    expect_port(port_corrections[1][9:0], "released");
+    core_cycles(10);
+    check_corrections_flushed(2);
+    apb_expect(FRAME_COUNT_ADDRESS, 2, "faint frames decoded");
+    apb_expect(DROP_COUNT_ADDRESS, filler_drops, "partial frames dropped");
+  endtask
+
   // watchdog and dispatch
   initial begin
     real limit_us;
@@ -1331,6 +1723,9 @@ module ppmrx_tb;
       "registers":    limit_us = 100;
       "threshold":    limit_us = 600;
       "wrap":         limit_us = 1900;
+      "hold":         limit_us = 600;
+      "hold_race":    limit_us = 2500;
+      "hold_registers": limit_us = 300;
       default:        limit_us = 100;
     endcase
     fork
@@ -1354,6 +1749,9 @@ module ppmrx_tb;
       "registers":    run_registers();
       "threshold":    run_threshold();
       "wrap":         run_wrap();
+      "hold":         run_hold();
+      "hold_race":    run_hold_race();
+      "hold_registers": run_hold_registers();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     core_cycles(20);
diff --git a/tb/runs.txt b/tb/runs.txt
index 9007c4b..4b264be 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,6 @@
 +test=short
 +test=threshold
 +test=wrap
++test=hold
++test=hold_race
++test=hold_registers
