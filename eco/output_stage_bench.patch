Output stage bench: the port's LLR rule (release 3.3)

Every beat taken at the port is judged against the store's data with each
field of 10000 sent as 10001. Four scenarios at the end read range sectors
from the store model: each field holds -16, -15, 15 and the values one bit
away from 10000 in the bits the rule reads (-8, -12, -14 and 0), and one window
in sixteen is -16 throughout, so some beats hold 10000 in all eight fields.
The range sectors run among drop and marker beats, under back-pressure with a
beat of eight fields of -16 held for 40 cycles, and with a fab reset and a det
reset each alone in mid-sector. The bench prints how many fields of 10000,
10001 and 01111 it took in each lane and fails if a lane took fewer than 100 of
any, or if no beat held 10000 in all eight fields.

Apply with patch -p1 to a copy of the sources.

--- a/tests/unit/output_stage/output_stage_tb.sv
+++ b/tests/unit/output_stage/output_stage_tb.sv
@@ -134,9 +134,38 @@
     errors = errors + 1;
   endtask
 
+  // LLRs of the range sectors: -16, -15, 15, and values one bit away from -16
+  // in each bit that the port's rule reads (-8, -12, -14 and 0)
+  localparam logic [4:0] RANGE_LLRS [8] = '{5'b10000, 5'b10001, 5'b01111, 5'b11000,
+                                            5'b10100, 5'b10010, 5'b00000, 5'b10000};
+
+  // Every LLR of one window in sixteen is -16, so that some beats hold -16 in
+  // all eight fields.
+  localparam int RANGE_FULL_WINDOW = 5;
+
+  // store words: random (0) or range sectors (1)
+  int llr_pattern;
+
+  function automatic logic [4:0] range_llr(int pass, int window, int llr);
+    if (window % 16 == RANGE_FULL_WINDOW) begin
+      return 5'b10000;
+    end
+    return RANGE_LLRS[(window + pass + llr) % 8];
+  endfunction
+
   // LLR words of the store model, seven 5-bit LLRs, word 4 holds four
   function automatic logic [34:0] word_value(int pass, int window, int word);
     logic [63:0] mix;
+    logic [34:0] packed_llrs;
+    if (llr_pattern == 1) begin
+      packed_llrs = '0;
+      for (int slot = 0; slot < 7; slot++) begin
+        if (7 * word + slot < 32) begin
+          packed_llrs[5*slot +: 5] = range_llr(pass, window, 7 * word + slot);
+        end
+      end
+      return packed_llrs;
+    end
     mix = (64'(pass + 1) * 64'h9E3779B97F4A7C15) ^ (64'(window) * 64'hC2B2AE3D27D4EB4F)
         ^ (64'(word + 1) * 64'h165667B19E3779F9);
     mix = mix ^ (mix >> 31);
@@ -171,6 +200,24 @@
   int    beat_index;
   int    beats_taken;
 
