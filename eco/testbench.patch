Testbench additions of release 2.1

The command port register moves the configuration window around a sector's
first word by one fab_clk cycle. The testbench gets a kind of sector that it
judges by that window instead of by one expected file. Such a sector names the
expected file under the old configuration and the one under the new
configuration. The bench notes when the adc_clk edge samples its first word and
when a fab_clk edge takes the configuration command of the same case. The
sector must carry the new configuration when the command came less than the
first limit after the first word, the old one from the second limit on, and
either whole configuration in between. The two limits stand in expect.hex, and
the bench prints each case and the window edges it saw.

New plan fields:

* expect.hex, operation 0x0C: the window limits in ps at a 1 ns det_clk, the
  first in bits 55:32 and the second in bits 31:0.
* expect.hex, sector flag 32: a window case, with the file under the new
  configuration in bits 47:40 beside the old one in bits 39:32.
* adc.hex, sector bit 54: time the first word of the next window case.
* control.hex, command bit 32: the configuration command of the next window
  case.

The bench also prints each command that was offered before det_rst_n rose, or
up to 6 ns after it, with the fab_clk edge it was offered from and the edge
that took it, both counted from the rise. No existing check changes, and the
twelve runs of release 2.0 give the same results.

Apply with patch -p1 to a copy of the sources.

--- a/tests/tb/itd_tb.sv	2026-12-23 07:54:58.195805517 +0000
+++ b/tests/tb/itd_tb.sv	2026-12-23 08:00:14.438622118 +0000
@@ -28,6 +28,7 @@
   localparam logic [7:0] EXPECT_SECTOR = 8'h01;
   localparam logic [7:0] EXPECT_DROP = 8'h02;
   localparam logic [7:0] EXPECT_MARKER = 8'h03;
+  localparam logic [7:0] EXPECT_WINDOW = 8'h0C;
   localparam logic [7:0] EXPECT_FIGURES = 8'h0D;
   localparam logic [7:0] EXPECT_ADC_PERIOD = 8'h0E;
   localparam logic [7:0] EXPECT_WATCHDOG = 8'h0F;
@@ -37,6 +38,7 @@
   localparam int FIGURE = 4;
   localparam int MARKER_CLOSE = 8;
   localparam int PROBE = 16;
+  localparam int WINDOW = 32;
 
   // figures that a run prints
   localparam int FIGURES_LINE_RATE = 1;
@@ -63,6 +65,7 @@
   localparam int PLAN_STEPS = 256;
   localparam int FIGURE_SECTORS = 16;
   localparam int PROBES = 64;
+  localparam int WINDOW_CASES = 32;
   localparam logic [41:0] DROP_BEAT = {2'b11, 40'h0};
   localparam logic [41:0] MARKER_BEAT = {2'b11, 40'h1};
 
@@ -236,6 +239,20 @@
   logic        probe_taken [PROBES];
   int          probes_judged;
 
+  // configuration window cases
+  real         window_new_ns;
+  real         window_old_ns;
+  real         window_word_ns [WINDOW_CASES];
+  real         window_command_ns [WINDOW_CASES];
+  int          window_words;
+  int          window_commands;
+  int          window_judged;
+  logic        window_old_match;
+  logic        window_new_match;
+  real         window_latest_new_ns;
+  real         window_earliest_old_ns;
+  real         command_offer_ns;
+
   // port monitor
   logic        armed;
   logic        fab_sync1;
@@ -281,6 +298,14 @@
     return adc_start_ns + adc_period_ns * count;
   endfunction
 
