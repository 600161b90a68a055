--- a/tb/congaree_trg_tb.sv
+++ b/tb/congaree_trg_tb.sv
@@ -1091,6 +1091,20 @@
              word_count);
   endtask
 
+  // fitter and saturation flag
+  task automatic test_fitter();
+    int flagged;
+    read_case("fitter_flag", 1);
+    if (failures == 0) test_case("fitter_flag", 0);
+    read_case("saturation", 1);
+    flagged = 0;
+    for (int j = 0; j < word_count; j++) flagged += int'(word_mem[j + 1][43]);
+    check(flagged > 0 && flagged < word_count,
+          $sformatf("saturation case has %0d flagged words of %0d, expected some of each", flagged, word_count));
+    if (failures == 0) test_case("saturation", 0);
+    $display("fitter: saturation case with %0d of %0d track words flagged", flagged, word_count);
+  endtask
+
   // workload
   task automatic test_workload();
     logic [15:0] presets [6];
@@ -2004,7 +2018,7 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     case (test_name)
-      "registers", "segments", "lookup", "experts", "fitter", "workload", "framing", "random":
+      "registers", "segments", "lookup", "experts", "workload", "framing", "random":
         read_case(test_name, test_name != "registers");
       "control", "core_reset", "bus_reset", "scan": read_case("minitrack", 1);
       default: ;
@@ -2014,7 +2028,7 @@
       "segments": test_case("segments", 0);
       "lookup": test_case("lookup", 1);
       "experts": test_case("experts", 1);
-      "fitter": test_case("fitter", 0);
+      "fitter": test_fitter();
       "random": test_case("random", 0);
       "workload": test_workload();
       "framing": test_framing();
