Testbench cases from the patched copy (release 3.3)

The copied testbench reads its plans, sectors and expected LLRs from
build/metal_eco/src/tests/cases, by paths from the project's root, which is
where the sign-off runs it. The data there is written again by the model's
generators on the patched copy, so the bench never reads the base's expected
LLRs, which hold -16. No check of the bench changes.

Apply with patch -p1 to a copy of the sources.

--- a/tests/tb/itd_tb.sv
+++ b/tests/tb/itd_tb.sv
@@ -69,6 +69,10 @@
   localparam logic [41:0] DROP_BEAT = {2'b11, 40'h0};
   localparam logic [41:0] MARKER_BEAT = {2'b11, 40'h1};
 
+  // The cases are read from the patched copy's own data, by paths from the
+  // project's root, and never from the base's tests/cases.
+  localparam string CASE_ROOT = "build/metal_eco/src/tests/cases";
+
   // resync quiet limits at the ADC port, which plusargs can change
   localparam real QUIET_BEFORE_NS = 20.0;
   localparam real QUIET_AFTER_NS = 10.0;
@@ -518,7 +522,7 @@
         else if (!sector_loaded[number]) begin
           base = number * (ADC_WORDS + 1);
           sector_words[base + ADC_WORDS] = '0;
-          path = $sformatf("tests/cases/sectors/sector_%0d.hex", number);
+          path = $sformatf("%s/sectors/sector_%0d.hex", CASE_ROOT, number);
           $readmemh(path, sector_words, base, base + ADC_WORDS);
           if (sector_words[base + ADC_WORDS] != 24'(ADC_WORDS))
             report_error($sformatf("%s is incomplete", path));
@@ -538,7 +542,7 @@
           else if (!expected_loaded[number]) begin
             base = number * (BEATS + 1);
             expected_beats[base + BEATS] = '0;
-            path = $sformatf("tests/cases/expected/llr_%0d.hex", number);
+            path = $sformatf("%s/expected/llr_%0d.hex", CASE_ROOT, number);
             $readmemh(path, expected_beats, base, base + BEATS);
             if (expected_beats[base + BEATS] != 40'(BEATS))
               report_error($sformatf("%s is incomplete", path));
@@ -699,7 +703,7 @@
       errors = 1;
       finish_run("no run");
     end
-    case_folder = {"tests/cases/", test_name};
+    case_folder = {CASE_ROOT, "/", test_name};
     quiet_before_ns = QUIET_BEFORE_NS;
     quiet_after_ns = QUIET_AFTER_NS;
     void'($value$plusargs("quiet_before_ns=%f", quiet_before_ns));
