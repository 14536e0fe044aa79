--- a/tb/lpm_top_tb.sv
+++ b/tb/lpm_top_tb.sv
@@ -283,6 +283,7 @@
   int          lane_outstanding [LANES] = '{default: 0};
   int          sample_run [LANES] = '{default: 0};
   int          first_accept_edge [LANES] = '{default: -1};
+  bit          fixed_hit_at [LANES][int];     // by the edge that presented the lookup
 
   // per lane counts since the last reset or counter clear
   int          seen_accepted [LANES] = '{default: 0};
@@ -467,6 +468,7 @@
     key = tag_key[lane][tag];
     latency = cycle - tag_edge[lane][tag];
     results_checked++;
+    fixed_hit_at[lane][tag_edge[lane][tag]] = hit && latency == HIT_LATENCY;
 
     // untracked
     if (!hit && next_hop == NEXT_HOP_UNTRACKED) begin
@@ -1699,7 +1701,7 @@
 
   task automatic run_queued_write();
     int round;
-    max_cycles = 30000;
+    max_cycles = 45000;
     start_run();
     send_update(OP_INSERT, 16, QUEUE_VRF, ip(36, 1, 0, 0), 16'h3600);
     send_update(OP_INSERT, 16, QUEUE_VRF, ip(37, 0, 0, 0), 16'h3700);
@@ -1710,9 +1712,128 @@
         queued_write_round(lane, round, delay);
         round++;
       end
+    run_write_back_victim();
     end_run();
   endtask
 
+  // SCAN WRITE-BACK AHEAD OF A VICTIM CHOICE
+  // After a core reset, A, B, C and D take ways 0 to 3 of set 0 in every lane. Deleting B's /32
+  // makes the scan's second access the write-back that clears way 1 of set 0. The pipe runs at 7
+  // lookups in 8 cycles on hits in other sets, so every idle slot is one scan access, and a new key N
+  // of set 0 is presented just ahead of the idle slot that lies a given number of slots after the
+  // update's transfer, one more in each round. B just ahead of N hits and B just after that slot
+  // misses only when the slot held the write-back. The write-back is then made in N's L4 cycle and
+  // forwarded, so N's victim is way 1 and A, C, D and N must all hit once the update is acknowledged.
+  localparam logic [11:0] VICTIM_VRF   = 12'hD0D;
+  localparam int          VICTIM_FIRST = 2;       // idle slots from the transfer's window to N's
+  localparam int          VICTIM_LAST  = 6;
+  localparam int          VICTIM_SEND  = 16;      // pattern cycles before the update is sent
+
+  int victim_windows [LANES] = '{default: 0};
+
+  task automatic write_back_victim_round(int round, int slot);
+    logic [43:0] way_keys [4];
+    logic [43:0] fillers [7];
+    logic [43:0] fresh;
+    logic [43:0] key;
+    int          start;
+    int          idle_edge;
+    int          present_edge;
+    int          expectation;
+
+    for (int way = 0; way < 4; way++)
+      way_keys[way] = key_in_set(VICTIM_VRF, 62, way == 1 ? 2 : 1, way, 8'd0);
+    for (int i = 0; i < 7; i++)
+      fillers[i] = key_in_set(VICTIM_VRF, 62, 1, 32 + i, 8'(1 + i));
+    fresh = key_in_set(VICTIM_VRF, 62, 1, 8 + round, 8'd0);
+
+    // routes and set 0
+    apply_update(OP_INSERT, 16, VICTIM_VRF, ip(62, 1, 0, 0), 16'h6210 + 16'(round));
+    apply_update(OP_INSERT, 32, VICTIM_VRF, way_keys[1][31:0], 16'h6220 + 16'(round));
+    for (int way = 0; way < 4; way++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        lookup(lane, way_keys[way], 0, EXPECT_MISS);
+      drain();
+      wait_cycles(8);
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      foreach (fillers[i])
+        lookup(lane, fillers[i], 0, EXPECT_MISS);
+    drain();
+    wait_cycles(8);
+    for (int lane = 0; lane < LANES; lane++) begin
+      foreach (way_keys[i])
+        lookup(lane, way_keys[i], 1, EXPECT_HIT);
+      foreach (fillers[i])
+        lookup(lane, fillers[i], 1, EXPECT_HIT);
+    end
+    drain();
+
+    // pattern, update and N
+    start = cycle + 2;
+    idle_edge = -1;
+    for (int step = 0; idle_edge < 0 || present_edge < idle_edge + 1; step++) begin
+      present_edge = start + step;
+      if (step == VICTIM_SEND)
+        send_update(OP_DELETE, 32, VICTIM_VRF, way_keys[1][31:0]);
+      if (idle_edge < 0 && update_outstanding && transfer_edge >= start) begin
+        idle_edge = start + 8 * ((transfer_edge - start) / 8 + slot);
+        if (idle_edge - 2 < present_edge)
+          fail($sformatf("bench: slot %0d is too close to the transfer", slot));
+      end
+      if ((present_edge - start) % 8 != 0) begin
+        key = fillers[(present_edge - start) % 8 - 1];
+        expectation = EXPECT_HIT;
+        if (idle_edge >= 0 && (present_edge == idle_edge - 2 || present_edge == idle_edge + 1)) begin
+          key = way_keys[1];
+          expectation = EXPECT_ANY;
+        end
+        if (idle_edge >= 0 && present_edge == idle_edge - 1) begin
+          key = fresh;
+          expectation = EXPECT_MISS;
+        end
+        for (int lane = 0; lane < LANES; lane++)
+          lookup_at(lane, key, present_edge, expectation);
+      end
+      @(negedge clk);
+    end
+    wait_updates();
+    drain();
+
+    // A, C, D and N after the acknowledge
+    // Only a write-back made after N's L5 cycle leaves way 1 valid for N's victim choice, and B just
+    // after the slot then hits.
+    for (int lane = 0; lane < LANES; lane++) begin
+      expectation = EXPECT_ANY;
+      if (!fixed_hit_at[lane].exists(idle_edge - 2) || !fixed_hit_at[lane].exists(idle_edge + 1))
+        fail($sformatf("bench: lane %0d has no result for a lookup of B", lane));
+      else if (!fixed_hit_at[lane][idle_edge + 1]) begin
+        expectation = EXPECT_HIT;
+        if (fixed_hit_at[lane][idle_edge - 2])
+          victim_windows[lane]++;
+      end
+      foreach (way_keys[way])
+        if (way != 1)
+          lookup(lane, way_keys[way], 1, expectation);
+      lookup(lane, fresh, 1, expectation);
+    end
+    drain();
+  endtask
+
+  task automatic run_write_back_victim();
+    for (int slot = VICTIM_FIRST; slot <= VICTIM_LAST; slot++) begin
+      core_reset_pulse(RESET_CYCLES_MIN);
+      wait_open();
+      write_back_victim_round(slot - VICTIM_FIRST, slot);
+    end
+    $display("CHECKED write-back victim rounds %0d, in N's L4 cycle on lanes 0 to 3: %0d %0d %0d %0d",
+             VICTIM_LAST - VICTIM_FIRST + 1, victim_windows[0], victim_windows[1], victim_windows[2],
+             victim_windows[3]);
+    for (int lane = 0; lane < LANES; lane++)
+      if (victim_windows[lane] == 0)
+        fail($sformatf("lane %0d: no round put the scan's write-back in N's L4 cycle", lane));
+  endtask
+
   // FULL TABLES
   localparam logic [11:0] TABLE_VRF = 12'h505;
 
