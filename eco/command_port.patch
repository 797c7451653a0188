Registered command port of release 2.1

Each used command input (bits 31:28 and 19:0) enters one flop of a port
register, and cmd_valid with cmd_ready enters one more, the accepted flag. The
decode, the configuration registers and the resync logic work from the
register, one fab_clk cycle later than in release 2.0. cmd_ready is unchanged.

The onset of det reset is registered once more, so that a resync taken at the
port at the edge before the onset or at the onset is kept, as in release 2.0,
although the register holds it one edge later. The copy of the command from the
edge before (resync_before) is gone: with the port register it would hold a
command taken before det_rst_n fell.

A det reset can last a single fab_clk cycle, in which case the edge after the
onset is also the release, and the resync in the port register is then given at
the release directly.

Apply with patch -p1 to a copy of the sources.

--- a/rtl/command_parser.sv	2026-12-23 07:32:57.508324284 +0000
+++ b/rtl/command_parser.sv	2026-12-23 07:32:57.510087033 +0000
--- a/rtl/command_parser.sv	2026-12-23 07:32:57.508324284 +0000
+++ b/rtl/command_parser.sv	2026-12-23 07:46:25.234697243 +0000
@@ -47,12 +47,32 @@
     end
   end
 
-  // decode the accepted command
+  // Register the command port, so that each used input bit enters exactly one
+  // flop and the decode works from the register a fab_clk cycle later. The
+  // port flops load at every edge, and the accepted flag is 0 at the first edge
+  // in either reset because cmd_ready is then 0, so none of them needs a reset.
+  logic        port_accept;
+  logic [3:0]  port_opcode;
+  logic [19:0] port_field;
+
+  always_ff @(posedge clk) begin
+    port_accept <= cmd_valid && cmd_ready;
+  end
+
+  always_ff @(posedge clk) begin
+    port_opcode <= cmd_data[31:28];
+  end
+
+  always_ff @(posedge clk) begin
+    port_field <= cmd_data[19:0];
+  end
+
+  // decode the registered command
   logic       accept;
   logic [3:0] opcode;
 
-  assign accept = cmd_valid && cmd_ready;
-  assign opcode = cmd_data[31:28];
+  assign accept = port_accept;
+  assign opcode = port_opcode;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -61,15 +81,15 @@
       cfg_two_iter <= 1'b1;
     end else if (accept) begin
       if (opcode == OP_TAPS) begin
-        cfg_taps <= cmd_data[19:0];
+        cfg_taps <= port_field;
       end
       if (opcode == OP_SPACING) begin
-        cfg_spacing <= cmd_data[2:0];
+        cfg_spacing <= port_field[2:0];
       end
-      if (opcode == OP_ITERATIONS && cmd_data[1:0] == 2'd1) begin
+      if (opcode == OP_ITERATIONS && port_field[1:0] == 2'd1) begin
         cfg_two_iter <= 1'b0;
       end
-      if (opcode == OP_ITERATIONS && cmd_data[1:0] == 2'd2) begin
+      if (opcode == OP_ITERATIONS && port_field[1:0] == 2'd2) begin
         cfg_two_iter <= 1'b1;
       end
     end
@@ -82,33 +102,40 @@
   assign det_onset = det_rst_sync && !det_rst;
   assign det_release = det_rst && !det_rst_sync;
 
-  // Keep a resync taken at the edge at which det reset starts, or at the edge
-  // before, and give it again when det reset ends. The ingest acts on a resync
-  // two det_clk edges after it is taken, so these two would otherwise be
-  // undone by the reset although both come after det_rst_n falls.
+  // Keep a resync taken at the port at the edge at which det reset starts, or
+  // at the edge before, and give it again when det reset ends. The port
+  // register holds each of them one edge later, at the onset and at the edge
+  // after it, so the onset is registered once more and the register's resync
+  // joins the kept one at both. The ingest acts on a resync four det_clk edges
+  // after the port takes it, so these two would otherwise be undone by the
+  // reset although both come after det_rst_n falls.
   logic resync_accept;
-  logic resync_before;
+  logic det_onset_late;
   logic resync_kept;
 
   assign resync_accept = accept && opcode == OP_RESYNC;
 
   always_ff @(posedge clk) begin
-    resync_before <= resync_accept;
+    det_onset_late <= det_onset;
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       resync_kept <= 1'b0;
     end else if (det_onset) begin
-      resync_kept <= resync_accept || resync_before;
+      resync_kept <= resync_accept;
+    end else if (det_onset_late) begin
+      resync_kept <= resync_kept || resync_accept;
     end
   end
 
   // The resync toggle follows det reset, not fab reset, so that a fab reset can
-  // never look like a resync to the ingest.
+  // never look like a resync to the ingest. A det reset can last a single fab_clk
+  // cycle, and the edge after the onset is then also the release, so the
+  // register's resync is given at the release before it has joined the kept one.
   always_ff @(posedge clk) begin
     if (det_rst) begin
-      resync_toggle <= det_release && resync_kept;
+      resync_toggle <= det_release && (resync_kept || (det_onset_late && resync_accept));
     end else if (resync_accept) begin
       resync_toggle <= !resync_toggle;
     end
