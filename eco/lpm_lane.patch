--- a/rtl/lpm_lane.sv
+++ b/rtl/lpm_lane.sv
@@ -58,6 +58,16 @@
     return (key[43:32] == vrf) & (((key[31:0] ^ prefix) & mask) == 32'd0);
   endfunction
 
+  // Covered bit i goes to parity group i mod 3. The covered word is the next
+  // hop in bits 15:0, the key in 59:16 and the valid bit in 60.
+  function automatic logic [2:0] group_parity(input logic [60:0] covered);
+    logic [2:0] parity;
+    parity = 3'b000;
+    for (int i = 0; i < 61; i++)
+      parity[i % 3] = parity[i % 3] ^ covered[i];
+    return parity;
+  endfunction
+
   assign scan_out = 2'b00;
 
   // PORT REGISTERS
@@ -156,6 +166,10 @@
   logic [43:0]        write_key;
   logic [1:0]         write_way;
   logic [15:0]        write_next_hop;
+  logic [2:0]         write_parity;
+  logic               write_empty;
+  logic [2:0]         alloc_parity;
+  logic [2:0]         fill_parity;
   logic               fill_grant;
   logic               wr_fill_q;
   logic [4:0]         wr_entry_q;
@@ -172,6 +186,11 @@
   logic [31:0]        inv_prefix_cur;
   logic [31:0]        inv_mask_cur;
 
+  // Parity is formed where the data enters, so the cache write adds no logic
+  // behind the fill queue's head select.
+  assign alloc_parity = group_parity({1'b1, p4_key_q, 16'd0});
+  assign fill_parity = group_parity({1'b0, 44'd0, fill_next_hop_q});
+
   lpm_lane_pending #(
     .ENTRIES (ENTRIES)
   ) u_pending (
@@ -186,6 +205,7 @@
     .free_index     (free_index),
     .alloc_valid    (alloc),
     .alloc_key      (p4_key_q),
+    .alloc_parity   (alloc_parity),
     .alloc_way      (victim),
     .merge_valid    (merge),
     .merge_index    (target_index),
@@ -198,12 +218,15 @@
     .fill_index     (fill_index_q),
     .fill_found     (fill_found_q),
     .fill_next_hop  (fill_next_hop_q),
+    .fill_parity    (fill_parity),
     .fill_drop      (evt_fill_drop),
     .write_ready    (write_ready),
+    .write_empty    (write_empty),
     .write_entry    (write_entry),
     .write_key      (write_key),
     .write_way      (write_way),
     .write_next_hop (write_next_hop),
+    .write_parity   (write_parity),
     .write_grant    (fill_grant),
     .written_valid  (wr_fill_q),
     .written_entry  (wr_entry_q),
@@ -244,6 +267,7 @@
   logic       scan_grant;
   logic       p3_scan_q;
   logic [3:0] p3_clear_q;
+  logic [3:0] scan_clear;
 
   lpm_lane_scan u_scan (
     .clk           (clk),
@@ -265,26 +289,37 @@
     .fill_block    (fill_block),
     .grant         (scan_grant),
     .result_valid  (p3_scan_q),
-    .result_clear  (p3_clear_q),
+    .result_clear  (scan_clear),
     .inv_done      (inv_done)
   );
 
   // L2 SLOT ARBITRATION
   // Idle slots go to the scan and to fill writes in turn. Fill writes are held
   // from a scan read until its write-back, so the set is not written in between.
+  // The parity clear takes only a slot that neither of them can use.
   logic       lookup_slot;
   logic       idle_slot;
   logic       fill_request;
+  logic       fill_idle;
   logic       scan_request;
   logic       scan_turn_q;
   logic [7:0] lookup_set;
+  logic [7:0] other_set;
+  logic       clear_valid_q;
+  logic [7:0] clear_set_q;
+  logic [1:0] clear_way_q;
+  logic [3:0] clear_ways;
+  logic       clear_cancel;
+  logic       clear_grant;
 
   assign lookup_slot = p1_valid_q & open_q;
   assign idle_slot = open_q & !p1_valid_q;
   assign scan_request = scan_read_request | scan_write_request;
   assign fill_request = write_ready & !fill_block;
+  assign fill_idle = write_empty | fill_block;
   assign scan_grant = idle_slot & scan_request & (scan_turn_q | !fill_request);
   assign fill_grant = idle_slot & fill_request & !scan_grant;
+  assign clear_grant = idle_slot & clear_valid_q & !clear_cancel & !scan_request & fill_idle;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -303,27 +338,34 @@
   logic [3:0][63:0] sram_rdata;
 
   assign lookup_set = set_of(p1_key_q);
-  assign sram_enable = lookup_slot | sweep_write | scan_grant | fill_grant;
+
+  // The scan and the parity clear share one input of the address select, so
+  // a fill's address passes as many selects as in the frozen lane.
+  assign other_set = scan_request ? scan_set : clear_set_q;
+  assign sram_enable = lookup_slot | sweep_write | scan_grant | fill_grant | clear_grant;
 
   always_comb begin
     if (lookup_slot)
       sram_address = lookup_set;
     else if (sweep_write)
       sram_address = sweep_count_q[7:0];
-    else if (scan_grant)
-      sram_address = scan_set;
+    else if (scan_grant | fill_idle)
+      sram_address = other_set;
     else
       sram_address = set_of(write_key);
   end
 
   always_comb begin
     for (int w = 0; w < 4; w++)
-      sram_write[w] = sweep_write | (scan_grant & scan_write_request & scan_ways[w]) | (fill_grant & (write_way == 2'(w)));
+      sram_write[w] = sweep_write | (scan_grant & scan_write_request & scan_ways[w]) | (fill_grant & (write_way == 2'(w))) | (clear_grant & clear_ways[w]);
   end
 
-  // Word: valid, three spare bits written zero, key, next hop. Sweep and scan
-  // writes clear the whole word, and a fill never shares a slot with them.
-  assign sram_wdata = (sweep_write | scan_write_request) ? 64'd0 : {1'b1, 3'b000, write_key, write_next_hop};
+  // Word: valid, parity of groups 2 to 0, key, next hop. Sweep, scan and
+  // parity clear writes store the zero word, and a fill never shares a slot
+  // with them. The clear's zero word is selected whenever fill writes can't
+  // use the slot, not by its grant, which keeps the head pointer out of the
+  // select.
+  assign sram_wdata = (sweep_write | scan_write_request | fill_idle) ? 64'd0 : {1'b1, write_parity, write_key, write_next_hop};
 
   for (genvar w = 0; w < 4; w++) begin : g_way
     lpm_sram_256x64 u_ram (
@@ -354,14 +396,14 @@
     end
     else begin
       wr_fill_q <= fill_grant;
-      wr_clear_q <= scan_grant & scan_write_request;
+      wr_clear_q <= (scan_grant & scan_write_request) | clear_grant;
     end
   end
 
   always_ff @(posedge clk) begin
     wr_set_q <= sram_address;
     wr_way_q <= write_way;
-    wr_ways_q <= scan_ways;
+    wr_ways_q <= scan_write_request ? scan_ways : clear_ways;
     wr_key_q <= write_key;
     wr_next_hop_q <= write_next_hop;
     wr_entry_q <= write_entry;
@@ -403,11 +445,16 @@
     p2_same_q <= same_ahead;
   end
 
-  // L3 WAY COMPARE
-  // The way select is left to L4 to keep setup slack behind the read for a later check.
+  // L3 WAY COMPARE AND PARITY CHECK
+  // The way select is left to L4, and the parity check runs beside the key
+  // compare. The valid bit is applied to the check in L4, which keeps one
+  // gate off the check behind the read.
   logic [3:0]         way_valid;
   logic [3:0]         way_match;
   logic [3:0]         way_clear;
+  logic [3:0]         way_error;
+  logic [3:0]         way_held;      // the pending clear's set and way
+  logic [3:0]         p3_error_q;
   logic [7:0]         p3_tag_q;
   logic [7:0]         p3_set_q;
   logic [3:0]         p3_match_q;
@@ -420,6 +467,8 @@
     assign way_valid[w] = sram_rdata[w][63];
     assign way_match[w] = way_valid[w] & (sram_rdata[w][59:16] == p2_key_q);
     assign way_clear[w] = way_valid[w] & in_prefix(sram_rdata[w][59:16], inv_vrf_cur, inv_prefix_cur, inv_mask_cur);
+    assign way_error[w] = group_parity({sram_rdata[w][63], sram_rdata[w][59:0]}) != sram_rdata[w][62:60];
+    assign way_held[w] = clear_valid_q & (clear_set_q == p2_set_q) & (clear_way_q == 2'(w));
 
     always_ff @(posedge clk)
       p3_next_hop_q[w] <= sram_rdata[w][15:0];
@@ -431,13 +480,15 @@
       p3_scan_q <= 1'b0;
       p3_match_q <= 4'd0;
       p3_way_valid_q <= 4'd0;
+      p3_error_q <= 4'd0;
       p3_clear_q <= 4'd0;
     end
     else begin
       p3_lookup_q <= p2_lookup_q;
       p3_scan_q <= p2_scan_q;
       p3_match_q <= way_match & {4{p2_lookup_q}};
-      p3_way_valid_q <= way_valid & {4{p2_lookup_q}};
+      p3_way_valid_q <= way_valid & {4{p2_lookup_q | p2_scan_q}};
+      p3_error_q <= (way_error & {4{p2_lookup_q | p2_scan_q}}) | (way_held & {4{p2_lookup_q}});
       p3_clear_q <= way_clear & {4{p2_scan_q}};
     end
   end
@@ -455,15 +506,24 @@
   logic               l4_hit;
   logic [15:0]        l4_next_hop;
   logic [3:0]         l4_way_valid;
+  logic [3:0]         l4_fail;
   logic [ENTRIES-1:0] l4_pending;
   logic [4:0]         l4_pending_index;
+  logic [3:0]         way_fail;
+  logic [3:0]         way_hit;
   logic [3:0]         way_first;
   logic [15:0]        way_next_hop;
 
-  assign way_first[0] = p3_match_q[0];
-  assign way_first[1] = p3_match_q[1] & !p3_match_q[0];
-  assign way_first[2] = p3_match_q[2] & !p3_match_q[1] & !p3_match_q[0];
-  assign way_first[3] = p3_match_q[3] & !p3_match_q[2] & !p3_match_q[1] & !p3_match_q[0];
+  // A failing way never matches, and the scan clears it with the ways inside
+  // the prefix.
+  assign way_fail = p3_error_q & p3_way_valid_q;
+  assign way_hit = p3_match_q & ~way_fail;
+  assign scan_clear = p3_clear_q | (way_fail & {4{p3_scan_q}});
+
+  assign way_first[0] = way_hit[0];
+  assign way_first[1] = way_hit[1] & !way_hit[0];
+  assign way_first[2] = way_hit[2] & !way_hit[1] & !way_hit[0];
+  assign way_first[3] = way_hit[3] & !way_hit[2] & !way_hit[1] & !way_hit[0];
 
   always_comb begin
     way_next_hop = 16'd0;
@@ -472,16 +532,23 @@
   end
 
   assign l4_forward = p3_lookup_q & wr_fill_q & (wr_key_q == p3_key_q);
-  assign l4_hit = (|p3_match_q) | l4_forward;
+  assign l4_hit = (|way_hit) | l4_forward;
   assign l4_next_hop = l4_forward ? wr_next_hop_q : way_next_hop;
   assign l4_pending = p3_pending_q & allocated;
 
+  // A failing way is invalid for the victim choice. A way written since the
+  // read no longer holds the failed word.
   always_comb begin
-    l4_way_valid = p3_way_valid_q;
-    if (wr_clear_q & (wr_set_q == p3_set_q))
+    l4_way_valid = p3_way_valid_q & ~way_fail;
+    l4_fail = way_fail;
+    if (wr_clear_q & (wr_set_q == p3_set_q)) begin
       l4_way_valid = l4_way_valid & ~wr_ways_q;
-    if (wr_fill_q & (wr_set_q == p3_set_q))
+      l4_fail = l4_fail & ~wr_ways_q;
+    end
+    if (wr_fill_q & (wr_set_q == p3_set_q)) begin
       l4_way_valid[wr_way_q] = 1'b1;
+      l4_fail[wr_way_q] = 1'b0;
+    end
   end
 
   always_comb begin
@@ -494,6 +561,7 @@
   logic               p4_hit_q;
   logic [15:0]        p4_next_hop_q;
   logic [3:0]         p4_way_valid_q;
+  logic [3:0]         p4_fail_q;
   logic [ENTRIES-1:0] p4_pending_q;
   logic [4:0]         p4_pending_index_q;
   logic [2:0]         p4_same_q;
@@ -502,10 +570,12 @@
     if (reset) begin
       p4_lookup_q <= 1'b0;
       p4_hit_q <= 1'b0;
+      p4_fail_q <= 4'd0;
     end
     else begin
       p4_lookup_q <= p3_lookup_q;
       p4_hit_q <= l4_hit;
+      p4_fail_q <= l4_fail;
     end
   end
 
@@ -525,6 +595,7 @@
   logic        l5_hit;
   logic [15:0] l5_next_hop;
   logic [3:0]  l5_way_valid;
+  logic [3:0]  l5_fail;
   logic        own_valid;
   logic        target_valid;
   logic        miss;
@@ -539,10 +610,15 @@
 
   always_comb begin
     l5_way_valid = p4_way_valid_q;
-    if (wr_clear_q & (wr_set_q == p4_set_q))
+    l5_fail = p4_fail_q;
+    if (wr_clear_q & (wr_set_q == p4_set_q)) begin
       l5_way_valid = l5_way_valid & ~wr_ways_q;
-    if (wr_fill_q & (wr_set_q == p4_set_q))
+      l5_fail = l5_fail & ~wr_ways_q;
+    end
+    if (wr_fill_q & (wr_set_q == p4_set_q)) begin
       l5_way_valid[wr_way_q] = 1'b1;
+      l5_fail[wr_way_q] = 1'b0;
+    end
   end
 
   always_comb begin
@@ -614,6 +690,49 @@
     p5_tag_q <= p4_tag_q;
   end
 
+  // PENDING CLEAR
+  // A lookup that finds a failing way records the lowest one if no clear is
+  // pending. Other failing ways wait for a later read. A fill or scan write to
+  // the clear's set and way, seen in the write record, cancels it, and it takes
+  // no slot in that cycle.
+  logic       clear_found;
+  logic [1:0] clear_new_way;
+
+  assign clear_found = p4_lookup_q & (|l5_fail);
+  assign clear_cancel = (wr_set_q == clear_set_q) & ((wr_fill_q & (wr_way_q == clear_way_q)) | (wr_clear_q & wr_ways_q[clear_way_q]));
+
+  always_comb begin
+    if (l5_fail[0])
+      clear_new_way = 2'd0;
+    else if (l5_fail[1])
+      clear_new_way = 2'd1;
+    else if (l5_fail[2])
+      clear_new_way = 2'd2;
+    else
+      clear_new_way = 2'd3;
+  end
+
+  always_comb begin
+    for (int w = 0; w < 4; w++)
+      clear_ways[w] = clear_way_q == 2'(w);
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      clear_valid_q <= 1'b0;
+    else if (clear_valid_q & (clear_grant | clear_cancel))
+      clear_valid_q <= 1'b0;
+    else if (!clear_valid_q & clear_found)
+      clear_valid_q <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!clear_valid_q & clear_found) begin
+      clear_set_q <= p4_set_q;
+      clear_way_q <= clear_new_way;
+    end
+  end
+
   // L6 RESULT REGISTERS
   // A waiter leaves only in a cycle without a hit or untracked result.
   always_ff @(posedge clk) begin
--- a/rtl/lpm_lane_pending.sv
+++ b/rtl/lpm_lane_pending.sv
@@ -17,6 +17,7 @@
   output logic [4:0]         free_index,
   input  logic               alloc_valid,
   input  logic [43:0]        alloc_key,
+  input  logic [2:0]         alloc_parity,     // key and valid bit
   input  logic [1:0]         alloc_way,
   input  logic               merge_valid,
   input  logic [4:0]         merge_index,
@@ -33,14 +34,17 @@
   input  logic [4:0]         fill_index,
   input  logic               fill_found,
   input  logic [15:0]        fill_next_hop,
+  input  logic [2:0]         fill_parity,      // next hop
   output logic               fill_drop,
 
   // Cache write
   output logic               write_ready,
+  output logic               write_empty,
   output logic [4:0]         write_entry,
   output logic [43:0]        write_key,
   output logic [1:0]         write_way,
   output logic [15:0]        write_next_hop,
+  output logic [2:0]         write_parity,
   input  logic               write_grant,
   input  logic               written_valid,
   input  logic [4:0]         written_entry,
@@ -69,6 +73,7 @@
 
   // Entry fields, padded to the 32 codes of a 5-bit index.
   logic [31:0][43:0] entry_key;
+  logic [31:0][2:0]  entry_parity;     // with the fill's next hop added
   logic [31:0][1:0]  entry_way;
   logic [31:0][15:0] entry_next_hop;
   logic [31:0]       entry_found;
@@ -113,6 +118,7 @@
     logic         pending_q;        // cache write queued
     logic         pending_d;
     logic [43:0]  key_q;
+    logic [2:0]   parity_q;
     logic [1:0]   way_q;
     logic [15:0]  next_hop_q;
     logic         found_q;
@@ -215,6 +221,7 @@
 
     always_ff @(posedge key_clk) begin
       key_q <= alloc_key;
+      parity_q <= alloc_parity;
       way_q <= alloc_way;
     end
 
@@ -237,10 +244,15 @@
     assign entry_found[e] = found_q;
     assign marked_all[e] = marked[e];
     assign stale[e] = stale_q;
+
+    // The next hop's parity is added ahead of the fill-index select, which
+    // keeps the queue slots' loads from the fill index at their frozen depth.
+    assign entry_parity[e] = parity_q ^ fill_parity;
   end
 
   for (genvar e = ENTRIES; e < 32; e++) begin : g_unused
     assign entry_key[e] = 44'd0;
+    assign entry_parity[e] = 3'd0;
     assign entry_way[e] = 2'd0;
     assign entry_next_hop[e] = 16'd0;
     assign entry_found[e] = 1'b0;
@@ -264,6 +276,7 @@
   logic [QUEUE_DEPTH-1:0]       queue_live_q;
   logic [QUEUE_DEPTH-1:0][4:0]  queue_entry;
   logic [QUEUE_DEPTH-1:0][43:0] queue_key;
+  logic [QUEUE_DEPTH-1:0][2:0]  queue_parity;
   logic [QUEUE_DEPTH-1:0][1:0]  queue_way;
   logic [QUEUE_DEPTH-1:0][15:0] queue_next_hop;
   logic [1:0]                   head_q;
@@ -274,6 +287,7 @@
   // A slot is live from its enqueue until it is written or cancelled.
   assign queue_full = count_q[2];
   assign write_ready = queue_live_q[head_q];
+  assign write_empty = count_q == 3'd0;
   assign pop = (count_q != 3'd0) & (!queue_live_q[head_q] | write_grant);
 
   always_ff @(posedge clk) begin
@@ -302,6 +316,7 @@
     logic        slot_clk;
     logic [4:0]  entry_q;
     logic [43:0] key_q;
+    logic [2:0]  parity_q;
     logic [1:0]  way_q;
     logic [15:0] next_hop_q;
 
@@ -315,18 +330,21 @@
     always_ff @(posedge slot_clk) begin
       entry_q <= fill_index;
       key_q <= entry_key[fill_index];
+      parity_q <= entry_parity[fill_index];
       way_q <= entry_way[fill_index];
       next_hop_q <= fill_next_hop;
     end
 
     assign queue_entry[q] = entry_q;
     assign queue_key[q] = key_q;
+    assign queue_parity[q] = parity_q;
     assign queue_way[q] = way_q;
     assign queue_next_hop[q] = next_hop_q;
   end
 
   assign write_entry = queue_entry[head_q];
   assign write_key = queue_key[head_q];
+  assign write_parity = queue_parity[head_q];
   assign write_way = queue_way[head_q];
   assign write_next_hop = queue_next_hop[head_q];
 
