`timescale 1ns/1ps

module lpm_lane_tb;
  import lpm_ref_pkg::*;

  localparam int OPEN_CYCLE   = 260;   // first lookup accepted, after the edge sampling rst_n high
  localparam int CREDITS      = 8;
  localparam int INV_BOUND    = 6666;  // inv_valid sampled in cycle V, inv_done by cycle V + 6666
  localparam int ENTRIES      = 20;    // pending entries per lane
  localparam int WAITERS      = 2 * ENTRIES;
  localparam int STALE_MARGIN = 10;    // invalidation at the pin to its entries being marked

  typedef enum int {
    EXPECT_ANY,
    EXPECT_HIT,
    EXPECT_MISS,
    EXPECT_UNTRACKED,
    EXPECT_TRACKED
  } expect_t;

  // RUN SELECTION
  string       test_name = "basic";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int          max_cycles = 150000;

  // CLOCK
  real  period_ns = 0.889;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;
  logic        lk_req_valid = 1'b0;
  logic [43:0] lk_req_key = '0;
  logic [7:0]  lk_req_tag = '0;
  logic        lk_res_valid;
  logic [15:0] lk_res_next_hop;
  logic [7:0]  lk_res_tag;
  logic        lk_res_hit;
  logic        miss_valid;
  logic [4:0]  miss_index;
  logic [43:0] miss_key;
  logic        miss_credit = 1'b0;
  logic        fill_valid = 1'b0;
  logic [4:0]  fill_index = '0;
  logic        fill_found = 1'b0;
  logic [15:0] fill_next_hop = '0;
  logic        inv_valid = 1'b0;
  logic [11:0] inv_vrf = '0;
  logic [31:0] inv_prefix = '0;
  logic [5:0]  inv_length = '0;
  logic        inv_done;
  logic        evt_hit;
  logic        evt_miss;
  logic        evt_merge;
  logic        evt_untracked;
  logic        evt_fill_drop;

  lpm_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .lk_req_valid    (lk_req_valid),
    .lk_req_key      (lk_req_key),
    .lk_req_tag      (lk_req_tag),
    .lk_res_valid    (lk_res_valid),
    .lk_res_next_hop (lk_res_next_hop),
    .lk_res_tag      (lk_res_tag),
    .lk_res_hit      (lk_res_hit),
    .miss_valid      (miss_valid),
    .miss_index      (miss_index),
    .miss_key        (miss_key),
    .miss_credit     (miss_credit),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_found      (fill_found),
    .fill_next_hop   (fill_next_hop),
    .inv_valid       (inv_valid),
    .inv_vrf         (inv_vrf),
    .inv_prefix      (inv_prefix),
    .inv_length      (inv_length),
    .inv_done        (inv_done),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_merge       (evt_merge),
    .evt_untracked   (evt_untracked),
    .evt_fill_drop   (evt_fill_drop)
  );

  // RANDOM NUMBERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // ERRORS
  int cycle = 0;
  int errors = 0;
  int stop_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (stop_cycle == 0)
      stop_cycle = cycle + 40;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ROUTE TABLE VERSIONS
  // Version v is the table after the first v updates. Results may come from any version
  // between the last one whose invalidation is done and the newest one.
  lpm_route_table versions [int];
  int             table_version = 0;
  int             acked_version = 0;
  logic [15:0]    next_hop_counter = 16'h4000;

  function automatic logic [15:0] new_next_hop();
    next_hop_counter++;
    return next_hop_counter;
  endfunction

  function automatic bit result_allowed(logic [43:0] key, logic hit, logic [15:0] next_hop);
    for (int v = acked_version; v <= table_version; v++)
      if (versions[v].expected_result(key) == {hit, next_hop})
        return 1;
    return 0;
  endfunction

  function automatic void prune_versions();
    int v;
    while (versions.first(v) && v < acked_version)
      versions.delete(v);
  endfunction

  function automatic logic [16:0] current_answer(logic [43:0] key);
    return versions[table_version].expected_result(key);
  endfunction

  // Version 0, written before the first lookup, so no invalidation is needed.
  function automatic void initial_route(logic [11:0] vrf, logic [31:0] prefix, int length,
                                        logic [15:0] next_hop);
    if (versions[0].insert(vrf, prefix, length, next_hop) != STATUS_INSERTED)
      fail("bench: initial route not inserted");
  endfunction

  // RESET STATE
  bit reset_active = 1'b0;
  bit released = 1'b0;
  int reset_low_edge = -100;
  int first_low_edge = -1;
  int open_edge = 1 << 30;

  // LOOKUP BOOKKEEPING
  bit          tag_busy [256];
  logic [43:0] tag_key [256];
  int          tag_presented [256];
  expect_t     tag_expect [256];
  int          tag_lookup [256];
  int          tag_pointer = 0;
  int          lookup_count = 0;
  int          last_lookup = 0;

  // RESULTS BY LOOKUP NUMBER
  bit          result_seen [int];
  int          result_cycle [int];
  logic        result_hit [int];
  logic [15:0] result_next_hop [int];
  bit          history [7];

  // ENGINE AND TOP MODEL
  bit          miss_outstanding [32];
  logic [43:0] miss_key_of [32];
  int          miss_sent [32];
  logic [16:0] miss_answer [32];
  int          miss_due [32];
  bit          miss_hold [32];
  logic [43:0] index_last_key [32];
  bit          index_stale_possible [32];
  bit          index_used [32];
  int          credit_due [$];
  int          lane_credits = CREDITS;
  bit          credit_hold = 1'b0;
  int          credit_delay_min = 2;
  int          credit_delay_max = 5;
  int          credit_spacing = 0;        // least distance between credits, 0 for none
  int          credit_last = 0;
  int          index_sends [32];
  int          fill_delay_min = 8;
  int          fill_delay_max = 20;
  bit          hold_new_misses = 1'b0;
  int          misses_for_key [logic [43:0]];
  int          index_for_key [logic [43:0]];

  // INVALIDATION
  bit          inv_request = 1'b0;
  logic [11:0] request_vrf;
  logic [31:0] request_prefix;
  int          request_length;
  bit          inv_outstanding = 1'b0;
  int          inv_edge = 0;
  int          inv_version = 0;
  int          inv_latency_max = 0;
  bit          inv_late_reported = 1'b0;
  int          inv_count = 0;
  int          last_inv_edge = -100000;
  logic [11:0] last_inv_vrf;
  logic [31:0] last_inv_prefix;
  int          last_inv_length;
  int          last_old_hit = -100000;   // presented cycle of the last hit on a way being cleared

  // COUNTS SINCE THE LAST RESET
  int accepted;
  int results;
  int untracked_results;
  int fixed_hit_results;
  int misses_received;
  int fills_found;
  int resend_candidates;
  int events_hit;
  int events_miss;
  int events_merge;
  int events_untracked;
  int events_fill_drop;

  function automatic void clear_counts();
    accepted          = 0;
    results           = 0;
    untracked_results = 0;
    fixed_hit_results = 0;
    misses_received   = 0;
    fills_found       = 0;
    resend_candidates = 0;
    events_hit        = 0;
    events_miss       = 0;
    events_merge      = 0;
    events_untracked  = 0;
    events_fill_drop  = 0;
  endfunction

  // The whole top and engine are reset with the lane, so nothing in flight survives.
  function automatic void flush_after_reset();
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 1'b0;
    for (int index = 0; index < 32; index++) begin
      miss_outstanding[index]     = 1'b0;
      index_used[index]           = 1'b0;
      index_stale_possible[index] = 1'b0;
      index_sends[index]          = 0;
    end
    credit_due.delete();
    lane_credits    = CREDITS;
    inv_outstanding = 1'b0;
    inv_request     = 1'b0;
    acked_version   = table_version;
    misses_for_key.delete();
    index_for_key.delete();
    clear_counts();
  endfunction

  function automatic bit checks_enabled();
    return first_low_edge >= 0 && cycle >= first_low_edge + 2;
  endfunction

  function automatic bit quiet_required();
    if (reset_active)
      return cycle >= reset_low_edge + 2;
    return released && cycle <= open_edge;
  endfunction

  function automatic bit busy_with_key(logic [43:0] key);
    for (int tag = 0; tag < 256; tag++)
      if (tag_busy[tag] && tag_key[tag] == key)
        return 1;
    return 0;
  endfunction

  function automatic int earliest_waiter(logic [43:0] key);
    int earliest;
    earliest = cycle;
    for (int tag = 0; tag < 256; tag++)
      if (tag_busy[tag] && tag_key[tag] == key && tag_presented[tag] < earliest)
        earliest = tag_presented[tag];
    return earliest;
  endfunction

  // RESULT CHECKS
  function automatic void take_result();
    int   tag;
    bit   fixed;
    bit   untracked;
    tag = lk_res_tag;
    if (!tag_busy[tag]) begin
      fail($sformatf("result for tag %0d, which is not outstanding", tag));
      return;
    end
    fixed     = cycle == tag_presented[tag] + HIT_LATENCY;
    untracked = !lk_res_hit && lk_res_next_hop == NEXT_HOP_UNTRACKED;
    if (cycle < tag_presented[tag] + HIT_LATENCY)
      fail($sformatf("tag %0d answered %0d cycles after it was presented", tag,
                     cycle - tag_presented[tag]));
    if (untracked && !fixed)
      fail($sformatf("tag %0d untracked after %0d cycles", tag, cycle - tag_presented[tag]));
    if (!untracked && !result_allowed(tag_key[tag], lk_res_hit, lk_res_next_hop))
      fail($sformatf("tag %0d key %h gave hit %0d next hop %h, table versions %0d to %0d give %h",
                     tag, tag_key[tag], lk_res_hit, lk_res_next_hop, acked_version,
                     table_version, current_answer(tag_key[tag])));
    case (tag_expect[tag])
      EXPECT_HIT:
        if (!fixed || !lk_res_hit)
          fail($sformatf("tag %0d key %h expected a cache hit, got hit %0d after %0d cycles", tag,
                         tag_key[tag], lk_res_hit, cycle - tag_presented[tag]));
      EXPECT_MISS:
        if (fixed)
          fail($sformatf("tag %0d key %h expected a miss, answered at the hit latency", tag,
                         tag_key[tag]));
      EXPECT_UNTRACKED:
        if (!untracked)
          fail($sformatf("tag %0d key %h expected untracked", tag, tag_key[tag]));
      EXPECT_TRACKED:
        if (untracked)
          fail($sformatf("tag %0d key %h returned untracked", tag, tag_key[tag]));
      default: ;
    endcase
    tag_busy[tag]        = 1'b0;
    result_seen[tag_lookup[tag]]     = 1'b1;
    result_cycle[tag_lookup[tag]]    = cycle;
    result_hit[tag_lookup[tag]]      = lk_res_hit;
    result_next_hop[tag_lookup[tag]] = lk_res_next_hop;
    results++;
    if (untracked)
      untracked_results++;
    if (fixed && lk_res_hit)
      fixed_hit_results++;
    if (inv_outstanding && fixed && lk_res_hit
        && covers(last_inv_vrf, last_inv_prefix, last_inv_length, tag_key[tag])
        && current_answer(tag_key[tag]) != {1'b1, lk_res_next_hop})
      last_old_hit = tag_presented[tag];
  endfunction

  function automatic void take_lookup();
    int tag;
    tag = lk_req_tag;
    if (!tag_busy[tag] || tag_presented[tag] != cycle) begin
      fail("bench: lookup without a record");
      return;
    end
    if (reset_active || !released || cycle < open_edge) begin
      tag_busy[tag] = 1'b0;
      return;
    end
    accepted++;
  endfunction

  // MISS CHECKS
  function automatic void take_miss();
    int          index;
    int          credit_edge;
    logic [43:0] key;
    index = miss_index;
    key   = miss_key;
    if (lane_credits <= 0)
      fail($sformatf("miss index %0d sent without a credit", index));
    lane_credits--;
    if (miss_outstanding[index])
      fail($sformatf("miss index %0d sent again before its fill", index));
    for (int other = 0; other < 32; other++)
      if (miss_outstanding[other] && miss_key_of[other] == key)
        fail($sformatf("key %h has misses on index %0d and %0d", key, other, index));
    if (!busy_with_key(key) && !(index_used[index] && index_last_key[index] == key))
      fail($sformatf("miss for key %h, which no outstanding lookup holds", key));
    if (index_used[index] && index_last_key[index] == key
        && (index_stale_possible[index] || last_inv_edge >= miss_sent[index] - 400))
      resend_candidates++;
    else if (last_inv_edge >= earliest_waiter(key) - 2
             && covers(last_inv_vrf, last_inv_prefix, last_inv_length, key))
      index_stale_possible[index] = 1'b1;
    else
      index_stale_possible[index] = 1'b0;
    index_used[index]       = 1'b1;
    index_last_key[index]   = key;
    miss_outstanding[index] = 1'b1;
    miss_key_of[index]      = key;
    miss_sent[index]        = cycle;
    miss_answer[index]      = current_answer(key);
    miss_due[index]         = cycle + pick(fill_delay_min, fill_delay_max);
    miss_hold[index]        = hold_new_misses;
    credit_edge = cycle + pick(credit_delay_min, credit_delay_max);
    if (credit_spacing > 0 && credit_edge < credit_last + credit_spacing)
      credit_edge = credit_last + credit_spacing;
    credit_last = credit_edge;
    credit_due.push_back(credit_edge);
    index_sends[index]++;
    misses_received++;
    if (misses_for_key.exists(key))
      misses_for_key[key]++;
    else
      misses_for_key[key] = 1;
    index_for_key[key] = index;
  endfunction

  function automatic void take_inv_done();
    int latency;
    if (!inv_outstanding) begin
      fail("inv_done without an invalidation");
      return;
    end
    // The way read by the last old hit is cleared no earlier than 2 cycles after that lookup
    // was presented, and inv_done comes at least 6 cycles after the write.
    if (cycle < last_old_hit + 8)
      fail($sformatf("inv_done %0d cycles after a lookup that hit a way being cleared",
                     cycle - last_old_hit));
    latency = cycle - inv_edge;
    if (latency > inv_latency_max)
      inv_latency_max = latency;
    inv_outstanding = 1'b0;
    acked_version   = inv_version;
  endfunction

  function automatic void take_inv();
    last_old_hit    = -100000;
    last_inv_edge   = cycle;
    last_inv_vrf    = inv_vrf;
    last_inv_prefix = inv_prefix;
    last_inv_length = inv_length;
    for (int index = 0; index < 32; index++)
      if (index_used[index] && covers(inv_vrf, inv_prefix, inv_length, index_last_key[index])
          && (miss_outstanding[index] || busy_with_key(index_last_key[index])))
        index_stale_possible[index] = 1'b1;
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle++;

    if (!rst_n && !reset_active) begin
      reset_active   = 1'b1;
      reset_low_edge = cycle;
      open_edge      = 1 << 30;
      if (first_low_edge < 0)
        first_low_edge = cycle;
    end
    else if (rst_n && reset_active) begin
      reset_active = 1'b0;
      released     = 1'b1;
      open_edge    = cycle + OPEN_CYCLE;
    end

    if (checks_enabled()) begin
      if ($isunknown({lk_res_valid, miss_valid, inv_done, evt_hit, evt_miss, evt_merge,
                      evt_untracked, evt_fill_drop}))
        fail("unknown control output");
      if (!lk_res_valid && {lk_res_next_hop, lk_res_tag, lk_res_hit} != '0)
        fail("result fields not zero without lk_res_valid");
      if (!miss_valid && {miss_index, miss_key} != '0)
        fail("miss fields not zero without miss_valid");
    end

    if (checks_enabled() && quiet_required()) begin
      if (lk_res_valid || miss_valid || inv_done)
        fail($sformatf("result %0d, miss %0d or inv_done %0d during reset or sweep",
                       lk_res_valid, miss_valid, inv_done));
      if ({evt_hit, evt_miss, evt_merge, evt_untracked, evt_fill_drop} != '0)
        fail("event pulse during reset or sweep");
    end
    else if (checks_enabled()) begin
      if (lk_res_valid)
        take_result();
      if (miss_valid && !reset_active)
        take_miss();
      if (miss_credit)
        lane_credits++;
      if (lane_credits > CREDITS)
        fail("more credits returned than misses sent");
      if (inv_valid)
        take_inv();
      if (inv_done && !reset_active)
        take_inv_done();
      events_hit       += int'(evt_hit);
      events_miss      += int'(evt_miss);
      events_merge     += int'(evt_merge);
      events_untracked += int'(evt_untracked);
      events_fill_drop += int'(evt_fill_drop);
    end

    if (lk_req_valid)
      take_lookup();

    if (reset_active && cycle == reset_low_edge + 1)
      flush_after_reset();

    // Checked after take_inv_done, which accepts an inv_done sampled in cycle V + INV_BOUND.
    if (inv_outstanding && !inv_late_reported && cycle - inv_edge >= INV_BOUND) begin
      fail($sformatf("no inv_done by cycle V + %0d", INV_BOUND));
      inv_late_reported = 1'b1;
    end

    if (cycle >= max_cycles) begin
      fail("watchdog: run did not finish");
      finish_run();
    end
    if (stop_cycle != 0 && cycle >= stop_cycle)
      finish_run();
    -> tick;
  end

  // DRIVERS
  // Every input is driven at the falling edge from the model state of the last rising edge.
  function automatic void drive_engine();
    int best;
    miss_credit   = 1'b0;
    fill_valid    = 1'b0;
    fill_index    = '0;
    fill_found    = 1'b0;
    fill_next_hop = '0;
    inv_valid     = 1'b0;
    inv_vrf       = '0;
    inv_prefix    = '0;
    inv_length    = '0;
    if (!rst_n || reset_active)
      return;

    if (!credit_hold && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      miss_credit = 1'b1;
      void'(credit_due.pop_front());
    end

    best = -1;
    for (int index = 0; index < 32; index++)
      if (miss_outstanding[index] && !miss_hold[index] && miss_due[index] <= cycle + 1)
        if (best < 0 || miss_due[index] < miss_due[best])
          best = index;
    if (best >= 0) begin
      fill_valid    = 1'b1;
      fill_index    = 5'(best);
      fill_found    = miss_answer[best][16];
      fill_next_hop = miss_answer[best][15:0];
      miss_outstanding[best] = 1'b0;
      if (miss_answer[best][16])
        fills_found++;
    end

    if (inv_request) begin
      inv_valid       = 1'b1;
      inv_vrf         = request_vrf;
      inv_prefix      = request_prefix;
      inv_length      = 6'(request_length);
      inv_request     = 1'b0;
      inv_outstanding = 1'b1;
      inv_edge        = cycle + 1;
      inv_version     = table_version;
      inv_count++;
      inv_late_reported = 1'b0;
    end
  endfunction

  // Background lookups, used by the load and random runs.
  int          background = 0;     // 0 off, 1 one idle cycle per period, 2 random
  int          background_period = 8;
  int          background_percent = 50;
  logic [43:0] background_keys [$];
  int          fresh_percent = 0;
  int          fresh_counter = 0;

  function automatic int allocate_tag();
    for (int step = 0; step < 256; step++) begin
      int tag;
      tag = (tag_pointer + step) % 256;
      if (!tag_busy[tag]) begin
        tag_pointer = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bit window_full();
    for (int i = 0; i < 7; i++)
      if (!history[i])
        return 0;
    return 1;
  endfunction

  function automatic logic [43:0] fresh_key();
    fresh_counter++;
    return make_key(12'h005, 32'h0A00_0000 ^ (fresh_counter * 32'h0001_3579));
  endfunction

  function automatic bit present(logic [43:0] key, expect_t expectation);
    int tag;
    tag = allocate_tag();
    if (tag < 0)
      return 0;
    tag_busy[tag]      = 1'b1;
    tag_key[tag]       = key;
    tag_presented[tag] = cycle + 1;
    tag_expect[tag]    = expectation;
    tag_lookup[tag]    = lookup_count;
    result_seen[lookup_count] = 1'b0;
    last_lookup        = lookup_count;
    lookup_count++;
    lk_req_valid       = 1'b1;
    lk_req_key         = key;
    lk_req_tag         = 8'(tag);
    return 1;
  endfunction

  function automatic void drive_pipe(bit valid, logic [43:0] key, expect_t expectation);
    bit sent;
    sent         = 1'b0;
    lk_req_valid = 1'b0;
    lk_req_key   = {12'(next_random()), 32'(next_random())};
    lk_req_tag   = 8'(next_random());
    if (valid) begin
      if (window_full())
        fail("bench: more than seven lookups in eight cycles");
      else if (!present(key, expectation))
        fail("bench: no free tag");
      else
        sent = 1'b1;
    end
    else if (background != 0 && !window_full() && background_keys.size() > 0) begin
      bit want;
      logic [43:0] chosen;
      if (background == 1)
        want = (cycle + 1) % background_period != 0;
      else
        want = pick(0, 99) < background_percent;
      if (want) begin
        if (fresh_percent > 0 && pick(0, 99) < fresh_percent)
          chosen = fresh_key();
        else
          chosen = background_keys[pick(0, background_keys.size() - 1)];
        sent = present(chosen, EXPECT_ANY);
      end
    end
    for (int i = 6; i > 0; i--)
      history[i] = history[i - 1];
    history[0] = sent;
  endfunction

  // The scenario runs after the monitor at each rising edge and leaves its requests here.
  event        tick;
  logic        reset_level = 1'b0;
  bit          credit_force = 1'b0;
  bit          request_valid = 1'b0;
  logic [43:0] request_key = '0;
  expect_t     request_expect = EXPECT_ANY;

  always @(negedge clk) begin
    rst_n = reset_level;
    drive_engine();
    if (credit_force && rst_n) begin
      miss_credit  = 1'b1;
      credit_force = 1'b0;
    end
    drive_pipe(request_valid, request_key, request_expect);
    request_valid = 1'b0;
  end

  task automatic step(bit valid = 1'b0, logic [43:0] key = '0, expect_t expectation = EXPECT_ANY);
    request_valid  = valid;
    request_key    = key;
    request_expect = expectation;
    @(tick);
  endtask

  task automatic idle(int count);
    repeat (count)
      step();
  endtask

  task automatic lookup(logic [43:0] key, expect_t expectation = EXPECT_ANY);
    step(1'b1, key, expectation);
  endtask

  // SCENARIO HELPERS
  // Holds rst_n low for length edges. The next edge samples it high.
  task automatic assert_reset(int length);
    reset_level = 1'b0;
    repeat (length)
      step();
    reset_level = 1'b1;
  endtask

  task automatic reset_lane(int length);
    assert_reset(length);
    step();
    while (cycle + 1 < open_edge)
      step();
  endtask

  function automatic int outstanding_lookups();
    int count;
    count = 0;
    for (int tag = 0; tag < 256; tag++)
      count += int'(tag_busy[tag]);
    return count;
  endfunction

  function automatic int outstanding_misses();
    int count;
    count = 0;
    for (int index = 0; index < 32; index++)
      count += int'(miss_outstanding[index]);
    return count;
  endfunction

  task automatic wait_drained(int limit = 20000);
    int start;
    start = cycle;
    while (outstanding_lookups() != 0 || outstanding_misses() != 0 || inv_outstanding
           || inv_request || (credit_due.size() != 0 && !credit_hold)) begin
      if (cycle - start > limit) begin
        fail($sformatf("not drained: %0d lookups, %0d misses, invalidation %0d",
                       outstanding_lookups(), outstanding_misses(), inv_outstanding));
        return;
      end
      step();
    end
    idle(12);
  endtask

  task automatic wait_inv_done();
    while ((inv_outstanding || inv_request) && !inv_late_reported)
      step();
  endtask

  // Applies an update to the model table, and sends its invalidation one edge later.
  task automatic update_route(bit remove, logic [11:0] vrf, logic [31:0] prefix, int length,
                              logic [15:0] next_hop);
    lpm_route_table table_after;
    logic [2:0]     status;
    wait_inv_done();
    table_after = new();
    table_after.copy_from(versions[table_version]);
    if (remove)
      status = table_after.delete_route(vrf, prefix, length);
    else
      status = table_after.insert(vrf, prefix, length, next_hop);
    if (!status_changes_table(status)) begin
      fail($sformatf("bench: update status %0d changes nothing", status));
      return;
    end
    table_version++;
    versions[table_version] = table_after;
    request_vrf    = vrf;
    request_prefix = mask_prefix(prefix, length);
    request_length = length;
    step();
    inv_request = 1'b1;
    step();
    prune_versions();
  endtask

  task automatic wait_miss_of(logic [43:0] key, int count, int limit = 400);
    int start;
    start = cycle;
    while (!misses_for_key.exists(key) || misses_for_key[key] < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("key %h: expected miss number %0d was not sent", key, count));
        return;
      end
      step();
    end
  endtask

  function automatic int misses_of(logic [43:0] key);
    return misses_for_key.exists(key) ? misses_for_key[key] : 0;
  endfunction

  function automatic void expect_misses(logic [43:0] key, int low, int high);
    if (misses_of(key) < low || misses_of(key) > high)
      fail($sformatf("key %h sent %0d misses, expected %0d to %0d", key, misses_of(key), low,
                     high));
  endfunction

  function automatic void release_key(logic [43:0] key, int edge_cycle);
    for (int index = 0; index < 32; index++)
      if (miss_outstanding[index] && miss_key_of[index] == key) begin
        miss_hold[index] = 1'b0;
        miss_due[index]  = edge_cycle;
      end
  endfunction

  function automatic void release_all();
    hold_new_misses = 1'b0;
    for (int index = 0; index < 32; index++)
      if (miss_hold[index]) begin
        miss_hold[index] = 1'b0;
        miss_due[index]  = cycle + 1 + index;
      end
  endfunction

  function automatic void expect_result(int number, logic hit, logic [15:0] next_hop, string what);
    if (!result_seen[number])
      fail($sformatf("%s: lookup %0d has no result", what, number));
    else if (result_hit[number] != hit || result_next_hop[number] != next_hop)
      fail($sformatf("%s: lookup %0d gave hit %0d next hop %h, expected %0d %h", what, number,
                     result_hit[number], result_next_hop[number], hit, next_hop));
  endfunction

  function automatic void check_counts(bit exact_misses);
    if (events_hit + events_miss + events_merge + events_untracked != accepted)
      fail($sformatf("events hit %0d miss %0d merge %0d untracked %0d for %0d lookups",
                     events_hit, events_miss, events_merge, events_untracked, accepted));
    if (results != accepted)
      fail($sformatf("%0d results for %0d accepted lookups", results, accepted));
    if (events_untracked != untracked_results)
      fail($sformatf("%0d untracked events for %0d untracked results", events_untracked,
                     untracked_results));
    if (events_hit > fixed_hit_results)
      fail($sformatf("%0d hit events but only %0d hits at the hit latency", events_hit,
                     fixed_hit_results));
    if (events_miss > misses_received
        || misses_received > events_miss + (exact_misses ? 0 : resend_candidates))
      fail($sformatf("%0d miss events for %0d misses sent (%0d possible resends)", events_miss,
                     misses_received, resend_candidates));
    if (events_fill_drop > fills_found)
      fail($sformatf("%0d fill drops for %0d fills with a route", events_fill_drop, fills_found));
    if (lane_credits != CREDITS && !credit_hold)
      fail($sformatf("lane holds %0d credits when idle", lane_credits));
  endfunction

  // KEYS
  // VRF 1 holds nested routes, VRF 2 a few wide ones, VRF 3 none.
  bit routes_loaded = 1'b0;

  function automatic void standard_routes();
    if (routes_loaded)
      return;
    routes_loaded = 1'b1;
    initial_route(12'h001, 32'h0000_0000, 0, 16'h1000);
    initial_route(12'h001, 32'h0A00_0000, 8, 16'h1008);
    initial_route(12'h001, 32'h0A01_0000, 16, 16'h1016);
    initial_route(12'h001, 32'h0A01_0200, 24, 16'h1024);
    initial_route(12'h001, 32'h0A01_0203, 32, 16'h1032);
    initial_route(12'h001, 32'hAC10_0000, 12, 16'h1012);
    initial_route(12'h002, 32'hC0A8_0000, 16, 16'h2016);
    initial_route(12'h002, 32'hC0A8_0700, 24, 16'h2024);
    initial_route(12'h002, 32'h0000_0000, 1, 16'h2001);
    initial_route(12'hABC, 32'h0102_0304, 32, 16'hABC4);
  endfunction

  // Destinations 10.1.x.y with x from 3 up, all under 10.1.0.0/16.
  function automatic logic [43:0] key16(int n);
    return make_key(12'h001, {16'h0A01, 8'(3 + n / 251), 8'(n % 251)});
  endfunction

  // Keys of VRF 1 whose bytes XOR to zero, so that they share set 0 under the XOR fold.
  function automatic logic [43:0] set_zero_key(int n);
    logic [7:0] third;
    third = 8'(3 + n);
    return make_key(12'h001, {16'h0A01, third, third ^ 8'h0A});
  endfunction

  function automatic logic [43:0] key_no_route(int n);
    return make_key(12'h003, 32'(n) * 32'h9E37_79B9);
  endfunction

  // Destinations 192.168.x.y with x from 8 up, under 192.168.0.0/16 only.
  function automatic logic [43:0] key_vrf2(int n);
    return make_key(12'h002, {16'hC0A8, 8'(8 + n / 251), 8'(n % 251)});
  endfunction

  // BASIC RUN
  task automatic test_basic();
    logic [43:0] key;
    logic [43:0] other;
    logic [43:0] cached [4];
    int          lookups [4];
    int          fill_edge;

    standard_routes();
    reset_lane(8);

    // miss, fill, then a hit
    key = key16(1);
    lookup(key, EXPECT_MISS);
    lookups[0] = last_lookup;
    wait_drained();
    expect_result(lookups[0], 1'b1, 16'h1016, "first miss");
    lookup(key, EXPECT_HIT);
    wait_drained();
    expect_misses(key, 1, 1);

    // no route is never cached
    key = key_no_route(1);
    lookup(key, EXPECT_MISS);
    lookups[0] = last_lookup;
    wait_drained();
    expect_result(lookups[0], 1'b0, NEXT_HOP_NO_ROUTE, "no route");
    lookup(key, EXPECT_MISS);
    wait_drained();
    expect_misses(key, 2, 2);

    // merges one to four cycles apart
    fill_delay_min = 30;
    fill_delay_max = 30;
    for (int gap = 1; gap <= 4; gap++) begin
      key   = key16(10 + gap);
      other = key_no_route(10 + gap);
      lookup(key, EXPECT_MISS);
      lookup(other, EXPECT_MISS);
      idle(gap - 1);
      lookup(key, EXPECT_MISS);
      lookup(other, EXPECT_MISS);
      wait_drained();
      expect_misses(key, 1, 1);
      expect_misses(other, 1, 1);
    end
    key = key16(20);
    for (int i = 0; i < 4; i++)
      lookup(key, EXPECT_MISS);
    idle(1);
    other = key_no_route(20);
    for (int i = 0; i < 4; i++)
      lookup(other, EXPECT_MISS);
    wait_drained();
    expect_misses(key, 1, 1);
    expect_misses(other, 1, 1);

    // merges while the fill is already on its way back
    for (int delay = 0; delay <= 3; delay++) begin
      fill_delay_min = delay;
      fill_delay_max = delay;
      for (int gap = 1; gap <= 4; gap++) begin
        key = key16(30 + 4 * delay + gap);
        lookup(key, EXPECT_TRACKED);
        idle(gap - 1);
        lookup(key, EXPECT_TRACKED);
        idle(2);
        lookup(key, EXPECT_TRACKED);
        wait_drained();
        expect_misses(key, 1, 1);
      end
    end

    // lookups in every cycle around the cache write
    for (int phase = 0; phase < 16; phase++) begin
      fill_delay_min = phase;
      fill_delay_max = phase;
      key = key16(60 + phase);
      for (int round = 0; round < 5; round++) begin
        for (int i = 0; i < 7; i++)
          lookup(key, EXPECT_TRACKED);
        idle(1);
      end
      wait_drained();
      expect_misses(key, 1, 1);
    end

    // entry reuse right after the last waiter leaves
    fill_delay_min = 12;
    fill_delay_max = 12;
    for (int waiters = 1; waiters <= 2; waiters++)
      for (int offset = 0; offset <= 10; offset++) begin
        key   = key_no_route(100 + 20 * waiters + offset);
        other = key16(100 + 20 * waiters + offset);
        hold_new_misses = 1'b1;
        for (int i = 0; i < waiters; i++)
          lookup(key, EXPECT_MISS);
        wait_miss_of(key, 1);
        hold_new_misses = 1'b0;
        fill_edge = cycle + 3;
        release_key(key, fill_edge);
        while (cycle + 1 < fill_edge + offset)
          step();
        lookup(other, EXPECT_TRACKED);
        lookups[0] = last_lookup;
        lookup(key, EXPECT_TRACKED);
        lookups[1] = last_lookup;
        wait_drained();
        expect_result(lookups[0], 1'b1, 16'h1016, "reused entry, new key");
        expect_result(lookups[1], 1'b0, NEXT_HOP_NO_ROUTE, "reused entry, old key");
        expect_misses(other, 1, 1);
        expect_misses(key, 1, 2);
      end
    check_counts(1'b1);

    // hits at exactly six cycles, in order, from a clean cache
    reset_lane(8);
    fill_delay_min = 8;
    fill_delay_max = 20;
    cached[0] = make_key(12'h001, 32'h0A01_0203);
    cached[1] = make_key(12'h001, 32'h0A01_0277);
    cached[2] = make_key(12'h002, 32'hC0A8_0709);
    cached[3] = make_key(12'hABC, 32'h0102_0304);
    for (int i = 0; i < 4; i++)
      lookup(cached[i], EXPECT_MISS);
    wait_drained();
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 7; i++)
        lookup(cached[(round + i) % 4], EXPECT_HIT);
      idle(1);
    end
    wait_drained();
    for (int i = 0; i < 4; i++)
      expect_misses(cached[i], 1, 1);
    if (fixed_hit_results != 84)
      fail($sformatf("%0d hits at the hit latency, expected 84", fixed_hit_results));
    if (events_fill_drop != 0)
      fail("fill writes dropped with an idle pipe");
    probe_entries();
    check_counts(1'b1);
  endtask

  // UNTRACKED RUN
  task automatic test_untracked();
    int  first_untracked;
    int  tracked;
    int  entries;
    int  count;
    int  lookups [64];
    logic [43:0] key;

    standard_routes();
    reset_lane(8);

    // pending entries run out
    hold_new_misses = 1'b1;
    for (int i = 0; i < 30; i++) begin
      if (i % 7 == 6)
        idle(1);
      lookup(key16(400 + i), EXPECT_ANY);
      lookups[i] = last_lookup;
    end
    idle(40);
    first_untracked = -1;
    tracked = 0;
    for (int i = 0; i < 30; i++) begin
      bit untracked;
      untracked = result_seen[lookups[i]] && !result_hit[lookups[i]]
                  && result_next_hop[lookups[i]] == NEXT_HOP_UNTRACKED;
      if (untracked && first_untracked < 0)
        first_untracked = i;
      if (!untracked) begin
        tracked++;
        if (first_untracked >= 0)
          fail($sformatf("lookup %0d tracked after lookup %0d was untracked", i, first_untracked));
      end
    end
    $display("pending entries in use: %0d", tracked);
    if (tracked != ENTRIES)
      fail($sformatf("%0d lookups tracked before untracked ones, expected %0d", tracked, ENTRIES));
    if (misses_received != tracked)
      fail($sformatf("%0d misses sent for %0d tracked lookups", misses_received, tracked));

    // a waiter can still join a full table, a new key cannot
    lookup(key16(400), EXPECT_TRACKED);
    lookup(key16(429), EXPECT_UNTRACKED);
    idle(20);
    release_all();
    wait_drained();
    entries = tracked;
    for (int i = tracked; i < 30; i++) begin
      lookup(key16(400 + i), EXPECT_MISS);
      if ((i - tracked) % 7 == 6)
        wait_drained();
    end
    wait_drained();
    check_counts(1'b1);

    // waiter slots run out
    hold_new_misses = 1'b1;
    key = key16(500);
    for (int i = 0; i < 60; i++) begin
      if (i % 7 == 6)
        idle(1);
      lookup(key, EXPECT_ANY);
      lookups[i] = last_lookup;
    end
    idle(40);
    first_untracked = -1;
    tracked = 0;
    for (int i = 0; i < 60; i++) begin
      bit untracked;
      untracked = result_seen[lookups[i]] && !result_hit[lookups[i]]
                  && result_next_hop[lookups[i]] == NEXT_HOP_UNTRACKED;
      if (untracked && first_untracked < 0)
        first_untracked = i;
      if (!untracked) begin
        tracked++;
        if (first_untracked >= 0)
          fail($sformatf("waiter %0d tracked after waiter %0d was untracked", i, first_untracked));
      end
    end
    $display("waiters tracked for one key: %0d", tracked);
    if (tracked != WAITERS)
      fail($sformatf("%0d waiters tracked for one key, expected %0d", tracked, WAITERS));
    release_all();
    wait_drained();
    for (int i = 0; i < 60; i++)
      if (result_seen[lookups[i]] && result_hit[lookups[i]]
          && result_next_hop[lookups[i]] != 16'h1016)
        fail($sformatf("waiter %0d got next hop %h", i, result_next_hop[lookups[i]]));
    expect_misses(key, 1, 1);
    check_counts(1'b1);

    // credits are never exceeded, and all eight are used
    reset_lane(8);
    credit_hold     = 1'b1;
    hold_new_misses = 1'b1;
    count = entries < 12 ? entries : 12;
    for (int i = 0; i < count; i++) begin
      if (i % 7 == 6)
        idle(1);
      lookup(key16(600 + i), EXPECT_TRACKED);
    end
    idle(60);
    if (misses_received != (count < CREDITS ? count : CREDITS))
      fail($sformatf("%0d misses sent on %0d credits", misses_received, CREDITS));
    for (int i = 1; CREDITS + i <= count; i++) begin
      credit_force = 1'b1;
      void'(credit_due.pop_front());
      idle(30);
      if (misses_received != CREDITS + i)
        fail($sformatf("%0d misses sent after %0d credits came back", misses_received, i));
    end
    credit_hold = 1'b0;
    release_all();
    wait_drained();
    check_counts(1'b1);
  endtask

  // FILL QUEUE RUN
  task automatic test_fill_queue();
    logic [43:0] hits [4];
    logic [43:0] keys [8];
    logic [43:0] parked;
    logic [43:0] target;
    logic [16:0] answer;
    int          missed;
    int          number;

    standard_routes();
    reset_lane(8);
    fill_delay_min = 4;
    fill_delay_max = 8;
    hits[0] = make_key(12'h001, 32'h0A01_0203);
    hits[1] = make_key(12'h002, 32'hC0A8_0701);
    hits[2] = make_key(12'hABC, 32'h0102_0304);
    hits[3] = make_key(12'h001, 32'hAC11_0001);
    for (int i = 0; i < 4; i++)
      lookup(hits[i], EXPECT_MISS);
    wait_drained();
    for (int i = 0; i < 4; i++)
      background_keys.push_back(hits[i]);

    // a burst of fills under full load overflows the queue
    hold_new_misses = 1'b1;
    for (int i = 0; i < 8; i++) begin
      keys[i] = key16(700 + i);
      if (i == 7)
        idle(1);
      lookup(keys[i], EXPECT_MISS);
    end
    wait_miss_of(keys[7], 1);
    background = 1;
    idle(16);
    release_all();
    idle(200);
    background = 0;
    wait_drained();
    $display("fill writes dropped: %0d", events_fill_drop);
    if (events_fill_drop == 0)
      fail("no fill write dropped by a burst of eight fills under full load");
    missed = 0;
    for (int i = 0; i < 8; i++) begin
      int earlier;
      earlier = misses_of(keys[i]);
      lookup(keys[i], EXPECT_TRACKED);
      wait_drained();
      missed += misses_of(keys[i]) - earlier;
    end
    if (missed < events_fill_drop)
      fail($sformatf("%0d keys missed again after %0d dropped writes", missed, events_fill_drop));
    check_counts(1'b1);

    // queued writes inside an invalidated prefix are dropped
    // The target is in set 0, so the scan passes its set while the write still waits behind
    // three others.
    for (int offset = 0; offset < 7; offset++) begin
      parked = key_no_route(800 + offset);
      for (int i = 0; i < 3; i++)
        keys[i] = key_vrf2(800 + 10 * offset + i);
      target = set_zero_key(7 * offset);
      hold_new_misses = 1'b1;
      lookup(parked, EXPECT_MISS);
      for (int i = 0; i < 3; i++)
        lookup(keys[i], EXPECT_MISS);
      lookup(target, EXPECT_MISS);
      wait_miss_of(target, 1);
      idle(8);
      hold_new_misses = 1'b0;
      while ((cycle + 1) % 8 != 0)
        step();
      idle(1);
      for (int i = 0; i < 3; i++)
        release_key(keys[i], cycle + 1 + i);
      release_key(target, cycle + 4);
      for (int i = 0; i < 7; i++) begin
        if (i == offset)
          update_route(1'b0, 12'h001, target[31:0], 32, new_next_hop());
        else
          lookup(parked, EXPECT_MISS);
      end
      background = 1;
      idle(160);
      background = 0;
      release_key(parked, cycle + 1);
      wait_drained();
      lookup(target, EXPECT_TRACKED);
      number = last_lookup;
      wait_drained();
      answer = versions[table_version].expected_result(target);
      expect_result(number, 1'b1, answer[15:0], "invalidated key after its queued write");
    end

    // a fill write made between a miss's read and its decision takes the way it wrote
    // Set 0 holds two ways. B's write waits for the idle slot after A, so it lands in A's L3
    // cycle and A must choose way 3.
    for (int offset = 0; offset < 7; offset++) begin
      logic [43:0] ways [4];
      int          start;
      reset_lane(8);
      for (int i = 0; i < 4; i++)
        ways[i] = set_zero_key(100 + 4 * offset + i);
      for (int i = 0; i < 2; i++) begin
        lookup(ways[i], EXPECT_MISS);
        wait_drained();
      end
      hold_new_misses = 1'b1;
      lookup(ways[2], EXPECT_MISS);
      wait_miss_of(ways[2], 1);
      hold_new_misses = 1'b0;
      while ((cycle + 1) % 8 != 1)
        step();
      start = cycle + 1;
      release_key(ways[2], start + offset);
      for (int i = 0; i < 6; i++)
        lookup(ways[i % 2], EXPECT_HIT);
      lookup(ways[3], EXPECT_MISS);
      wait_drained();
      for (int i = 0; i < 4; i++)
        lookup(ways[i], EXPECT_HIT);
      wait_drained();
    end
    probe_entries();
    check_counts(1'b0);
  endtask

  // INVALIDATION RUN
  task automatic test_invalidation();
    logic [43:0] cached [4];
    logic [43:0] loads [4];
    logic [43:0] key;
    logic [15:0] hop;
    int          lookups [16];
    int          index;
    int          start;
    int          old_results;
    int          new_results;

    standard_routes();
    reset_lane(8);
    fill_delay_min = 5;
    fill_delay_max = 15;
    cached[0] = make_key(12'h001, 32'h0A01_0709);
    cached[1] = make_key(12'h001, 32'h0A01_07C8);
    cached[2] = make_key(12'h002, 32'hC0A8_0909);
    cached[3] = make_key(12'h001, 32'h0A01_0203);
    for (int i = 0; i < 4; i++)
      lookup(cached[i], EXPECT_MISS);
    wait_drained();
    for (int i = 0; i < 4; i++)
      lookup(cached[i], EXPECT_HIT);
    wait_drained();

    // cached ways inside the prefix are cleared
    update_route(1'b0, 12'h001, 32'h0A01_0700, 24, new_next_hop());
    wait_inv_done();
    lookup(cached[0], EXPECT_MISS);
    lookup(cached[1], EXPECT_MISS);
    lookup(cached[2], EXPECT_ANY);
    lookup(cached[3], EXPECT_ANY);
    wait_drained();
    update_route(1'b0, 12'h001, 32'h0A01_0700, 24, new_next_hop());
    wait_inv_done();
    lookup(cached[0], EXPECT_MISS);
    wait_drained();
    update_route(1'b1, 12'h001, 32'h0A01_0700, 24, 16'h0000);
    wait_inv_done();
    lookup(cached[0], EXPECT_MISS);
    lookup(cached[1], EXPECT_MISS);
    wait_drained();
    update_route(1'b0, 12'h001, cached[1][31:0], 32, new_next_hop());
    wait_inv_done();
    lookup(cached[1], EXPECT_MISS);
    lookup(cached[0], EXPECT_ANY);
    wait_drained();
    for (int i = 0; i < 4; i++)
      lookup(cached[i], EXPECT_ANY);
    wait_drained();
    update_route(1'b0, 12'h001, 32'h0000_0000, 0, new_next_hop());
    wait_inv_done();
    lookup(cached[0], EXPECT_MISS);
    lookup(cached[1], EXPECT_MISS);
    lookup(cached[3], EXPECT_MISS);
    lookup(cached[2], EXPECT_ANY);
    wait_drained();
    check_counts(1'b0);

    // every way of one set is cleared, each key folds to set 0
    for (int victim = 0; victim < 4; victim++) begin
      logic [43:0] ways [4];
      reset_lane(8);
      for (int i = 0; i < 4; i++) begin
        ways[i] = set_zero_key(4 * victim + i);
        lookup(ways[i], EXPECT_MISS);
        wait_drained();
      end
      for (int i = 0; i < 4; i++)
        lookup(ways[i], EXPECT_HIT);
      wait_drained();
      update_route(1'b0, 12'h001, ways[victim][31:0], 32, new_next_hop());
      wait_inv_done();
      for (int i = 0; i < 4; i++)
        lookup(ways[i], i == victim ? EXPECT_MISS : EXPECT_ANY);
      wait_drained();
    end
    check_counts(1'b0);

    // a pending entry goes stale: its fill is dropped and the miss is sent again
    for (int delay = 1; delay <= 7; delay++) begin
      key = key16(900 + delay);
      hold_new_misses = 1'b1;
      lookup(key, EXPECT_MISS);
      lookups[0] = last_lookup;
      idle(1);
      lookup(key, EXPECT_MISS);
      lookups[1] = last_lookup;
      wait_miss_of(key, 1);
      hold_new_misses = 1'b0;
      index = index_for_key[key];
      hop = new_next_hop();
      update_route(1'b0, 12'h001, key[31:0], 32, hop);
      if (delay == 7)
        wait_inv_done();
      release_key(key, delay == 7 ? cycle + 1 : inv_edge + delay);
      wait_miss_of(key, 2);
      if (index_for_key[key] != index)
        fail($sformatf("stale miss resent on index %0d, first sent on %0d", index_for_key[key],
                       index));
      wait_drained();
      expect_result(lookups[0], 1'b1, hop, "first waiter of a stale entry");
      expect_result(lookups[1], 1'b1, hop, "second waiter of a stale entry");
    end
    check_counts(1'b0);

    // a filled entry whose waiters have not all left goes stale
    reset_lane(8);
    loads[0] = make_key(12'h001, 32'h0A01_0203);
    loads[1] = make_key(12'h002, 32'hC0A8_0701);
    loads[2] = make_key(12'hABC, 32'h0102_0304);
    loads[3] = make_key(12'h001, 32'hAC11_0001);
    for (int i = 0; i < 4; i++)
      lookup(loads[i], EXPECT_MISS);
    wait_drained();
    background_keys.delete();
    for (int i = 0; i < 4; i++)
      background_keys.push_back(loads[i]);
    key = key16(950);
    hold_new_misses = 1'b1;
    for (int i = 0; i < 14; i++) begin
      if (i % 7 == 6)
        idle(1);
      lookup(key, EXPECT_TRACKED);
      lookups[i] = last_lookup;
    end
    wait_miss_of(key, 1);
    hold_new_misses = 1'b0;
    index = index_for_key[key];
    background = 1;
    idle(8);
    release_key(key, cycle + 1);
    idle(2);
    hop = new_next_hop();
    update_route(1'b0, 12'h001, key[31:0], 32, hop);
    start = inv_edge;
    wait_miss_of(key, 2);
    if (index_for_key[key] != index)
      fail("filled stale entry resent on another index");
    idle(300);
    background = 0;
    wait_drained();
    old_results = 0;
    new_results = 0;
    for (int i = 0; i < 14; i++) begin
      if (result_next_hop[lookups[i]] == hop)
        new_results++;
      else
        old_results++;
      if (result_cycle[lookups[i]] >= start + STALE_MARGIN && result_next_hop[lookups[i]] != hop)
        fail($sformatf("waiter %0d left %0d cycles after the invalidation with next hop %h", i,
                       result_cycle[lookups[i]] - start, result_next_hop[lookups[i]]));
    end
    $display("waiters of the filled stale entry: %0d old, %0d new", old_results, new_results);
    if (new_results == 0)
      fail("no waiter was still waiting at the invalidation");
    probe_entries();
    check_counts(1'b0);
  endtask

  // CAPACITY PROBES
  int probe_counter = 5000;

  function automatic int next_probe();
    probe_counter++;
    return probe_counter;
  endfunction

  task automatic wait_misses_out(int count, int limit = 400);
    int start;
    start = cycle;
    while (outstanding_misses() < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d misses outstanding, expected %0d", outstanding_misses(), count));
        return;
      end
      step();
    end
  endtask

  // Keeps one idle cycle in eight while the scenario presents lookups back to back.
  task automatic lookup_paced(logic [43:0] key, expect_t expectation);
    if ((cycle + 1) % 8 == 0)
      step();
    lookup(key, expectation);
  endtask

  task automatic settle();
    wait_drained();
    idle(16);
    while ((cycle + 1) % 8 != 1)
      step();
  endtask

  // A leaked entry shows as an early untracked result.
  task automatic probe_entries();
    settle();
    hold_new_misses = 1'b1;
    for (int i = 0; i <= ENTRIES; i++)
      lookup_paced(key_no_route(next_probe()), i < ENTRIES ? EXPECT_MISS : EXPECT_UNTRACKED);
    wait_misses_out(ENTRIES);
    release_all();
    wait_drained();
  endtask

  // Entry e holds slot e and slot 20 + (e - rotation) mod 20. The fills come in falling
  // entry order, spaced so that each pair leaves alone, or in rising order back to back.
  task automatic probe_waiters(int rotation, bit spaced);
    logic [43:0] keys [ENTRIES];
    settle();
    for (int e = 0; e < ENTRIES; e++)
      keys[e] = key_no_route(next_probe());
    hold_new_misses = 1'b1;
    for (int i = 0; i < WAITERS; i++)
      lookup_paced(keys[(i + rotation * (i / ENTRIES)) % ENTRIES], EXPECT_MISS);
    lookup_paced(keys[rotation], EXPECT_UNTRACKED);
    wait_misses_out(ENTRIES);
    hold_new_misses = 1'b0;
    for (int e = 0; e < ENTRIES; e++)
      if (spaced)
        release_key(keys[ENTRIES - 1 - e], cycle + 2 + 8 * e);
      else
        release_key(keys[e], cycle + 2 + e);
    wait_drained();
  endtask

  // CAPACITY RUN
  task automatic test_capacity();
    logic [43:0] hits [4];
    logic [43:0] keys [4];
    logic [43:0] fillers [$];
    logic [43:0] key;
    logic [43:0] parked;
    logic [15:0] hop;
    int          start;

    standard_routes();
    reset_lane(8);
    probe_entries();
    probe_entries();

    // every entry paired with every upper waiter slot
    for (int rotation = 0; rotation < ENTRIES; rotation++) begin
      probe_waiters(rotation, 1'b1);
      probe_waiters(rotation, 1'b0);
    end
    probe_entries();

    // an entry is held while its cache write waits behind three others
    hits[0] = make_key(12'h001, 32'h0A01_0203);
    hits[1] = make_key(12'h002, 32'hC0A8_0701);
    hits[2] = make_key(12'hABC, 32'h0102_0304);
    hits[3] = make_key(12'h001, 32'hAC11_0001);
    for (int i = 0; i < 4; i++)
      lookup(hits[i], EXPECT_MISS);
    wait_drained();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      settle();
      fillers.delete();
      hold_new_misses = 1'b1;
      for (int i = 0; i < entry; i++) begin
        fillers.push_back(i >= entry - 3 && entry >= 4 ? key16(next_probe())
                                                       : key_no_route(next_probe()));
        lookup_paced(fillers[i], EXPECT_MISS);
      end
      key = key16(next_probe());
      lookup_paced(key, EXPECT_MISS);
      if (entry >= 4) begin
        parked = fillers[0];
        for (int i = 0; i < 3; i++)
          keys[i] = fillers[entry - 3 + i];
      end
      else begin
        for (int i = 0; i < 3; i++) begin
          keys[i] = key16(next_probe());
          lookup_paced(keys[i], EXPECT_MISS);
        end
        parked = key_no_route(next_probe());
        lookup_paced(parked, EXPECT_MISS);
      end
      wait_misses_out(entry >= 4 ? entry + 1 : entry + 5);
      while ((cycle + 1) % 8 != 1)
        step();
      start = cycle + 1;
      for (int i = 0; i < 3; i++)
        release_key(keys[i], start + i);
      release_key(key, start + 3);
      // merges into the parked entry keep the pipe busy without taking the result port
      while (cycle + 1 < start + 36) begin
        if ((cycle + 1) % 8 == 0)
          step();
        else if (cycle + 1 < start + 10)
          lookup(parked, EXPECT_MISS);
        else if ((cycle + 1 - start) % 5 == 2)
          lookup(key, EXPECT_TRACKED);
        else
          lookup(hits[(cycle + 1) % 4], EXPECT_ANY);
      end
      release_all();
      wait_drained();
      expect_misses(key, 1, 1);
    end
    probe_entries();

    // pending entries inside and just outside an invalidated prefix
    for (int round = 0; round < 4; round++) begin
      logic [43:0] pending [ENTRIES];
      bit          covered [ENTRIES];
      int          length;
      settle();
      hold_new_misses = 1'b1;
      for (int e = 0; e < ENTRIES; e++) begin
        covered[e] = round == 0 || (e + round) % 2 == 0;
        case (round)
          0, 1:    pending[e] = make_key(12'h001, {covered[e] ? 8'h0A : 8'h4A, 8'h01,
                                                   8'(40 + 4 * round + e / 8), 8'(e * 9)});
          default: pending[e] = make_key(12'h001, {16'h0A01, covered[e] ? 8'h14 : 8'h34,
                                                   8'(round * 40 + e)});
        endcase
        lookup_paced(pending[e], EXPECT_MISS);
      end
      wait_misses_out(ENTRIES);
      length = round < 2 ? 17 : 19;
      update_route(1'b0, 12'h001, 32'h0A01_0000, length, new_next_hop());
      wait_inv_done();
      release_all();
      wait_drained();
      for (int e = 0; e < ENTRIES; e++)
        expect_misses(pending[e], covered[e] ? 2 : 1, covered[e] ? 2 : 1);
    end
    probe_entries();
    check_counts(1'b0);
  endtask

  // SCAN RUN
  task automatic test_scan();
    logic [43:0] last_key;
    logic [43:0] key;
    int          start;

    standard_routes();
    reset_lane(8);

    // a way in set 255 is the last write, and lookups read it until the write
    last_key = make_key(12'h001, 32'h0A01_03F6);
    lookup(last_key, EXPECT_MISS);
    wait_drained();
    lookup(last_key, EXPECT_HIT);
    wait_drained();
    background_keys.delete();
    background_keys.push_back(last_key);
    fresh_percent = 0;
    background    = 1;
    idle(16);
    update_route(1'b0, 12'h001, last_key[31:0], 32, new_next_hop());
    wait_inv_done();
    idle(12);
    background = 0;
    wait_drained();
    probe_entries();

    // fill writes get their turn while a scan runs
    background_keys.delete();
    for (int i = 0; i < 4; i++) begin
      key = key_vrf2(3000 + i);
      lookup(key, EXPECT_MISS);
      background_keys.push_back(key);
    end
    wait_drained();
    fill_delay_min = 6;
    fill_delay_max = 6;
    background     = 1;
    idle(16);
    update_route(1'b0, 12'h001, 32'h0A01_0300, 24, new_next_hop());
    start = inv_edge;
    for (int i = 0; i < 6; i++) begin
      while (cycle + 1 < start + 150 + 250 * i || (cycle + 1) % 8 == 0)
        step();
      key = key_vrf2(3100 + i);
      lookup(key, EXPECT_MISS);
      idle(72);
      while ((cycle + 1) % 8 == 0)
        step();
      lookup(key, EXPECT_HIT);
    end
    if (!inv_outstanding)
      fail("scan finished before the fill writes were checked");
    wait_inv_done();
    background = 0;
    wait_drained();
    probe_entries();

    // every set has a way to clear, and fill writes contend for every idle slot
    reset_lane(8);
    fill_delay_min = 4;
    fill_delay_max = 12;
    for (int round = 0; round < 2; round++) begin
      for (int y = 0; y < 256; y++) begin
        lookup_paced(make_key(12'h001, {24'h0A01_03, 8'(y)}), EXPECT_ANY);
        if (y % 14 == 13)
          wait_drained();
      end
      wait_drained();
    end
    background_keys.delete();
    for (int i = 0; i < 3000; i++)
      background_keys.push_back(key_vrf2(4000 + i));
    background = 1;
    idle(200);
    inv_latency_max = 0;
    update_route(1'b0, 12'h001, 32'h0A01_0300, 24, new_next_hop());
    wait_inv_done();
    background = 0;
    wait_drained();
    $display("scan with every set to clear: %0d cycles, fill writes dropped %0d", inv_latency_max,
             events_fill_drop);
    if (events_fill_drop == 0)
      fail("fill writes never contended with the scan");
    probe_entries();
    check_counts(1'b0);
  endtask

  // ROUTES FOR THE LOAD AND RANDOM RUNS
  logic [11:0] candidate_vrf [$];
  logic [31:0] candidate_prefix [$];
  int          candidate_length [$];

  function automatic void add_candidate(logic [11:0] vrf, logic [31:0] prefix, int length);
    candidate_vrf.push_back(vrf);
    candidate_prefix.push_back(mask_prefix(prefix, length));
    candidate_length.push_back(length);
  endfunction

  function automatic void random_routes_and_keys(int key_count);
    int lengths [10] = '{0, 1, 8, 12, 16, 20, 24, 27, 31, 32};
    for (int vrf = 1; vrf <= 3; vrf++) begin
      add_candidate(12'(vrf), 32'h0000_0000, 0);
      void'(versions[0].insert(12'(vrf), 32'h0000_0000, 0, new_next_hop()));
    end
    for (int i = 0; i < key_count; i++) begin
      logic [11:0] vrf;
      logic [31:0] destination;
      vrf = 12'(1 + i % 3);
      destination = 32'h0A01_0000 ^ (32'(next_random()) & 32'h00FF_0F3F);
      background_keys.push_back(make_key(vrf, destination));
      if (i % 2 == 0)
        add_candidate(vrf, destination, lengths[pick(0, 9)]);
    end
    for (int i = 3; i < candidate_vrf.size(); i += 3)
      void'(versions[0].insert(candidate_vrf[i], candidate_prefix[i], candidate_length[i],
                               new_next_hop()));
  endfunction

  task automatic random_update();
    int          choice;
    logic [15:0] hop;
    bit          present_route;
    choice = pick(0, candidate_vrf.size() - 1);
    present_route = versions[table_version].contains(candidate_vrf[choice],
                                                      candidate_prefix[choice],
                                                      candidate_length[choice], hop);
    update_route(present_route && pick(0, 1) == 0, candidate_vrf[choice], candidate_prefix[choice],
                 candidate_length[choice], new_next_hop());
  endtask

  // FULL LOAD RUN
  task automatic test_load();
    random_routes_and_keys(48);
    reset_lane(8);
    fill_delay_min   = 2;
    fill_delay_max   = 40;
    credit_delay_min = 2;
    credit_delay_max = 6;
    background       = 1;
    fresh_percent    = 12;
    idle(300);
    for (int i = 0; i < 4; i++) begin
      random_update();
      wait_inv_done();
      idle(pick(20, 200));
    end
    background = 0;
    wait_drained();
    $display("invalidations %0d, longest %0d cycles, fill writes dropped %0d", inv_count,
             inv_latency_max, events_fill_drop);
    if (inv_count != 4)
      fail("not every invalidation was sent");
    check_counts(1'b0);
  endtask

  // RANDOM RUN
  task automatic test_random();
    int end_cycle;
    random_routes_and_keys(64);
    reset_lane(8);
    background    = 2;
    fresh_percent = 5;
    end_cycle     = cycle + 24000;
    while (cycle < end_cycle) begin
      background_percent = pick(20, 95);
      fill_delay_min     = pick(0, 20);
      fill_delay_max     = fill_delay_min + pick(0, 120);
      credit_delay_min   = pick(1, 6);
      credit_delay_max   = credit_delay_min + pick(0, 12);
      if (pick(0, 3) == 0) begin
        hold_new_misses = 1'b1;
        idle(pick(10, 80));
        release_all();
      end
      if (pick(0, 5) == 0) begin
        credit_hold = 1'b1;
        idle(pick(5, 60));
        credit_hold = 1'b0;
      end
      if (pick(0, 1) == 0 && !inv_outstanding)
        random_update();
      idle(pick(50, 600));
    end
    background = 0;
    release_all();
    wait_drained();
    $display("invalidations %0d, longest %0d cycles, results %0d", inv_count, inv_latency_max,
             results);
    check_counts(1'b0);
  endtask

  // WAITER SLOT RUN
  // Entries and waiter slots are both taken lowest first, so from an idle lane the keys below
  // land on known entry and slot numbers.
  task automatic wait_answered(logic [43:0] key, int limit = 400);
    int start;
    start = cycle;
    while (busy_with_key(key)) begin
      if (cycle - start > limit) begin
        fail($sformatf("key %h: lookups not answered", key));
        return;
      end
      step();
    end
  endtask

  // Keys 0 to count - 1 take entries and slots 0 to count - 1, with their misses held.
  task automatic occupy_entries(ref logic [43:0] keys [ENTRIES], input int count);
    settle();
    hold_new_misses = 1'b1;
    for (int i = 0; i < count; i++) begin
      keys[i] = key_no_route(next_probe());
      lookup_paced(keys[i], EXPECT_MISS);
    end
    wait_misses_out(count);
  endtask

  // Answers the held miss of one key, which frees its entry and slots.
  task automatic answer_one(logic [43:0] key);
    release_key(key, cycle + 1);
    wait_answered(key);
    idle(4);
  endtask

  // Entries below the given one stay allocated, and merges into a holder key of one of them
  // fill every slot below the free one, so each new key takes the given entry with the lowest
  // free slot as its only waiter. Entry 0 uses entry 1 as holder and never meets slot 1.
  task automatic lone_waiters(int entry);
    logic [43:0] keys [ENTRIES];
    logic [43:0] holder;
    logic [43:0] key;
    int          held;

    occupy_entries(keys, entry == 0 ? 2 : entry);
    if (entry == 0)
      answer_one(keys[0]);
    holder = keys[entry == 0 ? 1 : 0];
    held   = entry == 0 ? 1 : entry;
    while (held < WAITERS) begin
      key = key_no_route(next_probe());
      lookup_paced(key, EXPECT_MISS);
      wait_miss_of(key, 1);
      answer_one(key);
      lookup_paced(holder, EXPECT_MISS);
      held++;
    end
    release_all();
    wait_drained();
  endtask

  task automatic test_waiter_slots();
    logic [43:0] keys [ENTRIES];
    logic [43:0] late;

    standard_routes();
    reset_lane(8);

    // a slot that last held a waiter of another entry
    // Slot 8 takes a merge into entry 5 and keeps that entry number after the waiter leaves.
    // Entry 5 must still be freed, so its no-route key misses again.
    occupy_entries(keys, 9);
    answer_one(keys[8]);
    lookup_paced(keys[5], EXPECT_MISS);
    idle(8);
    release_all();
    wait_drained();
    lookup(keys[5], EXPECT_MISS);
    wait_drained();
    expect_misses(keys[5], 2, 2);

    // a low slot waits on a high entry
    // Slot 1 waits on entry 17 while entry 1 is reused and answered, so the key of entry 1
    // must miss again.
    occupy_entries(keys, 18);
    answer_one(keys[1]);
    lookup_paced(keys[17], EXPECT_MISS);
    late = key_no_route(next_probe());
    lookup_paced(late, EXPECT_MISS);
    wait_miss_of(late, 1);
    answer_one(late);
    lookup_paced(late, EXPECT_MISS);
    wait_miss_of(late, 2);
    release_all();
    wait_drained();
    expect_misses(late, 2, 2);

    // a high entry whose only waiter is in a low slot
    // Entry 17 and slot 14 are freed together, then entry 14 is reused with slot 18, so the
    // next new key takes entry 17 with slot 14 alone.
    occupy_entries(keys, 18);
    answer_one(keys[14]);
    lookup_paced(keys[17], EXPECT_MISS);
    late = key_no_route(next_probe());
    lookup_paced(late, EXPECT_MISS);
    wait_miss_of(late, 1);
    answer_one(keys[17]);
    late = key_no_route(next_probe());
    lookup_paced(late, EXPECT_MISS);
    wait_miss_of(late, 1);
    answer_one(late);
    release_all();
    wait_drained(2000);

    // every entry with its only waiter in each slot from its own number up
    for (int entry = 0; entry < ENTRIES; entry++)
      lone_waiters(entry);
    probe_entries();
    check_counts(1'b1);
  endtask

  // SCAN TURN RUN
  // The pipe leaves one idle cycle in seven. Contested slots must still alternate between the
  // scan and fill writes, so a fill that arrives during the scan is written and its key hits.
  task automatic test_scan_turns();
    logic [43:0] key;
    int          start;

    standard_routes();
    reset_lane(8);
    for (int i = 0; i < 4; i++) begin
      key = key_vrf2(6000 + i);
      lookup(key, EXPECT_MISS);
      background_keys.push_back(key);
    end
    wait_drained();
    fill_delay_min    = 6;
    fill_delay_max    = 6;
    background_period = 7;
    background        = 1;
    idle(21);
    update_route(1'b0, 12'h001, 32'h0A01_0300, 24, new_next_hop());
    start = inv_edge;
    for (int i = 0; i < 5; i++) begin
      while (cycle + 1 < start + 150 + 250 * i || (cycle + 1) % 7 == 0)
        step();
      key = key_vrf2(6100 + i);
      lookup(key, EXPECT_MISS);
      idle(72);
      while ((cycle + 1) % 7 == 0)
        step();
      lookup(key, EXPECT_HIT);
    end
    if (!inv_outstanding)
      fail("scan finished before the fill writes were checked");
    wait_inv_done();
    background = 0;
    wait_drained();
    check_counts(1'b0);
  endtask

  // CREDIT TURN RUN
  // Downstream frees one miss slot every CREDIT_SPACING cycles while the pipe presents a new key
  // in seven cycles of eight, so entries queue for credits at the miss port. Fills come one cycle
  // after their miss.
  localparam int CREDIT_SPACING = 21;
  localparam int TURN_BOUND     = 4 * ENTRIES * CREDIT_SPACING;

  int longest_wait = 0;
  bit wait_reported = 1'b0;

  function automatic void check_waits();
    int oldest;
    oldest = -1;
    for (int tag = 0; tag < 256; tag++)
      if (tag_busy[tag] && (oldest < 0 || tag_presented[tag] < tag_presented[oldest]))
        oldest = tag;
    if (oldest < 0 || cycle - tag_presented[oldest] <= longest_wait)
      return;
    longest_wait = cycle - tag_presented[oldest];
    if (longest_wait > TURN_BOUND && !wait_reported) begin
      wait_reported = 1'b1;
      fail($sformatf("tag %0d key %h unanswered after %0d cycles, bound %0d", oldest,
                     tag_key[oldest], longest_wait, TURN_BOUND));
    end
  endfunction

  task automatic test_credit_turns();
    int end_cycle;
    int fewest;
    int most;

    standard_routes();
    reset_lane(8);
    fill_delay_min = 1;
    fill_delay_max = 1;
    credit_spacing = CREDIT_SPACING;
    end_cycle      = cycle + 4 * TURN_BOUND;
    for (int n = 0; cycle < end_cycle && !wait_reported; n++) begin
      lookup_paced(key16(30000 + n), EXPECT_ANY);
      check_waits();
    end

    // drain
    while (outstanding_lookups() != 0 && !wait_reported) begin
      step();
      check_waits();
    end
    if (wait_reported)
      return;
    wait_drained();
    credit_spacing = 0;

    fewest = misses_received;
    most   = 0;
    for (int index = 0; index < ENTRIES; index++) begin
      fewest = index_sends[index] < fewest ? index_sends[index] : fewest;
      most   = index_sends[index] > most ? index_sends[index] : most;
    end
    $display("misses %0d, untracked %0d, longest wait %0d of %0d cycles, %0d to %0d per entry",
             misses_received, untracked_results, longest_wait, TURN_BOUND, fewest, most);
    if (untracked_results == 0)
      fail("pending entries never ran out, so no miss waited for a credit");
    check_counts(1'b1);
  endtask

  // RESET RUN
  // Presents lookups from first to last cycles after the open cycle, with one idle cycle at -2
  // so that the pipe rule holds.
  task automatic open_cycle_check(int first, int last);
    while (cycle + 1 < open_edge + first)
      step();
    for (int offset = first; offset <= last; offset++) begin
      if (offset == -2 && first < -2)
        idle(1);
      else
        lookup(key16(1000 + fresh_counter++), EXPECT_ANY);
    end
  endtask

  task automatic test_reset();
    logic [43:0] cached [4];

    // lookups around the open cycle after the first reset
    standard_routes();
    assert_reset(10);
    open_cycle_check(-8, 4);
    wait_drained();
    if (accepted != 5)
      fail($sformatf("%0d lookups accepted around the open cycle, expected 5", accepted));
    check_counts(1'b1);

    // reset in mid-traffic, with misses held and an invalidation running
    cached[0] = make_key(12'h001, 32'h0A01_0203);
    cached[1] = make_key(12'h001, 32'h0A01_0277);
    cached[2] = make_key(12'h002, 32'hC0A8_0709);
    cached[3] = make_key(12'hABC, 32'h0102_0304);
    for (int i = 0; i < 4; i++)
      lookup(cached[i], EXPECT_MISS);
    wait_drained();
    for (int i = 0; i < 4; i++)
      background_keys.push_back(cached[i]);
    for (int i = 0; i < 8; i++)
      background_keys.push_back(key16(1100 + i));
    background     = 1;
    fresh_percent  = 20;
    fill_delay_min = 10;
    fill_delay_max = 60;
    idle(100);
    update_route(1'b0, 12'h001, 32'h0A01_0204, 30, new_next_hop());
    idle(30);
    hold_new_misses = 1'b1;
    idle(7);
    assert_reset(8);
    background      = 0;
    hold_new_misses = 1'b0;
    open_cycle_check(-2, 2);
    wait_drained();
    if (accepted != 3)
      fail($sformatf("%0d lookups accepted around the open cycle, expected 3", accepted));
    for (int i = 0; i < 4; i++)
      lookup(cached[i], EXPECT_MISS);
    wait_drained();

    // credits start at eight again
    reset_lane(8);
    credit_hold     = 1'b1;
    hold_new_misses = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (i % 7 == 6)
        idle(1);
      lookup(key16(1200 + i), EXPECT_TRACKED);
    end
    idle(40);
    if (misses_received != CREDITS)
      fail($sformatf("%0d misses sent after reset, expected %0d", misses_received, CREDITS));
    credit_hold = 1'b0;
    release_all();
    wait_drained();
    check_counts(1'b1);

    // reset with only an invalidation in flight, then a long reset under load
    update_route(1'b0, 12'h002, 32'hC0A8_0700, 25, new_next_hop());
    idle(20);
    reset_lane(8);
    update_route(1'b0, 12'h002, 32'hC0A8_0780, 25, new_next_hop());
    wait_inv_done();
    if (inv_outstanding)
      fail("invalidation after reset never done");
    background    = 1;
    fresh_percent = 20;
    idle(150);
    assert_reset(300);
    background = 0;
    open_cycle_check(-1, 0);
    wait_drained();
    if (accepted != 1)
      fail($sformatf("%0d lookups accepted around the open cycle, expected 1", accepted));
    check_counts(1'b1);
  endtask

  // MAIN
  // Each run has its own process, which keeps the simulator's build small.
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    versions[0] = new();
    clear_counts();
    for (int i = 0; i < 7; i++)
      history[i] = 1'b0;
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 1'b0;
    if (!(test_name inside {"basic", "untracked", "fill_queue", "invalidation", "load", "random",
                            "reset", "waiter_slots", "scan_turns", "credit_turns"})) begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    started = 1'b1;
  end

  task automatic end_run();
    idle(20);
    finish_run();
  endtask

  initial begin
    wait (started);
    if (test_name == "basic") begin
      test_basic();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "untracked") begin
      test_untracked();
      test_capacity();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fill_queue") begin
      test_fill_queue();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "invalidation") begin
      test_invalidation();
      test_scan();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "load") begin
      test_load();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      test_reset();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "waiter_slots") begin
      test_waiter_slots();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "scan_turns") begin
      test_scan_turns();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credit_turns") begin
      test_credit_turns();
      end_run();
    end
  end

endmodule