+  // number a fab_clk edge from a reset input change, 1 for the first edge after
+  // it and -1 for the last edge before it
+  function automatic int edge_number(input real edge_ns, input real change_ns);
+    if (edge_ns > change_ns)
+      return int'($ceil((edge_ns - change_ns) / (2.0 * period_ns) - 1.0e-6));
+    return -(int'($floor((change_ns - edge_ns) / (2.0 * period_ns) + 1.0e-6)) + 1);
+  endfunction
+
   function automatic real now_us();
     return $realtime / 1000.0;
   endfunction
@@ -383,6 +408,14 @@
 
     if ((figure_mode & FIGURES_RECOVERY) != 0)
       report_recovery();
+
+    // window edges seen
+    if (window_judged > 0)
+      $display("configuration window: %0d cases, new configuration with the command up to %.3f ns after the first word, old from %.3f ns",
+               window_judged, window_latest_new_ns, window_earliest_old_ns);
+    if (window_judged != window_words || window_judged != window_commands)
+      report_error($sformatf("%0d window sectors judged, %0d first words and %0d commands noted",
+                             window_judged, window_words, window_commands));
   endtask
 
   // recovery after det reset
@@ -454,6 +487,10 @@
         figure_mode = raw[i][31:0];
       else if (raw[i][63:56] == EXPECT_ADC_PERIOD)
         adc_period_ns = real'(raw[i][31:0]) / 1000.0 * period_ns;
+      else if (raw[i][63:56] == EXPECT_WINDOW) begin
+        window_new_ns = real'(raw[i][55:32]) / 1000.0 * period_ns;
+        window_old_ns = real'(raw[i][31:0]) / 1000.0 * period_ns;
+      end
       else begin
         expect_plan[count] = raw[i];
         count = count + 1;
@@ -490,20 +527,23 @@
       end
     end
 
-    // load the expected beats of every sector in the stream
+    // load the expected beats of every sector in the stream, and for a window
+    // case also those under the new configuration
     for (int i = 0; i < PLAN_STEPS; i++) begin
-      if (expect_plan[i][63:56] == EXPECT_SECTOR) begin
-        number = expect_plan[i][39:32];
-        if (number >= EXPECTED_FILES)
-          report_error($sformatf("expected file number %0d out of range", number));
-        else if (!expected_loaded[number]) begin
-          base = number * (BEATS + 1);
-          expected_beats[base + BEATS] = '0;
-          path = $sformatf("tests/cases/expected/llr_%0d.hex", number);
-          $readmemh(path, expected_beats, base, base + BEATS);
-          if (expected_beats[base + BEATS] != 40'(BEATS))
-            report_error($sformatf("%s is incomplete", path));
-          expected_loaded[number] = 1'b1;
+      for (int file = 0; file < 2; file++) begin
+        if (expect_plan[i][63:56] == EXPECT_SECTOR && (file == 0 || (expect_plan[i][31:0] & WINDOW) != 0)) begin
+          number = file == 0 ? expect_plan[i][39:32] : expect_plan[i][47:40];
+          if (number >= EXPECTED_FILES)
+            report_error($sformatf("expected file number %0d out of range", number));
+          else if (!expected_loaded[number]) begin
+            base = number * (BEATS + 1);
+            expected_beats[base + BEATS] = '0;
+            path = $sformatf("tests/cases/expected/llr_%0d.hex", number);
+            $readmemh(path, expected_beats, base, base + BEATS);
+            if (expected_beats[base + BEATS] != 40'(BEATS))
+              report_error($sformatf("%s is incomplete", path));
+            expected_loaded[number] = 1'b1;
+          end
         end
       end
     end
@@ -580,6 +620,20 @@
     figure_drops = 0;
     det_rise_ns = 0.0;
     command_recovery_ns = 0.0;
+    window_new_ns = 0.0;
+    window_old_ns = 0.0;
+    window_words = 0;
+    window_commands = 0;
+    window_judged = 0;
+    window_old_match = 1'b1;
+    window_new_match = 1'b1;
+    window_latest_new_ns = -1.0e9;
+    window_earliest_old_ns = 1.0e9;
+    command_offer_ns = 0.0;
+    for (int i = 0; i < WINDOW_CASES; i++) begin
+      window_word_ns[i] = 0.0;
+      window_command_ns[i] = 0.0;
+    end
     for (int i = 0; i < PROBES; i++) begin
       probe_ns[i] = 0.0;
       probe_taken[i] = 1'b0;
@@ -741,6 +795,15 @@
           adc_next_word = first + adc_count + 1;
           if (adc_count == 0)
             $display("[%10.3f us] ADC sends sector_%0d.hex words %0d to %0d", now_us(), number, first, first + count - 1);
+
+          // time the first word of a window case at the adc_clk edge that samples it
+          if (adc_count == 0 && step[54]) begin
+            if (window_words < WINDOW_CASES)
+              window_word_ns[window_words] = edge_ns + adc_period_ns;
+            $display("[%10.3f us] window case %0d: first word sampled at %.3f ns", now_us(), window_words,
+                     edge_ns + adc_period_ns);
+            window_words = window_words + 1;
+          end
           adc_count = adc_count + 1;
           if (adc_count == count) begin
             if (step[55] && adc_figures < FIGURE_SECTORS) begin
@@ -902,6 +965,7 @@
     int edges;
     command_word = value;
     command_pending = 1'b1;
+    command_offer_ns = $realtime;
     edges = 0;
     while (command_pending) begin
       @(posedge fab_clk);
@@ -1130,6 +1194,15 @@
         CONTROL_COMMAND: begin
           offer_command(step[31:0]);
           $display("[%10.3f us] command %08h taken", now_us(), step[31:0]);
+
+          // bit 32 marks the configuration command of a window case
+          if (step[32]) begin
+            if (window_commands < WINDOW_CASES)
+              window_command_ns[window_commands] = command_accept_ns;
+            $display("[%10.3f us] window case %0d: command taken at the fab_clk edge at %.3f ns", now_us(),
+                     window_commands, command_accept_ns);
+            window_commands = window_commands + 1;
+          end
         end
         CONTROL_RESYNC: resync_at_limit(real'(step[31:0]) / 1000.0);
         CONTROL_RESET: pulse_reset(int'(step[39:32]), int'(step[31:0]), int'(step[47:40]), step[48]);
@@ -1159,11 +1232,69 @@
     end
   end
 
+  // Judge a sector whose configuration command came near its first word. It must
+  // carry the new configuration when the command was taken less than
+  // window_new_ns after the first word was sampled, the old one from
+  // window_old_ns on, and either whole configuration in between.
+  task automatic check_window_beat(input logic [41:0] beat, input int old_number, input int new_number);
+    logic [41:0] old_beat;
+    logic [41:0] new_beat;
+    real         offset;
+    string       outcome;
+    string       rule;
+    int          index;
+    old_beat = {1'b0, beat_index == BEATS - 1, expected_beats[old_number * (BEATS + 1) + beat_index]};
+    new_beat = {1'b0, beat_index == BEATS - 1, expected_beats[new_number * (BEATS + 1) + beat_index]};
+    if (beat !== old_beat)
+      window_old_match = 1'b0;
+    if (beat !== new_beat)
+      window_new_match = 1'b0;
+    if (!window_old_match && !window_new_match && beat_errors == 0) begin
+      beat_errors = 1;
+      report_error($sformatf("stream step %0d, beat %0d: matches neither llr_%0d.hex nor llr_%0d.hex, drop %0d last %0d LLRs%s",
+                             expect_step, beat_index, old_number, new_number, beat[41], beat[40], llr_list(beat[39:0])));
+    end
+    beat_index = beat_index + 1;
+    if (beat_index < BEATS)
+      return;
+
+    // compare the outcome with the window
+    index = window_judged;
+    window_judged = window_judged + 1;
+    if (index >= window_words || index >= window_commands) begin
+      report_error($sformatf("window case %0d has no first word or no command", index));
+      expect_advance();
+      return;
+    end
+    offset = window_command_ns[index] - window_word_ns[index];
+    outcome = window_new_match ? "new" : window_old_match ? "old" : "neither";
+    if (offset < window_new_ns)
+      rule = "new";
+    else if (offset >= window_old_ns)
+      rule = "old";
+    else
+      rule = "either";
+    $display("[%10.3f us] window case %0d: command taken %.3f ns after the first word was sampled, %s configuration (llr_%0d.hex old, llr_%0d.hex new), %s required",
+             now_us(), index, offset, outcome, old_number, new_number, rule);
+    if (outcome == "neither" || (rule != "either" && outcome != rule))
+      report_error($sformatf("window case %0d: %s configuration with the command %.3f ns after the first word, %s required",
+                             index, outcome, offset, rule));
+    else
+      sectors_matched = sectors_matched + 1;
+    if (outcome == "new" && offset > window_latest_new_ns)
+      window_latest_new_ns = offset;
+    if (outcome == "old" && offset < window_earliest_old_ns)
+      window_earliest_old_ns = offset;
+    expect_advance();
+  endtask
+
   // expected stream
   task automatic expect_advance();
     expect_step = expect_step + 1;
     beat_index = 0;
     beat_errors = 0;
+    window_old_match = 1'b1;
+    window_new_match = 1'b1;
     if (expect_plan[expect_step][63:56] == EXPECT_END)
       stream_done = 1'b1;
   endtask
@@ -1178,7 +1309,9 @@
     flags = step[31:0];
     case (step[63:56])
       EXPECT_SECTOR: begin
-        if (beat == DROP_BEAT && (flags & MAY_DROP) != 0 && beat_index == 0) begin
+        if ((flags & WINDOW) != 0)
+          check_window_beat(beat, number, step[47:40]);
+        else if (beat == DROP_BEAT && (flags & MAY_DROP) != 0 && beat_index == 0) begin
           $display("[%10.3f us] stream step %0d: drop beat in place of llr_%0d.hex, allowed here", now_us(), expect_step, number);
           sectors_dropped = sectors_dropped + 1;
           if ((flags & FIGURE) != 0) begin
@@ -1330,6 +1463,10 @@
         if (!det_rst_n)
           $display("[%10.3f us] command %08h taken at fab_clk edge %0d after det_rst_n fell, %.1f ns after it",
                    now_us(), cmd_data, det_low_edges + 1, edge_ns - det_fall_ns);
+        if (det_rst_n && det_rise_ns > 0.0 && command_offer_ns < det_rise_ns + 6.0 * period_ns)
+          $display("[%10.3f us] command %08h offered from fab_clk edge %0d of the det_rst_n release and taken at edge %0d",
+                   now_us(), cmd_data, edge_number(fab_edge_from(command_offer_ns + drive_ns), det_rise_ns),
+                   edge_number(edge_ns, det_rise_ns));
         if (det_command_watch) begin
           $display("[%10.3f us] command %08h on offer since det_rst_n rose taken at fab_clk edge %0d after it, %.3f ns after it",
                    now_us(), cmd_data, det_high_edges + 1, edge_ns - det_rise_ns);
