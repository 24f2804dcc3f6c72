--- a/tb/ifs_tb.sv
+++ b/tb/ifs_tb.sv
@@ -35,6 +35,7 @@
 
   // RUN SETTINGS
   string test_name = "sizes";
+  string cases_root = "tests/cases";              // +cases, relative to the run folder
   string case_dir = "";
   string setup_error = "";
   int unsigned seed = 1;
@@ -127,6 +128,7 @@
   int results_seen = 0;
   int count_results = 0;                           // since the last core reset, for COUNT
   int count_errors = 0;
+  int errored_checked = 0;                         // results with err set, for the whole run
   longint first_result_edge = -1;
   longint last_result_edge = -1;
   longint result_edge [0:MAX_DESC-1] = '{default: 0};
@@ -314,8 +316,14 @@
 
     results_seen++;
     count_results++;
-    if (word[20])
+
+    // An errored block reports pair 0 and every cost bit set, whatever the vectors say.
+    if (word[20]) begin
       count_errors++;
+      errored_checked++;
+      if (word[19:16] !== 4'd0 || word[63:21] !== {43{1'b1}})
+        fail($sformatf("errored result %0d: %s, expected pair 0 and cost all ones", result_index, result_text(word)));
+    end
     if (first_result_edge < 0)
       first_result_edge = clk_edges;
     last_result_edge = clk_edges;
@@ -954,7 +962,7 @@
   endtask
 
   task automatic load_case(input string name);
-    case_dir = {"tests/cases/", name};
+    case_dir = {cases_root, "/", name};
     expect_lines("meta.hex", 4);
     if (setup_error != "")
       return;
@@ -1538,6 +1546,7 @@
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     drive_ns = period_ns / 5.0;
@@ -1619,6 +1628,9 @@
       fail($sformatf("%0d ring messages were never collected", ring_rx.size()));
     $display("%s: %0d results checked, %0d descriptors, %0d beats, %0d ring messages, %0d clk cycles, t=%0.1f ns",
              test_name, results_seen, descs_taken, beats_taken, ring_outputs, clk_edges, $realtime);
+    $display("%s: %0d errored results checked", test_name, errored_checked);
+    if ((test_name == "tlast" || test_name == "stream") && errored_checked == 0)
+      fail($sformatf("the %s run checked no errored result", test_name));
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
