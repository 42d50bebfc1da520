--- a/tb/pdet_tb.sv
+++ b/tb/pdet_tb.sv
@@ -2338,6 +2338,7 @@
       "widths": bench.test_case_plain("widths");
       "backtoback": bench.test_case_plain("backtoback");
       "extreme": bench.test_case_plain("extreme");
+      "edges": bench.test_case_plain("edges");
       "runstop": bench.test_runstop();
       "core_reset": bench.test_core_reset();
       "lite_reset": bench.test_lite_reset();
