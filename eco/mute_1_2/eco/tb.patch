# ----------------------------------------------------------------------------
# tb.patch : case folder of the bench as a plusarg, for the patched cases
# ----------------------------------------------------------------------------
diff -ruN a/tb/mix_engine_tb.sv b/tb/mix_engine_tb.sv
--- a/tb/mix_engine_tb.sv
+++ b/tb/mix_engine_tb.sv
@@ -54,6 +54,7 @@
   int out_count;
   longint watchdog_cycles;
   string test;
+  string cases;
 
   // ==========================================================================
   // Design under test
@@ -564,9 +565,11 @@
 
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    $readmemh({"tests/cases/", test, ".beats.hex"}, beat_words);
-    $readmemh({"tests/cases/", test, ".ops.hex"}, op_words);
-    $readmemh({"tests/cases/", test, ".out.hex"}, out_words);
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    $readmemh({cases, "/", test, ".beats.hex"}, beat_words);
+    $readmemh({cases, "/", test, ".ops.hex"}, op_words);
+    $readmemh({cases, "/", test, ".out.hex"}, out_words);
     beat_count      = int'(beat_words[0][31:0]);
     head            = op_words[0];
     op_count        = int'(head[31:0]);