+  // the port sends a field of 10000 (-16) as 10001 (-15) and every other field as it is
+  function automatic logic [39:0] port_beat(input logic [39:0] data);
+    logic [39:0] sent;
+    sent = data;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (data[5*lane +: 5] == 5'b10000) begin
+        sent[5*lane +: 5] = 5'b10001;
+      end
+    end
+    return sent;
+  endfunction
+
+  // LLRs taken at the port, by field, as the store held them
+  int fields_lowest [8];
+  int fields_above_lowest [8];
+  int fields_highest [8];
+  int beats_all_lowest;
+
   function automatic item_t make_item(int kind, int pass);
     item_t item;
     item.kind = kind;
@@ -499,11 +546,18 @@
       want_data = sector_beat(item.pass, item.first + beat_index);
       want_last = (item.first + beat_index == BEATS - 1);
       want_drop = 1'b0;
+      for (int lane = 0; lane < 8; lane++) begin
+        if (want_data[5*lane +: 5] == 5'b10000) fields_lowest[lane] = fields_lowest[lane] + 1;
+        if (want_data[5*lane +: 5] == 5'b10001) fields_above_lowest[lane] = fields_above_lowest[lane] + 1;
+        if (want_data[5*lane +: 5] == 5'b01111) fields_highest[lane] = fields_highest[lane] + 1;
+      end
+      if (want_data == {8{5'b10000}}) beats_all_lowest = beats_all_lowest + 1;
     end else begin
       want_data = (item.kind == MARKER) ? 40'h1 : 40'h0;
       want_last = 1'b1;
       want_drop = 1'b1;
     end
+    want_data = port_beat(want_data);
     if (data !== want_data || last !== want_last || drop !== want_drop) begin
       fail($sformatf("beat %0d of item kind %0d pass %0d: got %h last %0d drop %0d, want %h last %0d drop %0d",
                      item.first + beat_index, item.kind, item.pass, data, last, drop, want_data, want_last, want_drop));
@@ -727,6 +781,15 @@
              on_fab_edge ? "on" : "between", $time);
   endtask
 
+  function automatic string lane_counts(input int counts [8]);
+    string text;
+    text = "";
+    for (int lane = 0; lane < 8; lane++) begin
+      text = {text, $sformatf(" %0d", counts[lane])};
+    end
+    return text;
+  endfunction
+
   task automatic wait_drained(input string phase);
     int guard;
     guard = 0;
@@ -960,6 +1023,7 @@
     errors = 0;
     fault = "";
     scenario = "";
+    llr_pattern = 0;
     void'($value$plusargs("fault=%s", fault));
     void'($value$plusargs("scenario=%s", scenario));
     if ($value$plusargs("seed=%d", seed)) begin
@@ -1482,6 +1546,63 @@
     det_reset(8, '{SECTOR}, 1'b1);
     wait_drained("det reset on an edge");
 
+    // sectors of -16, -15 and 15 in every field, judged by the port's rule
+    llr_pattern = 1;
+    for (int lane = 0; lane < 8; lane++) begin
+      fields_lowest[lane] = 0;
+      fields_above_lowest[lane] = 0;
+      fields_highest[lane] = 0;
+    end
+    beats_all_lowest = 0;
+    ready_percent = 70;
+    store_ready_percent = 85;
+    command_percent = 20;
+    token_spacing = 40;
+
+    $display("range: sectors of -16, -15 and 15 among drop and marker beats");
+    token_plan = '{SECTOR, DROP, MARKER, SECTOR, DROP, DROP, MARKER, SECTOR};
+    wait_drained("range among drops and markers");
+
+    $display("range: beats held under back-pressure");
+    ready_percent = 0;
+    token_spacing = 300;
+    token_plan = '{SECTOR, MARKER, DROP, SECTOR};
+    repeat (3000) @(posedge fab_clk);
+    hold_at_beat(4 * RANGE_FULL_WINDOW + 1);
+    ready_percent = 20;
+    token_spacing = 40;
+    wait_drained("range under back-pressure");
+
+    $display("range: fab reset alone in mid-sector");
+    ready_percent = 70;
+    token_plan = '{SECTOR, DROP, SECTOR};
+    wait_beat(1500);
+    fab_reset(5);
+    wait_drained("range, fab reset in mid-sector");
+
+    $display("range: det reset alone with a beat of a sector offered");
+    token_plan = '{SECTOR, MARKER, SECTOR};
+    wait_beat(2100);
+    ready_percent = 0;
+    repeat (5) @(posedge fab_clk);
+    det_reset(7, '{SECTOR, DROP}, 1'b1);
+    ready_percent = 70;
+    wait_drained("range, det reset on an offered beat");
+
+    $display("port: fields of 10000 in the store, by field:%s; %0d beats of eight",
+             lane_counts(fields_lowest), beats_all_lowest);
+    $display("port: fields of 10001 in the store, by field:%s", lane_counts(fields_above_lowest));
+    $display("port: fields of 01111 in the store, by field:%s", lane_counts(fields_highest));
+    for (int lane = 0; lane < 8; lane++) begin
+      if (fields_lowest[lane] < 100 || fields_above_lowest[lane] < 100 || fields_highest[lane] < 100) begin
+        fail($sformatf("range sectors took too few LLRs at -16, -15 or 15 in field %0d", lane));
+      end
+    end
+    if (beats_all_lowest == 0) begin
+      fail("range sectors took no beat with -16 in all eight fields");
+    end
+    llr_pattern = 0;
+
     $display("commands: %0d accepted, %0d in the first cycle after a reset; %0d abandons for %0d cuts",
              commands_accepted, commands_first_cycle, abandons, cuts_expected);
     $display("fab reset reactions: %0d replacements, %0d cut in the slot, %0d cut from the FIFO, %0d cut at the reader",
--- a/tests/unit/output_stage/run.sh
+++ b/tests/unit/output_stage/run.sh
@@ -27,7 +27,7 @@
   fi
   echo "running the stream, reset and command scenarios, token memory timing $timing"
   if "$build/obj/output_stage_tb" +seed=1 +memory_timing=$timing > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error|^ERROR" "$log"; then
-    grep -E "done at|rate:|commands:|reactions:|entries|merges|^token |spill again:" "$log"
+    grep -E "done at|rate:|commands:|reactions:|entries|merges|^token |spill again:|port:" "$log"
     echo "pass: scenarios, $timing timing"
   else
     grep -m 3 -E "%Error|^ERROR" "$log"
