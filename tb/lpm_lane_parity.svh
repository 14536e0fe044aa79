// Parity runs of the lane testbench, included inside lpm_lane_tb after its own runs.

  // FAULT REQUESTS
  // The scenario runs at the rising edge, so requests reach the SRAM models at the falling edge and are
  // taken at the next rising edge. A soft error is in the stored word from that edge on.
  typedef struct {
    bit          stuck;
    int          sram;
    logic [7:0]  set_index;
    logic [63:0] bits;
    int          bit_index;
    bit          value;
  } fault_request_t;

  fault_request_t fault_requests [$];
  bit             stuck_release = 1'b0;
  int             flips_requested = 0;

  always @(negedge clk) begin
    if (stuck_release) begin
      lpm_sram_fault_pkg::release_stuck();
      stuck_release = 1'b0;
    end
    while (fault_requests.size() != 0) begin
      if (fault_requests[0].stuck)
        lpm_sram_fault_pkg::stick(fault_requests[0].sram, fault_requests[0].set_index,
                                  fault_requests[0].bit_index, fault_requests[0].value);
      else if (lpm_sram_fault_pkg::flip_request[fault_requests[0].sram])
        break;
      else
        lpm_sram_fault_pkg::flip(fault_requests[0].sram, fault_requests[0].set_index,
                                 fault_requests[0].bits);
      void'(fault_requests.pop_front());
    end
  end

  function automatic void queue_flip(int way, int set_index, logic [63:0] bits);
    fault_request_t request;
    request.stuck     = 1'b0;
    request.sram      = way;
    request.set_index = 8'(set_index);
    request.bits      = bits;
    request.bit_index = 0;
    request.value     = 1'b0;
    fault_requests.push_back(request);
    flips_requested++;
  endfunction

  task automatic wait_faults_taken();
    step();
    while (fault_requests.size() != 0)
      step();
    step();
    if (lpm_sram_fault_pkg::flips_made != flips_requested)
      fail($sformatf("fault injection: %0d flips made of %0d requested",
                     lpm_sram_fault_pkg::flips_made, flips_requested));
  endtask

  task automatic flip_bits(int way, int set_index, logic [63:0] bits);
    queue_flip(way, set_index, bits);
    wait_faults_taken();
  endtask

  task automatic stick_bit(int way, int set_index, int bit_index, bit value);
    fault_request_t request;
    request.stuck     = 1'b1;
    request.sram      = way;
    request.set_index = 8'(set_index);
    request.bits      = 64'h0;
    request.bit_index = bit_index;
    request.value     = value;
    fault_requests.push_back(request);
    wait_faults_taken();
  endtask

  task automatic release_stuck_bits();
    stuck_release = 1'b1;
    step();
    step();
  endtask

  // KEYS
  // Keys of VRF 1, each with a /32 route and a next hop of its own, so that a hit shows which word it came
  // from. Routes are added only while no update is open. The second and third bytes of the destination
  // vary, because the table's first hash of a /32 route depends only on the cache set.
  int          key_serial = 0;
  logic [15:0] route_hop = 16'h6000;

  function automatic logic [43:0] candidate_key(int set_index);
    logic [7:0] second;
    logic [7:0] third;
    key_serial++;
    second = 8'(key_serial * 37 + 11);
    third  = 8'(key_serial * 101 + 3);
    return make_key(12'h001, {8'h0A, second, third, 8'(set_index) ^ 8'h0B ^ second ^ third});
  endfunction

  // Gives the key a /32 route with the next route hop whose bit 0 is hop_bit, or either when it is -1.
  function automatic bit add_route(logic [43:0] key, int hop_bit = -1);
    logic [15:0] hop;
    if (acked_version != table_version)
      fail("bench: route added while an update is open");
    if (versions[table_version].contains(12'h001, key[31:0], 32, hop))
      return 0;
    route_hop++;
    if (hop_bit >= 0 && route_hop[0] != hop_bit[0])
      route_hop++;
    return versions[table_version].insert(12'h001, key[31:0], 32, route_hop) == STATUS_INSERTED;
  endfunction

  function automatic logic [43:0] routed_key(int set_index, int hop_bit = -1);
    logic [43:0] key;
    for (int attempt = 0; attempt < 16; attempt++) begin
      key = candidate_key(set_index);
      if (add_route(key, hop_bit))
        return key;
    end
    fail($sformatf("bench: no route could be added in set %0d", set_index));
    return key;
  endfunction

  function automatic logic [15:0] answer_hop(logic [43:0] key);
    logic [16:0] answer;
    answer = current_answer(key);
    return answer[15:0];
  endfunction

  function automatic logic [63:0] word_of(logic [43:0] key);
    return cache_word(key, answer_hop(key));
  endfunction

  // VRF 3 has no route, so a probe key that misses is never cached.
  int probe_serial = 0;

  function automatic logic [43:0] probe_key(int set_index);
    logic [15:0] serial;
    probe_serial++;
    serial = 16'(probe_serial);
    return make_key(12'h003, {8'h77, serial, 8'(set_index) ^ 8'h03 ^ 8'h77 ^ serial[15:8]
                                                ^ serial[7:0]});
  endfunction

  // PROBES
  // A probe turns the expected word into the word of a fresh probe key by flips, looks the probe key up and
  // flips the word back. It hits at the hit latency only if the way held the expected word and no clear is
  // pending for it. Where the word held differs from the expected one in its valid bit, the probe's word is
  // invalid, so a probe that misses changes nothing.
  int probes = 0;

  task automatic probe_word(int way, int set_index, logic [63:0] expected, output bit found);
    logic [43:0] key;
    logic [15:0] hop;
    logic [63:0] change;
    int          number;
    int          presented;
    key    = probe_key(set_index);
    hop    = 16'hB000 | 16'(probes % 4096);
    change = expected ^ cache_word(key, hop);
    probes++;
    forged_results[key] = {1'b1, hop};
    flip_bits(way, set_index, change);
    lookup_paced(key, EXPECT_ANY);
    number    = last_lookup;
    presented = cycle;
    idle(HIT_LATENCY + 1);
    found = result_seen[number] && result_hit[number] && result_next_hop[number] == hop
            && result_cycle[number] == presented + HIT_LATENCY;
    flip_bits(way, set_index, change);
  endtask

  task automatic expect_word(int way, int set_index, logic [63:0] expected, string what);
    bit found;
    probe_word(way, set_index, expected, found);
    if (!found)
      fail($sformatf("%s: set %0d way %0d does not hold %h", what, set_index, way, expected));
  endtask

  // SET MODEL
  // The words that the rules give each way of the sets under test, kept from the reference functions.
  logic [63:0] shadow [256][WAYS];
  int          first_victim = -1;   // way that the round-robin pointer gives first after reset

  task automatic parity_reset();
    reset_lane(8);
    for (int s = 0; s < 256; s++)
      for (int way = 0; way < WAYS; way++)
        shadow[s][way] = 64'h0;
  endtask

  // Each probe reads the whole set, so it records a clear for the lowest other failing way, which then
  // lands.
  task automatic check_set(int set_index, string what);
    logic [63:0]  words [WAYS];
    set_outcome_t outcome;
    for (int way = 0; way < WAYS; way++) begin
      for (int other = 0; other < WAYS; other++)
        words[other] = shadow[set_index][other];
      words[way] = cache_word(probe_key(set_index), 16'h0);
      outcome = set_lookup(words, 44'h0, 1'b0, 0);
      expect_word(way, set_index, shadow[set_index][way], what);
      if (outcome.recorded >= 0) begin
        idle(2);
        shadow[set_index][outcome.recorded] = 64'h0;
      end
    end
  endtask

  function automatic set_outcome_t predict(logic [43:0] key);
    logic [63:0] words [WAYS];
    for (int way = 0; way < WAYS; way++)
      words[way] = shadow[cache_set(key)][way];
    return set_lookup(words, key, 1'b0, 0);
  endfunction

  function automatic bit on_time_hit(int number, int presented);
    return result_seen[number] && result_hit[number]
           && result_cycle[number] == presented + HIT_LATENCY;
  endfunction

  // One lookup in a quiet lane. The recorded clear lands and the fill is written before it returns, and
  // round_robin is the way expected when the pointer chooses.
  int settled_number;
  int settled_presented;

  task automatic settled_lookup(logic [43:0] key, string what, int round_robin = -1);
    set_outcome_t outcome;
    logic [16:0]  answer;
    int           s;
    int           victim;
    int           number;
    s       = cache_set(key);
    outcome = predict(key);
    answer  = current_answer(key);
    lookup(key, outcome.hit ? EXPECT_HIT : EXPECT_MISS);
    number            = last_lookup;
    settled_number    = number;
    settled_presented = cycle;
    wait_drained();
    if (outcome.hit)
      expect_result(number, 1'b1, shadow[s][outcome.way][15:0], what);
    else
      expect_result(number, answer[16], answer[15:0], what);
    if (outcome.recorded >= 0)
      shadow[s][outcome.recorded] = 64'h0;
    if (!outcome.hit && answer[16]) begin
      victim = outcome.victim >= 0 ? outcome.victim : round_robin;
      if (victim < 0)
        fail($sformatf("%s: the round-robin pointer chooses in set %0d", what, s));
      else
        shadow[s][victim] = cache_word(key, answer[15:0]);
    end
  endtask

  // Fills ways 0 to count - 1 of an empty set with new keys.
  task automatic fill_set(int set_index, int count, output logic [43:0] keys [WAYS]);
    for (int way = 0; way < count; way++) begin
      keys[way] = routed_key(set_index);
      settled_lookup(keys[way], "filling a set");
      if (shadow[set_index][way] != word_of(keys[way]))
        fail($sformatf("bench: set %0d way %0d was not the victim", set_index, way));
    end
  endtask

  // ROUND-ROBIN POINTER
  // Set 60 is filled from reset, and a fifth key takes the way that the pointer gives first.
  task automatic find_first_victim();
    logic [43:0] keys [WAYS];
    logic [43:0] fifth;
    bit          hit;
    parity_reset();
    fill_set(60, WAYS, keys);
    fifth = routed_key(60);
    lookup(fifth, EXPECT_MISS);
    wait_drained();
    first_victim = -1;
    for (int way = 0; way < WAYS; way++) begin
      probe_word(way, 60, word_of(fifth), hit);
      if (hit)
        first_victim = way;
    end
    if (first_victim < 0)
      fail("round-robin pointer: the fifth key of a full set is in no way");
    $display("round-robin pointer: first victim after reset is way %0d", first_victim);
    for (int way = 0; way < WAYS; way++)
      lookup(keys[way], way == first_victim ? EXPECT_MISS : EXPECT_HIT);
    wait_drained();
  endtask

  // ERROR PATTERNS
  // Patterns 0 to 62 flip one bit. Then come three bits of one group, three adjacent bits, one bit in each
  // of two groups, two bits of one group, which the check can't see, and the valid bit from 1 to 0, alone
  // and with parity bits 62 and 61, which leaves the way invalid.
  localparam int PATTERNS = 78;

  typedef enum int {
    ERROR_SEEN,
    ERROR_UNSEEN,
    ERROR_INVALID
  } error_kind_t;

  function automatic logic [63:0] error_pattern(int pattern, output error_kind_t kind);
    kind = ERROR_SEEN;
    if (pattern < 63)
      return 64'h1 << pattern;
    case (pattern)
      63: return (64'h1 << 0) | (64'h1 << 30) | (64'h1 << 60);
      64: return (64'h1 << 4) | (64'h1 << 22) | (64'h1 << 61);
      65: return (64'h1 << 17) | (64'h1 << 50) | (64'h1 << 62);
      66: return 64'h7 << 14;
      67: return 64'h7 << 58;
      68: return 64'h7 << 59;
      69: return (64'h1 << 1) | (64'h1 << 44);
      70: return (64'h1 << 60) | (64'h1 << 61);
      default: ;
    endcase
    kind = ERROR_UNSEEN;
    case (pattern)
      71: return (64'h1 << 0) | (64'h1 << 3);
      72: return (64'h1 << 5) | (64'h1 << 62);
      73: return (64'h1 << 16) | (64'h1 << 40);
      74: return (64'h1 << 2) | (64'h1 << 59);
      default: ;
    endcase
    kind = ERROR_INVALID;
    case (pattern)
      75: return 64'h1 << VALID_BIT;
      76: return 64'h3 << 62;
      default: return 64'h7 << 61;
    endcase
  endfunction

  int odd_injected = 0;
  int odd_detected = 0;
  int even_injected = 0;
  int even_unseen = 0;

  // ONE ERROR IN A CACHED KEY
  // The key is placed in way pattern mod 4, with valid ways below it and invalid ways above, and is seen to
  // hit. After the error it is looked up once more, the set is probed against the reference, and the key
  // must hit again from its refill.
  task automatic error_in_key(int pattern);
    logic [43:0]  keys [WAYS];
    logic [63:0]  bits;
    logic [43:0]  changed;
    set_outcome_t outcome;
    error_kind_t  kind;
    int           way;
    int           s;
    int           errors_before;
    string        what;
    way  = pattern % WAYS;
    s    = 128 + pattern;
    bits = error_pattern(pattern, kind);
    what = $sformatf("error pattern %0d (bits %h) in way %0d", pattern, bits, way);
    fill_set(s, way + 1, keys);
    lookup(keys[way], EXPECT_HIT);
    wait_drained();

    errors_before = errors;
    shadow[s][way] ^= bits;
    changed = word_key(shadow[s][way]);
    outcome = predict(keys[way]);
    if (outcome.hit != (kind == ERROR_UNSEEN && changed == keys[way]))
      fail($sformatf("bench: %s, reference gives hit %0d", what, outcome.hit));
    if (outcome.hit)
      forged_results[keys[way]] = {1'b1, shadow[s][way][15:0]};
    flip_bits(way, s, bits);
    settled_lookup(keys[way], what);
    if (kind == ERROR_SEEN) begin
      odd_injected++;
      odd_detected += int'(!on_time_hit(settled_number, settled_presented));
    end
    if (kind == ERROR_UNSEEN && changed != keys[way] && cache_set(changed) == s) begin
      forged_results[changed] = {1'b1, shadow[s][way][15:0]};
      settled_lookup(changed, {what, ", changed key"});
    end
    check_set(s, what);
    if (kind == ERROR_UNSEEN) begin
      even_injected++;
      even_unseen += int'(errors == errors_before);
      flip_bits(way, s, bits);
      shadow[s][way] ^= bits;
    end
    forged_results.delete(keys[way]);
    forged_results.delete(changed);
    settled_lookup(keys[way], {what, ", refilled"});
  endtask

  // KEY IN TWO WAYS, THEN AN UPDATE
  // A twin key differs from K in key bits 0 and 24, which share group 1 and the set index. Flipping both in
  // the twin's word makes it read as K with the twin's next hop, undetected. With one flip in K's own, lower
  // way the hit must come from the twin's way. Both copies, one failing, are then inside an update's prefix
  // while K is looked up at full rate, and once the update is acknowledged no result may carry the twin's
  // next hop or K's old one.
  task automatic test_two_ways_and_update();
    logic [43:0] keys [WAYS];
    logic [43:0] key;
    logic [43:0] twin;
    logic [63:0] twin_flips;
    parity_reset();
    fill_set(20, 1, keys);
    key  = keys[0];
    twin = key ^ 44'h000_0100_0001;
    settled_lookup(twin, "twin key");
    twin_flips = (64'h1 << 16) | (64'h1 << 40);
    flip_bits(1, 20, twin_flips);
    shadow[20][1] ^= twin_flips;
    forged_results[key] = {1'b1, answer_hop(twin)};
    flip_bits(0, 20, 64'h1 << 33);
    shadow[20][0] ^= 64'h1 << 33;
    settled_lookup(key, "key in two ways, error in the lower way");
    check_set(20, "key in two ways");

    flip_bits(0, 20, word_of(key) ^ (64'h1 << 47));
    background_keys.delete();
    background_keys.push_back(key);
    background_keys.push_back(twin);
    background = 1;
    idle(24);
    update_route(1'b0, 12'h001, key[31:0], 32, new_next_hop());
    wait_inv_done();
    forged_results.delete(key);
    idle(60);
    background = 0;
    wait_drained();
    lookup(key, EXPECT_HIT);
    wait_drained();
  endtask

  // ERROR IN ANOTHER KEY'S WAY
  // A new key takes the failing way of a full set, and the round-robin pointer must not have moved when the
  // evicted key comes back.
  task automatic test_error_in_other_key();
    logic [43:0] keys [WAYS];
    logic [43:0] key;
    parity_reset();
    fill_set(30, WAYS, keys);
    flip_bits(1, 30, 64'h1 << 20);
    shadow[30][1] ^= 64'h1 << 20;
    key = routed_key(30);
    settled_lookup(key, "new key, error in another key's way");
    check_set(30, "new key in the failing way");
    settled_lookup(keys[1], "evicted key", first_victim);
    check_set(30, "evicted key by the round-robin pointer");
    for (int way = 0; way < WAYS; way++)
      lookup(word_key(shadow[30][way]), EXPECT_HIT);
    wait_drained();
  endtask

  // VALID BIT FLIPS
  task automatic test_valid_flips();
    logic [43:0] keys [WAYS];
    logic [43:0] key;
    logic [43:0] zero_key;
    int          misses;

    // valid flipped to 0: a miss and no error, so the word restored later hits
    parity_reset();
    fill_set(40, 2, keys);
    key = keys[1];
    misses = misses_of(key);
    hold_new_misses = 1'b1;
    flip_bits(1, 40, 64'h1 << VALID_BIT);
    lookup(key, EXPECT_MISS);
    wait_miss_of(key, misses + 1);
    idle(20);
    flip_bits(1, 40, 64'h1 << VALID_BIT);
    lookup(key, EXPECT_HIT);
    idle(8);
    release_all();
    wait_drained();
    check_set(40, "valid flipped to 0 and back");

    // valid flipped to 1 on the zero word of key 0's set, then on an unused way of it
    zero_key = make_key(12'h000, 32'h0);
    flip_bits(0, 0, 64'h1 << VALID_BIT);
    shadow[0][0] = 64'h1 << VALID_BIT;
    settled_lookup(zero_key, "valid flipped to 1 on the zero word");
    check_set(0, "valid flipped to 1 on the zero word");
    flip_bits(2, 0, 64'h1 << VALID_BIT);
    shadow[0][2] = 64'h1 << VALID_BIT;
    settled_lookup(zero_key, "valid flipped to 1 on an unused way");
    check_set(0, "valid flipped to 1 on an unused way");
  endtask

  // TWO LOOKUPS OF ONE SET IN CONSECUTIVE CYCLES
  task automatic test_back_to_back();
    logic [43:0] keys [WAYS];
    logic [43:0] key;
    logic [43:0] first;
    logic [43:0] second;
    int          misses;
    int          allocated;
    int          merged;

    // the same key twice: one allocation, merged through the bypass
    parity_reset();
    fill_set(50, 2, keys);
    key = keys[1];
    flip_bits(1, 50, 64'h1 << 12);
    misses    = misses_of(key);
    allocated = events_miss;
    merged    = events_merge;
    lookup(key, EXPECT_MISS);
    lookup(key, EXPECT_MISS);
    wait_drained();
    expect_misses(key, misses + 1, misses + 1);
    if (events_miss != allocated + 1 || events_merge != merged + 1)
      fail($sformatf("back-to-back lookups of one key: %0d allocations and %0d merges",
                     events_miss - allocated, events_merge - merged));
    shadow[50][1] = word_of(key);
    check_set(50, "back-to-back lookups of one key");

    // two new keys both take the failing way, and the later fill stays
    parity_reset();
    fill_set(51, WAYS, keys);
    flip_bits(2, 51, 64'h1 << 55);
    first  = routed_key(51);
    second = routed_key(51);
    hold_new_misses = 1'b1;
    lookup(first, EXPECT_MISS);
    lookup(second, EXPECT_MISS);
    wait_miss_of(second, 1);
    idle(12);
    hold_new_misses = 1'b0;
    release_key(first, cycle + 1);
    idle(12);
    release_key(second, cycle + 1);
    wait_drained();
    shadow[51][2] = word_of(second);
    check_set(51, "two new keys in consecutive cycles");
    settled_lookup(first, "first of two new keys after the second's fill", first_victim);
    check_set(51, "first of two new keys by the round-robin pointer");
  endtask

  // ERRORS IN ALL FOUR WAYS
  task automatic test_all_four();
    logic [43:0] keys [WAYS];
    logic [43:0] key;
    parity_reset();
    fill_set(70, WAYS, keys);
    for (int way = 0; way < WAYS; way++) begin
      queue_flip(way, 70, 64'h1 << (8 + 11 * way));
      shadow[70][way] ^= 64'h1 << (8 + 11 * way);
    end
    wait_faults_taken();
    key = routed_key(70);
    settled_lookup(key, "new key, errors in all four ways");
    for (int way = 1; way < WAYS; way++)
      settled_lookup(keys[way], $sformatf("key of failing way %0d", way));
    settled_lookup(keys[0], "key evicted from way 0", first_victim);
    check_set(70, "errors in all four ways");
  endtask

  // FILL FORWARDED OVER A FAILING WAY
  // The key's entry waits for its fill while its way fails. The fill is released in each phase of a run
  // of lookups of the key, so that it lands before, between and after their reads, and in the cycle in
  // which one of them records its clear. The fresh word must survive every clear.
  task automatic test_forwarding();
    logic [43:0] keys [WAYS];
    logic [43:0] key;
    int          misses;
    int          start;
    parity_reset();
    fill_set(90, 2, keys);
    key = keys[1];
    for (int phase = 0; phase < 20; phase++) begin
      misses = misses_of(key);
      hold_new_misses = 1'b1;
      flip_bits(1, 90, 64'h1 << (20 + phase));
      lookup(key, EXPECT_MISS);
      wait_miss_of(key, misses + 1);
      idle(12);
      flip_bits(1, 90, 64'h1 << VALID_BIT);
      hold_new_misses = 1'b0;
      while ((cycle + 1) % 8 != 1)
        step();
      start = cycle + 1;
      release_key(key, start + phase);
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 7; i++)
          lookup(key, EXPECT_TRACKED);
        idle(1);
      end
      wait_drained();
      expect_misses(key, misses + 1, misses + 1);
      lookup(key, EXPECT_HIT);
      lookup(keys[0], EXPECT_HIT);
      wait_drained();
    end
    shadow[90][1] = word_of(key);
    check_set(90, "fills forwarded over a failing way");
  endtask

  // CLEAR PENDING WHILE THE KEY'S FILL IS THE LAST QUEUED WRITE
  // Three fills are queued ahead of K's while the pipe carries 7 lookups in 8, so the clear that K's lookup
  // records waits. The traffic stops in each phase of the queue's drain. With the pipe then idle, K's write
  // and the next slot are consecutive, and K's next lookup must hit. In the second variant K is looked up in
  // every cycle from the stop, and once K hits it must keep hitting.
  task automatic test_clear_and_last_fill();
    logic [43:0] keys [WAYS];
    logic [43:0] others [3];
    logic [43:0] key;
    int          numbers [$];
    int          presented [$];
    int          misses;
    int          drops;
    int          start;
    int          first_hit;
    int          round;
    int          hit_rounds;
    parity_reset();
    busy_background(180);
    background     = 0;
    fill_delay_min = 2;
    fill_delay_max = 2;
    fill_set(110, 2, keys);
    key        = keys[1];
    round      = 0;
    hit_rounds = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int stop = 0; stop < 24; stop += 2) begin
        misses = misses_of(key);
        drops  = events_fill_drop;
        hold_new_misses = 1'b1;
        for (int i = 0; i < 3; i++) begin
          others[i] = routed_key(140 + 3 * (round % 10) + i);
          lookup(others[i], EXPECT_MISS);
        end
        round++;
        wait_miss_of(others[2], 1);
        flip_bits(1, 110, 64'h1 << (20 + stop));
        hold_new_misses = 1'b0;
        background = 1;
        while ((cycle + 1) % 8 != 1)
          step();
        start = cycle + 1;
        for (int i = 0; i < 3; i++)
          release_key(others[i], start + i);
        step();
        lookup(key, EXPECT_TRACKED);
        while (cycle + 1 < start + 8 + stop)
          step();
        background = 0;
        numbers.delete();
        presented.delete();
        if (variant == 0) begin
          idle(30);
          lookup(key, EXPECT_HIT);
        end
        else
          for (int i = 0; i < 48; i++) begin
            lookup_paced(key, EXPECT_TRACKED);
            numbers.push_back(last_lookup);
            presented.push_back(cycle);
          end
        wait_drained();
        first_hit = -1;
        for (int i = 0; i < numbers.size(); i++)
          if (on_time_hit(numbers[i], presented[i])) begin
            if (first_hit < 0)
              first_hit = i;
          end
          else if (first_hit >= 0)
            fail($sformatf("key's fill last in the queue, stop %0d: lookup %0d missed after lookup %0d hit",
                           stop, i, first_hit));
        if (variant == 1 && (first_hit < 0 || first_hit > 40))
          fail($sformatf("key's fill last in the queue, stop %0d: first hit at lookup %0d", stop,
                         first_hit));
        else if (variant == 1)
          hit_rounds++;
        expect_misses(key, misses + 1, misses + 1);
        if (events_fill_drop != drops)
          fail($sformatf("key's fill last in the queue, stop %0d: %0d fill writes dropped", stop,
                         events_fill_drop - drops));
      end
    $display("key's fill last in the queue: every lookup a hit from the first hit on, in %0d of 12 rounds",
             hit_rounds);
    shadow[110][1] = word_of(key);
    check_set(110, "key's fill last in the queue");
  endtask

  // CLEAR FORWARDED TO A LOOKUP WITH ANOTHER FAILING WAY
  // C's lookup in cycle n records the clear for way 2, and the pipe stays busy up to an idle cycle at
  // n + d, so the clear is granted in slot n + d + 2 and written in the next cycle. The lookup presented in
  // n + d - 1 reads the set before that write and has it forwarded at L4, and the clear is free at its L5,
  // so it must record way 0, which was given an error after C's read. Nothing reads the set after it, so
  // way 0 is cleared only if that lookup recorded it.
  task automatic test_forwarded_clear();
    logic [43:0] keys [WAYS];
    logic [43:0] fillers [WAYS];
    logic [43:0] others [$];
    for (int d = 5; d <= 7; d++) begin
      parity_reset();
      fill_set(46, 3, keys);
      others.delete();
      for (int i = 0; i < 2; i++) begin
        fill_set(200 + i, 3, fillers);
        for (int way = 0; way < 3; way++)
          others.push_back(fillers[way]);
      end
      flip_bits(2, 46, 64'h1 << 29);
      shadow[46][2] ^= 64'h1 << 29;
      hold_new_misses = 1'b1;
      idle(2);
      lookup(keys[2], EXPECT_MISS);
      for (int j = 1; j <= d - 2; j++) begin
        lookup(others[j], EXPECT_HIT);
        if (j == 2)
          queue_flip(0, 46, 64'h1 << 7);
      end
      lookup(probe_key(46), EXPECT_MISS);
      idle(20);
      shadow[46][0] = 64'h0;
      shadow[46][2] = 64'h0;
      check_set(46, $sformatf("clear forwarded to a lookup %0d cycles after the recording one", d - 1));
      release_all();
      wait_drained();
    end
  endtask

  // FILL FORWARDED TO A LOOKUP WITH A FAILING WAY
  // N's write to way 2 waits in the fill queue for the idle cycle at n + 1, so it is granted in slot n + 3
  // and forwarded to the lookup presented in n at L4. Way 0 fails and that fill did not write it, so the
  // lookup must record it. The fill is released in each of six cycles ahead of n, since its path from the
  // port into the queue is not given at the ports.
  task automatic test_forwarded_fill();
    logic [43:0] keys [WAYS];
    logic [43:0] fillers [WAYS];
    logic [43:0] others [$];
    logic [43:0] added;
    int          start;
    for (int lead = 1; lead <= 6; lead++) begin
      parity_reset();
      fill_set(48, 2, keys);
      others.delete();
      for (int i = 0; i < 2; i++) begin
        fill_set(210 + i, 3, fillers);
        for (int way = 0; way < 3; way++)
          others.push_back(fillers[way]);
      end
      added = routed_key(48);
      hold_new_misses = 1'b1;
      lookup(added, EXPECT_MISS);
      wait_miss_of(added, 1);
      idle(12);
      hold_new_misses = 1'b0;
      start = cycle + 1;
      for (int j = 1; j <= 7; j++) begin
        if (j == 7 - lead)
          release_key(added, cycle + 1);
        if (j < 7)
          lookup(others[j - 1], EXPECT_HIT);
        else
          lookup(probe_key(48), EXPECT_MISS);
        if (j == 1)
          queue_flip(0, 48, 64'h1 << 11);
      end
      idle(20);
      shadow[48][0] = 64'h0;
      shadow[48][2] = word_of(added);
      check_set(48, $sformatf("fill released %0d cycles ahead of a lookup with a failing way", lead));
      wait_drained();
    end
  endtask

  // PARITY IN EVERY PENDING ENTRY
  // Entries are taken lowest first, so twenty new keys held together take entries 0 to 19. The parity of
  // key and valid bit is 111 for every key of one round and 000 for the other, and each key must hit
  // after its fill. Every key has a set of its own, since two new keys of one set would take one way.
  // The XOR of all three parity bits follows from the set index, so the neighbouring set is tried too.
  function automatic logic [43:0] key_with_parity(int set_index, logic [2:0] parity);
    logic [43:0] key;
    for (int attempt = 0; attempt < 256; attempt++) begin
      key = candidate_key(set_index ^ (attempt % 2));
      if (word_parity(cache_word(key, 16'h0)) == parity && add_route(key))
        return key;
    end
    fail("bench: no key with the parity wanted");
    return key;
  endfunction

  task automatic test_entry_parity();
    logic [43:0] keys [ENTRIES];
    parity_reset();
    for (int round = 0; round < 2; round++) begin
      settle();
      hold_new_misses = 1'b1;
      for (int e = 0; e < ENTRIES; e++) begin
        keys[e] = key_with_parity(100 + 2 * (ENTRIES * round + e), round == 0 ? 3'b111 : 3'b000);
        lookup_paced(keys[e], EXPECT_MISS);
      end
      wait_misses_out(ENTRIES);
      release_all();
      wait_drained();
      for (int e = 0; e < ENTRIES; e++)
        lookup_paced(keys[e], EXPECT_HIT);
      wait_drained();
    end
  endtask

  // THE SCAN AND FAILING WAYS
  int scan_route_hop = 16'h7700;

  // An update of VRF 2's 192.168.77.0/25, which covers no key that the parity runs cache. Its length
  // keeps it out of the table bank that holds the runs' /32 routes.
  task automatic unrelated_update();
    scan_route_hop++;
    update_route(1'b0, 12'h002, 32'hC0A8_4D00, 25, 16'(scan_route_hop));
  endtask

  task automatic busy_background(int first_set);
    logic [43:0] key;
    background_keys.delete();
    for (int i = 0; i < 4; i++) begin
      key = routed_key(first_set + i);
      settled_lookup(key, "background key");
      background_keys.push_back(key);
    end
    fresh_percent = 0;
    background    = 1;
  endtask

  task automatic test_scan_cases();
    logic [43:0] keys [WAYS];
    logic [43:0] other [WAYS];
    logic [63:0] error;
    bit          landed;
    int          start;

    // a failing way that no lookup reads, and two flips in one group, which the scan can't see
    parity_reset();
    fill_set(100, 2, keys);
    fill_set(101, 1, other);
    flip_bits(1, 100, 64'h1 << 33);
    flip_bits(0, 101, 64'h9);
    shadow[101][0] ^= 64'h9;
    unrelated_update();
    wait_inv_done();
    wait_drained();
    shadow[100][1] = 64'h0;
    check_set(100, "failing way cleared by the scan");
    check_set(101, "undetected error left by the scan");

    // a pending clear for a restored word never matches, and a second failing way is not recorded
    parity_reset();
    fill_set(250, 2, keys);
    fill_set(3, 2, other);
    busy_background(10);
    idle(16);
    unrelated_update();
    start = inv_edge;
    while (cycle < start + 100)
      step();
    hold_new_misses = 1'b1;
    error = 64'h1 << 41;
    flip_bits(1, 250, error);
    lookup_paced(keys[1], EXPECT_MISS);
    idle(10);
    probe_word(1, 250, 64'h0, landed);
    if (landed) begin
      $display("note: the clear landed during the scan, so the restored-word case was not reached");
      shadow[250][1] = 64'h0;
    end
    else begin
      flip_bits(1, 250, error);
      for (int i = 0; i < 3; i++) begin
        lookup_paced(keys[1], EXPECT_MISS);
        idle(3);
      end
      flip_bits(1, 3, error);
      lookup_paced(other[1], EXPECT_MISS);
      idle(10);
      flip_bits(1, 3, error);
      lookup_paced(other[1], EXPECT_HIT);
      idle(10);
      $display("clear held by the scan: restored word missed 3 of 3, second failing way not recorded");
    end
    release_all();
    wait_inv_done();
    background = 0;
    wait_drained();
    shadow[250][1] = word_of(keys[1]);
    check_set(250, "restored word with a pending clear");
    check_set(3, "second failing way while a clear was pending");

    // a pending clear on a way that still fails when the scan reads it
    parity_reset();
    fill_set(200, 2, keys);
    busy_background(20);
    idle(16);
    unrelated_update();
    start = inv_edge;
    while (cycle < start + 100)
      step();
    hold_new_misses = 1'b1;
    flip_bits(1, 200, 64'h1 << 26);
    lookup_paced(keys[1], EXPECT_MISS);
    wait_inv_done();
    background = 0;
    idle(20);
    shadow[200][1] = 64'h0;
    check_set(200, "failing way with a pending clear, read by the scan");
    release_all();
    wait_drained();
    lookup(keys[1], EXPECT_HIT);
    wait_drained();

    // the key's lookup in each phase of the scan's arrival at its set, in an idle pipe
    parity_reset();
    fill_set(40, 2, keys);
    for (int delay = 0; delay < 24; delay++) begin
      hold_new_misses = 1'b1;
      flip_bits(1, 40, 64'h1 << (delay % 60));
      unrelated_update();
      start = inv_edge;
      while (cycle + 1 < start + 3 * delay)
        step();
      lookup(keys[1], EXPECT_MISS);
      wait_inv_done();
      idle(12);
      expect_word(1, 40, 64'h0, $sformatf("scan and clear, lookup %0d cycles after the invalidation",
                                         3 * delay));
      release_all();
      wait_drained();
      lookup(keys[1], EXPECT_HIT);
      wait_drained();
    end
  endtask

  // SCAN WRITE-BACKS
  // A set with nothing to clear takes no write-back, and a failing way is something to clear. In an idle
  // lane the scan has every slot, so a scan that finds a failing way in each of the 256 sets, and clears
  // them all, needs a slot more per set than one that finds nothing.
  task automatic test_scan_write_backs();
    int  quiet;
    int  failing;
    parity_reset();
    inv_latency_max = 0;
    unrelated_update();
    wait_inv_done();
    quiet = inv_latency_max;
    for (int s = 0; s < 256; s++)
      queue_flip(s % WAYS, s, 64'h1 << VALID_BIT);
    wait_faults_taken();
    inv_latency_max = 0;
    unrelated_update();
    wait_inv_done();
    failing = inv_latency_max;
    $display("idle scan: %0d cycles with nothing to clear, %0d with a failing way in every set", quiet,
             failing);
    if (failing < quiet + 128)
      fail("a scan with nothing to clear took as long as one with a write-back in every set");
    for (int s = 0; s < 256; s += 17)
      expect_word(s % WAYS, s, 64'h0, "failing way of every set, after the scan");
  endtask

  // SCAN PREFIX LENGTHS
  // This runs first, while the table holds few /32 routes, so that no update is refused. VRF 4 starts with
  // 0.0.0.0/0 alone, and updates add 0.0.0.0/L for L from 1 to 32. Before each, a key inside the new prefix
  // (the bit after it set) and one just outside it (its last bit set) are cached. The inside key's answer
  // changes, so a copy left by the scan shows as an old next hop after the acknowledge. The outside key's
  // answer does not change, and it must still hit.
  task automatic test_scan_lengths();
    logic [43:0] covered_key;
    logic [43:0] neighbour_key;
    parity_reset();
    void'(versions[table_version].insert(12'h004, 32'h0, 0, 16'h4400));
    for (int length = 1; length <= 32; length++) begin
      covered_key  = make_key(12'h004, length < 32 ? 32'h1 << (31 - length) : 32'h0);
      neighbour_key = make_key(12'h004, 32'h1 << (32 - length));
      lookup(covered_key, EXPECT_ANY);
      lookup(neighbour_key, EXPECT_ANY);
      wait_drained();
      lookup(covered_key, EXPECT_HIT);
      lookup(neighbour_key, EXPECT_HIT);
      wait_drained();
      update_route(1'b0, 12'h004, 32'h0, length, 16'h4400 + 16'(length));
      wait_inv_done();
      lookup(covered_key, EXPECT_MISS);
      lookup(neighbour_key, EXPECT_HIT);
      wait_drained();
    end
  endtask

  // ENTRY FREED WHILE OTHER WAITERS ARE HELD
  // Twenty keys of no route hold every entry with two waiters each, so that entry e holds slots e and
  // 20 + e. Key e is answered, and a new key must then be tracked, because entry e is free although every
  // other slot still holds a waiter.
  task automatic test_entry_release();
    logic [43:0] keys [ENTRIES];
    for (int e = 0; e < ENTRIES; e++) begin
      settle();
      hold_new_misses = 1'b1;
      for (int round = 0; round < 2; round++)
        for (int i = 0; i < ENTRIES; i++) begin
          if (round == 0)
            keys[i] = key_no_route(next_probe());
          lookup_paced(keys[i], EXPECT_MISS);
        end
      wait_misses_out(ENTRIES);
      answer_one(keys[e]);
      lookup_paced(key_no_route(next_probe()), EXPECT_TRACKED);
      idle(10);
      release_all();
      wait_drained();
    end
  endtask

  // CROSS-CHECK OF THE WORD LAYOUT
  // The Python model writes these words. Each record is key, next hop and word, 124 bits.
  task automatic check_word_vectors();
    logic [123:0] records [64];
    int           count;
    for (int i = 0; i < 64; i++)
      records[i] = '0;
    $readmemh("tests/cases/parity_words.hex", records);
    count = 0;
    for (int i = 0; i < 64 && records[i] != '0; i++) begin
      count++;
      if (cache_word(records[i][123:80], records[i][79:64]) != records[i][63:0])
        fail($sformatf("parity word vector %0d: %h, the model gives %h", i,
                       cache_word(records[i][123:80], records[i][79:64]), records[i][63:0]));
    end
    if (count == 0)
      fail("no parity word vectors read");
  endtask

  // PARITY CASES RUN
  task automatic test_parity_cases();
    max_cycles = 400000;
    standard_routes();
    void'(versions[0].insert(12'h000, 32'h0, 0, 16'h0E00));
    check_word_vectors();
    for (int way = 0; way < WAYS; way++)
      if (!lpm_sram_fault_pkg::sram_present[way])
        fail($sformatf("fault injection: no SRAM model found for way %0d", way));
    fill_delay_min = 4;
    fill_delay_max = 10;

    test_scan_lengths();
    find_first_victim();
    parity_reset();
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      error_in_key(pattern);
    $display("odd errors in a group turned an expected hit into a miss: %0d of %0d", odd_detected,
             odd_injected);
    $display("two flips in one group passed the check as the reference gives: %0d of %0d",
             even_unseen, even_injected);
    if (odd_detected != odd_injected || odd_injected == 0)
      fail("an odd error was not detected");

    test_two_ways_and_update();
    test_error_in_other_key();
    test_valid_flips();
    test_back_to_back();
    test_all_four();
    test_forwarding();
    test_clear_and_last_fill();
    test_forwarded_clear();
    test_forwarded_fill();
    test_entry_parity();
    test_scan_cases();
    test_scan_write_backs();
    test_entry_release();
    probe_entries();
    check_counts(1'b0);
  endtask

  // STUCK BITS
  // The same traffic runs twice from reset, once without and once with a stuck bit. The pipe carries 7
  // lookups in 8 cycles, nine in ten of them to the set under test, while a scan runs.
  logic [65:0] trace [$];
  int          trace_length = 0;
  bit          trace_record = 1'b0;
  bit          trace_compare = 1'b0;
  int          trace_mismatch = -1;
  int          trace_position = 0;

  always @(posedge clk) begin
    logic [65:0] sample;
    sample = {lk_res_valid, lk_res_hit, lk_res_tag, miss_valid, miss_index, inv_done, evt_hit,
              evt_miss, evt_merge, evt_untracked, evt_fill_drop, miss_key};
    if (trace_record)
      trace.push_back(sample);
    if (trace_compare) begin
      if (trace_position >= trace.size() || trace[trace_position] != sample)
        if (trace_mismatch < 0)
          trace_mismatch = trace_position;
      trace_position++;
    end
  end

  typedef struct {
    int hits_on_time;
    int fresh_hits;
    int key_misses;
    int key_hits;
    int fill_drops;
    int inv_cycles;
  } traffic_figures_t;

  logic [43:0] traffic_set_keys [WAYS];
  logic [43:0] traffic_fresh [$];

  // Lookups of the set's keys expect hits, except key and the one that the update covers.
  task automatic stuck_traffic(int set_index, int ways_used, int key_way, int covered_way,
                               bit with_fault, int fault_way, int fault_bit, bit fault_value,
                               bit record, bit compare, output traffic_figures_t figures);
    int lookups [$];
    int presented [$];
    int kinds [$];
    int start;
    int count;
    parity_reset();
    tag_pointer   = 0;
    background    = 0;
    fill_delay_min   = 6;
    fill_delay_max   = 6;
    credit_delay_min = 3;
    credit_delay_max = 3;
    for (int way = 0; way < ways_used; way++) begin
      lookup(traffic_set_keys[way], EXPECT_MISS);
      wait_drained();
    end
    while ((cycle + 1) % 8 != 1)
      step();
    if (with_fault)
      stick_bit(fault_way, set_index, fault_bit, fault_value);
    else
      idle(2);
    while ((cycle + 1) % 8 != 1)
      step();

    random_state   = 32'h1F2E_3D4C;
    trace_position = 0;
    trace_mismatch = -1;
    if (record)
      trace.delete();
    trace_record  = record;
    trace_compare = compare;
    start = events_fill_drop;
    count = 0;
    for (int n = 0; n < 2800; n++) begin
      int which;
      if (n == 240) begin
        if (covered_way >= 0)
          update_route(1'b0, 12'h001, traffic_set_keys[covered_way][31:0], 32, new_next_hop());
        else
          unrelated_update();
      end
      if ((cycle + 1) % 8 == 0)
        step();
      if (count % 10 == 9) begin
        lookup(traffic_fresh[(count / 10) % traffic_fresh.size()], EXPECT_ANY);
        which = -1;
      end
      else begin
        which = count % ways_used;
        lookup(traffic_set_keys[which], which == key_way || which == covered_way ? EXPECT_ANY
                                                                                 : EXPECT_HIT);
      end
      lookups.push_back(last_lookup);
      presented.push_back(cycle);
      kinds.push_back(which);
      count++;
    end
    wait_inv_done();
    wait_drained();
    trace_record  = 1'b0;
    trace_compare = 1'b0;
    if (compare && trace_position != trace.size() && trace_mismatch < 0)
      trace_mismatch = trace_position;

    figures.hits_on_time = 0;
    figures.fresh_hits   = 0;
    figures.key_misses   = key_way >= 0 ? misses_of(traffic_set_keys[key_way]) : 0;
    figures.key_hits     = 0;
    figures.fill_drops   = events_fill_drop - start;
    figures.inv_cycles   = inv_latency_max;
    for (int i = 0; i < lookups.size(); i++) begin
      bit hit;
      hit = on_time_hit(lookups[i], presented[i]);
      if (kinds[i] < 0)
        figures.fresh_hits += int'(hit);
      else if (kinds[i] == key_way)
        figures.key_hits += int'(hit);
      else if (kinds[i] != covered_way)
        figures.hits_on_time += int'(hit);
    end
    if (with_fault && lpm_sram_fault_pkg::stuck_reads == 0)
      fail("fault injection: the stuck bit was never read");
  endtask

  task automatic test_stuck_way_zero();
    logic [43:0] held [WAYS];
    logic [43:0] key;
    find_first_victim();
    parity_reset();
    held[0] = routed_key(230, 0);
    for (int way = 1; way < WAYS; way++)
      held[way] = routed_key(230);
    for (int way = 0; way < WAYS; way++) begin
      lookup(held[way], EXPECT_MISS);
      wait_drained();
    end
    stick_bit(0, 230, 0, 1'b1);
    lookup(held[0], EXPECT_MISS);
    wait_drained();
    for (int n = 0; n < 6; n++) begin
      key = routed_key(230, 0);
      lookup(key, EXPECT_MISS);
      wait_drained();
      lookup(key, EXPECT_MISS);
      for (int way = 1; way < WAYS; way++)
        lookup(held[way], EXPECT_HIT);
      wait_drained();
    end
    held[0] = routed_key(230, 1);
    lookup(held[0], EXPECT_MISS);
    wait_drained();
    for (int way = 0; way < WAYS; way++)
      lookup(held[way], EXPECT_HIT);
    wait_drained();
    key = routed_key(230, 1);
    lookup(key, EXPECT_MISS);
    wait_drained();
    lookup(key, EXPECT_HIT);
    for (int way = 0; way < WAYS; way++)
      lookup(held[way], way == first_victim ? EXPECT_MISS : EXPECT_HIT);
    wait_drained();
    release_stuck_bits();
  endtask

  task automatic test_parity_stuck();
    traffic_figures_t clean;
    traffic_figures_t faulty;
    logic [43:0]      keys [WAYS];
    logic [43:0]      key;
    logic [63:0]      word;
    int               misses;
    int               drops;
    int               start;

    max_cycles = 400000;
    standard_routes();
    for (int way = 0; way < WAYS; way++)
      if (!lpm_sram_fault_pkg::sram_present[way])
        fail($sformatf("fault injection: no SRAM model found for way %0d", way));
    for (int i = 0; i < 40; i++)
      traffic_fresh.push_back(routed_key(20 + i));

    // valid stuck at 1 in the unused way 3: every port output must match the clean run cycle by cycle
    for (int way = 0; way < 3; way++)
      traffic_set_keys[way] = routed_key(222);
    inv_latency_max = 0;
    stuck_traffic(222, 3, -1, 2, 1'b0, 3, VALID_BIT, 1'b1, 1'b1, 1'b0, clean);
    inv_latency_max = 0;
    stuck_traffic(222, 3, -1, 2, 1'b1, 3, VALID_BIT, 1'b1, 1'b0, 1'b1, faulty);
    release_stuck_bits();
    $display("valid stuck at 1 in an unused way: %0d stuck reads, trace of %0d cycles, first difference %0d",
             lpm_sram_fault_pkg::stuck_reads, trace.size(), trace_mismatch);
    $display("  hits at %0d cycles %0d and %0d, fresh keys hit %0d and %0d", HIT_LATENCY,
             clean.hits_on_time, faulty.hits_on_time, clean.fresh_hits, faulty.fresh_hits);
    $display("  fill drops %0d and %0d, scan %0d and %0d cycles", clean.fill_drops, faulty.fill_drops,
             clean.inv_cycles, faulty.inv_cycles);
    if (trace_mismatch >= 0)
      fail($sformatf("valid stuck at 1 in an unused way: outputs differ from the clean run after %0d cycles",
                     trace_mismatch));

    // a next-hop bit of the key's way stuck against the key's own bit
    for (int way = 0; way < 3; way++)
      traffic_set_keys[way] = routed_key(223);
    word = word_of(traffic_set_keys[1]);
    inv_latency_max = 0;
    stuck_traffic(223, 3, 1, -1, 1'b0, 1, 4, !word[4], 1'b0, 1'b0, clean);
    inv_latency_max = 0;
    lpm_sram_fault_pkg::stuck_reads = 0;
    stuck_traffic(223, 3, 1, -1, 1'b1, 1, 4, !word[4], 1'b0, 1'b0, faulty);
    $display("next-hop bit stuck in the key's way: %0d stuck reads", lpm_sram_fault_pkg::stuck_reads);
    $display("  other keys' hits at %0d cycles %0d and %0d, fresh keys hit %0d and %0d", HIT_LATENCY,
             clean.hits_on_time, faulty.hits_on_time, clean.fresh_hits, faulty.fresh_hits);
    $display("  fill drops %0d and %0d", clean.fill_drops, faulty.fill_drops);
    $display("  the key: %0d and %0d misses sent, %0d and %0d hits at %0d cycles, scan %0d and %0d cycles",
             clean.key_misses, faulty.key_misses, clean.key_hits, faulty.key_hits, HIT_LATENCY,
             clean.inv_cycles, faulty.inv_cycles);
    if (faulty.hits_on_time != clean.hits_on_time)
      fail("stuck bit in the key's way: other keys of the set lost hits");
    if (faulty.fill_drops > clean.fill_drops + faulty.key_misses - clean.key_misses)
      fail("stuck bit in the key's way: more fill drops than the key's own refills explain");
    release_stuck_bits();
    lookup(traffic_set_keys[1], EXPECT_TRACKED);
    wait_drained();
    for (int way = 0; way < 3; way++)
      lookup(traffic_set_keys[way], EXPECT_HIT);
    wait_drained();
    for (int way = 0; way < 3; way++)
      shadow[223][way] = word_of(traffic_set_keys[way]);
    check_set(223, "after the stuck bit");

    // next-hop bit 0 of way 0 stuck at 1: new keys whose bit 0 is clear take way 0 from each other, and the
    // keys in ways 1 to 3 stay until a key whose bit 0 is set holds way 0
    test_stuck_way_zero();

    // the key's own fill waits in the fill queue behind three others while its way fails
    parity_reset();
    busy_background(180);
    background = 0;
    fill_delay_min = 2;
    fill_delay_max = 2;
    for (int offset = 0; offset < 8; offset++) begin
      logic [43:0] others [3];
      int          s;
      s = 70 + offset;
      fill_set(s, 2, keys);
      key    = keys[1];
      misses = misses_of(key);
      drops  = events_fill_drop;
      others[0] = routed_key(s);
      others[1] = routed_key(150 + offset);
      others[2] = routed_key(160 + offset);
      hold_new_misses = 1'b1;
      for (int i = 0; i < 3; i++)
        lookup(others[i], EXPECT_MISS);
      wait_miss_of(others[2], 1);
      flip_bits(1, s, 64'h1 << (33 + offset));
      hold_new_misses = 1'b0;
      background = 1;
      while ((cycle + 1) % 8 != 1)
        step();
      start = cycle + 1;
      for (int i = 0; i < 3; i++)
        release_key(others[i], start + offset + i);
      while (cycle + 1 < start + 64) begin
        if ((cycle + 1 - start) inside {0, 3, 6, 11, 17, 24, 32, 41, 51} && (cycle + 1) % 8 != 0)
          lookup(key, EXPECT_TRACKED);
        else
          step();
      end
      background = 0;
      wait_drained();
      expect_misses(key, misses + 1, misses + 1);
      if (events_fill_drop != drops)
        fail($sformatf("fill queue with a clear waiting: %0d fill writes dropped",
                       events_fill_drop - drops));
      for (int i = 0; i < 3; i++)
        lookup(others[i], EXPECT_HIT);
      lookup(key, EXPECT_HIT);
      lookup(keys[0], EXPECT_HIT);
      wait_drained();
      shadow[s][0] = word_of(keys[0]);
      shadow[s][1] = word_of(key);
      shadow[s][2] = word_of(others[0]);
      check_set(s, $sformatf("key's fill queued behind three, offset %0d", offset));
    end
    probe_entries();
    check_counts(1'b0);
  endtask
