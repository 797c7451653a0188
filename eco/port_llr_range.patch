Port LLRs within -15 to 15 (release 3.3)

An LLR of -16 leaves the port as -15, and every other value is sent as before.
The fab_clk beat register of the port, beat_data in beat_port, sets bit 5i of
field i where the field is 10000, on the offered beat that it loads. The close
beat and the hold are unchanged, so the metal-only fix places its gates on the
load path alone. The LLR store, the segment statistic and the iterations keep
-16 to 15, and drop and marker beats hold no field of 10000.

Apply with patch -p1 to a copy of the sources.

--- a/rtl/beat_port.sv
+++ b/rtl/beat_port.sv
@@ -81,11 +81,23 @@
     end
   end
 
+  // send an LLR of -16 as -15
+  function automatic logic [39:0] port_llrs(input logic [39:0] beat);
+    logic [39:0] result;
+    result = beat;
+    for (int field = 0; field < 8; field++) begin
+      result[5*field] = beat[5*field] | (beat[5*field+4] & ~beat[5*field+3] & ~beat[5*field+2] & ~beat[5*field+1]);
+    end
+    return result;
+  endfunction
+
+  // The rule acts on the offered beat alone, ahead of the hold, because the
+  // metal-only fix of release 3.3 places its gates on that path only.
   always_ff @(posedge clk) begin
     if (load_close) begin
       beat_data <= '0;
     end else if (load_offer) begin
-      beat_data <= offer_beat[39:0];
+      beat_data <= port_llrs(offer_beat[39:0]);
     end
   end
 
