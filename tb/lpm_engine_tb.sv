`timescale 1ns/1ps

module lpm_engine_tb;
  import lpm_ref_pkg::*;

  localparam int OPEN_CYCLE    = 260;   // end of the sweep, after the edge sampling rst_n high
  localparam int CREDITS       = 8;
  localparam int UPDATE_BOUND  = 2000;  // watchdog on one update, not a figure of the specification
  localparam int BITMAP_MARGIN = 2;     // from a new bitmap at the pin to passes that must see it
  localparam logic [2:0] ANY_STATUS = 3'd7;   // a scenario that does not state the status

  // RUN SELECTION
  string       test_name = "updates";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int          max_cycles = 120000;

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
  logic        miss_valid = 1'b0;
  logic [1:0]  miss_lane = '0;
  logic [4:0]  miss_index = '0;
  logic [43:0] miss_key = '0;
  logic        miss_credit;
  logic        fill_valid;
  logic [1:0]  fill_lane;
  logic [4:0]  fill_index;
  logic        fill_found;
  logic [15:0] fill_next_hop;
  logic        upd_valid = 1'b0;
  logic        upd_op = 1'b0;
  logic [11:0] upd_vrf = '0;
  logic [31:0] upd_prefix = '0;
  logic [5:0]  upd_length = '0;
  logic [15:0] upd_next_hop = '0;
  logic        upd_done;
  logic [2:0]  upd_status;
  logic [32:0] bitmap = '0;

  lpm_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .miss_valid    (miss_valid),
    .miss_lane     (miss_lane),
    .miss_index    (miss_index),
    .miss_key      (miss_key),
    .miss_credit   (miss_credit),
    .fill_valid    (fill_valid),
    .fill_lane     (fill_lane),
    .fill_index    (fill_index),
    .fill_found    (fill_found),
    .fill_next_hop (fill_next_hop),
    .upd_valid     (upd_valid),
    .upd_op        (upd_op),
    .upd_vrf       (upd_vrf),
    .upd_prefix    (upd_prefix),
    .upd_length    (upd_length),
    .upd_next_hop  (upd_next_hop),
    .upd_done      (upd_done),
    .upd_status    (upd_status),
    .bitmap        (bitmap)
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
  // Version v is the table after the first v updates. The bitmap of version settled_version
  // is at the bitmap pin from edge settled_edge on.
  lpm_route_table versions [int];
  int             table_version = 0;
  int             settled_version = 0;
  int             settled_edge = 0;
  int             previous_settled = 0;
  logic [15:0]    next_hop_counter = 16'h1000;

  function automatic logic [15:0] new_next_hop();
    next_hop_counter++;
    if (next_hop_counter == 16'hFFFF)
      next_hop_counter = 16'h1000;
    return next_hop_counter;
  endfunction

  // Lowest version that a pass starting from a miss sampled at this edge may answer from.
  function automatic int lowest_version(int edge_cycle);
    if (edge_cycle >= settled_edge + BITMAP_MARGIN)
      return settled_version;
    return previous_settled;
  endfunction

  function automatic void prune_versions();
    int oldest;
    int v;
    oldest = previous_settled;
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 32; index++)
        if (outstanding[lane][index] && low_version[lane][index] < oldest)
          oldest = low_version[lane][index];
    while (versions.first(v) && v < oldest)
      versions.delete(v);
  endfunction

  // RESET STATE
  bit reset_active = 1'b0;
  bit released = 1'b0;
  int reset_low_edge = -100;
  int first_low_edge = -1;
  int open_edge = 1 << 30;

  // MISS BOOKKEEPING
  bit          outstanding [4][32];
  logic [43:0] miss_key_of [4][32];
  int          low_version [4][32];
  int          sent_edge [4][32];
  int          credits = CREDITS;
  int          misses_sent = 0;
  int          fills_seen = 0;
  int          fills_found = 0;
  int          credits_seen = 0;
  int          longest_wait = 0;

  // UPDATE BOOKKEEPING
  bit          update_outstanding = 1'b0;
  bit          bitmap_pending = 1'b0;
  logic [2:0]  expected_status;
  int          update_edge = 0;
  int          update_count = 0;
  int          status_count [6];

  function automatic int outstanding_misses();
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 32; index++)
        count += int'(outstanding[lane][index]);
    return count;
  endfunction

  function automatic void flush_after_reset();
    lpm_route_table empty;
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 32; index++)
        outstanding[lane][index] = 1'b0;
    credits            = CREDITS;
    queued_keys.delete();
    queued_lanes.delete();
    update_outstanding = 1'b0;
    bitmap_pending     = 1'b1;
    empty              = new();
    table_version++;
    versions[table_version] = empty;
    settled_version  = table_version;
    previous_settled = table_version;
    settled_edge     = cycle;
    prune_versions();
    clear_totals();
  endfunction

  function automatic bit checks_enabled();
    return first_low_edge >= 0 && cycle >= first_low_edge + 2;
  endfunction

  function automatic bit quiet_required();
    if (reset_active)
      return cycle >= reset_low_edge + 2;
    return released && cycle <= open_edge;
  endfunction

  // FILL AND DONE CHECKS
  function automatic void take_fill();
    int          lane;
    int          index;
    logic [16:0] answer;
    bit          allowed;
    lane  = fill_lane;
    index = fill_index;
    if (!outstanding[lane][index]) begin
      fail($sformatf("fill for lane %0d index %0d, which has no miss outstanding", lane, index));
      return;
    end
    answer  = {fill_found, fill_next_hop};
    allowed = 1'b0;
    for (int v = low_version[lane][index]; v <= table_version; v++)
      if (versions.exists(v) && versions[v].expected_result(miss_key_of[lane][index]) == answer)
        allowed = 1'b1;
    if (!allowed)
      fail($sformatf("lane %0d index %0d key %h: found %0d hop %h, versions %0d to %0d give %h",
                     lane, index, miss_key_of[lane][index], fill_found, fill_next_hop,
                     low_version[lane][index], table_version,
                     versions[table_version].expected_result(miss_key_of[lane][index])));
    outstanding[lane][index] = 1'b0;
    fills_seen++;
    if (fill_found)
      fills_found++;
    if (cycle - sent_edge[lane][index] > longest_wait)
      longest_wait = cycle - sent_edge[lane][index];
  endfunction

  function automatic void take_done();
    if (!update_outstanding) begin
      fail("upd_done without an update");
      return;
    end
    if (upd_status != expected_status)
      fail($sformatf("update status %0d, expected %0d", upd_status, expected_status));
    update_outstanding = 1'b0;
    bitmap_pending     = 1'b1;
    status_count[expected_status]++;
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
      if ($isunknown({miss_credit, fill_valid, upd_done}))
        fail("unknown control output");
      if (!fill_valid && {fill_lane, fill_index, fill_found, fill_next_hop} != '0)
        fail("fill fields not zero without fill_valid");
      if (!upd_done && upd_status != '0)
        fail("upd_status not zero without upd_done");
      if (fill_valid && !fill_found && fill_next_hop != '0)
        fail("fill without a route carries a next hop");
    end

    if (checks_enabled() && quiet_required()) begin
      if (miss_credit || fill_valid || upd_done)
        fail($sformatf("credit %0d, fill %0d or done %0d during reset or sweep", miss_credit,
                       fill_valid, upd_done));
    end
    else if (checks_enabled() && !reset_active) begin
      if (fill_valid)
        take_fill();
      if (upd_done)
        take_done();
      if (miss_credit) begin
        credits++;
        credits_seen++;
        if (credits > CREDITS)
          fail("more credits returned than misses sent");
      end
    end

    if (reset_active && cycle == reset_low_edge + 1)
      flush_after_reset();

    if (update_outstanding && cycle - update_edge > UPDATE_BOUND) begin
      fail("update not done");
      update_outstanding = 1'b0;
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
  // Misses come from the background source, which the scenarios configure. Updates and the
  // bitmap come from the scenario. Everything is driven at the falling edge.
  int          source_percent = 0;
  int          source_lane = -1;     // -1 spreads misses over the four lanes
  logic [43:0] source_keys [$];
  int          source_sent = 0;
  bit          update_request = 1'b0;
  logic        request_op;
  logic [11:0] request_vrf;
  logic [31:0] request_prefix;
  int          request_length;
  logic [15:0] request_next_hop;

  function automatic int free_index(int lane);
    int start;
    start = pick(0, 31);
    for (int i = 0; i < 32; i++)
      if (!outstanding[lane][(start + i) % 32])
        return (start + i) % 32;
    return -1;
  endfunction

  function automatic bit send_miss(int lane, logic [43:0] key);
    int index;
    if (credits <= 0 || reset_active || !rst_n)
      return 0;
    index = free_index(lane);
    if (index < 0)
      return 0;
    credits--;
    misses_sent++;
    source_sent++;
    outstanding[lane][index] = 1'b1;
    miss_key_of[lane][index] = key;
    sent_edge[lane][index]   = cycle + 1;
    low_version[lane][index] = lowest_version(cycle + 1);
    miss_valid = 1'b1;
    miss_lane  = 2'(lane);
    miss_index = 5'(index);
    miss_key   = key;
    return 1;
  endfunction

  function automatic void drive();
    miss_valid   = 1'b0;
    miss_lane    = '0;
    miss_index   = '0;
    miss_key     = '0;
    upd_valid    = 1'b0;
    upd_op       = 1'b0;
    upd_vrf      = '0;
    upd_prefix   = '0;
    upd_length   = '0;
    upd_next_hop = '0;

    if (bitmap_pending) begin
      previous_settled = settled_version;
      settled_version  = table_version;
      settled_edge     = cycle + 1;
      bitmap           = versions[settled_version].bitmap();
      bitmap_pending   = 1'b0;
      prune_versions();
    end

    if (queued_keys.size() > 0) begin
      if (send_miss(queued_lanes[0], queued_keys[0])) begin
        void'(queued_keys.pop_front());
        void'(queued_lanes.pop_front());
      end
    end
    else if (source_percent > 0 && source_keys.size() > 0 && pick(1, 100) <= source_percent)
      void'(send_miss(source_lane < 0 ? pick(0, 3) : source_lane,
                      source_keys[pick(0, source_keys.size() - 1)]));

    if (update_request) begin
      upd_valid          = 1'b1;
      upd_op             = request_op;
      upd_vrf            = request_vrf;
      upd_prefix         = request_prefix;
      upd_length         = 6'(request_length);
      upd_next_hop       = request_op ? 16'h0000 : request_next_hop;
      update_request     = 1'b0;
      update_outstanding = 1'b1;
      update_edge        = cycle + 1;
      update_count++;
    end
  endfunction

  // The scenario runs after the monitor at each rising edge and leaves its requests here.
  event        tick;
  logic        reset_level = 1'b0;
  logic [43:0] queued_keys [$];
  int          queued_lanes [$];

  always @(negedge clk) begin
    rst_n = reset_level;
    drive();
  end

  task automatic step();
    @(tick);
  endtask

  task automatic idle(int count);
    repeat (count)
      step();
  endtask

  // SCENARIO HELPERS
  // Holds rst_n low for length edges. The next edge samples it high.
  task automatic assert_reset(int length);
    reset_level = 1'b0;
    repeat (length)
      step();
    reset_level = 1'b1;
  endtask

  task automatic reset_engine(int length);
    assert_reset(length);
    step();
    while (cycle + 1 < open_edge)
      step();
  endtask

  task automatic wait_settled();
    while (update_outstanding || update_request || bitmap_pending)
      step();
  endtask

  // Starts an update in the next cycle and returns the status that the model predicts.
  task automatic start_update(bit remove, logic [11:0] vrf, logic [31:0] prefix, int length,
                              logic [15:0] next_hop, output logic [2:0] status);
    lpm_route_table table_after;
    wait_settled();
    table_after = new();
    table_after.copy_from(versions[table_version]);
    if (remove)
      status = table_after.delete_route(vrf, prefix, length);
    else
      status = table_after.insert(vrf, prefix, length, next_hop);
    table_version++;
    versions[table_version] = table_after;
    expected_status  = status;
    request_op       = remove;
    request_vrf      = vrf;
    request_prefix   = mask_prefix(prefix, length);
    request_length   = length;
    request_next_hop = next_hop;
    update_request   = 1'b1;
    step();
  endtask

  task automatic update(bit remove, logic [11:0] vrf, logic [31:0] prefix, int length,
                        logic [15:0] next_hop, logic [2:0] expected = ANY_STATUS);
    logic [2:0] status;
    start_update(remove, vrf, prefix, length, next_hop, status);
    if (expected != ANY_STATUS && status != expected)
      fail($sformatf("bench: model gives status %0d, scenario expects %0d", status, expected));
    wait_settled();
  endtask

  task automatic insert(logic [11:0] vrf, logic [31:0] prefix, int length,
                        logic [2:0] expected = ANY_STATUS);
    update(1'b0, vrf, prefix, length, new_next_hop(), expected);
  endtask

  task automatic remove(logic [11:0] vrf, logic [31:0] prefix, int length,
                        logic [2:0] expected = ANY_STATUS);
    update(1'b1, vrf, prefix, length, 16'h0000, expected);
  endtask

  task automatic wait_drained(int limit = 20000);
    int start;
    start = cycle;
    while (outstanding_misses() != 0 || update_outstanding || update_request || bitmap_pending
           || credits != CREDITS || queued_keys.size() != 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("not drained: %0d misses, %0d credits, update %0d", outstanding_misses(),
                       credits, update_outstanding));
        return;
      end
      step();
    end
    idle(8);
  endtask

  // Sends one miss for every key, as fast as credits allow.
  function automatic void queue_misses(logic [43:0] keys [$], int lane = -1);
    for (int i = 0; i < keys.size(); i++) begin
      queued_keys.push_back(keys[i]);
      queued_lanes.push_back(lane < 0 ? i % 4 : lane);
    end
  endfunction

  task automatic look_up_all(logic [43:0] keys [$], int lane = -1);
    queue_misses(keys, lane);
    while (queued_keys.size() > 0)
      step();
  endtask

  function automatic void check_totals();
    if (fills_seen != misses_sent)
      fail($sformatf("%0d fills for %0d misses", fills_seen, misses_sent));
    if (credits_seen != misses_sent)
      fail($sformatf("%0d credits for %0d misses", credits_seen, misses_sent));
  endfunction

  function automatic void clear_totals();
    misses_sent  = 0;
    fills_seen   = 0;
    fills_found  = 0;
    credits_seen = 0;
  endfunction

  // KEYS AND TABLES
  // Keys under each prefix of a route list, plus keys of a VRF with no routes.
  logic [11:0] route_vrf [$];
  logic [31:0] route_prefix [$];
  int          route_length [$];

  function automatic void add_route(logic [11:0] vrf, logic [31:0] prefix, int length);
    route_vrf.push_back(vrf);
    route_prefix.push_back(mask_prefix(prefix, length));
    route_length.push_back(length);
  endfunction

  function automatic logic [43:0] key_under(int route);
    logic [31:0] host;
    host = 32'(next_random()) & ~length_mask(route_length[route]);
    return make_key(route_vrf[route], route_prefix[route] | host);
  endfunction

  // Nested routes of VRF 7 at spread lengths, so that a lookup needs one to several passes.
  function automatic void nested_routes();
    int lengths [14] = '{0, 3, 5, 8, 11, 13, 16, 19, 21, 24, 26, 29, 31, 32};
    logic [31:0] base;
    for (int chain = 0; chain < 6; chain++) begin
      base = 32'(next_random());
      for (int i = 0; i < 14; i++)
        if (lengths[i] != 0 || chain == 0)
          if (pick(0, 3) != 0 || lengths[i] == 0)
            add_route(12'h007, base, lengths[i]);
    end
  endfunction

  task automatic insert_listed_routes();
    for (int i = 0; i < route_vrf.size(); i++)
      insert(route_vrf[i], route_prefix[i], route_length[i]);
  endtask

  function automatic void keys_for_routes(ref logic [43:0] keys [$], input int per_route);
    for (int i = 0; i < route_vrf.size(); i++)
      for (int j = 0; j < per_route; j++)
        keys.push_back(key_under(i));
  endfunction

  // Routes of one length with the same word in both SRAMs as the target, found by keeping the
  // XOR of the prefix bytes and searching for the CRC.
  function automatic int same_bucket(logic [11:0] vrf, logic [31:0] target, int length,
                                     ref logic [31:0] found [$], input int wanted);
    logic [49:0] value;
    logic [7:0]  hash_a_target;
    logic [7:0]  hash_b_target;
    logic [31:0] candidate;
    logic [7:0]  a;
    logic [7:0]  b;
    logic [7:0]  c;
    value         = hash_value(length, vrf, target);
    hash_a_target = hash_a(value);
    hash_b_target = hash_b(value);
    for (int attempt = 0; attempt < 200000 && found.size() < wanted; attempt++) begin
      a = 8'(next_random());
      b = 8'(next_random());
      c = 8'(next_random());
      candidate = mask_prefix(target ^ {a, b, c, a ^ b ^ c}, length);
      value     = hash_value(length, vrf, candidate);
      if (candidate != mask_prefix(target, length) && hash_a(value) == hash_a_target
          && hash_b(value) == hash_b_target && !(candidate inside {found}))
        found.push_back(candidate);
    end
    return found.size();
  endfunction

  // UPDATES RUN
  task automatic test_updates();
    logic [43:0] keys [$];
    logic [31:0] crowd [$];
    logic [31:0] target;
    logic [43:0] target_key;

    reset_engine(8);

    // insert, replace, delete, not found
    insert(12'h007, 32'h0A01_0200, 24, STATUS_INSERTED);
    keys.push_back(make_key(12'h007, 32'h0A01_0233));
    look_up_all(keys);
    wait_drained();
    insert(12'h007, 32'h0A01_0200, 24, STATUS_REPLACED);
    look_up_all(keys);
    wait_drained();
    remove(12'h007, 32'h0A01_0200, 24, STATUS_DELETED);
    look_up_all(keys);
    wait_drained();
    remove(12'h007, 32'h0A01_0200, 24, STATUS_NOT_FOUND);
    remove(12'h007, 32'h0A01_0000, 16, STATUS_NOT_FOUND);
    insert(12'h007, 32'h0A01_0000, 16, STATUS_INSERTED);
    remove(12'h008, 32'h0A01_0000, 16, STATUS_NOT_FOUND);
    remove(12'h007, 32'h0A01_0000, 17, STATUS_NOT_FOUND);
    look_up_all(keys);
    wait_drained();

    // lengths 0 and 32
    keys.delete();
    keys.push_back(make_key(12'h009, 32'hDEAD_BEEF));
    keys.push_back(make_key(12'h009, 32'h0102_0304));
    keys.push_back(make_key(12'h00A, 32'h0102_0304));
    look_up_all(keys);
    wait_drained();
    insert(12'h009, 32'h0000_0000, 0, STATUS_INSERTED);
    look_up_all(keys);
    wait_drained();
    insert(12'h009, 32'h0102_0304, 32, STATUS_INSERTED);
    insert(12'h009, 32'hFFFF_FFFF, 32, STATUS_INSERTED);
    insert(12'h009, 32'h0000_0000, 0, STATUS_REPLACED);
    keys.push_back(make_key(12'h009, 32'hFFFF_FFFF));
    keys.push_back(make_key(12'h009, 32'hFFFF_FFFE));
    look_up_all(keys);
    wait_drained();
    remove(12'h009, 32'h0102_0304, 32, STATUS_DELETED);
    look_up_all(keys);
    wait_drained();
    remove(12'h009, 32'h0000_0000, 0, STATUS_DELETED);
    look_up_all(keys);
    wait_drained();

    // a full bucket refuses a new route, and takes it again after a delete
    for (int length = 31; length <= 32; length++) begin
      target = 32'(next_random());
      crowd.delete();
      if (same_bucket(12'h00B, target, length, crowd, 4) != 4) begin
        fail("bench: no routes found that share a bucket");
        return;
      end
      for (int i = 0; i < 4; i++)
        insert(12'h00B, crowd[i], length, STATUS_INSERTED);
      insert(12'h00B, target, length, STATUS_REFUSED);
      target_key = make_key(12'h00B, target);
      keys.delete();
      keys.push_back(target_key);
      for (int i = 0; i < 4; i++)
        keys.push_back(make_key(12'h00B, crowd[i]));
      look_up_all(keys);
      wait_drained();
      insert(12'h00B, crowd[3], length, STATUS_REPLACED);
      insert(12'h00B, target, length, STATUS_REFUSED);
      remove(12'h00B, crowd[2], length, STATUS_DELETED);
      insert(12'h00B, target, length, STATUS_INSERTED);
      insert(12'h00B, crowd[2], length, STATUS_REFUSED);
      remove(12'h00B, crowd[0], length, STATUS_DELETED);
      remove(12'h00B, crowd[0], length, STATUS_NOT_FOUND);
      insert(12'h00B, target, length, STATUS_REPLACED);
      look_up_all(keys);
      wait_drained();
    end

    for (int status = 0; status <= 4; status++)
      if (status_count[status] == 0)
        fail($sformatf("no update ended with status %0d", status));
    check_totals();
  endtask

  // BUCKET RUN
  // The hashes are linear in the value, so inverting every VRF bit and every prefix bit under
  // the length keeps a crowd in one bucket. Each crowd is run as it is and inverted, so every
  // stored bit is seen at both levels in each entry of each word.
  task automatic crowd_round(logic [11:0] vrf, logic [31:0] target, logic [31:0] crowd [$],
                             int length);
    logic [43:0] keys [$];
    logic [31:0] host;

    keys.delete();
    host = 32'(next_random()) & ~length_mask(length);
    keys.push_back(make_key(vrf, target | host));
    for (int i = 0; i < 4; i++)
      keys.push_back(make_key(vrf, crowd[i] | host));
    for (int i = 0; i < 5; i++)
      keys.push_back(keys[i]);

    // A0, B0, A1, B1, then the fifth is refused
    for (int i = 0; i < 4; i++)
      insert(vrf, crowd[i], length, STATUS_INSERTED);
    insert(vrf, target, length, STATUS_REFUSED);
    look_up_all(keys);
    wait_drained();

    // each rewrite keeps the other entry of its word as it was read
    for (int i = 0; i < 4; i++)
      insert(vrf, crowd[i], length, STATUS_REPLACED);
    look_up_all(keys);
    wait_drained();
    remove(vrf, crowd[0], length, STATUS_DELETED);
    remove(vrf, crowd[1], length, STATUS_DELETED);
    look_up_all(keys);
    wait_drained();
    insert(vrf, target, length, STATUS_INSERTED);
    look_up_all(keys);
    wait_drained();

    // empty the bucket for the next round
    remove(vrf, target, length, STATUS_DELETED);
    for (int i = 2; i < 4; i++)
      remove(vrf, crowd[i], length, STATUS_DELETED);
  endtask

  task automatic test_buckets();
    int          lengths [4] = '{32, 29, 30, 31};   // the longest length of banks 0 to 3
    logic [11:0] vrf;
    logic [31:0] target;
    logic [31:0] crowd [$];
    logic [31:0] inverted [$];
    logic [31:0] mask;

    reset_engine(8);
    vrf = 12'h0B5;
    for (int bank = 0; bank < 4; bank++) begin
      mask   = length_mask(lengths[bank]);
      target = mask_prefix(32'(next_random()), lengths[bank]);
      crowd.delete();
      if (same_bucket(vrf, target, lengths[bank], crowd, 4) != 4) begin
        fail("bench: no routes found that share a bucket");
        return;
      end
      inverted.delete();
      for (int i = 0; i < 4; i++)
        inverted.push_back(crowd[i] ^ mask);
      crowd_round(vrf, target, crowd, lengths[bank]);
      crowd_round(~vrf, target ^ mask, inverted, lengths[bank]);
    end
    check_totals();
  endtask

  // LOOKUPS RUN
  task automatic test_lookups();
    logic [43:0] keys [$];
    reset_engine(8);
    nested_routes();
    add_route(12'h00C, 32'hC0A8_0000, 16);
    add_route(12'h00C, 32'hC0A8_0100, 32);
    insert_listed_routes();
    keys_for_routes(keys, 4);
    for (int i = 0; i < 24; i++)
      keys.push_back(make_key(12'h00D, 32'(next_random())));
    for (int i = 0; i < 24; i++)
      keys.push_back(make_key(12'h007, 32'(next_random())));

    // one lane at a time, then all four, at full rate
    for (int lane = 0; lane < 4; lane++) begin
      look_up_all(keys, lane);
      wait_drained();
    end
    look_up_all(keys);
    look_up_all(keys);
    wait_drained();

    // random gaps
    source_keys    = keys;
    source_percent = 40;
    idle(2000);
    source_percent = 0;
    wait_drained();
    $display("misses %0d, with a route %0d, longest wait %0d cycles", misses_sent, fills_found,
             longest_wait);
    if (fills_found == 0 || fills_found == misses_sent)
      fail("lookups did not include both found and no-route answers");
    check_totals();
  endtask

  // UPDATES UNDER TRAFFIC RUN
  task automatic random_route_update();
    int         route;
    logic [2:0] status;
    logic [15:0] hop;
    route = pick(0, route_vrf.size() - 1);
    if (versions[table_version].contains(route_vrf[route], route_prefix[route], route_length[route],
                                         hop) && pick(0, 1) == 0)
      start_update(1'b1, route_vrf[route], route_prefix[route], route_length[route], 16'h0, status);
    else
      start_update(1'b0, route_vrf[route], route_prefix[route], route_length[route],
                   new_next_hop(), status);
  endtask

  task automatic test_update_traffic();
    reset_engine(8);
    nested_routes();
    for (int i = 0; i < route_vrf.size(); i += 2)
      insert(route_vrf[i], route_prefix[i], route_length[i]);
    keys_for_routes(source_keys, 3);
    for (int i = 0; i < 16; i++)
      source_keys.push_back(make_key(12'h007, 32'(next_random())));
    source_percent = 100;
    for (int i = 0; i < 300; i++) begin
      random_route_update();
      wait_settled();
      idle(pick(0, 12));
      if (i % 50 == 49)
        source_percent = pick(30, 100);
    end
    source_percent = 0;
    wait_drained();
    $display("updates %0d, misses %0d, longest wait %0d cycles", update_count, misses_sent,
             longest_wait);
    check_totals();
  endtask

  // ONE LENGTH FILLS ITS BANK
  task automatic test_bank();
    logic [31:0] prefixes [$];
    logic [2:0]  status;
    int          inserted;
    int          refused;
    reset_engine(8);
    inserted = 0;
    refused  = 0;
    for (int i = 0; i < 1150; i++) begin
      prefixes.push_back(32'(next_random()) & length_mask(20));
      start_update(1'b0, 12'h0AB, prefixes[i], 20, new_next_hop(), status);
      if (status == STATUS_INSERTED)
        inserted++;
      if (status == STATUS_REFUSED)
        refused++;
      if (i % 8 == 0) begin
        logic [43:0] key;
        key = make_key(12'h0AB, prefixes[pick(0, i)] | 32'(pick(0, 4095)));
        queued_keys.push_back(key);
        queued_lanes.push_back(pick(0, 3));
      end
    end
    wait_drained();
    $display("length 20: %0d inserted, %0d refused", inserted, refused);
    if (refused == 0 || inserted > 1024)
      fail("bank did not fill");
    for (int i = 0; i < 1150; i += 2)
      start_update(1'b1, 12'h0AB, prefixes[i], 20, 16'h0, status);
    source_keys.delete();
    for (int i = 0; i < 64; i++)
      source_keys.push_back(make_key(12'h0AB, prefixes[pick(0, 1149)] | 32'(pick(0, 4095))));
    source_percent = 100;
    idle(400);
    source_percent = 0;
    wait_drained();
    check_totals();
  endtask

  // SATURATION RUN
  task automatic test_saturation();
    int window_start;
    int sent_start;
    real rate;
    reset_engine(8);
    for (int i = 0; i < 24; i++) begin
      add_route(12'h00E, 32'(next_random()), 21 + i % 4);
      insert(route_vrf[i], route_prefix[i], route_length[i]);
    end
    keys_for_routes(source_keys, 2);
    for (int i = 0; i < 24; i++)
      source_keys.push_back(make_key(12'h00E, 32'(next_random())));
    source_lane    = 0;
    source_percent = 100;
    idle(300);
    window_start = cycle;
    sent_start   = source_sent;
    idle(3000);
    rate = real'(source_sent - sent_start) / real'(cycle - window_start);
    source_percent = 0;
    wait_drained();
    $display("FIGURE engine_misses_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("engine took %0.3f one-pass misses per cycle, the specification asks 1.0",
                     rate));
    check_totals();
  endtask

  // RESET RUN
  task automatic test_reset();
    logic [43:0] keys [$];
    logic [43:0] early [$];
    logic [2:0]  status;

    // misses during the sweep wait, an update in the open cycle is taken
    assert_reset(8);
    for (int i = 0; i < 8; i++)
      keys.push_back(make_key(12'h000, 32'(next_random())));
    step();
    look_up_all(keys);
    while (cycle + 1 < open_edge)
      step();
    start_update(1'b0, 12'h007, 32'h0000_0000, 0, new_next_hop(), status);
    if (update_edge != open_edge)
      fail("bench: update not in the open cycle");
    wait_drained();
    check_totals();

    // the swept table is empty: a length 0 route elsewhere does not match VRF 0
    look_up_all(keys);
    wait_drained();
    nested_routes();
    insert_listed_routes();
    keys.delete();
    keys_for_routes(keys, 2);
    look_up_all(keys);
    wait_drained();

    // reset in mid-traffic, with an update in flight
    source_keys    = keys;
    source_percent = 100;
    idle(200);
    start_update(1'b0, 12'h007, 32'h0A00_0000, 9, new_next_hop(), status);
    idle(1);
    assert_reset(8);
    source_percent = 0;
    while (cycle + 1 < open_edge)
      step();
    for (int i = 0; i < route_vrf.size(); i++)
      insert(route_vrf[i], route_prefix[i], route_length[i]);
    look_up_all(keys);
    wait_drained();
    check_totals();

    // long reset under traffic
    source_percent = 100;
    idle(150);
    assert_reset(300);
    source_percent = 0;
    step();
    early.delete();
    for (int i = 0; i < CREDITS; i++)
      early.push_back(keys[i]);
    look_up_all(early);
    while (cycle + 1 < open_edge)
      step();
    look_up_all(keys);
    wait_drained();
    check_totals();
  endtask

  // RANDOM RUN
  task automatic test_random();
    int end_cycle;
    reset_engine(8);
    nested_routes();
    for (int i = 0; i < 40; i++)
      add_route(12'(pick(16, 19)), 32'(next_random()), pick(0, 32));
    for (int i = 0; i < route_vrf.size(); i += 3)
      insert(route_vrf[i], route_prefix[i], route_length[i]);
    keys_for_routes(source_keys, 2);
    for (int i = 0; i < 16; i++)
      source_keys.push_back(make_key(12'(pick(16, 20)), 32'(next_random())));
    end_cycle = cycle + 20000;
    while (cycle < end_cycle) begin
      source_percent = pick(0, 100);
      source_lane    = pick(0, 4) == 0 ? pick(0, 3) : -1;
      repeat (pick(1, 20)) begin
        random_route_update();
        idle(pick(0, 40));
      end
      wait_settled();
      idle(pick(0, 300));
    end
    source_percent = 0;
    wait_drained();
    $display("updates %0d, misses %0d, longest wait %0d cycles", update_count, misses_sent,
             longest_wait);
    check_totals();
  endtask

  // MAIN
  // Each run has its own process, which keeps the simulator's build small.
  bit started = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h6A09_E667 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    versions[0] = new();
    for (int status = 0; status < 6; status++)
      status_count[status] = 0;
    if (!(test_name inside {"updates", "lookups", "update_traffic", "bank", "saturation", "reset",
                            "random", "buckets"})) begin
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
    if (test_name == "updates") begin
      test_updates();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lookups") begin
      test_lookups();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "update_traffic") begin
      test_update_traffic();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "bank") begin
      test_bank();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "saturation") begin
      test_saturation();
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
    if (test_name == "random") begin
      test_random();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "buckets") begin
      test_buckets();
      end_run();
    end
  end

endmodule
