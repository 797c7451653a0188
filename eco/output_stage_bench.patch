Output stage unit testbench on the registered command port

The bench's parser model applies a taken command one fab_clk edge after the
edge that takes it, because the port register of release 2.1 holds it for that
edge. The configuration registers and the resync toggle thus move one fab_clk
edge later, which is where the outcome that the specification states for
release 2.1 moves. The checks themselves are not changed. The kept edges of a
resync at det reset are the same as seen at the port, so the model's keep logic
and every other part of the bench stay as they are.

Apply with patch -p1 to a copy of the sources.

--- a/tests/unit/output_stage/output_stage_tb.sv	2026-12-23 07:38:18.007364263 +0000
+++ b/tests/unit/output_stage/output_stage_tb.sv	2026-12-23 07:38:30.916100997 +0000
@@ -260,6 +260,8 @@
   logic        model_kept;
   logic        model_resync_before;
   logic        resync_now;
+  logic        taken_valid;
+  logic [31:0] taken_command;
   int          commands_accepted;
   int          commands_first_cycle;
   logic        det_rst_at_edge;
@@ -345,6 +347,8 @@
     model_toggle = 1'b0;
     model_kept = 1'b0;
     model_resync_before = 1'b0;
+    taken_valid = 1'b0;
+    taken_command = '0;
     forever begin
       @(posedge fab_clk);
       #0.25;
@@ -380,6 +384,23 @@
         fail($sformatf("cmd_ready %0d with fab_rst %0d and det_rst at the last edge %0d",
                        cmd_ready, fab_rst, det_rst_at_edge));
       end
+
+      // apply the command taken at the edge before, now in the port register
+      if (taken_valid) begin
+        case (taken_command[31:28])
+          4'd1: model_taps = taken_command[19:0];
+          4'd2: model_spacing = taken_command[2:0];
+          4'd3: begin
+            if (taken_command[1:0] == 2'd1) model_two_iter = 1'b0;
+            if (taken_command[1:0] == 2'd2) model_two_iter = 1'b1;
+          end
+          4'd4: model_toggle = !model_toggle;
+          default: ;
+        endcase
+      end
+      taken_valid = cmd_valid && cmd_ready;
+      taken_command = cmd_data;
+
       resync_now = cmd_valid && cmd_ready && cmd_data[31:28] == 4'd4;
       if (cmd_valid && cmd_ready) begin
         commands_accepted = commands_accepted + 1;
@@ -388,16 +409,6 @@
         end
         command_pending = 1'b0;
         first_command = 1'b0;
-        case (cmd_data[31:28])
-          4'd1: model_taps = cmd_data[19:0];
-          4'd2: model_spacing = cmd_data[2:0];
-          4'd3: begin
-            if (cmd_data[1:0] == 2'd1) model_two_iter = 1'b0;
-            if (cmd_data[1:0] == 2'd2) model_two_iter = 1'b1;
-          end
-          4'd4: model_toggle = !model_toggle;
-          default: ;
-        endcase
       end else if (first_command && !fab_rst && !det_rst_at_edge) begin
         fail("command in the first cycle after reset not accepted");
         first_command = 1'b0;
