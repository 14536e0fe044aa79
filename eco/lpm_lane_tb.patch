--- a/tb/lpm_lane_tb.sv
+++ b/tb/lpm_lane_tb.sv
@@ -125,7 +125,12 @@
       stop_cycle = cycle + 40;
   endfunction
 
+  int expected_hits = 0;
+  int expected_hits_on_time = 0;
+
   task automatic finish_run();
+    $display("expected cache hits %0d, at %0d cycles %0d", expected_hits, HIT_LATENCY,
+             expected_hits_on_time);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -147,7 +152,13 @@
     return next_hop_counter;
   endfunction
 
+  // Words that the parity runs place in the cache by injected bit flips, and words that two flips in one
+  // parity group change without detection, give results that no table version holds.
+  logic [16:0] forged_results [logic [43:0]];
+
   function automatic bit result_allowed(logic [43:0] key, logic hit, logic [15:0] next_hop);
+    if (forged_results.exists(key) && forged_results[key] == {hit, next_hop})
+      return 1;
     for (int v = acked_version; v <= table_version; v++)
       if (versions[v].expected_result(key) == {hit, next_hop})
         return 1;
@@ -332,6 +343,10 @@
       fail($sformatf("tag %0d key %h gave hit %0d next hop %h, table versions %0d to %0d give %h",
                      tag, tag_key[tag], lk_res_hit, lk_res_next_hop, acked_version,
                      table_version, current_answer(tag_key[tag])));
+    if (tag_expect[tag] == EXPECT_HIT) begin
+      expected_hits++;
+      expected_hits_on_time += int'(fixed && lk_res_hit);
+    end
     case (tag_expect[tag])
       EXPECT_HIT:
         if (!fixed || !lk_res_hit)
@@ -2141,7 +2156,8 @@
     for (int tag = 0; tag < 256; tag++)
       tag_busy[tag] = 1'b0;
     if (!(test_name inside {"basic", "untracked", "fill_queue", "invalidation", "load", "random",
-                            "reset", "waiter_slots", "scan_turns", "credit_turns"})) begin
+                            "reset", "waiter_slots", "scan_turns", "credit_turns",
+                            "parity_cases", "parity_stuck"})) begin
       $display("unknown test %s", test_name);
       $display("BENCH FAIL");
       $finish;
@@ -2235,5 +2251,24 @@
       end_run();
     end
   end
+
+  // PARITY RUNS
+  `include "lpm_lane_parity.svh"
+
+  initial begin
+    wait (started);
+    if (test_name == "parity_cases") begin
+      test_parity_cases();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "parity_stuck") begin
+      test_parity_stuck();
+      end_run();
+    end
+  end
 
 endmodule
