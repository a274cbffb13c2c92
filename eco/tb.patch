Release 1.1: the bench reads the cases of the patched model

--- a/tb/fabric_tb.sv
+++ b/tb/fabric_tb.sv
@@ -91,7 +91,8 @@
     string case_root;
     phase_ps = 0;
     watchdog_us = 0;
-    case_root = "tests/cases";
+    // Release 1.1 reads the cases of its patched model
+    case_root = "build/eco/tests/cases";
     if (!$value$plusargs("test=%s", test_name))
       test_name = "config_readback";
     if (!$value$plusargs("period_ns=%f", fabric_period))
@@ -1193,6 +1194,8 @@
   // streams through row 0's north-heading outputs, bypassed and then
   // registered. Each sweep configuration then runs without input, with its
   // results checked cycle for cycle, until the write of the next stops it.
+  // In release 1.1 the crossbar's dead-choice configurations follow the
+  // sweep's in the same folder.
   task automatic test_track_sweep();
     test_release_probe();
     ready_mode = READY_HIGH;
