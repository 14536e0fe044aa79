// Lane partition: result cache, pending misses and invalidation scan for one pipe.
module lpm_lane #(
  parameter int PENDING_ENTRIES = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,        // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

  input  logic        lk_req_valid,
  input  logic [43:0] lk_req_key,
  input  logic [7:0]  lk_req_tag,
  output logic        lk_res_valid,
  output logic [15:0] lk_res_next_hop,
  output logic [7:0]  lk_res_tag,
  output logic        lk_res_hit,

  output logic        miss_valid,
  output logic [4:0]  miss_index,
  output logic [43:0] miss_key,
  input  logic        miss_credit,

  input  logic        fill_valid,
  input  logic [4:0]  fill_index,
  input  logic        fill_found,
  input  logic [15:0] fill_next_hop,

  input  logic        inv_valid,
  input  logic [11:0] inv_vrf,
  input  logic [31:0] inv_prefix,
  input  logic [5:0]  inv_length,
  output logic        inv_done,

  output logic        evt_hit,
  output logic        evt_miss,
  output logic        evt_merge,
  output logic        evt_untracked,
  output logic        evt_fill_drop
);

  localparam int ENTRIES = PENDING_ENTRIES;
  localparam int SLOTS = 2 * PENDING_ENTRIES;
  localparam logic [8:0] OPEN_COUNT = 9'd259;

  function automatic logic [7:0] set_of(input logic [43:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32] ^ {4'd0, key[43:40]};
  endfunction

  function automatic logic in_prefix(
    input logic [43:0] key,
    input logic [11:0] vrf,
    input logic [31:0] prefix,
    input logic [31:0] mask
  );
    return (key[43:32] == vrf) & (((key[31:0] ^ prefix) & mask) == 32'd0);
  endfunction

  assign scan_out = 2'b00;

  // PORT REGISTERS
  logic        rst_q;
  logic        reset;
  logic        p1_valid_q;
  logic [43:0] p1_key_q;
  logic [7:0]  p1_tag_q;
  logic        credit_q;
  logic        fill_valid_q;
  logic [4:0]  fill_index_q;
  logic        fill_found_q;
  logic [15:0] fill_next_hop_q;
  logic        inv_valid_q;
  logic [11:0] inv_vrf_q;
  logic [31:0] inv_prefix_q;
  logic [5:0]  inv_length_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  assign reset = !rst_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid_q <= 1'b0;
      credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
      inv_valid_q <= 1'b0;
    end
    else begin
      p1_valid_q <= lk_req_valid;
      credit_q <= miss_credit;
      fill_valid_q <= fill_valid;
      inv_valid_q <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_key_q <= lk_req_key;
    p1_tag_q <= lk_req_tag;
    fill_index_q <= fill_index;
    fill_found_q <= fill_found;
    fill_next_hop_q <= fill_next_hop;
    inv_vrf_q <= inv_vrf;
    inv_prefix_q <= inv_prefix;
    inv_length_q <= inv_length;
  end

  // RESET SWEEP
  // The counter stays at zero while reset is asserted and counts from release.
  // Sets 0 to 255 are written at counts 0 to 255, and the lookup held in the
  // port registers is first accepted when the count passes OPEN_COUNT.
  logic [8:0] sweep_count_q;
  logic       sweep_clk;
  logic       open_q;
  logic       sweep_write;

  lpm_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (reset | !open_q),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset)
      sweep_count_q <= 9'd0;
    else
      sweep_count_q <= sweep_count_q + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      open_q <= 1'b0;
    else if (sweep_count_q == OPEN_COUNT)
      open_q <= 1'b1;
  end

  assign sweep_write = !reset & !open_q & !sweep_count_q[8];

  // PENDING TABLE AND WAITERS
  logic [ENTRIES-1:0] pending_match;
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] filled;
  logic [ENTRIES-1:0] has_waiter;
  logic               entry_free;
  logic [4:0]         free_index;
  logic               waiter_free;
  logic               alloc;
  logic               merge;
  logic [4:0]         target_index;
  logic [1:0]         victim;
  logic               write_ready;
  logic [4:0]         write_entry;
  logic [43:0]        write_key;
  logic [1:0]         write_way;
  logic [15:0]        write_next_hop;
  logic               fill_grant;
  logic               wr_fill_q;
  logic [4:0]         wr_entry_q;
  logic               take;
  logic [7:0]         take_tag;
  logic [4:0]         take_entry;
  logic               read_found;
  logic [15:0]        read_next_hop;
  logic               p5_result_q;
  logic [43:0]        p4_key_q;
  logic [7:0]         p4_tag_q;
  logic               mark_valid;
  logic [11:0]        inv_vrf_cur;
  logic [31:0]        inv_prefix_cur;
  logic [31:0]        inv_mask_cur;

  lpm_lane_pending #(
    .ENTRIES (ENTRIES)
  ) u_pending (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .compare_key    (p1_key_q),
    .match          (pending_match),
    .allocated      (allocated),
    .filled         (filled),
    .free_found     (entry_free),
    .free_index     (free_index),
    .alloc_valid    (alloc),
    .alloc_key      (p4_key_q),
    .alloc_way      (victim),
    .merge_valid    (merge),
    .merge_index    (target_index),
    .has_waiter     (has_waiter),
    .mark_valid     (mark_valid),
    .mark_vrf       (inv_vrf_cur),
    .mark_prefix    (inv_prefix_cur),
    .mark_mask      (inv_mask_cur),
    .fill_valid     (fill_valid_q),
    .fill_index     (fill_index_q),
    .fill_found     (fill_found_q),
    .fill_next_hop  (fill_next_hop_q),
    .fill_drop      (evt_fill_drop),
    .write_ready    (write_ready),
    .write_entry    (write_entry),
    .write_key      (write_key),
    .write_way      (write_way),
    .write_next_hop (write_next_hop),
    .write_grant    (fill_grant),
    .written_valid  (wr_fill_q),
    .written_entry  (wr_entry_q),
    .read_index     (take_entry),
    .read_found     (read_found),
    .read_next_hop  (read_next_hop),
    .credit         (credit_q),
    .miss_valid     (miss_valid),
    .miss_index     (miss_index),
    .miss_key       (miss_key)
  );

  lpm_lane_waiters #(
    .ENTRIES (ENTRIES),
    .SLOTS   (SLOTS)
  ) u_waiters (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .free_found  (waiter_free),
    .add_valid   (merge | alloc),
    .add_tag     (p4_tag_q),
    .add_entry   (merge ? target_index : free_index),
    .filled      (filled),
    .has_waiter  (has_waiter),
    .output_free (!p5_result_q),
    .take        (take),
    .take_tag    (take_tag),
    .take_entry  (take_entry)
  );

  // INVALIDATION
  logic       scan_read_request;
  logic       scan_write_request;
  logic [7:0] scan_set;
  logic [3:0] scan_ways;
  logic       fill_block;
  logic       scan_grant;
  logic       p3_scan_q;
  logic [3:0] p3_clear_q;

  lpm_lane_scan u_scan (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .open          (open_q),
    .inv_valid     (inv_valid_q),
    .inv_vrf       (inv_vrf_q),
    .inv_prefix    (inv_prefix_q),
    .inv_length    (inv_length_q),
    .mark_valid    (mark_valid),
    .vrf           (inv_vrf_cur),
    .prefix        (inv_prefix_cur),
    .mask          (inv_mask_cur),
    .read_request  (scan_read_request),
    .write_request (scan_write_request),
    .set           (scan_set),
    .ways          (scan_ways),
    .fill_block    (fill_block),
    .grant         (scan_grant),
    .result_valid  (p3_scan_q),
    .result_clear  (p3_clear_q),
    .inv_done      (inv_done)
  );

  // L2 SLOT ARBITRATION
  // Idle slots go to the scan and to fill writes in turn. Fill writes are held
  // from a scan read until its write-back, so the set is not written in between.
  logic       lookup_slot;
  logic       idle_slot;
  logic       fill_request;
  logic       scan_request;
  logic       scan_turn_q;
  logic [7:0] lookup_set;

  assign lookup_slot = p1_valid_q & open_q;
  assign idle_slot = open_q & !p1_valid_q;
  assign scan_request = scan_read_request | scan_write_request;
  assign fill_request = write_ready & !fill_block;
  assign scan_grant = idle_slot & scan_request & (scan_turn_q | !fill_request);
  assign fill_grant = idle_slot & fill_request & !scan_grant;

  always_ff @(posedge clk) begin
    if (reset)
      scan_turn_q <= 1'b0;
    else if (scan_grant)
      scan_turn_q <= 1'b0;
    else if (fill_grant)
      scan_turn_q <= 1'b1;
  end

  // CACHE MEMORIES
  logic             sram_enable;
  logic [7:0]       sram_address;
  logic [3:0]       sram_write;
  logic [63:0]      sram_wdata;
  logic [3:0][63:0] sram_rdata;

  assign lookup_set = set_of(p1_key_q);
  assign sram_enable = lookup_slot | sweep_write | scan_grant | fill_grant;

  always_comb begin
    if (lookup_slot)
      sram_address = lookup_set;
    else if (sweep_write)
      sram_address = sweep_count_q[7:0];
    else if (scan_grant)
      sram_address = scan_set;
    else
      sram_address = set_of(write_key);
  end

  always_comb begin
    for (int w = 0; w < 4; w++)
      sram_write[w] = sweep_write | (scan_grant & scan_write_request & scan_ways[w]) | (fill_grant & (write_way == 2'(w)));
  end

  // Word: valid, three spare bits written zero, key, next hop. Sweep and scan
  // writes clear the whole word, and a fill never shares a slot with them.
  assign sram_wdata = (sweep_write | scan_write_request) ? 64'd0 : {1'b1, 3'b000, write_key, write_next_hop};

  for (genvar w = 0; w < 4; w++) begin : g_way
    lpm_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (sram_enable),
      .we    (sram_write[w]),
      .addr  (sram_address),
      .wdata (sram_wdata),
      .rdata (sram_rdata[w])
    );
  end

  // WRITE RECORD
  // Lookups that read a set before a write to it are forwarded the write from
  // this record in L4 and L5. An entry stays allocated for the cycle after its
  // write, which covers the lookup that is in L5 in the write cycle.
  logic        wr_clear_q;
  logic [7:0]  wr_set_q;
  logic [1:0]  wr_way_q;
  logic [3:0]  wr_ways_q;
  logic [43:0] wr_key_q;
  logic [15:0] wr_next_hop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_fill_q <= 1'b0;
      wr_clear_q <= 1'b0;
    end
    else begin
      wr_fill_q <= fill_grant;
      wr_clear_q <= scan_grant & scan_write_request;
    end
  end

  always_ff @(posedge clk) begin
    wr_set_q <= sram_address;
    wr_way_q <= write_way;
    wr_ways_q <= scan_ways;
    wr_key_q <= write_key;
    wr_next_hop_q <= write_next_hop;
    wr_entry_q <= write_entry;
  end

  // L2 REGISTERS
  logic               p2_lookup_q;
  logic               p2_scan_q;
  logic [43:0]        p2_key_q;
  logic [7:0]         p2_tag_q;
  logic [7:0]         p2_set_q;
  logic [ENTRIES-1:0] p2_pending_q;
  logic [2:0]         p2_same_q;     // same key as the lookup 1, 2 or 3 slots ahead
  logic               p3_lookup_q;
  logic [43:0]        p3_key_q;
  logic               p4_lookup_q;
  logic [2:0]         same_ahead;

  assign same_ahead[0] = p2_lookup_q & (p1_key_q == p2_key_q);
  assign same_ahead[1] = p3_lookup_q & (p1_key_q == p3_key_q);
  assign same_ahead[2] = p4_lookup_q & (p1_key_q == p4_key_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_lookup_q <= 1'b0;
      p2_scan_q <= 1'b0;
    end
    else begin
      p2_lookup_q <= lookup_slot;
      p2_scan_q <= scan_grant & scan_read_request;
    end
  end

  always_ff @(posedge clk) begin
    p2_key_q <= p1_key_q;
    p2_tag_q <= p1_tag_q;
    p2_set_q <= lookup_set;
    p2_pending_q <= pending_match;
    p2_same_q <= same_ahead;
  end

  // L3 WAY COMPARE
  // The way select is left to L4 to keep setup slack behind the read for a later check.
  logic [3:0]         way_valid;
  logic [3:0]         way_match;
  logic [3:0]         way_clear;
  logic [7:0]         p3_tag_q;
  logic [7:0]         p3_set_q;
  logic [3:0]         p3_match_q;
  logic [3:0][15:0]   p3_next_hop_q;
  logic [3:0]         p3_way_valid_q;
  logic [ENTRIES-1:0] p3_pending_q;
  logic [2:0]         p3_same_q;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_valid[w] = sram_rdata[w][63];
    assign way_match[w] = way_valid[w] & (sram_rdata[w][59:16] == p2_key_q);
    assign way_clear[w] = way_valid[w] & in_prefix(sram_rdata[w][59:16], inv_vrf_cur, inv_prefix_cur, inv_mask_cur);

    always_ff @(posedge clk)
      p3_next_hop_q[w] <= sram_rdata[w][15:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p3_lookup_q <= 1'b0;
      p3_scan_q <= 1'b0;
      p3_match_q <= 4'd0;
      p3_way_valid_q <= 4'd0;
      p3_clear_q <= 4'd0;
    end
    else begin
      p3_lookup_q <= p2_lookup_q;
      p3_scan_q <= p2_scan_q;
      p3_match_q <= way_match & {4{p2_lookup_q}};
      p3_way_valid_q <= way_valid & {4{p2_lookup_q}};
      p3_clear_q <= way_clear & {4{p2_scan_q}};
    end
  end

  always_ff @(posedge clk) begin
    p3_key_q <= p2_key_q;
    p3_tag_q <= p2_tag_q;
    p3_set_q <= p2_set_q;
    p3_pending_q <= p2_pending_q & allocated;
    p3_same_q <= p2_same_q;
  end

  // L4 HIT SELECT AND PENDING MATCH
  logic               l4_forward;
  logic               l4_hit;
  logic [15:0]        l4_next_hop;
  logic [3:0]         l4_way_valid;
  logic [ENTRIES-1:0] l4_pending;
  logic [4:0]         l4_pending_index;
  logic [3:0]         way_first;
  logic [15:0]        way_next_hop;

  assign way_first[0] = p3_match_q[0];
  assign way_first[1] = p3_match_q[1] & !p3_match_q[0];
  assign way_first[2] = p3_match_q[2] & !p3_match_q[1] & !p3_match_q[0];
  assign way_first[3] = p3_match_q[3] & !p3_match_q[2] & !p3_match_q[1] & !p3_match_q[0];

  always_comb begin
    way_next_hop = 16'd0;
    for (int w = 0; w < 4; w++)
      way_next_hop = way_next_hop | ({16{way_first[w]}} & p3_next_hop_q[w]);
  end

  assign l4_forward = p3_lookup_q & wr_fill_q & (wr_key_q == p3_key_q);
  assign l4_hit = (|p3_match_q) | l4_forward;
  assign l4_next_hop = l4_forward ? wr_next_hop_q : way_next_hop;
  assign l4_pending = p3_pending_q & allocated;

  always_comb begin
    l4_way_valid = p3_way_valid_q;
    if (wr_clear_q & (wr_set_q == p3_set_q))
      l4_way_valid = l4_way_valid & ~wr_ways_q;
    if (wr_fill_q & (wr_set_q == p3_set_q))
      l4_way_valid[wr_way_q] = 1'b1;
  end

  always_comb begin
    l4_pending_index = 5'd0;
    for (int e = 0; e < ENTRIES; e++)
      l4_pending_index = l4_pending_index | ({5{l4_pending[e]}} & 5'(e));
  end

  logic [7:0]         p4_set_q;
  logic               p4_hit_q;
  logic [15:0]        p4_next_hop_q;
  logic [3:0]         p4_way_valid_q;
  logic [ENTRIES-1:0] p4_pending_q;
  logic [4:0]         p4_pending_index_q;
  logic [2:0]         p4_same_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      p4_lookup_q <= 1'b0;
      p4_hit_q <= 1'b0;
    end
    else begin
      p4_lookup_q <= p3_lookup_q;
      p4_hit_q <= l4_hit;
    end
  end

  always_ff @(posedge clk) begin
    p4_key_q <= p3_key_q;
    p4_tag_q <= p3_tag_q;
    p4_set_q <= p3_set_q;
    p4_next_hop_q <= l4_next_hop;
    p4_way_valid_q <= l4_way_valid;
    p4_pending_q <= l4_pending;
    p4_pending_index_q <= l4_pending_index;
    p4_same_q <= p3_same_q;
  end

  // L5 MISS HANDLING
  logic        l5_forward;
  logic        l5_hit;
  logic [15:0] l5_next_hop;
  logic [3:0]  l5_way_valid;
  logic        own_valid;
  logic        target_valid;
  logic        miss;
  logic        untracked;
  logic [1:0]  victim_pointer_q;
  logic [2:0]  hist_valid_q;     // resolved entry of the last three slots
  logic [2:0][4:0] hist_entry_q;

  assign l5_forward = p4_lookup_q & wr_fill_q & (wr_key_q == p4_key_q);
  assign l5_hit = p4_hit_q | l5_forward;
  assign l5_next_hop = l5_forward ? wr_next_hop_q : p4_next_hop_q;

  always_comb begin
    l5_way_valid = p4_way_valid_q;
    if (wr_clear_q & (wr_set_q == p4_set_q))
      l5_way_valid = l5_way_valid & ~wr_ways_q;
    if (wr_fill_q & (wr_set_q == p4_set_q))
      l5_way_valid[wr_way_q] = 1'b1;
  end

  always_comb begin
    if (!l5_way_valid[0])
      victim = 2'd0;
    else if (!l5_way_valid[1])
      victim = 2'd1;
    else if (!l5_way_valid[2])
      victim = 2'd2;
    else if (!l5_way_valid[3])
      victim = 2'd3;
    else
      victim = victim_pointer_q;
  end

  // Misses allocated in the three slots ahead were not in the L2 compare, so
  // the nearest of them with the same key is taken first.
  assign own_valid = |(p4_pending_q & allocated);

  always_comb begin
    target_valid = 1'b1;
    if (p4_same_q[0] & hist_valid_q[0])
      target_index = hist_entry_q[0];
    else if (p4_same_q[1] & hist_valid_q[1])
      target_index = hist_entry_q[1];
    else if (p4_same_q[2] & hist_valid_q[2])
      target_index = hist_entry_q[2];
    else begin
      target_index = p4_pending_index_q;
      target_valid = own_valid;
    end
  end

  assign miss = p4_lookup_q & !l5_hit;
  assign merge = miss & target_valid & waiter_free;
  assign alloc = miss & !target_valid & entry_free & waiter_free;
  assign untracked = miss & !merge & !alloc;

  logic        p5_hit_q;
  logic [15:0] p5_next_hop_q;
  logic [7:0]  p5_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_pointer_q <= 2'd0;
      hist_valid_q <= 3'd0;
      p5_result_q <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_merge <= 1'b0;
      evt_untracked <= 1'b0;
    end
    else begin
      if (alloc & (&l5_way_valid))
        victim_pointer_q <= victim_pointer_q + 2'd1;
      hist_valid_q <= {hist_valid_q[1:0], merge | alloc};
      p5_result_q <= p4_lookup_q & !merge & !alloc;
      evt_hit <= p4_lookup_q & l5_hit;
      evt_miss <= alloc;
      evt_merge <= merge;
      evt_untracked <= untracked;
    end
  end

  always_ff @(posedge clk) begin
    hist_entry_q <= {hist_entry_q[1:0], merge ? target_index : free_index};
    p5_hit_q <= l5_hit;
    p5_next_hop_q <= l5_hit ? l5_next_hop : 16'hFFFF;
    p5_tag_q <= p4_tag_q;
  end

  // L6 RESULT REGISTERS
  // A waiter leaves only in a cycle without a hit or untracked result.
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_res_valid <= 1'b0;
      lk_res_hit <= 1'b0;
      lk_res_next_hop <= 16'd0;
      lk_res_tag <= 8'd0;
    end
    else if (p5_result_q) begin
      lk_res_valid <= 1'b1;
      lk_res_hit <= p5_hit_q;
      lk_res_next_hop <= p5_next_hop_q;
      lk_res_tag <= p5_tag_q;
    end
    else if (take) begin
      lk_res_valid <= 1'b1;
      lk_res_hit <= read_found;
      lk_res_next_hop <= read_next_hop;
      lk_res_tag <= take_tag;
    end
    else begin
      lk_res_valid <= 1'b0;
      lk_res_hit <= 1'b0;
      lk_res_next_hop <= 16'd0;
      lk_res_tag <= 8'd0;
    end
  end

endmodule
