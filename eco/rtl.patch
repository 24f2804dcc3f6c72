--- a/rtl/ifs_cost.sv
+++ b/rtl/ifs_cost.sv
@@ -252,6 +252,13 @@
   assign result_band = blk_param[tag_run.blk].band;
   assign result_cost = (chosen_cost[COST_W-1:RESULT_W] != '0) ? '1 : chosen_cost[RESULT_W-1:0];
 
+  // An errored block reports pair 0 at the highest cost, so it never wins a comparison downstream.
+  logic [3:0]          report_pair;
+  logic [RESULT_W-1:0] report_cost;
+
+  assign report_pair = result_err ? 4'd0 : chosen_pair;
+  assign report_cost = result_err ? '1 : result_cost;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       abort_valid <= 1'b0;
@@ -287,7 +294,7 @@
       res_word <= '0;
       res_push_band <= 1'b0;
     end else if (resolved & (slot == 3'd4)) begin
-      res_word <= {result_cost, result_err, chosen_pair, result_id};
+      res_word <= {report_cost, result_err, report_pair, result_id};
       res_push_band <= result_band;
     end
   end
