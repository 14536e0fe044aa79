// Self-checking testbench of lpm_top, driven and checked at its ports only.
`timescale 1ns/1ps

module lpm_top_tb;
  import lpm_ref_pkg::*;

  localparam int LANES        = 4;
  localparam int QUIET_CYCLE  = LAST_RESULT_CYCLE + 2;   // first edge after F that samples no result
  localparam int READY_CYCLE  = FIRST_ACCEPT_CYCLE;      // an update is accepted from cycle E + 263
  localparam int ENTRIES_MIN  = 8;
  localparam int LANE_ENTRIES = 20;                      // PENDING_ENTRIES of the lanes as built
  localparam int ACK_CHANGED  = 6717;                    // table changed, acknowledged by cycle n + 6717
  localparam int ACK_KEPT     = 48;                      // refused or not found, by cycle n + 48
  localparam int ACK_BAD      = 2;                       // bad request, in exactly cycle n + 2
  localparam int RING_QUIET   = 3;                       // ring_out_valid sampled low from edge Fr + 3
  localparam int RING_OPEN    = 4;
  localparam int RING_TIMEOUT = 250;
  localparam realtime MARGIN_NS = 40.0;                  // crossing margin around clk resets and updates

  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_HIT  = 1;
  localparam int EXPECT_MISS = 2;
  localparam int EXPECT_TRACKED = 3;

  // RUN SELECTION
  string test_name = "workload";
  int    max_cycles = 200000;

  // CLOCKS
  real  period_ns = 0.889;
  real  clk_high_ns = 0.444;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // ring_clk starts at an odd offset, so its edges sweep across the clk period
  initial begin
    #1.37;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [3:0]  req_valid = '0;
  logic [43:0] req_key [LANES] = '{default: '0};
  logic [7:0]  req_tag [LANES] = '{default: '0};
  logic [3:0]  res_valid;
  logic [15:0] res_next_hop [LANES];
  logic [7:0]  res_tag [LANES];
  logic [3:0]  res_hit;
  logic        upd_valid = 1'b0;
  logic        upd_ready;
  logic [71:0] upd_data = '0;
  logic        upd_ack_valid;
  logic [3:0]  upd_ack_id;
  logic [2:0]  upd_ack_status;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  lpm_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .lk0_req_valid    (req_valid[0]),
    .lk0_req_key      (req_key[0]),
    .lk0_req_tag      (req_tag[0]),
    .lk0_res_valid    (res_valid[0]),
    .lk0_res_next_hop (res_next_hop[0]),
    .lk0_res_tag      (res_tag[0]),
    .lk0_res_hit      (res_hit[0]),
    .lk1_req_valid    (req_valid[1]),
    .lk1_req_key      (req_key[1]),
    .lk1_req_tag      (req_tag[1]),
    .lk1_res_valid    (res_valid[1]),
    .lk1_res_next_hop (res_next_hop[1]),
    .lk1_res_tag      (res_tag[1]),
    .lk1_res_hit      (res_hit[1]),
    .lk2_req_valid    (req_valid[2]),
    .lk2_req_key      (req_key[2]),
    .lk2_req_tag      (req_tag[2]),
    .lk2_res_valid    (res_valid[2]),
    .lk2_res_next_hop (res_next_hop[2]),
    .lk2_res_tag      (res_tag[2]),
    .lk2_res_hit      (res_hit[2]),
    .lk3_req_valid    (req_valid[3]),
    .lk3_req_key      (req_key[3]),
    .lk3_req_tag      (req_tag[3]),
    .lk3_res_valid    (res_valid[3]),
    .lk3_res_next_hop (res_next_hop[3]),
    .lk3_res_tag      (res_tag[3]),
    .lk3_res_hit      (res_hit[3]),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_data         (upd_data),
    .upd_ack_valid    (upd_ack_valid),
    .upd_ack_id       (upd_ack_id),
    .upd_ack_status   (upd_ack_status),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ERRORS AND CASE COUNTS
  int cycle = 0;
  int errors = 0;
  int results_checked = 0;
  int fixed_results = 0;
  int late_results = 0;
  int untracked_results = 0;
  int updates_checked = 0;
  int frames_checked = 0;
  int counters_checked = 0;
  int resets_checked = 0;
  int lookups_discarded = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  // KEYS
  function automatic logic [31:0] ip(int a, int b, int c, int d);
    return {8'(a), 8'(b), 8'(c), 8'(d)};
  endfunction

  function automatic logic [43:0] ip_key(logic [11:0] vrf, int a, int b, int c, int d);
    return {vrf, ip(a, b, c, d)};
  endfunction

  function automatic logic [7:0] cache_set(logic [43:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ key[39:32] ^ {4'd0, key[43:40]};
  endfunction

  // The last byte is chosen to place the key in the given cache set.
  function automatic logic [43:0] key_in_set(logic [11:0] vrf, int a, int b, int c, logic [7:0] set);
    logic [43:0] key;
    key = ip_key(vrf, a, b, c, 0);
    key[7:0] = cache_set(key) ^ set;
    return key;
  endfunction

  // TABLE VERSIONS
  // Version v is the table after the first v accepted updates since the last core reset.
  lpm_route_table version_table [int];
  int             accepted_updates = 0;
  int             acked_updates = 0;
  bit             ring_hold = 1'b0;
  int             ring_hold_version = 0;
  logic [16:0]    answer_memo [logic [75:0]];

  function automatic void clear_versions();
    version_table.delete();
    answer_memo.delete();
    version_table[0] = new();
    accepted_updates = 0;
    acked_updates = 0;
  endfunction

  function automatic logic [16:0] table_answer(int version, logic [43:0] key);
    logic [75:0] memo_key;
    memo_key = {32'(version), key};
    if (!answer_memo.exists(memo_key)) begin
      if (answer_memo.size() > 200000)
        answer_memo.delete();
      answer_memo[memo_key] = version_table[version].expected_result(key);
    end
    return answer_memo[memo_key];
  endfunction

  function automatic bit result_allowed(logic [43:0] key, logic hit, logic [15:0] next_hop);
    for (int v = acked_updates; v <= accepted_updates; v++)
      if (table_answer(v, key) == {hit, next_hop})
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [16:0] newest_answer(logic [43:0] key);
    return table_answer(accepted_updates, key);
  endfunction

  function automatic bit no_route_anywhere(logic [43:0] key);
    for (int v = acked_updates; v <= accepted_updates; v++)
      if (table_answer(v, key) != {1'b0, NEXT_HOP_NO_ROUTE})
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void prune_versions();
    int oldest;
    oldest = ring_hold && ring_hold_version < acked_updates ? ring_hold_version : acked_updates;
    for (int v = oldest - 1; v >= 0 && version_table.exists(v); v--)
      version_table.delete(v);
  endfunction

  // CORE RESET TRACKING
  typedef enum int {
    CORE_START,
    CORE_RESET,
    CORE_INIT,
    CORE_OPEN
  } core_state_t;

  core_state_t core_state = CORE_START;
  int          reset_edge = 0;          // F
  int          release_edge = 0;        // E
  int          open_edge = 1 << 30;
  bit          armed = 1'b0;
  bit          dropped = 1'b1;
  int          core_epoch = 0;
  realtime     reset_windows_start [$];
  realtime     reset_windows_end [$];

  // LOOKUP SOURCES
  typedef struct {
    logic [43:0] key;
    int          gap;        // idle cycles before it
    int          at_edge;    // exact edge when not zero
    int          expectation;
    bit          exact;
    logic [16:0] result;     // {hit, next hop} when exact
  } request_t;

  request_t    lane_queue [LANES][$];
  int          drive_run [LANES] = '{default: 0};
  int          tag_pointer [LANES] = '{default: 0};
  bit          tag_held [LANES][256];
  int          drive_expect [LANES][256];
  bit          drive_exact [LANES][256];
  logic [16:0] drive_result [LANES][256];
  bit          resubmit_untracked = 1'b0;
  bit          junk_when_idle = 1'b1;

  // LOOKUP SCOREBOARD
  bit          tag_outstanding [LANES][256];
  logic [43:0] tag_key [LANES][256];
  int          tag_edge [LANES][256];
  int          tag_expect [LANES][256];
  bit          tag_exact [LANES][256];
  logic [16:0] tag_result [LANES][256];
  int          tag_load [LANES][256];
  int          lane_outstanding [LANES] = '{default: 0};
  int          sample_run [LANES] = '{default: 0};
  int          first_accept_edge [LANES] = '{default: -1};

  // per lane counts since the last reset or counter clear
  int          seen_accepted [LANES] = '{default: 0};
  int          seen_fixed_hits [LANES] = '{default: 0};
  int          seen_untracked [LANES] = '{default: 0};
  int          seen_late [LANES] = '{default: 0};
  int          expect_miss [LANES] = '{default: -1};
  int          expect_merge [LANES] = '{default: -1};
  int          expect_drop_min [LANES] = '{default: 0};
  bit          expect_no_drop [LANES] = '{default: 1'b0};
  bit          counter_base_known = 1'b1;

  // throughput windows
  int          measure_from = 1 << 30;
  int          measure_to = 1 << 30;
  int          measured_hits = 0;
  int          measured_late = 0;

  function automatic void clear_lane_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      seen_accepted[lane] = 0;
      seen_fixed_hits[lane] = 0;
      seen_untracked[lane] = 0;
      seen_late[lane] = 0;
      expect_miss[lane] = -1;
      expect_merge[lane] = -1;
      expect_drop_min[lane] = 0;
      expect_no_drop[lane] = 1'b0;
    end
  endfunction

  // UPDATE PORT STATE
  typedef struct {
    logic [71:0] word;
    int          file_status;   // status given by a case file, or -1
  } update_t;

  update_t     update_queue [$];
  bit          update_back_to_back = 1'b0;
  bit          update_taken = 1'b0;
  bit          update_outstanding = 1'b0;
  logic [3:0]  outstanding_id = '0;
  logic [2:0]  outstanding_status = '0;
  int          outstanding_file_status = -1;
  int          transfer_edge = 0;
  int          last_ack_latency = 0;
  int          max_ack_latency [3] = '{default: 0};   // changed, refused or not found, bad request
  realtime     last_update_event = 0;
  int          next_update_id = 0;
  int          update_queue_head_status = -1;
  int          status_count [8] = '{default: 0};

  // REGISTER MODEL
  // The identification and scratch registers may be held in the ring node or in the clk domain.
  // The first access to them during a clk reset tells which (1 for the ring node), and both
  // resets are then checked against that.
  logic [31:0] scratch_allowed [$];
  int          node_registers = -1;

  // RESET EFFECTS
  function automatic void drop_outstanding();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tag = 0; tag < 256; tag++) begin
        tag_outstanding[lane][tag] = 1'b0;
        tag_held[lane][tag] = 1'b0;
      end
      lane_outstanding[lane] = 0;
      first_accept_edge[lane] = -1;
    end
    clear_lane_counts();
    counter_base_known = 1'b1;
    update_outstanding = 1'b0;
    clear_versions();
    if (node_registers == 0)
      scratch_allowed = '{32'h0};
    else if (node_registers < 0)
      scratch_allowed.push_back(32'h0);
    core_epoch++;
    dropped = 1'b1;
    armed = 1'b1;
  endfunction

  function automatic void track_core_reset();
    if (rst_n === 1'b0) begin
      if (core_state != CORE_RESET) begin
        if (core_state == CORE_INIT)
          reset_windows_end[$] = $realtime;
        core_state = CORE_RESET;
        reset_edge = cycle;
        open_edge = 1 << 30;
        dropped = 1'b0;
        reset_windows_start.push_back($realtime);
        reset_windows_end.push_back(1.0e12);
        resets_checked++;
      end
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_INIT;
      release_edge = cycle;
      open_edge = cycle + FIRST_ACCEPT_CYCLE;
    end
    if (!dropped && cycle >= reset_edge + QUIET_CYCLE)
      drop_outstanding();
    if (core_state == CORE_INIT && cycle >= open_edge) begin
      core_state = CORE_OPEN;
      reset_windows_end[$] = $realtime;
    end
  endfunction

  // True when some core reset window lies within MARGIN_NS of the interval.
  function automatic bit core_reset_near(realtime from_time, realtime to_time);
    for (int i = 0; i < reset_windows_start.size(); i++)
      if (reset_windows_start[i] <= to_time + MARGIN_NS && reset_windows_end[i] >= from_time - MARGIN_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  // True when one core reset window covers the interval and its margins.
  function automatic bit core_reset_covers(realtime from_time, realtime to_time);
    for (int i = 0; i < reset_windows_start.size(); i++)
      if (reset_windows_start[i] <= from_time - MARGIN_NS && reset_windows_end[i] >= to_time + MARGIN_NS)
        return 1'b1;
    return 1'b0;
  endfunction

  // LOOKUP MONITOR
  function automatic void monitor_request(int lane);
    int tag;
    if (!req_valid[lane]) begin
      sample_run[lane] = 0;
      return;
    end
    sample_run[lane]++;
    if (sample_run[lane] > 7)
      fail($sformatf("bench: lane %0d presented 8 lookups in a row", lane));
    tag = int'(req_tag[lane]);
    if (!armed)
      return;
    if (core_state != CORE_OPEN) begin
      tag_held[lane][tag] = 1'b0;
      lookups_discarded++;
      return;
    end
    if (tag_outstanding[lane][tag])
      fail($sformatf("bench: lane %0d reused tag %0d", lane, tag));
    tag_outstanding[lane][tag] = 1'b1;
    tag_key[lane][tag] = req_key[lane];
    tag_edge[lane][tag] = cycle;
    tag_expect[lane][tag] = drive_expect[lane][tag];
    tag_exact[lane][tag] = drive_exact[lane][tag];
    tag_result[lane][tag] = drive_result[lane][tag];
    tag_load[lane][tag] = lane_outstanding[lane];
    if (first_accept_edge[lane] < 0)
      first_accept_edge[lane] = cycle;
    lane_outstanding[lane]++;
    seen_accepted[lane]++;
  endfunction

  function automatic void monitor_result(int lane);
    int          tag;
    int          latency;
    logic [43:0] key;
    logic        hit;
    logic [15:0] next_hop;
    if (!armed)
      return;
    if (!res_valid[lane]) begin
      if (res_next_hop[lane] != 16'h0 || res_tag[lane] != 8'h0 || res_hit[lane] != 1'b0)
        fail($sformatf("lane %0d result fields not zero while res_valid is low", lane));
      return;
    end
    if (core_state != CORE_OPEN && cycle >= reset_edge + QUIET_CYCLE) begin
      fail($sformatf("lane %0d result in reset (F + %0d)", lane, cycle - reset_edge));
      return;
    end
    tag = int'(res_tag[lane]);
    hit = res_hit[lane];
    next_hop = res_next_hop[lane];
    if (!tag_outstanding[lane][tag]) begin
      fail($sformatf("lane %0d result for tag %0d, which is not outstanding", lane, tag));
      return;
    end
    key = tag_key[lane][tag];
    latency = cycle - tag_edge[lane][tag];
    results_checked++;

    // untracked
    if (!hit && next_hop == NEXT_HOP_UNTRACKED) begin
      untracked_results++;
      seen_untracked[lane]++;
      if (latency != HIT_LATENCY)
        fail($sformatf("lane %0d tag %0d untracked after %0d cycles", lane, tag, latency));
      if (tag_load[lane][tag] < ENTRIES_MIN)
        fail($sformatf("lane %0d tag %0d untracked with only %0d lookups outstanding", lane, tag,
                       tag_load[lane][tag]));
      if (tag_expect[lane][tag] == EXPECT_HIT)
        fail($sformatf("lane %0d key %h untracked, expected a cache hit", lane, key));
      if (tag_expect[lane][tag] == EXPECT_TRACKED)
        fail($sformatf("lane %0d key %h untracked, expected a free pending entry or a merge", lane, key));
      if (resubmit_untracked)
        lane_queue[lane].push_front('{key: key, gap: 0, at_edge: 0, expectation: tag_expect[lane][tag],
                                       exact: tag_exact[lane][tag], result: tag_result[lane][tag]});
    end else begin
      if (latency < HIT_LATENCY)
        fail($sformatf("lane %0d tag %0d answered after %0d cycles", lane, tag, latency));
      if (latency == HIT_LATENCY && hit) begin
        fixed_results++;
        seen_fixed_hits[lane]++;
      end else begin
        late_results++;
        seen_late[lane]++;
      end
      if (!result_allowed(key, hit, next_hop))
        fail($sformatf("lane %0d key %h: hit %0d next hop %h, table versions %0d..%0d give %h",
                       lane, key, hit, next_hop, acked_updates, accepted_updates,
                       newest_answer(key)));
      if (tag_exact[lane][tag] && {hit, next_hop} != tag_result[lane][tag])
        fail($sformatf("lane %0d key %h: hit %0d next hop %h, case file gives %h", lane, key, hit,
                       next_hop, tag_result[lane][tag]));
      if (tag_expect[lane][tag] == EXPECT_HIT && !(hit && latency == HIT_LATENCY))
        fail($sformatf("lane %0d key %h: expected a cache hit, got hit %0d after %0d cycles", lane,
                       key, hit, latency));
      if (tag_expect[lane][tag] == EXPECT_MISS && latency == HIT_LATENCY && hit)
        fail($sformatf("lane %0d key %h: answered from the cache", lane, key));
      if (!hit && latency == HIT_LATENCY && tag_expect[lane][tag] == EXPECT_HIT)
        fail($sformatf("lane %0d key %h: no route at the fixed latency", lane, key));
    end
    if (cycle >= measure_from && cycle < measure_to) begin
      if (hit)
        measured_hits++;
      if (latency != HIT_LATENCY)
        measured_late++;
    end
    tag_outstanding[lane][tag] = 1'b0;
    tag_held[lane][tag] = 1'b0;
    lane_outstanding[lane]--;
  endfunction

  // UPDATE MONITOR
  function automatic int ack_class(logic [2:0] status);
    if (status_changes_table(status))
      return 0;
    return status == STATUS_BAD_REQUEST ? 2 : 1;
  endfunction

  function automatic int ack_bound(logic [2:0] status);
    case (ack_class(status))
      0:       return ACK_CHANGED;
      1:       return ACK_KEPT;
      default: return ACK_BAD;
    endcase
  endfunction

  function automatic void monitor_updates();
    logic [2:0] status;
    if (!armed)
      return;
    if (!upd_ack_valid && (upd_ack_id != 4'h0 || upd_ack_status != 3'h0))
      fail("upd_ack_id or upd_ack_status not zero while upd_ack_valid is low");

    // acknowledge
    if (upd_ack_valid) begin
      if (core_state != CORE_OPEN && cycle >= reset_edge + QUIET_CYCLE)
        fail("upd_ack_valid in reset");
      else if (!update_outstanding)
        fail("acknowledge without an accepted update");
      else begin
        updates_checked++;
        if (upd_ack_id != outstanding_id)
          fail($sformatf("acknowledge id %0d, expected %0d", upd_ack_id, outstanding_id));
        if (upd_ack_status != outstanding_status)
          fail($sformatf("update %0d status %0d, expected %0d", outstanding_id, upd_ack_status,
                         outstanding_status));
        if (outstanding_file_status >= 0 && int'(outstanding_status) != outstanding_file_status)
          fail($sformatf("bench: model status %0d, case file gives %0d", outstanding_status,
                         outstanding_file_status));
        status_count[upd_ack_status]++;
        update_outstanding = 1'b0;
        acked_updates++;
        prune_versions();
        last_ack_latency = cycle - transfer_edge;
        if (outstanding_status == STATUS_BAD_REQUEST && last_ack_latency < ACK_BAD)
          fail($sformatf("update %0d bad request acknowledged in cycle n + %0d, expected n + %0d",
                         outstanding_id, last_ack_latency, ACK_BAD));
        if (last_ack_latency > max_ack_latency[ack_class(outstanding_status)])
          max_ack_latency[ack_class(outstanding_status)] = last_ack_latency;
        last_update_event = $realtime;
      end
    end

    // Checked after the acknowledge above, which accepts one in cycle n + bound. A core reset
    // sampled before then may drop the acknowledge.
    if (update_outstanding && core_state == CORE_OPEN
        && cycle - transfer_edge == ack_bound(outstanding_status))
      fail($sformatf("update %0d status %0d not acknowledged by cycle n + %0d", outstanding_id,
                     outstanding_status, ack_bound(outstanding_status)));

    // ready
    if (core_state == CORE_RESET && cycle >= reset_edge + QUIET_CYCLE && upd_ready)
      fail("upd_ready high in reset");
    if ((core_state == CORE_INIT || core_state == CORE_OPEN) && cycle >= reset_edge + QUIET_CYCLE
        && cycle < release_edge + READY_CYCLE && upd_ready)
      fail($sformatf("upd_ready high in cycle E + %0d", cycle - release_edge));
    if (core_state == CORE_OPEN && cycle == release_edge + READY_CYCLE && !upd_ready)
      fail("upd_ready low in cycle E + 263");
    if (update_outstanding && cycle > transfer_edge && upd_ready)
      fail("upd_ready high while an update is outstanding");

    // transfer
    if (upd_valid && upd_ready) begin
      update_taken = 1'b1;
      last_update_event = $realtime;
      if (core_state == CORE_OPEN) begin
        if (update_outstanding)
          fail("update accepted before the previous acknowledge");
        if (version_table.exists(accepted_updates + 1))
          version_table.delete(accepted_updates + 1);
        version_table[accepted_updates + 1] = new();
        version_table[accepted_updates + 1].copy_from(version_table[accepted_updates]);
        status = version_table[accepted_updates + 1].apply(upd_data);
        accepted_updates++;
        update_outstanding = 1'b1;
        outstanding_id = update_id(upd_data);
        outstanding_status = status;
        outstanding_file_status = update_queue_head_status;
        transfer_edge = cycle;
      end
    end
  endfunction

  int drain_deadline = 1 << 30;

  function automatic void report_stuck();
    fail("drain timed out");
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < 256; tag++)
        if (tag_outstanding[lane][tag])
          fail($sformatf("lane %0d tag %0d (key %h, presented at edge %0d) never returned", lane, tag,
                         tag_key[lane][tag], tag_edge[lane][tag]));
    if (updates_busy())
      fail("updates still pending at the end of the drain");
  endfunction

  // CLK MONITOR
  always @(posedge clk) begin
    cycle = cycle + 1;
    track_core_reset();
    monitor_updates();
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_result(lane);
      monitor_request(lane);
    end
    if (cycle == drain_deadline + 1)
      report_stuck();
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // LOOKUP DRIVERS
  function automatic int free_tag(int lane);
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (tag_pointer[lane] + i) % 256;
      if (!tag_held[lane][tag] && !tag_outstanding[lane][tag]) begin
        tag_pointer[lane] = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void drive_lane(int lane);
    bit       present;
    int       tag;
    request_t head;
    present = 1'b0;
    tag = -1;
    if (lane_queue[lane].size() > 0 && drive_run[lane] < 7) begin
      head = lane_queue[lane][0];
      if (head.at_edge > 0) begin
        if (cycle + 1 == head.at_edge)
          present = 1'b1;
        else if (cycle + 1 > head.at_edge) begin
          fail($sformatf("bench: lane %0d missed the lookup scheduled for edge %0d", lane, head.at_edge));
          void'(lane_queue[lane].pop_front());
        end
      end else if (head.gap > 0)
        lane_queue[lane][0].gap = head.gap - 1;
      else
        present = 1'b1;
    end else if (lane_queue[lane].size() > 0 && lane_queue[lane][0].at_edge == cycle + 1)
      fail($sformatf("bench: lane %0d scheduled lookup falls on a forced idle cycle", lane));
    if (present) begin
      tag = free_tag(lane);
      present = tag >= 0;
    end
    if (present) begin
      head = lane_queue[lane].pop_front();
      tag_held[lane][tag] = 1'b1;
      drive_expect[lane][tag] = head.expectation;
      drive_exact[lane][tag] = head.exact;
      drive_result[lane][tag] = head.result;
      req_valid[lane] = 1'b1;
      req_key[lane] = head.key;
      req_tag[lane] = 8'(tag);
      drive_run[lane]++;
    end else begin
      req_valid[lane] = 1'b0;
      req_key[lane] = junk_when_idle ? {12'(next_random()), 32'(next_random())} : '0;
      req_tag[lane] = junk_when_idle ? 8'(next_random()) : '0;
      drive_run[lane] = 0;
    end
  endfunction

  function automatic void lookup(int lane, logic [43:0] key, int gap = 0, int expectation = EXPECT_ANY);
    lane_queue[lane].push_back('{key: key, gap: gap, at_edge: 0, expectation: expectation, exact: 1'b0,
                                 result: '0});
  endfunction

  function automatic void lookup_exact(int lane, logic [43:0] key, logic [16:0] result, int gap = 0);
    lane_queue[lane].push_back('{key: key, gap: gap, at_edge: 0, expectation: EXPECT_ANY, exact: 1'b1,
                                 result: result});
  endfunction

  function automatic void lookup_at(int lane, logic [43:0] key, int at_edge, int expectation = EXPECT_ANY);
    lane_queue[lane].push_back('{key: key, gap: 0, at_edge: at_edge, expectation: expectation, exact: 1'b0,
                                 result: '0});
  endfunction

  // UPDATE DRIVER
  function automatic void drive_update();
    if (update_taken) begin
      update_taken = 1'b0;
      upd_valid = 1'b0;
      upd_data = '0;
      update_queue_head_status = -1;
    end
    if (!upd_valid && update_queue.size() > 0 && (update_back_to_back || !update_outstanding)) begin
      update_t entry;
      entry = update_queue.pop_front();
      upd_valid = 1'b1;
      upd_data = entry.word;
      update_queue_head_status = entry.file_status;
    end
  endfunction

  function automatic void send_update(logic [1:0] op, int length, logic [11:0] vrf, logic [31:0] prefix,
                                      logic [15:0] next_hop = 16'h0, int file_status = -1);
    update_queue.push_back('{word: make_update(op, 4'(next_update_id), 6'(length), vrf, prefix, next_hop),
                             file_status: file_status});
    next_update_id++;
  endfunction

  function automatic void send_update_word(logic [71:0] word, int file_status = -1);
    update_queue.push_back('{word: word, file_status: file_status});
  endfunction

  function automatic bit updates_busy();
    return update_queue.size() > 0 || upd_valid || update_outstanding;
  endfunction

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      drive_lane(lane);
    drive_update();
  end

  // RING MONITOR
  typedef struct {
    int          length;
    logic [63:0] data;
    realtime     start_time;
  } burst_t;

  burst_t      ring_returned [$];
  realtime     ring_back_time = 0;      // first byte of the last frame taken back
  int          ring_cycle = 0;
  bit          ring_in_reset = 1'b0;
  bit          ring_armed = 1'b0;
  int          ring_reset_edge = 0;     // Fr
  int          ring_release_edge = 0;   // Er
  int          ring_epoch = 0;
  int          burst_length = 0;
  logic [63:0] burst_data = '0;
  realtime     burst_start = 0;
  int          burst_epoch = 0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_rst_n === 1'b0) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_edge = ring_cycle;
        ring_epoch++;
        if (node_registers == 1)
          scratch_allowed = '{32'h0};
        else if (node_registers < 0)
          scratch_allowed.push_back(32'h0);
      end
    end else if (ring_in_reset) begin
      ring_in_reset = 1'b0;
      ring_release_edge = ring_cycle;
    end
    if (ring_in_reset && ring_cycle == ring_reset_edge + RING_QUIET)
      ring_armed = 1'b1;
    if (ring_armed) begin
      if (ring_in_reset && ring_cycle >= ring_reset_edge + RING_QUIET && ring_out_valid)
        fail($sformatf("ring_out_valid high %0d ring cycles into ring reset", ring_cycle - ring_reset_edge));
      if (!ring_out_valid && ring_out_data != 8'h0)
        fail("ring_out_data not zero while ring_out_valid is low");
      if (ring_out_valid) begin
        if (burst_length == 0) begin
          burst_start = $realtime;
          burst_epoch = ring_epoch;
        end
        if (burst_length < 8)
          burst_data[8*burst_length +: 8] = ring_out_data;
        burst_length++;
      end else if (burst_length > 0) begin
        if (burst_length == 8)
          ring_returned.push_back('{length: burst_length, data: burst_data, start_time: burst_start});
        else if (!ring_in_reset && burst_epoch == ring_epoch)
          fail($sformatf("ring_out burst of %0d bytes", burst_length));
        burst_length = 0;
      end
    end
  end

  // RING MASTER
  task automatic ring_send_bytes(logic [63:0] frame, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = i < 8 ? frame[8*i +: 8] : 8'(next_random());
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(next_random());
  endtask

  task automatic ring_idle(int ring_cycles);
    repeat (ring_cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(next_random());
    end
  endtask

  // Waits for the next frame on ring_out. Returns 0 when none comes within the timeout, or soon
  // after a ring reset, which loses the frame.
  task automatic ring_wait_frame(int timeout, output logic [63:0] frame, output bit came);
    int epoch_start;
    epoch_start = ring_epoch;
    came = 1'b0;
    frame = '0;
    for (int i = 0; i < timeout && ring_returned.size() == 0; i++) begin
      if (ring_epoch != epoch_start && !ring_in_reset && ring_cycle > ring_release_edge + 40)
        break;
      @(negedge ring_clk);
    end
    if (ring_returned.size() > 0) begin
      burst_t burst;
      burst = ring_returned.pop_front();
      frame = burst.data;
      ring_back_time = burst.start_time;
      came = 1'b1;
    end
  endtask

  function automatic bit event_address_of(logic [7:0] address, output int lane, output int event_index);
    lane = (int'(address) - int'(REG_EVENT_BASE)) / 8;
    event_index = (int'(address) - int'(REG_EVENT_BASE)) % 8;
    return address >= REG_EVENT_BASE && address < REG_EVENT_BASE + 8'd32 && event_index <= EVT_FILL_DROP;
  endfunction

  function automatic bit scratch_may_be(logic [31:0] value);
    foreach (scratch_allowed[i])
      if (scratch_allowed[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Checks a served read against the register model, given the state when the frame was sent.
  function automatic void check_read_value(logic [7:0] address, logic [31:0] value, realtime send_time,
                                           int version_low, int epoch_send);
    int  lane;
    int  event_index;
    bit  matched;
    if (address == REG_ID) begin
      if (value != ID_VALUE)
        fail($sformatf("ring read of the identification gives %h", value));
    end else if (address == REG_STATUS) begin
      if (value[31:1] != 0)
        fail($sformatf("ring read of status gives %h", value));
      else if (last_update_event < send_time - MARGIN_NS && core_epoch == epoch_send
               && value[0] != update_outstanding)
        fail($sformatf("status busy bit %0d, an update is %0s", value[0],
                       update_outstanding ? "in progress" : "not in progress"));
    end else if (address == REG_SCRATCH) begin
      if (!scratch_may_be(value))
        fail($sformatf("ring read of scratch gives %h, expected %h", value, scratch_allowed[0]));
      scratch_allowed = '{value};
    end else if (event_address_of(address, lane, event_index)) begin
      if (core_epoch == epoch_send && counter_base_known && value > 32'(seen_accepted[lane]))
        fail($sformatf("lane %0d event %0d counter %0d exceeds the %0d lookups accepted", lane,
                       event_index, value, seen_accepted[lane]));
    end else if (core_epoch == epoch_send) begin
      matched = 1'b0;
      for (int v = version_low; v <= accepted_updates; v++)
        if (version_table.exists(v) && version_table[v].register_value(address) == value)
          matched = 1'b1;
      if (!matched)
        fail($sformatf("ring read of %h gives %h, table versions %0d..%0d give %h", address, value,
                       version_low, accepted_updates,
                       version_table[accepted_updates].register_value(address)));
    end
  endfunction

  // The ring master serves one access at a time in its own process, and ring_access hands it
  // the job, so the checks below exist once in the compiled bench.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  hop;
    bit          done;
    int          start_edge;   // first ring edge of the frame, when not zero
    bit          may_be_lost;
  } ring_job_t;

  ring_job_t   ring_jobs [$];
  int          ring_posted = 0;
  int          ring_served = 0;
  bit          ring_came_of [int];
  logic [2:0]  ring_status_of [int];
  logic [31:0] ring_value_of [int];

  initial begin : ring_master
    ring_job_t   job;
    logic [63:0] frame;
    logic [63:0] back;
    bit          came;
    logic [2:0]  status;
    logic [31:0] value;
    realtime     send_time;
    int          epoch_send;
    int          ring_epoch_send;
    int          version_low;
    logic [2:0]  normal;
    bit          near;
    bit          covered;
    forever begin
      while (ring_jobs.size() == 0)
        @(negedge ring_clk);
      job = ring_jobs[0];
      if (ring_returned.size() != 0) begin
        fail("ring frame arrived that was not sent");
        ring_returned.delete();
      end
      frame = make_frame(job.hop, job.write, job.address, job.data, 8'(next_random()));
      frame[11:9] = 3'(next_random());
      if (job.done) begin
        frame[15] = 1'b1;
        frame[14:12] = 3'(next_random());
      end
      while (job.start_edge > 0 && ring_cycle + 2 < job.start_edge)
        @(negedge ring_clk);
      send_time = $realtime;
      epoch_send = core_epoch;
      ring_epoch_send = ring_epoch;
      version_low = acked_updates;
      ring_hold = 1'b1;
      ring_hold_version = version_low;
      ring_send_bytes(frame, 8);
      ring_wait_frame(RING_TIMEOUT, back, came);
      status = 3'd7;
      value = back[55:24];
      if (!came) begin
        if (ring_epoch == ring_epoch_send && !job.may_be_lost)
          fail($sformatf("ring frame for address %h did not come back", job.address));
      end else begin
        frames_checked++;
        if (job.done || job.hop != 8'h0) begin
          if (back != passed_frame(frame))
            fail($sformatf("ring frame %h passed on as %h", frame, back));
        end else begin
          status = back[14:12];
          if (back[7:0] != 8'h0 || back[15] != 1'b1 || back[11:8] != frame[11:8]
              || back[23:16] != frame[23:16] || back[63:56] != frame[63:56])
            fail($sformatf("ring frame %h served as %h", frame, back));
          normal = (!address_is_mapped(job.address) || (job.write && !address_is_writable(job.address)))
                   ? RING_BAD : RING_OK;
          near = core_reset_near(send_time, $realtime);
          covered = core_reset_covers(send_time, $realtime);
          if (job.address == REG_ID || job.address == REG_SCRATCH) begin
            if (covered && node_registers < 0)
              node_registers = status == RING_OK ? 1 : 0;
            if (node_registers == 1) begin
              near = 1'b0;
              covered = 1'b0;
            end
          end
          if (covered && status != RING_RESET && !(normal == RING_BAD && status == RING_BAD))
            fail($sformatf("ring access to %h while clk is in reset gives status %0d", job.address, status));
          if (!near && status != normal)
            fail($sformatf("ring access to %h (write %0d) gives status %0d, expected %0d", job.address, job.write,
                           status, normal));
          if (near && status != normal && status != RING_RESET)
            fail($sformatf("ring access to %h near a clk reset gives status %0d", job.address, status));
          if (status == RING_OK && job.write) begin
            int lane;
            int event_index;
            if (back[55:24] != job.data)
              fail($sformatf("ring write frame came back with data %h", back[55:24]));
            // A ring reset after the write clears a scratch register held in the ring node.
            if (job.address == REG_SCRATCH) begin
              if (near)
                scratch_allowed.push_back(job.data);
              else
                scratch_allowed = '{job.data};
              if (ring_epoch != ring_epoch_send && node_registers == 1)
                scratch_allowed = '{32'h0};
              else if (ring_epoch != ring_epoch_send && node_registers < 0)
                scratch_allowed.push_back(32'h0);
            end
            if (event_address_of(job.address, lane, event_index))
              counter_base_known = 1'b0;
          end
          if (status == RING_OK && !job.write)
            check_read_value(job.address, back[55:24], send_time, version_low, epoch_send);
        end
      end
      if (!came && job.write && job.address == REG_SCRATCH)
        scratch_allowed.push_back(job.data);
      ring_hold = 1'b0;
      prune_versions();
      ring_hold = 1'b0;
      prune_versions();
      ring_came_of[ring_served] = came;
      ring_status_of[ring_served] = status;
      ring_value_of[ring_served] = value;
      void'(ring_jobs.pop_front());
      ring_served++;
    end
  end

  // Sends one frame and checks the frame that comes back. Returns the status and data bytes.
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             input logic [7:0] hop, input bit done, output bit came,
                             output logic [2:0] status, output logic [31:0] value,
                             input int start_edge = 0, input bit may_be_lost = 1'b0);
    int ticket;
    ticket = ring_posted;
    ring_posted++;
    ring_jobs.push_back('{write: write, address: address, data: data, hop: hop, done: done,
                          start_edge: start_edge, may_be_lost: may_be_lost});
    while (ring_served <= ticket)
      @(negedge ring_clk);
    came = ring_came_of[ticket];
    status = ring_status_of[ticket];
    value = ring_value_of[ticket];
    ring_came_of.delete(ticket);
    ring_status_of.delete(ticket);
    ring_value_of.delete(ticket);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value, output logic [2:0] status);
    bit came;
    ring_access(1'b0, address, 32'(next_random()), 8'h0, 1'b0, came, status, value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data, output logic [2:0] status);
    bit          came;
    logic [31:0] value;
    ring_access(1'b1, address, data, 8'h0, 1'b0, came, status, value);
  endtask

  // COMMON SEQUENCES
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_open();
    while (!(core_state == CORE_OPEN && cycle >= release_edge + READY_CYCLE))
      @(negedge clk);
  endtask

  // Both resets start low. The ring reset ends first, and accesses made while clk is still in
  // reset find out where the scratch register is held and must give status 2 for the route counters.
  task automatic start_run();
    logic [31:0] value;
    logic [2:0]  status;
    clear_versions();
    scratch_allowed = '{32'h0};
    repeat (12) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(2);
    ring_read(REG_SCRATCH, value, status);
    ring_read(REG_COUNT_BASE + 8'd8, value, status);
    if (status != RING_RESET)
      fail($sformatf("route counter read while clk is in reset gives status %0d", status));
    @(negedge clk);
    rst_n = 1'b1;
    wait_open();
  endtask

  function automatic bit lanes_busy();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() > 0 || lane_outstanding[lane] > 0 || req_valid[lane])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain(int limit = 30000);
    drain_deadline = cycle + limit;
    while ((lanes_busy() || updates_busy()) && cycle <= drain_deadline)
      @(negedge clk);
    drain_deadline = 1 << 30;
  endtask

  task automatic wait_updates();
    while (updates_busy())
      @(negedge clk);
  endtask

  task automatic apply_update(logic [1:0] op, int length, logic [11:0] vrf, logic [31:0] prefix,
                              logic [15:0] next_hop = 16'h0);
    send_update(op, length, vrf, prefix, next_hop);
    wait_updates();
  endtask

  // Reads the five event counters of every lane once the lanes are quiet, and checks them
  // against the results seen. A clear writes every counter and reads it back as zero.
  task automatic check_event_counters(bit clear);
    logic [31:0] value [5];
    logic [2:0]  status;
    wait_cycles(24);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int event_index = 0; event_index <= EVT_FILL_DROP; event_index++) begin
        ring_read(event_address(lane, event_index), value[event_index], status);
        if (status != RING_OK)
          fail($sformatf("lane %0d event counter read status %0d", lane, status));
      end
      if (!counter_base_known)
        continue;
      counters_checked++;
      if (value[EVT_HIT] + value[EVT_MISS] + value[EVT_MERGE] + value[EVT_UNTRACKED] != seen_accepted[lane])
        fail($sformatf("lane %0d counters hit %0d miss %0d merge %0d untracked %0d, %0d lookups accepted",
                       lane, value[EVT_HIT], value[EVT_MISS], value[EVT_MERGE], value[EVT_UNTRACKED],
                       seen_accepted[lane]));
      if (value[EVT_UNTRACKED] != seen_untracked[lane])
        fail($sformatf("lane %0d untracked counter %0d, %0d untracked results", lane,
                       value[EVT_UNTRACKED], seen_untracked[lane]));
      if (value[EVT_HIT] > seen_fixed_hits[lane])
        fail($sformatf("lane %0d hit counter %0d, only %0d hits at the fixed latency", lane,
                       value[EVT_HIT], seen_fixed_hits[lane]));
      if (value[EVT_MISS] + value[EVT_MERGE] < seen_late[lane])
        fail($sformatf("lane %0d miss %0d and merge %0d counters, %0d results came through the engine",
                       lane, value[EVT_MISS], value[EVT_MERGE], seen_late[lane]));
      if (expect_miss[lane] >= 0 && value[EVT_MISS] != expect_miss[lane])
        fail($sformatf("lane %0d miss counter %0d, expected %0d", lane, value[EVT_MISS],
                       expect_miss[lane]));
      if (expect_merge[lane] >= 0 && value[EVT_MERGE] != expect_merge[lane])
        fail($sformatf("lane %0d merge counter %0d, expected %0d", lane, value[EVT_MERGE],
                       expect_merge[lane]));
      if (value[EVT_FILL_DROP] < expect_drop_min[lane])
        fail($sformatf("lane %0d fill drop counter %0d, expected at least %0d", lane,
                       value[EVT_FILL_DROP], expect_drop_min[lane]));
      if (expect_no_drop[lane] && value[EVT_FILL_DROP] != 0)
        fail($sformatf("lane %0d fill drop counter %0d, expected none", lane, value[EVT_FILL_DROP]));
      if (value[EVT_FILL_DROP] > value[EVT_MISS] + value[EVT_MERGE] + 32'(updates_checked) * 64)
        fail($sformatf("lane %0d fill drop counter %0d exceeds the fills", lane, value[EVT_FILL_DROP]));
    end
    if (clear) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int event_index = 0; event_index <= EVT_FILL_DROP; event_index++) begin
          ring_write(event_address(lane, event_index), 32'(next_random()), status);
          if (status != RING_OK)
            fail($sformatf("lane %0d event counter write status %0d", lane, status));
        end
      clear_lane_counts();
      counter_base_known = 1'b1;
    end
  endtask

  // Compares every route counter and the bitmap with the table, with no update in flight.
  task automatic check_route_counters(int first = 0, int last = 32);
    logic [31:0] value;
    logic [2:0]  status;
    for (int length = first; length <= last; length++) begin
      ring_read(REG_COUNT_BASE + 8'(length), value, status);
      if (status != RING_OK)
        fail($sformatf("route counter %0d read status %0d", length, status));
    end
    ring_read(REG_BITMAP_LOW, value, status);
    ring_read(REG_BITMAP_HIGH, value, status);
  endtask

  task automatic finish_run();
    $display("CHECKED results %0d (fixed latency %0d, engine %0d, untracked %0d), discarded lookups %0d",
             results_checked, fixed_results, late_results, untracked_results, lookups_discarded);
    $display("CHECKED updates %0d (status counts %0d %0d %0d %0d %0d %0d)", updates_checked,
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
             status_count[5]);
    $display("CHECKED longest acknowledge %0d cycles after a change, %0d refused or not found, %0d bad request",
             max_ack_latency[0], max_ack_latency[1], max_ack_latency[2]);
    $display("CHECKED ring frames %0d, counter sets %0d, core resets %0d, ring resets %0d",
             frames_checked, counters_checked, resets_checked, ring_epoch);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic end_run();
    drain();
    if (core_state == CORE_OPEN)
      check_event_counters(1'b0);
    if (ring_returned.size() != 0)
      fail("ring frames left over at the end of the run");
    finish_run();
  endtask

  // COMMON TRAFFIC
  localparam logic [11:0] EMPTY_VRF = 12'h0EE;

  // Keeps a lane busy with lookups of the given keys until the update port is idle.
  task automatic feed_until_updates_done(int lane, logic [43:0] keys [$], int max_gap, int expectation);
    while (updates_busy()) begin
      if (lane_queue[lane].size() < 8)
        lookup(lane, keys[pick(0, keys.size() - 1)], pick(0, max_gap), expectation);
      @(negedge clk);
    end
  endtask

  task automatic feed_cycles(int lane, logic [43:0] keys [$], int cycles, int max_gap);
    repeat (cycles) begin
      if (lane_queue[lane].size() < 8 && core_state == CORE_OPEN)
        lookup(lane, keys[pick(0, keys.size() - 1)], pick(0, max_gap));
      @(negedge clk);
    end
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Returns the first ring edge that samples ring_rst_n high.
  task automatic ring_reset_pulse(int low_cycles, output int release_at);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_at = ring_cycle + 1;
  endtask

  // Replays a case file: updates wait for their acknowledge, lookups go to every lane.
  task automatic replay_case(string path, output int records);
    logic [79:0] record [0:1023];
    for (int i = 0; i < 1024; i++)
      record[i] = '0;
    $readmemh(path, record);
    records = 0;
    for (int i = 0; i < 1024 && record[i][79:76] != 4'h0; i++) begin
      records++;
      case (record[i][79:76])
        4'h1: begin
          send_update_word(record[i][71:0], int'(record[i][74:72]));
          wait_updates();
        end
        4'h2: begin
          for (int lane = 0; lane < LANES; lane++)
            lookup_exact(lane, record[i][43:0], record[i][60:44], 1);
          drain();
        end
        4'h3: begin
          if (hash_a(record[i][49:0]) != record[i][65:58] || hash_b(record[i][49:0]) != record[i][57:50])
            fail($sformatf("bench: hash of %h differs from %s", record[i][49:0], path));
        end
        default: fail($sformatf("bench: record %0d of %s has type %0d", i, path, record[i][79:76]));
      endcase
    end
    if (records == 0)
      fail($sformatf("bench: no records read from %s", path));
  endtask

  // WORKLOAD
  // Four lanes at 7 lookups in 8 cycles on keys already in their caches, with updates of other
  // prefixes and ring reads under way, then a mixed phase of misses, merges and invalidations.
  localparam logic [11:0] WORK_VRF  = 12'h101;
  localparam logic [11:0] OTHER_VRF = 12'h303;
  localparam int          WARM_KEYS = 64;
  localparam int          WINDOW    = 6000;

  function automatic logic [43:0] warm_key(int lane, int index);
    return ip_key(WORK_VRF, 10, 1, lane, index);
  endfunction

  task automatic workload_routes();
    send_update(OP_INSERT, 8, WORK_VRF, ip(10, 0, 0, 0), 16'h0A00);
    send_update(OP_INSERT, 16, WORK_VRF, ip(10, 1, 0, 0), 16'h0A01);
    send_update(OP_INSERT, 16, WORK_VRF, ip(10, 2, 0, 0), 16'h0A02);
    for (int lane = 0; lane < LANES; lane++) begin
      send_update(OP_INSERT, 24, WORK_VRF, ip(10, 1, lane, 0), 16'h1000 + 16'(lane));
      send_update(OP_INSERT, 32, WORK_VRF, ip(10, 1, lane, 16 * lane), 16'h2000 + 16'(lane));
    end
    wait_updates();
  endtask

  // Fills every lane's cache with its warm keys, then checks that each one is a hit.
  task automatic warm_caches();
    resubmit_untracked = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < WARM_KEYS; index++)
        lookup(lane, warm_key(lane, index), 7);
    drain();
    resubmit_untracked = 1'b0;
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < WARM_KEYS; index++)
        lookup(lane, warm_key(lane, index), 1, EXPECT_HIT);
    drain();
  endtask

  task automatic ring_background(int frames);
    logic [31:0] value;
    logic [2:0]  status;
    for (int i = 0; i < frames; i++) begin
      case (i % 6)
        0: ring_read(REG_ID, value, status);
        1: ring_write(REG_SCRATCH, next_random(), status);
        2: ring_read(REG_SCRATCH, value, status);
        3: ring_read(REG_COUNT_BASE + 8'(pick(0, 32)), value, status);
        4: ring_read(event_address(pick(0, 3), pick(0, 4)), value, status);
        default: ring_read(REG_STATUS, value, status);
      endcase
    end
  endtask

  task automatic mixed_traffic(int requests);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < requests; i++) begin
        int choice;
        choice = pick(0, 99);
        if (choice < 50)
          lookup(lane, warm_key(lane, pick(0, WARM_KEYS - 1)), pick(0, 1));
        else if (choice < 70)
          lookup(lane, ip_key(WORK_VRF, 10, 2 + pick(0, 1), pick(0, 255), pick(0, 255)), pick(0, 1));
        else if (choice < 80)
          lookup(lane, ip_key(EMPTY_VRF, 10, 1, 0, pick(0, 7)), pick(0, 2), EXPECT_MISS);
        else if (choice < 90)
          lookup(lane, ip_key(WORK_VRF, 11, 0, 0, pick(0, 15)), pick(0, 1));
        else
          lookup(lane, ip_key(WORK_VRF, 10, 1, lane, pick(64, 255)), pick(0, 1));
      end
  endtask

  task automatic run_workload();
    int  start;
    real hits_per_cycle;
    max_cycles = 70000;
    start_run();
    workload_routes();
    warm_caches();
    check_event_counters(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      expect_no_drop[lane] = 1'b1;

    // measured window
    start = cycle + 1;
    measure_from = start + HIT_LATENCY;
    measure_to = measure_from + WINDOW;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < WINDOW * 7 / 8; i++)
        lookup(lane, warm_key(lane, pick(0, WARM_KEYS - 1)), 0, EXPECT_HIT);
    send_update(OP_INSERT, 24, OTHER_VRF, ip(10, 1, 0, 0), 16'h3001);
    fork
      ring_background(30);
      drain();
    join
    hits_per_cycle = real'(measured_hits) / real'(WINDOW);
    $display("FIGURE hit_lookups_per_cycle %0.3f", hits_per_cycle);
    if (hits_per_cycle < 3.5)
      fail($sformatf("hit throughput %0.3f per cycle, below 3.5", hits_per_cycle));
    check_event_counters(1'b1);

    // mixed phase
    update_back_to_back = 1'b1;
    mixed_traffic(2000);
    send_update(OP_INSERT, 24, WORK_VRF, ip(10, 1, 1, 0), 16'h1101);
    send_update(OP_DELETE, 32, WORK_VRF, ip(10, 1, 2, 32));
    send_update(OP_INSERT, 26, WORK_VRF, ip(10, 1, 3, 0), 16'h1203);
    send_update(OP_DELETE, 16, WORK_VRF, ip(10, 2, 0, 0));
    send_update(OP_INSERT, 0, WORK_VRF, ip(0, 0, 0, 0), 16'h0F00);
    fork
      ring_background(24);
      drain();
    join
    end_run();
  endtask

  // SINGLE-PASS MISSES
  // Every lane sends new keys at 7 in 8 cycles. Each key is covered by a route of length 7 or 8,
  // the only populated lengths, so it resolves in one pass. Untracked lookups are sent again.
  localparam logic [11:0] MISS_VRF = 12'h202;
  localparam int          MISS_KEYS = 2000;
  localparam int          MISS_WINDOW = 4000;

  function automatic logic [43:0] miss_key(int lane, int index);
    logic [7:0] first;
    case (index % 3)
      0: first = 8'd20;
      1: first = 8'd22;
      default: first = 8'd23;
    endcase
    return {MISS_VRF, first, 8'(lane), 16'(index)};
  endfunction

  // STALE FILLS AT A NEW LENGTH
  // Each round floods every lane with new keys under 72.0.0.0/8, spread over sets 0 to 7, and
  // inserts a /16 over them part way through. Searches that start before the bitmap change skip
  // length 16 and give the /8, so the lanes must drop those fills and send the misses again, and
  // drop queued writes of them. The update comes 5 cycles later in each round, so that the
  // broadcast meets other entries. After the acknowledge every key must give the /16.
  localparam logic [11:0] STALE_VRF  = 12'h2A2;
  localparam int          STALE_KEYS = 96;

  function automatic logic [43:0] stale_key(int round, int index);
    return key_in_set(STALE_VRF, 72, round, index, 8'(index % 8));
  endfunction

  task automatic stale_fill_rounds(int rounds);
    apply_update(OP_INSERT, 8, STALE_VRF, ip(72, 0, 0, 0), 16'h7208);
    resubmit_untracked = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < STALE_KEYS; index++)
          lookup(lane, stale_key(round, index), 0);
      wait_cycles(10 + 5 * round);
      apply_update(OP_INSERT, 16, STALE_VRF, ip(72, round, 0, 0), 16'h7300 + 16'(round));
      drain();
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 0; index < STALE_KEYS; index++)
          lookup(lane, stale_key(round, index), 0);
      drain();
      apply_update(OP_DELETE, 16, STALE_VRF, ip(72, round, 0, 0));
    end
    resubmit_untracked = 1'b0;
  endtask

  task automatic run_misses();
    real misses_per_cycle;
    max_cycles = 50000;
    start_run();
    send_update(OP_INSERT, 8, MISS_VRF, ip(20, 0, 0, 0), 16'h0814);
    send_update(OP_INSERT, 7, MISS_VRF, ip(22, 0, 0, 0), 16'h0716);
    wait_updates();
    resubmit_untracked = 1'b1;
    measure_from = cycle + 400;
    measure_to = measure_from + MISS_WINDOW;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < MISS_KEYS; index++)
        lookup(lane, miss_key(lane, index), 0, EXPECT_MISS);
      expect_miss[lane] = MISS_KEYS;
      expect_merge[lane] = 0;
    end
    while (cycle < measure_to)
      @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() == 0)
        fail($sformatf("bench: lane %0d ran out of misses inside the window", lane));
    misses_per_cycle = real'(measured_late) / real'(MISS_WINDOW);
    $display("FIGURE top_misses_per_cycle %0.3f", misses_per_cycle);
    if (misses_per_cycle < 0.9)
      fail($sformatf("miss throughput %0.3f per cycle, below 0.9", misses_per_cycle));
    drain();
    check_event_counters(1'b1);
    resubmit_untracked = 1'b0;
    stale_fill_rounds(6);
    end_run();
  endtask

  // UPDATES RACING MISSES, AND FILL WRITES QUEUED AT AN INVALIDATION
  localparam logic [11:0] RACE_VRF = 12'h404;

  // Every pending entry in turn, on all lanes. The lookups ahead of the key hold the lower
  // entries, and the last three are in the key's /29, so their cache writes queue ahead of its
  // write. The key's old fill then arrives shortly before the broadcast while its write is still
  // queued. The key is in set 0, which the scan reads first, so a write that is not dropped lands
  // behind the scan and the key hits the old next hop after the acknowledge.
  task automatic race_every_entry();
    logic [43:0] warm [$];
    for (int index = 0; index < 8; index++)
      warm.push_back(ip_key(RACE_VRF, 42, 0, 0, index));

    // a host route keeps length 32 populated, so every /29 is found in the first pass
    send_update(OP_INSERT, 32, RACE_VRF, ip(41, 0, 0, 1), 16'h4132);
    for (int entry = 0; entry < LANE_ENTRIES; entry++)
      send_update(OP_INSERT, 29, RACE_VRF, key_destination(key_in_set(RACE_VRF, 40, 1, 32 + entry, 8'd0)),
                  16'h4500 + 16'(entry));
    wait_updates();

    for (int entry = 0; entry < LANE_ENTRIES; entry++) begin
      logic [43:0] key;
      int          delay;
      key = key_in_set(RACE_VRF, 40, 1, 32 + entry, 8'd0);

      // Each entry ahead delays the key's fill by about 12 cycles. Below entry 3 fewer writes
      // queue ahead of the key's write, so the update comes later. Entries 0 and 1 write too
      // soon to be caught queued, and only check that the lookups see the new route.
      delay = 12 * entry + (entry < 3 ? -2 : -7);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < entry; i++)
          if (i < entry - 3)
            lookup(lane, ip_key(EMPTY_VRF, 44, entry, lane, i), 0);
          else
            lookup(lane, key ^ 44'(entry - i), 0);
        lookup(lane, key, 0);
        for (int i = 0; i < delay + 32; i++)
          lookup(lane, warm[pick(0, 7)], 0);
      end
      wait_cycles(delay);
      send_update(OP_INSERT, 29, RACE_VRF, key_destination(key), 16'h4600 + 16'(entry));
      wait_updates();
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < 4; i++)
          lookup(lane, key ^ 44'(i), 1);
      drain();
    end
  endtask

  task automatic run_race();
    logic [43:0] pool [$];
    logic [43:0] warm [$];
    int          lengths [7] = '{0, 8, 16, 24, 25, 30, 32};
    max_cycles = 100000;
    start_run();
    send_update(OP_INSERT, 8, RACE_VRF, ip(40, 0, 0, 0), 16'h4000);
    send_update(OP_INSERT, 16, RACE_VRF, ip(40, 1, 0, 0), 16'h4001);
    send_update(OP_INSERT, 24, RACE_VRF, ip(40, 1, 1, 0), 16'h4002);
    send_update(OP_INSERT, 16, RACE_VRF, ip(42, 0, 0, 0), 16'h4200);
    wait_updates();

    // random updates of covering prefixes while the lanes miss and hit on the same keys
    for (int index = 0; index < 32; index++) begin
      pool.push_back(ip_key(RACE_VRF, 40, 1, 1, index));
      pool.push_back(ip_key(RACE_VRF, 40, 1, 2, index));
      pool.push_back(ip_key(RACE_VRF, 40, 2, 0, index));
    end
    update_back_to_back = 1'b1;
    for (int i = 0; i < 6; i++) begin
      int length;
      length = lengths[pick(0, 6)];
      send_update(pick(0, 3) == 0 ? OP_DELETE : OP_INSERT, length, RACE_VRF,
                  key_destination(pool[pick(0, pool.size() - 1)]), 16'h4100 + 16'(i));
    end
    fork
      feed_until_updates_done(0, pool, 2, EXPECT_ANY);
      feed_until_updates_done(1, pool, 2, EXPECT_ANY);
      feed_until_updates_done(2, pool, 1, EXPECT_ANY);
      feed_until_updates_done(3, pool, 0, EXPECT_ANY);
    join
    drain();
    update_back_to_back = 1'b0;

    // Each round inserts a route at a length that no route had, while the lanes flood the engine
    // with new keys under it. Searches that began before the bitmap changed give the shorter
    // route, so their pending entries must be marked and sent again.
    resubmit_untracked = 1'b1;
    for (int round = 0; round < 6; round++) begin
      logic [43:0] block [$];
      int          length;
      length = 26 + round;
      for (int index = 0; index < 48; index++)
        block.push_back(ip_key(RACE_VRF, 40, 1, 100 + round, index));
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < 48; i++)
          lookup(lane, block[(i + 12 * lane) % 48], 0);
      wait_cycles(30 + 3 * round);
      send_update(OP_INSERT, length, RACE_VRF, ip(40, 1, 100 + round, 0), 16'h4060 + 16'(round));
      fork
        feed_until_updates_done(0, block, 0, EXPECT_ANY);
        feed_until_updates_done(1, block, 0, EXPECT_ANY);
        feed_until_updates_done(2, block, 1, EXPECT_ANY);
        feed_until_updates_done(3, block, 0, EXPECT_ANY);
      join
      for (int lane = 0; lane < LANES; lane++)
        for (int i = 0; i < 16; i++)
          lookup(lane, block[i], 1);
      send_update(OP_DELETE, length, RACE_VRF, ip(40, 1, 100 + round, 0));
      drain();
    end
    resubmit_untracked = 1'b0;

    // Each round sends six new keys to every lane and keeps the lane busy with hits, so their
    // fill writes wait in the fill queue, then replaces the covering route at a different offset.
    for (int index = 0; index < 8; index++)
      warm.push_back(ip_key(RACE_VRF, 42, 0, 0, index));
    resubmit_untracked = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      foreach (warm[i])
        lookup(lane, warm[i], 3);
    drain();
    resubmit_untracked = 1'b0;
    for (int round = 0; round < 6; round++) begin
      logic [43:0] fresh [$];
      for (int index = 0; index < 6; index++)
        fresh.push_back(ip_key(RACE_VRF, 40, 1, 16 + round, index));
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (fresh[i])
          lookup(lane, fresh[i], 0);
        for (int i = 0; i < 120; i++)
          lookup(lane, warm[pick(0, 7)], 0);
      end
      wait_cycles(4 * round + 2);
      send_update(OP_INSERT, 16, RACE_VRF, ip(40, 1, 0, 0), 16'h4010 + 16'(round));
      wait_updates();
      for (int lane = 0; lane < LANES; lane++)
        foreach (fresh[i])
          lookup(lane, fresh[i], 1);
      drain();
    end
    race_every_entry();
    end_run();
  endtask

  // FILL IN THE MARKING CYCLE
  // Each round inserts a /10 at an unpopulated length over a new key in set 0 that a /8 covers.
  // Seven lookups ahead put the key in entry 7, the last three with writes that queue ahead of its
  // own. Sent 15 cycles after the lookups, the update brings the key's fill from a pass that skipped
  // length 10 to the lane in the marking cycle. New keys keep the fill queue full, so the write of
  // the second answer is dropped, and a stale write that is not dropped lands behind the scan's read
  // of set 0 and hits after the acknowledge. Each lane takes one round after each core reset, with 0
  // to 3 writes before it, so that the key's write is queued in every slot of the fill queue.
  localparam logic [11:0] MARK_VRF   = 12'hB0B;
  localparam int          MARK_DELAY = 15;       // cycles from the lookups to the update
  localparam int          MARK_FLOOD = 40;

  task automatic marked_fill_round(int lane, int round, int writes);
    logic [43:0] key;
    key = key_in_set(MARK_VRF, 34, 64 + round, 1, 8'd0);
    for (int i = 0; i < writes; i++)
      lookup(lane, key_in_set(MARK_VRF, 34, round, 100 + i, 8'(64 + i)), 0);
    drain();
    wait_cycles(8);
    for (int i = 0; i < 7; i++)
      lookup(lane, key_in_set(i < 4 ? EMPTY_VRF : MARK_VRF, 34, round, i, 8'(1 + i)), 0);
    lookup(lane, key, 0, EXPECT_MISS);
    for (int i = 0; i < MARK_FLOOD; i++)
      lookup(lane, key_in_set(MARK_VRF, 34, round, 8 + i, 8'(8 + i)), 0);
    wait_cycles(MARK_DELAY);
    send_update(OP_INSERT, 10, MARK_VRF, ip(34, 64, 0, 0), 16'h3410 + 16'(round));
    wait_updates();
    drain();
    lookup(lane, key, 1);
    drain();
    apply_update(OP_DELETE, 10, MARK_VRF, ip(34, 64, 0, 0));
  endtask

  task automatic run_marked_fill();
    max_cycles = 50000;
    start_run();
    for (int pass = 0; pass < 4; pass++) begin
      if (pass > 0) begin
        core_reset_pulse(RESET_CYCLES_MIN);
        wait_open();
      end
      apply_update(OP_INSERT, 8, MARK_VRF, ip(34, 0, 0, 0), 16'h3408);
      resubmit_untracked = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        marked_fill_round(lane, 4 * pass + lane, (pass + lane) % 4);
      resubmit_untracked = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++)
      expect_drop_min[lane] = 1;
    end_run();
  endtask

  // CACHE WRITE QUEUED AT A BROADCAST
  // Twelve lookups ahead put a new key of set 0 in entry 12, the last three with writes that queue
  // ahead of its own. New keys without a route then hold the pipe at 7 lookups in 8, so the key's
  // waiter leaves at once while its write waits for idle slots. The key's route is replaced 24 to
  // 32 cycles after the lookups, between the two. The entry is still held by its write, which must
  // be dropped, or it lands behind the scan's read of set 0 and hits after the acknowledge.
  localparam logic [11:0] QUEUE_VRF   = 12'hC0C;
  localparam int          QUEUE_FIRST = 24;      // update delays, in cycles after the lookups
  localparam int          QUEUE_STEP  = 4;
  localparam int          QUEUE_LAST  = 32;
  localparam int          QUEUE_BUSY  = 40;

  task automatic queued_write_round(int lane, int round, int delay);
    logic [43:0] key;
    key = key_in_set(QUEUE_VRF, 36, 1, round, 8'd0);
    for (int i = 0; i < 9; i++)
      lookup(lane, key_in_set(EMPTY_VRF, 36, round, i, 8'(1 + i)), 0);
    for (int i = 0; i < 3; i++)
      lookup(lane, key_in_set(QUEUE_VRF, 37, 0, 4 * round + i, 8'(16 + i)), 0);
    lookup(lane, key, 0, EXPECT_MISS);
    for (int i = 0; i < QUEUE_BUSY; i++)
      lookup(lane, key_in_set(EMPTY_VRF, 38, round, i, 8'(32 + i)), 0, EXPECT_MISS);
    wait_cycles(delay);
    send_update(OP_INSERT, 16, QUEUE_VRF, ip(36, 1, 0, 0), 16'h3610 + 16'(round));
    wait_updates();
    drain();
    lookup(lane, key, 1);
    drain();
  endtask

  task automatic run_queued_write();
    int round;
    max_cycles = 30000;
    start_run();
    send_update(OP_INSERT, 16, QUEUE_VRF, ip(36, 1, 0, 0), 16'h3600);
    send_update(OP_INSERT, 16, QUEUE_VRF, ip(37, 0, 0, 0), 16'h3700);
    wait_updates();
    round = 0;
    for (int delay = QUEUE_FIRST; delay <= QUEUE_LAST; delay += QUEUE_STEP)
      for (int lane = 0; lane < LANES; lane++) begin
        queued_write_round(lane, round, delay);
        round++;
      end
    end_run();
  endtask

  // FULL TABLES
  localparam logic [11:0] TABLE_VRF = 12'h505;

  task automatic run_tables();
    int records;
    max_cycles = 60000;
    start_run();

    // Fill queues kept full by single-pass misses on every lane while a covering update runs.
    // Its acknowledge must come within the bound, and every lane must count dropped fill writes.
    apply_update(OP_INSERT, 8, TABLE_VRF, ip(50, 0, 0, 0), 16'h5000);
    resubmit_untracked = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      expect_drop_min[lane] = 1;
      for (int i = 0; i < 400; i++)
        lookup(lane, ip_key(TABLE_VRF, 50, 3, lane, i), 0);
    end
    wait_cycles(60);
    send_update(OP_INSERT, 16, TABLE_VRF, ip(50, 3, 0, 0), 16'h5030);
    for (int lane = 0; lane < LANES; lane++)
      fork
        automatic int each = lane;
        begin
          int i;
          i = 400;
          while (updates_busy()) begin
            if (lane_queue[each].size() < 16) begin
              lookup(each, ip_key(TABLE_VRF, 50, 3, each, i), 0);
              i++;
            end
            @(negedge clk);
          end
        end
      join_none
    wait_updates();
    drain();
    resubmit_untracked = 1'b0;
    check_event_counters(1'b1);

    // Keys covered only by the default route take five passes, so misses stay pending. Lanes 0,
    // 2 and 3 send new keys until their pending tables are full. Lane 1 then repeats seven keys,
    // fewer than the smallest pending table, until its waiter store is full.
    send_update(OP_INSERT, 0, TABLE_VRF, ip(0, 0, 0, 0), 16'h5099);
    send_update(OP_INSERT, 24, TABLE_VRF, ip(51, 1, 1, 0), 16'h5002);
    send_update(OP_INSERT, 32, TABLE_VRF, ip(51, 1, 1, 1), 16'h5003);
    wait_updates();
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 1)
        for (int i = 0; i < 48; i++)
          lookup(lane, ip_key(TABLE_VRF, 99, 2, lane, i), 0);
    lane_queue[1].push_back('{key: ip_key(TABLE_VRF, 99, 1, 0, 0), gap: 40, at_edge: 0,
                              expectation: EXPECT_ANY, exact: 1'b0, result: '0});
    for (int i = 1; i < 120; i++)
      lookup(1, ip_key(TABLE_VRF, 99, 1, 0, i % 7), 0);
    expect_miss[1] = 7;
    drain();
    for (int lane = 0; lane < LANES; lane++)
      if (seen_untracked[lane] == 0)
        fail($sformatf("lane %0d returned no untracked result with its %0s full", lane,
                       lane == 1 ? "waiter store" : "pending table"));
    check_event_counters(1'b1);

    // a full bucket, and one length crowded into three words until inserts are refused
    replay_case("tests/cases/full_bucket.hex", records);
    replay_case("tests/cases/shared_words.hex", records);
    replay_case("tests/cases/paired_words.hex", records);
    check_route_counters(20, 25);
    end_run();
  endtask

  // UPDATE PORT CASES
  localparam logic [11:0] HOST_VRF   = 12'h606;
  localparam logic [11:0] EDGE_VRF   = 12'h607;
  localparam logic [11:0] NOWAY_VRF  = 12'h608;
  localparam logic [11:0] MASK_VRF   = 12'h609;

  task automatic lookup_all_lanes(logic [43:0] key, int expectation = EXPECT_ANY);
    for (int lane = 0; lane < LANES; lane++)
      lookup(lane, key, 1, expectation);
  endtask

  task automatic run_updates();
    int          records;
    logic [43:0] host_keys [3];
    logic [43:0] noway;
    max_cycles = 60000;
    start_run();

    // nested lengths 0 to 32, host bits, illegal words, read back through the case file
    replay_case("tests/cases/nested_routes.hex", records);

    // An update with host bits set must invalidate the cached keys under its masked prefix.
    host_keys[0] = ip_key(HOST_VRF, 60, 1, 2, 3);
    host_keys[1] = ip_key(HOST_VRF, 60, 1, 99, 1);
    host_keys[2] = ip_key(HOST_VRF, 60, 1, 255, 255);
    apply_update(OP_INSERT, 16, HOST_VRF, ip(60, 1, 0, 0), 16'h6001);
    foreach (host_keys[i])
      lookup_all_lanes(host_keys[i]);
    drain();
    wait_cycles(10);
    foreach (host_keys[i])
      lookup_all_lanes(host_keys[i], EXPECT_HIT);
    drain();
    apply_update(OP_INSERT, 16, HOST_VRF, ip(60, 1, 2, 3), 16'h6002);
    foreach (host_keys[i])
      lookup_all_lanes(host_keys[i]);
    drain();
    foreach (host_keys[i])
      lookup_all_lanes(host_keys[i]);
    drain();
    apply_update(OP_DELETE, 16, HOST_VRF, ip(60, 1, 255, 255));
    foreach (host_keys[i])
      lookup_all_lanes(host_keys[i], EXPECT_MISS);
    drain();

    // lengths 0 and 32 on their own
    apply_update(OP_INSERT, 0, EDGE_VRF, ip(1, 2, 3, 4), 16'h0000);
    apply_update(OP_INSERT, 32, EDGE_VRF, ip(255, 255, 255, 255), 16'hFFFF);
    for (int round = 0; round < 2; round++) begin
      lookup_all_lanes(ip_key(EDGE_VRF, 255, 255, 255, 255));
      lookup_all_lanes(ip_key(EDGE_VRF, 255, 255, 255, 254));
      lookup_all_lanes(ip_key(EDGE_VRF, 0, 0, 0, 0));
      drain();
    end
    apply_update(OP_DELETE, 32, EDGE_VRF, ip(255, 255, 255, 255));
    lookup_all_lanes(ip_key(EDGE_VRF, 255, 255, 255, 255));
    drain();
    apply_update(OP_DELETE, 0, EDGE_VRF, ip(9, 9, 9, 9));
    lookup_all_lanes(ip_key(EDGE_VRF, 255, 255, 255, 255));
    lookup_all_lanes(ip_key(EDGE_VRF, 0, 0, 0, 0));
    drain();

    // Bank 2 probes lengths 2, 6 and so on to 30. Destination bits 6 to 13 are set in these
    // keys, so its mask must drop all of them for length 18 and keep them for length 26.
    apply_update(OP_INSERT, 18, MASK_VRF, ip(62, 1, 0, 0), 16'h6218);
    apply_update(OP_INSERT, 26, MASK_VRF, ip(62, 1, 63, 192), 16'h6226);
    lookup_all_lanes(ip_key(MASK_VRF, 62, 1, 63, 193));
    lookup_all_lanes(ip_key(MASK_VRF, 62, 1, 63, 65));
    lookup_all_lanes(ip_key(MASK_VRF, 62, 1, 62, 200));
    lookup_all_lanes(ip_key(MASK_VRF, 62, 1, 1, 1));
    drain();

    // each illegal op code and length leaves the table and counters as they were
    send_update(2'd0, 16, HOST_VRF, ip(60, 1, 0, 0), 16'h6666);
    send_update(2'd3, 16, HOST_VRF, ip(60, 1, 0, 0), 16'h6666);
    send_update(OP_INSERT, 33, HOST_VRF, ip(60, 1, 0, 0), 16'h6666);
    send_update(OP_INSERT, 63, HOST_VRF, ip(60, 1, 0, 0), 16'h6666);
    send_update(OP_DELETE, 33, EDGE_VRF, ip(1, 2, 3, 4));
    send_update(OP_DELETE, 63, EDGE_VRF, ip(1, 2, 3, 4));
    send_update(2'd0, 0, 12'h123, ip(0, 0, 0, 0), 16'h6666);
    wait_updates();
    check_route_counters(0, 0);
    check_route_counters(16, 16);
    check_route_counters(32, 32);
    foreach (host_keys[i])
      lookup_all_lanes(host_keys[i]);
    drain();

    // A key with no route is never cached, so every lookup of it goes to the engine.
    noway = ip_key(NOWAY_VRF, 7, 7, 7, 7);
    for (int i = 0; i < 12; i++)
      lookup(3, noway, pick(0, 6), EXPECT_MISS);
    drain();

    // back-to-back updates with lookups of the changing prefixes running
    update_back_to_back = 1'b1;
    send_update(OP_INSERT, 24, HOST_VRF, ip(60, 1, 2, 0), 16'h6124);
    send_update(OP_DELETE, 24, HOST_VRF, ip(60, 1, 3, 0));
    send_update(OP_INSERT, 40, HOST_VRF, ip(60, 1, 2, 0), 16'h6140);
    send_update(OP_INSERT, 24, HOST_VRF, ip(60, 1, 2, 0), 16'h6125);
    send_update(OP_DELETE, 24, HOST_VRF, ip(60, 1, 2, 0));
    send_update(OP_DELETE, 24, HOST_VRF, ip(60, 1, 2, 0));
    send_update(2'd3, 24, HOST_VRF, ip(60, 1, 2, 0));
    send_update(OP_INSERT, 25, HOST_VRF, ip(60, 1, 2, 128), 16'h6128);
    send_update(OP_DELETE, 8, HOST_VRF, ip(60, 0, 0, 0));
    send_update(OP_INSERT, 32, HOST_VRF, ip(60, 1, 2, 200), 16'h6132);
    begin
      logic [43:0] keys [$];
      keys.push_back(ip_key(HOST_VRF, 60, 1, 2, 3));
      keys.push_back(ip_key(HOST_VRF, 60, 1, 2, 200));
      keys.push_back(ip_key(HOST_VRF, 60, 1, 2, 129));
      keys.push_back(ip_key(HOST_VRF, 60, 1, 3, 3));
      keys.push_back(ip_key(HOST_VRF, 60, 2, 0, 0));
      fork
        feed_until_updates_done(0, keys, 3, EXPECT_ANY);
        feed_until_updates_done(1, keys, 2, EXPECT_ANY);
        feed_until_updates_done(2, keys, 1, EXPECT_ANY);
      join
    end
    end_run();
  endtask

  // ENGINE HELD BY UPDATES AND RECIRCULATING MISSES
  // Keys covered only by the default route take five passes. Every lane sends new keys at full
  // rate while updates hold the engine. Every key is tracked exactly once in the end.
  localparam logic [11:0] HOLD_VRF  = 12'h707;
  localparam logic [11:0] EMPTY_HOLD_VRF = 12'h70A;
  localparam int          HOLD_KEYS = 260;

  // Keys under the default route of HOLD_VRF, or with no route at all, take six passes once the
  // hold run's routes are in, so every lane holds all its pending entries at once. The first key
  // is looked up twice, which puts the waiter of entry N in slot N + 1. Every lookup must be
  // tracked, and the later lookups of the same keys must merge or hit.
  task automatic pending_capacity(logic [11:0] vrf, int round);
    for (int lane = 0; lane < LANES; lane++) begin
      lookup(lane, ip_key(vrf, 74, lane, round, 0), 0, EXPECT_TRACKED);
      for (int index = 0; index < LANE_ENTRIES; index++)
        lookup(lane, ip_key(vrf, 74, lane, round, index), 0, EXPECT_TRACKED);
      for (int index = 1; index < LANE_ENTRIES - 1; index++)
        lookup(lane, ip_key(vrf, 74, lane, round, index), 0, EXPECT_TRACKED);
    end
    drain();
  endtask

  task automatic run_hold();
    max_cycles = 50000;
    start_run();
    send_update(OP_INSERT, 0, HOLD_VRF, ip(0, 0, 0, 0), 16'h7000);
    send_update(OP_INSERT, 8, HOLD_VRF, ip(70, 0, 0, 0), 16'h7008);
    send_update(OP_INSERT, 16, HOLD_VRF, ip(70, 1, 0, 0), 16'h7016);
    send_update(OP_INSERT, 24, HOLD_VRF, ip(70, 1, 1, 0), 16'h7024);
    send_update(OP_INSERT, 32, HOLD_VRF, ip(70, 1, 1, 1), 16'h7032);
    wait_updates();
    resubmit_untracked = 1'b1;
    update_back_to_back = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < HOLD_KEYS; index++)
        lookup(lane, {HOLD_VRF, 8'd71, 8'(lane), 16'(index)}, 0, EXPECT_MISS);
      expect_miss[lane] = HOLD_KEYS;
      expect_merge[lane] = 0;
    end
    wait_cycles(30);
    for (int i = 0; i < 6; i++)
      send_update(OP_DELETE, 12 + i, HOLD_VRF, ip(71, 0, 0, 0));
    send_update(OP_INSERT, 12, HOLD_VRF, ip(71, 0, 0, 0), 16'h7112);
    for (int i = 0; i < 6; i++)
      send_update(OP_DELETE, 20 + i, HOLD_VRF, ip(71, 1, 0, 0));
    drain();
    check_event_counters(1'b1);

    // A no-route answer is not cached, so its entry is freed as soon as its waiters leave. The
    // second round then needs every entry again, and its keys have a route, so each lane sends
    // exactly one miss per key.
    resubmit_untracked = 1'b0;
    pending_capacity(EMPTY_HOLD_VRF, 0);
    check_event_counters(1'b1);
    pending_capacity(HOLD_VRF, 1);
    for (int lane = 0; lane < LANES; lane++)
      expect_miss[lane] = LANE_ENTRIES;
    end_run();
  endtask

  // VICTIM WAYS
  // Four new keys of one set fill its four ways in turn, because each takes the first invalid
  // way. Every later key replaces the way under the lane's round-robin pointer, which is 0 after
  // reset, so exactly the last four keys hit.
  localparam logic [7:0] VICTIM_SET = 8'h3C;

  task automatic victim_ways(logic [11:0] vrf);
    logic [43:0] keys [9];
    for (int k = 0; k < 9; k++)
      keys[k] = key_in_set(vrf, 80, 2, k, VICTIM_SET);
    for (int k = 0; k < 9; k++) begin
      for (int lane = 0; lane < LANES; lane++)
        lookup(lane, keys[k], 0, EXPECT_MISS);
      drain();
      wait_cycles(12);
      for (int held = (k < 4 ? 0 : k - 3); held <= k; held++)
        for (int lane = 0; lane < LANES; lane++)
          lookup(lane, keys[held], 0, EXPECT_HIT);
      drain();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_miss[lane] = 9;
      expect_merge[lane] = 0;
    end
    check_event_counters(1'b1);
  endtask

  // ONE NEW KEY LOOKED UP AGAIN 1 TO 4 CYCLES LATER
  localparam logic [11:0] MERGE_VRF = 12'h808;
  localparam logic [11:0] CHURN_VRF = 12'h809;

  task automatic run_merge();
    logic [43:0] churn [$];
    int          start;
    int          keys;
    max_cycles = 40000;
    start_run();
    send_update(OP_INSERT, 8, MERGE_VRF, ip(80, 0, 0, 0), 16'h8000);
    send_update(OP_INSERT, 16, MERGE_VRF, ip(80, 1, 0, 0), 16'h8001);
    send_update(OP_INSERT, 24, MERGE_VRF, ip(80, 1, 1, 0), 16'h8002);
    wait_updates();
    check_event_counters(1'b1);
    victim_ways(MERGE_VRF);

    // Every group is one new key, looked up 2 to 4 times with a fixed spacing of 1 to 4 cycles.
    start = cycle + 10;
    keys = 0;
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int count = 2; count <= 4; count++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [43:0] key;
          key = ip_key(MERGE_VRF, 80, 1, 1 + lane % 2, 16 * spacing + 4 * count + lane);
          for (int i = 0; i < count; i++)
            lookup_at(lane, key, start + i * spacing, i == 0 ? EXPECT_MISS : EXPECT_ANY);
        end
        keys++;
        start += 48;
      end
    drain();
    for (int lane = 0; lane < LANES; lane++)
      expect_miss[lane] = keys;
    check_event_counters(1'b1);

    // Entries are freed and taken again all the time: keys without a route are never cached, and
    // replaced routes invalidate the others.
    for (int index = 0; index < 6; index++) begin
      churn.push_back(ip_key(CHURN_VRF, 80, 1, 1, index));
      churn.push_back(ip_key(MERGE_VRF, 80, 1, 1, 200 + index));
    end
    churn.push_back(ip_key(MERGE_VRF, 80, 9, 9, 9));
    update_back_to_back = 1'b1;
    send_update(OP_INSERT, 24, MERGE_VRF, ip(80, 1, 1, 0), 16'h8012);
    send_update(OP_INSERT, 28, MERGE_VRF, ip(80, 1, 1, 192), 16'h8013);
    send_update(OP_INSERT, 24, MERGE_VRF, ip(80, 1, 1, 0), 16'h8022);
    fork
      feed_until_updates_done(0, churn, 0, EXPECT_ANY);
      feed_until_updates_done(1, churn, 1, EXPECT_ANY);
      feed_until_updates_done(2, churn, 2, EXPECT_ANY);
      feed_until_updates_done(3, churn, 3, EXPECT_ANY);
    join
    end_run();
  endtask

  // CORE RESET
  localparam logic [11:0] RESET_VRF = 12'h909;

  function automatic logic [43:0] reset_key();
    return ip_key(RESET_VRF, 90, pick(0, 1), pick(0, 3), pick(0, 15));
  endfunction

  task automatic reset_traffic(int cycles);
    logic [43:0] keys [$];
    for (int i = 0; i < 24; i++)
      keys.push_back(reset_key());
    fork
      feed_cycles(0, keys, cycles, 0);
      feed_cycles(1, keys, cycles, 1);
      feed_cycles(2, keys, cycles, 2);
      feed_cycles(3, keys, cycles, 0);
    join
  endtask

  // Presents one lookup on every lane in cycle E + 262, which is discarded, and one in cycle
  // E + 263, which is answered, and holds an update that must be accepted in cycle E + 264.
  task automatic first_cycle_access();
    int release_at;
    while (core_state != CORE_RESET)
      @(negedge clk);
    while (core_state == CORE_RESET)
      @(negedge clk);
    release_at = release_edge;
    wait_cycles(20);
    send_update(OP_INSERT, 16, RESET_VRF, ip(90, 1, 0, 0), 16'h9016);
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_at(lane, ip_key(RESET_VRF, 90, 1, lane, 1), release_at + FIRST_ACCEPT_CYCLE - 1);
      lookup_at(lane, ip_key(RESET_VRF, 90, 1, lane, 2), release_at + FIRST_ACCEPT_CYCLE);
    end
    wait_open();
    wait_cycles(2);
    if (transfer_edge != release_at + READY_CYCLE)
      fail($sformatf("update held through reset accepted in cycle E + %0d", transfer_edge - release_at));
    for (int lane = 0; lane < LANES; lane++)
      if (first_accept_edge[lane] != release_at + FIRST_ACCEPT_CYCLE)
        fail($sformatf("lane %0d first accepted a lookup in cycle E + %0d", lane,
                       first_accept_edge[lane] - release_at));
    drain();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [2:0]  status;
    bit          came;
    max_cycles = 45000;
    start_run();
    send_update(OP_INSERT, 8, RESET_VRF, ip(90, 0, 0, 0), 16'h9008);
    send_update(OP_INSERT, 24, RESET_VRF, ip(90, 0, 1, 0), 16'h9024);
    wait_updates();
    ring_write(REG_SCRATCH, 32'h5A5A_0001, status);

    // long reset in mid-traffic, with an update's scan and ring accesses under way
    send_update(OP_INSERT, 16, RESET_VRF, ip(90, 1, 0, 0), 16'h9116);
    fork
      reset_traffic(400);
      begin
        wait_cycles(300);
        core_reset_pulse(150);
      end
      begin
        wait_cycles(320);
        ring_read(REG_COUNT_BASE + 8'd24, value, status);
        if (status != RING_RESET)
          fail($sformatf("ring read of a route counter during clk reset gives status %0d", status));
        ring_write(REG_SCRATCH, 32'h5A5A_0002, status);
        ring_read(REG_ID, value, status);
        ring_write(event_address(1, EVT_HIT), 32'h0, status);
        if (status != RING_RESET)
          fail($sformatf("ring write of an event counter during clk reset gives status %0d", status));
      end
      first_cycle_access();
    join
    ring_read(REG_SCRATCH, value, status);
    check_route_counters(8, 8);
    check_route_counters(24, 24);
    for (int lane = 0; lane < LANES; lane++)
      lookup(lane, ip_key(RESET_VRF, 90, 0, 1, 5), 1, EXPECT_MISS);
    drain();
    check_event_counters(1'b0);

    // minimum reset alone in mid-traffic
    fork
      reset_traffic(300);
      begin
        wait_cycles(150);
        core_reset_pulse(RESET_CYCLES_MIN);
      end
      first_cycle_access();
    join

    // From a state left by random traffic and a bucket holding four routes, the minimum reset
    // must leave an empty table, so the fifth route of the bucket is inserted.
    begin
      logic [79:0] record [0:31];
      for (int i = 0; i < 32; i++)
        record[i] = '0;
      $readmemh("tests/cases/full_bucket.hex", record);
      for (int i = 0; i < 4; i++)
        send_update_word(record[i][71:0]);
      wait_updates();
      reset_traffic(400);
      fork
        reset_traffic(200);
        core_reset_pulse(RESET_CYCLES_MIN);
      join
      wait_open();
      send_update_word(record[4][71:0], int'(STATUS_INSERTED));
      wait_updates();
    end

    // both resets at their minimum together, in mid-traffic with a ring access under way
    fork
      reset_traffic(300);
      begin
        wait_cycles(100);
        fork
          core_reset_pulse(RESET_CYCLES_MIN);
          begin
            int release_at;
            ring_reset_pulse(RING_RESET_CYCLES_MIN, release_at);
          end
        join
      end
      begin
        wait_cycles(60);
        ring_access(1'b0, REG_ID, 32'h0, 8'h0, 1'b0, came, status, value);
      end
    join
    wait_open();
    ring_read(REG_ID, value, status);

    // minimum clk reset in each ring cycle of a ring access
    for (int offset = 0; offset < 26; offset++) begin
      fork
        ring_access(1'b0, offset % 2 == 1 ? REG_ID : REG_SCRATCH, 32'h0, 8'h0, 1'b0, came, status, value);
        begin
          repeat (offset) @(negedge ring_clk);
          core_reset_pulse(RESET_CYCLES_MIN);
        end
      join
      if (!came)
        fail($sformatf("ring access lost by a clk reset %0d ring cycles after it began", offset));
      wait_open();
    end
    ring_read(REG_SCRATCH, value, status);
    end_run();
  endtask

  // CLK RESET ACROSS A COUNTER ACCESS
  // A clear that meets the reset may come back with either status, because the reset clears the
  // counter at the same edge as the clear. The status alone is therefore not judged, but the data
  // bytes, the turnaround and the counter after the reset are.
  task automatic clk_reset_across_counter(bit write, int offset, bit odd_edge);
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] seeded;
    logic [31:0] value;
    logic [2:0]  status;
    bit          came;
    realtime     last_byte_time;
    int          turnaround;
    string       access;
    address = event_address(0, EVT_MISS);
    data = 32'hC1EA_0000 | (32'(offset) << 4) | (32'(odd_edge) << 1) | 32'(write);
    access = $sformatf("counter %0s with a clk reset %0d cycles after the last byte (%0s ring edge)",
                       write ? "clear" : "read", offset, odd_edge ? "odd" : "even");

    // four new misses on lane 0
    for (int i = 0; i < 4; i++)
      lookup(0, ip_key(RESET_VRF, 91, offset, {odd_edge, write}, i), 2);
    drain();
    wait_cycles(24);
    ring_read(address, seeded, status);
    if (status != RING_OK || seeded != 32'd4)
      fail($sformatf("miss counter reads %0d with status %0d before the %0s", seeded, status, access));

    fork
      ring_access(write, address, data, 8'h0, 1'b0, came, status, value,
                  (ring_cycle / 2) * 2 + 6 + int'(odd_edge));
      begin
        @(posedge ring_in_valid);
        repeat (8) @(posedge ring_clk);
        last_byte_time = $realtime;
        repeat (offset) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES_MIN) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    turnaround = $rtoi((ring_back_time - last_byte_time) / 4.0 + 0.5);

    if (!came)
      fail($sformatf("%0s: frame lost", access));
    else if (status == RING_RESET) begin
      if (value != data)
        fail($sformatf("%0s: status 2 frame came back with data %h", access, value));
      if (turnaround > 11)
        fail($sformatf("%0s: status 2 frame left at T + %0d", access, turnaround));
    end else if (status == RING_OK) begin
      if (turnaround != 9 && turnaround != 10)
        fail($sformatf("%0s: frame left at T + %0d", access, turnaround));
      if (!write && value != seeded)
        fail($sformatf("%0s: read gives %0d, the counter held %0d", access, value, seeded));
    end

    wait_open();
    ring_read(address, value, status);
    if (status != RING_OK || value != 32'd0)
      fail($sformatf("%0s: counter reads %0d with status %0d after the reset", access, value, status));
  endtask

  // RING RESET
  task automatic run_ring_reset();
    logic [31:0] value;
    logic [2:0]  status;
    logic [43:0] keys [$];
    bit          came;
    int          release_at;
    max_cycles = 75000;
    start_run();
    apply_update(OP_INSERT, 16, RESET_VRF, ip(90, 1, 0, 0), 16'h9016);
    for (int i = 0; i < 16; i++)
      keys.push_back(ip_key(RESET_VRF, 90, 1, pick(0, 1), pick(0, 7)));

    // long ring reset in the middle of a scratch write, with lookups running
    fork
      feed_cycles(0, keys, 600, 0);
      feed_cycles(1, keys, 600, 2);
      begin
        ring_write(REG_SCRATCH, 32'hC0DE_0001, status);
        fork
          ring_access(1'b1, REG_SCRATCH, 32'hC0DE_0002, 8'h0, 1'b0, came, status, value);
          begin
            ring_idle(11);
            ring_reset_pulse(20, release_at);
          end
        join
        ring_idle(20);
        ring_read(REG_SCRATCH, value, status);
        ring_read(REG_ID, value, status);
      end
    join

    // After a ring reset, a frame already under way when the reset ends is ignored whole, a
    // frame that starts in the first cycles may be lost, and one from edge Er + 4 is served.
    for (int offset = 1; offset <= RING_OPEN; offset++) begin
      ring_reset_pulse(RING_RESET_CYCLES_MIN, release_at);
      ring_access(1'b0, REG_ID, 32'h0, 8'h0, 1'b0, came, status, value, release_at + offset,
                  offset < RING_OPEN);
      if (offset == RING_OPEN && !came)
        fail($sformatf("ring frame starting at edge Er + %0d was not served", offset));
      ring_idle(4);
      ring_read(REG_SCRATCH, value, status);
    end
    fork
      ring_reset_pulse(RING_RESET_CYCLES_MIN, release_at);
      begin
        ring_idle(4);
        ring_send_bytes(make_frame(8'h0, 1'b1, REG_SCRATCH, 32'hBAD0_0001), 2 + RING_RESET_CYCLES_MIN + 3);
      end
    join
    ring_idle(60);
    if (ring_returned.size() != 0)
      fail("ring node served a burst that was under way when ring reset ended");
    ring_read(REG_SCRATCH, value, status);

    // minimum ring reset in each ring cycle of a scratch write
    for (int offset = 0; offset < 28; offset++) begin
      fork
        ring_access(1'b1, REG_SCRATCH, 32'hC0DE_1000 + 32'(offset), 8'h0, 1'b0, came, status, value);
        begin
          repeat (offset) @(negedge ring_clk);
          ring_reset_pulse(RING_RESET_CYCLES_MIN, release_at);
        end
      join
      ring_idle(6);
      ring_read(REG_SCRATCH, value, status);
    end

    // minimum clk reset in each clk cycle around the acknowledge of a counter clear and a counter
    // read, from frames on even and odd ring edges, which fall half a clk period apart
    ring_write(event_address(0, EVT_MISS), 32'h0, status);
    for (int offset = 14; offset <= 25; offset++)
      for (int odd_edge = 0; odd_edge <= 1; odd_edge++) begin
        clk_reset_across_counter(1'b1, offset, odd_edge[0]);
        clk_reset_across_counter(1'b0, offset, odd_edge[0]);
      end
    end_run();
  endtask

  // RING ACCESSES
  task automatic run_ring();
    logic [31:0] value;
    logic [2:0]  status;
    logic [63:0] back;
    bit          came;
    logic [7:0]  unmapped [10] = '{8'h03, 8'h0F, 8'h31, 8'h37, 8'h3A, 8'h3F, 8'h45, 8'h5F, 8'h60, 8'hFF};
    logic [7:0]  read_only [7] = '{8'h00, 8'h01, 8'h10, 8'h20, 8'h30, 8'h38, 8'h39};
    int          lengths [6] = '{0, 1, 15, 31, 32, 32};
    logic [43:0] busy_keys [$];
    max_cycles = 60000;
    start_run();

    // identification, scratch and idle status
    ring_read(REG_ID, value, status);
    ring_read(REG_STATUS, value, status);
    ring_read(REG_SCRATCH, value, status);
    for (int i = 0; i < 5; i++) begin
      logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000};
      ring_write(REG_SCRATCH, patterns[i], status);
      ring_read(REG_SCRATCH, value, status);
    end

    // route counters and the bitmap for lengths 0, 1, 15, 31 and 32
    for (int i = 0; i < 6; i++)
      send_update(OP_INSERT, lengths[i], 12'h0A0 + 12'(i), ip(128 + i, 1, 2, 3), 16'h0C00 + 16'(i));
    wait_updates();
    check_route_counters();

    // busy bit while an update is in progress, with the lanes busy so that the scan is slow
    send_update(OP_INSERT, 20, 12'h0B0, ip(11, 0, 0, 0), 16'h0B20);
    busy_keys.push_back(ip_key(12'h0A0, 128, 1, 2, 3));
    busy_keys.push_back(ip_key(12'h0A1, 129, 1, 2, 3));
    busy_keys.push_back(ip_key(12'h0A4, 132, 1, 2, 3));
    fork
      feed_cycles(0, busy_keys, 1500, 0);
      feed_cycles(1, busy_keys, 1500, 0);
      begin
        wait_cycles(100);
        ring_read(REG_STATUS, value, status);
        if (value != 32'h1)
          fail($sformatf("status reads %h during an update", value));
        ring_read(REG_COUNT_BASE + 8'd20, value, status);
      end
    join
    drain();
    ring_read(REG_STATUS, value, status);

    // bad addresses and writes to read-only registers
    ring_read(REG_SCRATCH, value, status);
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 32'h0, 8'h0, 1'b0, came, status, value);
      ring_access(1'b1, unmapped[i], 32'hDEAD_0000 + 32'(i), 8'h0, 1'b0, came, status, value);
    end
    foreach (read_only[i]) begin
      ring_access(1'b1, read_only[i], 32'hFFFF_FFFF, 8'h0, 1'b0, came, status, value);
      ring_read(read_only[i], value, status);
    end
    ring_read(REG_SCRATCH, value, status);

    // frames passed on: hop count decremented, or done and unchanged
    ring_access(1'b1, REG_SCRATCH, 32'h1111_1111, 8'd1, 1'b0, came, status, value);
    ring_access(1'b1, REG_SCRATCH, 32'h2222_2222, 8'd2, 1'b0, came, status, value);
    ring_access(1'b0, REG_ID, 32'h3333_3333, 8'd255, 1'b0, came, status, value);
    ring_access(1'b1, REG_SCRATCH, 32'h4444_4444, 8'd0, 1'b1, came, status, value);
    ring_access(1'b0, REG_SCRATCH, 32'h5555_5555, 8'd7, 1'b1, came, status, value);
    ring_read(REG_SCRATCH, value, status);

    // bursts shorter or longer than a frame are discarded
    for (int i = 0; i < 4; i++) begin
      int lengths_bad [4] = '{1, 7, 9, 16};
      ring_send_bytes(make_frame(8'h0, 1'b1, REG_SCRATCH, 32'hBAD0_0000 + 32'(i)), lengths_bad[i]);
      ring_idle(50);
      if (ring_returned.size() != 0) begin
        fail($sformatf("ring node answered a burst of %0d bytes", lengths_bad[i]));
        ring_returned.delete();
      end
      ring_read(REG_SCRATCH, value, status);
    end
    ring_send_bytes(make_frame(8'h0, 1'b1, REG_SCRATCH, 32'hBAD0_0007), 7);
    ring_read(REG_ID, value, status);

    // event counters of one lane, counted, cleared and counted again
    for (int i = 0; i < 20; i++)
      lookup(2, ip_key(12'h0A0, 128, 1, 2, 3 + i % 3), 1);
    drain();
    check_event_counters(1'b1);
    for (int i = 0; i < 10; i++)
      lookup(2, ip_key(12'h0A0, 128, 1, 2, 3), 1);
    drain();
    check_event_counters(1'b0);

    // a long clk reset: accesses inside it give status 2
    fork
      core_reset_pulse(300);
      begin
        wait_cycles(30);
        ring_read(REG_STATUS, value, status);
        if (status != RING_RESET)
          fail($sformatf("ring read of status during clk reset gives status %0d", status));
        ring_write(event_address(0, EVT_MISS), 32'h7777_7777, status);
        if (status != RING_RESET)
          fail($sformatf("ring write of a counter during clk reset gives status %0d", status));
        ring_write(REG_SCRATCH, 32'h7777_7777, status);
        ring_access(1'b0, REG_BITMAP_LOW, 32'h0, 8'h0, 1'b0, came, status, value);
        ring_access(1'b0, REG_ID, 32'h0, 8'h1, 1'b0, came, status, value);
      end
    join
    wait_open();
    ring_read(REG_SCRATCH, value, status);
    end_run();
  endtask

  // RUN SELECTION
  initial begin
    clear_versions();
    for (int lane = 0; lane < LANES; lane++)
      for (int tag = 0; tag < 256; tag++) begin
        tag_held[lane][tag] = 1'b0;
        tag_outstanding[lane][tag] = 1'b0;
        drive_expect[lane][tag] = EXPECT_ANY;
        drive_exact[lane][tag] = 1'b0;
        drive_result[lane][tag] = '0;
      end
    #1;
    case (test_name)
      "workload":     run_workload();
      "misses":       run_misses();
      "race":         run_race();
      "tables":       run_tables();
      "updates":      run_updates();
      "hold":         run_hold();
      "merge":        run_merge();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "ring":         run_ring();
      "marked_fill":  run_marked_fill();
      "queued_write": run_queued_write();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
