const
  ENTRIES : 2;
  WAITER_SLOTS : 2;
  FILL_QUEUE_SLOTS : 1;
  WAYS : 2;
  DRAIN_CYCLES : 1;                 -- rule 4, from the last scan write to done

  DROP_QUEUED_FILLS : true;         -- rule 1 for the fill queue
  ALLOCATION_BYPASS : true;         -- merge into misses allocated ahead
  CONFIRM_MATCH : true;             -- L5 checks the L2 match again
  RESEND_RETURNING : true;          -- rule 1 for entries already returning
  CHECK_SINGLE_WAY : false;         -- a key is never filled into two ways
  CHECK_PROGRESS : true;

type
  key_t : 0..1;
  entry_t : 0..ENTRIES-1;
  fill_slot_t : 0..FILL_QUEUE_SLOTS-1;
  way_t : 0..WAYS-1;
  stage_t : 2..5;                   -- L1 only delays a free input
  next_hop_t : 0..3;                -- 0 is no route, 3 is untracked

  update_kind_t : enum { INSERT_LONG, DELETE_SHORT };
  entry_state_t : enum { FREE, SENT, RETURNING };
  sram_op_t : enum { OP_NONE, OP_FILL, OP_SCAN_READ, OP_SCAN_WRITE };
  scan_state_t : enum { SCAN_IDLE, SCAN_WANT_READ, SCAN_READING, SCAN_WANT_WRITE,
                        SCAN_WRITING, SCAN_DRAIN };

  lookup_r : record
    valid : boolean;
    key : key_t;
    match_valid : boolean;          -- pending entry found at L2, or by the bypass
    match : entry_t;
  end;

  entry_r : record
    state : entry_state_t;
    key : key_t;
    stale : boolean;
    victim : way_t;
    next_hop : next_hop_t;
  end;

  way_r : record
    valid : boolean;
    key : key_t;
    next_hop : next_hop_t;
  end;

  fill_write_r : record
    valid : boolean;
    key : key_t;
    way : way_t;
    next_hop : next_hop_t;
  end;

var
  -- UPDATE UNDER TEST
  update_kind : update_kind_t;
  accepted : boolean;
  table_version : 0..1;
  broadcast : boolean;
  acknowledged : boolean;

  -- PIPELINE
  pipe : array [stage_t] of lookup_r;
  result_leaving : boolean;         -- L6 holds a hit or untracked result

  -- TABLES
  entries : array [entry_t] of entry_r;
  waiters : array [entry_t] of array [key_t] of 0..WAITER_SLOTS;  -- by key of the lookup
  set : array [way_t] of way_r;
  round_robin : way_t;
  fill_queue : array [fill_slot_t] of fill_write_r;

  -- SRAM SLOT AND SCAN
  sram_op : sram_op_t;              -- granted at L2, done in the next cycle
  sram_fill : fill_write_r;
  scan_state : scan_state_t;
  scan_clear : array [way_t] of boolean;
  scan_turn : boolean;              -- the scan has the next contested slot
  drain : 0..DRAIN_CYCLES;

  -- ENGINE
  outstanding : array [entry_t] of boolean;
  may_be_old : array [entry_t] of boolean;  -- miss sent before the table changed

-- ROUTE TABLE
-- Route S covers keys 0 and 1 with next hop 1. The update either inserts
-- route L (next hop 2), which covers key 0 only, or deletes route S.

function inside_update(k : key_t) : boolean;
begin
  return update_kind = DELETE_SHORT | k = 0;
end;

function route_lookup(k : key_t; version : 0..1) : next_hop_t;
begin
  if version = 0 then
    return 1;
  elsif update_kind = INSERT_LONG then
    if k = 0 then
      return 2;
    end;
    return 1;
  else
    return 0;
  end;
end;

function allowed_result(k : key_t; next_hop : next_hop_t; acked : boolean) : boolean;
begin
  if acked then
    return next_hop = route_lookup(k, 1);
  elsif accepted then
    return next_hop = route_lookup(k, 0) | next_hop = route_lookup(k, 1);
  else
    return next_hop = route_lookup(k, 0);
  end;
end;

procedure clear_lookup(var lookup : lookup_r);
begin
  lookup.valid := false;
  undefine lookup.key;
  lookup.match_valid := false;
  undefine lookup.match;
end;

procedure clear_fill_write(var write : fill_write_r);
begin
  write.valid := false;
  undefine write.key;
  undefine write.way;
  undefine write.next_hop;
end;

procedure free_entry(e : entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].key;
  entries[e].stale := false;
  undefine entries[e].victim;
  undefine entries[e].next_hop;
end;

procedure send_miss(e : entry_t);
begin
  if outstanding[e] then
    error "second miss for an entry before its fill";
  end;
  outstanding[e] := true;
  may_be_old[e] := table_version = 0;
end;

procedure compact_fill_queue();
begin
  for round : fill_slot_t do
    for i : fill_slot_t do
      if i < FILL_QUEUE_SLOTS - 1 then
        if !fill_queue[i].valid & fill_queue[i+1].valid then
          fill_queue[i] := fill_queue[i+1];
          clear_fill_write(fill_queue[i+1]);
        end;
      end;
    end;
  end;
end;

function free_waiter_slots() : 0..WAITER_SLOTS;
var count : 0..WAITER_SLOTS;
begin
  count := 0;
  for e : entry_t do
    for k : key_t do
      count := count + waiters[e][k];
    end;
  end;
  return WAITER_SLOTS - count;
end;

function entry_has_waiter(e : entry_t) : boolean;
begin
  return exists k : key_t do waiters[e][k] > 0 end;
end;

-- INITIAL STATE

ruleset kind : update_kind_t do
  startstate "empty lane, table with route S"
  begin
    update_kind := kind;
    accepted := false;
    table_version := 0;
    broadcast := false;
    acknowledged := false;
    for s : stage_t do
      clear_lookup(pipe[s]);
    end;
    result_leaving := false;
    for e : entry_t do
      free_entry(e);
      outstanding[e] := false;
      may_be_old[e] := false;
      for k : key_t do
        waiters[e][k] := 0;
      end;
    end;
    for y : way_t do
      set[y].valid := false;
      undefine set[y].key;
      undefine set[y].next_hop;
      scan_clear[y] := false;
    end;
    round_robin := 0;
    for i : fill_slot_t do
      clear_fill_write(fill_queue[i]);
    end;
    sram_op := OP_NONE;
    clear_fill_write(sram_fill);
    scan_state := SCAN_IDLE;
    scan_turn := true;
    drain := 0;
  end;
end;

-- ONE CLOCK CYCLE
-- Every stage reads the state as it stood at the start of the cycle. Writes
-- to the tables are applied in the order below, which is the priority the
-- RTL must give them where two meet on one entry in one cycle.

ruleset lookup_in : 0..2; fill_in : 0..ENTRIES; fill_old : boolean; invalidate_in : boolean do
  rule "cycle"
    (fill_in = ENTRIES
     | (outstanding[fill_in] & (!fill_old | (may_be_old[fill_in] & table_version = 1))))
    & (fill_in != ENTRIES | !fill_old)
    & (!invalidate_in | (table_version = 1 & !broadcast))
  ==>
  var acknowledged_at_start : boolean;
  var scan_at_start : scan_state_t;
  var leaving : boolean;
  var leaving_entry : entry_t;
  var leaving_key : key_t;
  var found : boolean;
  var hit : boolean;
  var hit_next_hop : next_hop_t;
  var candidate_valid : boolean;
  var candidate : entry_t;
  var allocated : boolean;
  var allocated_entry : entry_t;
  var victim_found : boolean;
  var victim : way_t;
  var answer : next_hop_t;
  var scan_wants : boolean;
  var fill_wants : boolean;
  begin
    acknowledged_at_start := acknowledged;
    scan_at_start := scan_state;

    -- DONE AND ACKNOWLEDGE
    -- Done is raised DRAIN_CYCLES after the last scan write, and the
    -- sequencer acknowledges in that cycle, which is the earliest it can.
    if scan_at_start = SCAN_DRAIN then
      if drain = 0 then
        scan_state := SCAN_IDLE;
        acknowledged := true;
      else
        drain := drain - 1;
      end;
    end;

    -- L6 WAITER RETURN
    -- A miss result leaves only in a cycle without a fixed-latency result.
    leaving := false;
    if !result_leaving then
      for e : entry_t do
        for k : key_t do
          if !leaving & waiters[e][k] > 0 & entries[e].state = RETURNING then
            leaving := true;
            leaving_entry := e;
            leaving_key := k;
          end;
        end;
      end;
      if leaving then
        assert leaving_key = entries[leaving_entry].key
          "waiter returned with another key's result";
        assert allowed_result(leaving_key, entries[leaving_entry].next_hop, acknowledged_at_start)
          "miss result outside the allowed table versions";
      end;
    end;

    -- L2 PENDING COMPARE
    if pipe[2].valid then
      for e : entry_t do
        if entries[e].state != FREE then
          if entries[e].key = pipe[2].key then
            pipe[2].match_valid := true;
            pipe[2].match := e;
          end;
        end;
      end;
    end;

    -- L5 MISS HANDLING
    -- The set is seen as read at L3 with the L4 forwarding applied, which is
    -- its content at the start of this cycle. The result leaves from L6 in
    -- the next cycle, so it is checked against the acknowledge given now.
    allocated := false;
    result_leaving := false;
    if pipe[5].valid then
      hit := false;
      for y : way_t do
        if !hit & set[y].valid then
          if set[y].key = pipe[5].key then
            hit := true;
            hit_next_hop := set[y].next_hop;
          end;
        end;
      end;

      candidate_valid := false;
      if !hit & pipe[5].match_valid then
        if !CONFIRM_MATCH then
          candidate_valid := true;
          candidate := pipe[5].match;
        elsif entries[pipe[5].match].state != FREE then
          if entries[pipe[5].match].key = pipe[5].key then
            candidate_valid := true;
            candidate := pipe[5].match;
          end;
        end;
      end;

      if hit then
        result_leaving := true;
        assert allowed_result(pipe[5].key, hit_next_hop, acknowledged)
          "hit outside the allowed table versions";
      elsif candidate_valid & free_waiter_slots() > 0 then
        waiters[candidate][pipe[5].key] := waiters[candidate][pipe[5].key] + 1;
      elsif !candidate_valid & free_waiter_slots() > 0
            & exists e : entry_t do entries[e].state = FREE end then
        for e : entry_t do
          if !allocated & entries[e].state = FREE then
            allocated := true;
            allocated_entry := e;
          end;
        end;
        victim_found := false;
        for y : way_t do
          if !victim_found & !set[y].valid then
            victim_found := true;
            victim := y;
          end;
        end;
        if !victim_found then
          victim := round_robin;
          round_robin := (round_robin + 1) % WAYS;
        end;
        entries[allocated_entry].state := SENT;
        entries[allocated_entry].key := pipe[5].key;
        entries[allocated_entry].stale := false;
        entries[allocated_entry].victim := victim;
        undefine entries[allocated_entry].next_hop;
        waiters[allocated_entry][pipe[5].key] := 1;
        send_miss(allocated_entry);
      else
        -- untracked
        result_leaving := true;
      end;
    end;

    -- ALLOCATION BYPASS
    -- Lookups in L2 to L4 compared their key before this allocation was
    -- written, so they are pointed at the new entry here.
    if allocated & ALLOCATION_BYPASS then
      for s : 2..4 do
        if pipe[s].valid then
          if pipe[s].key = entries[allocated_entry].key then
            pipe[s].match_valid := true;
            pipe[s].match := allocated_entry;
          end;
        end;
      end;
    end;

    -- WAITER LEAVES
    -- A merge in the same cycle keeps the entry allocated.
    if leaving then
      waiters[leaving_entry][leaving_key] := waiters[leaving_entry][leaving_key] - 1;
      if !entry_has_waiter(leaving_entry) then
        free_entry(leaving_entry);
      end;
    end;

    -- FILL FROM THE ENGINE
    if fill_in != ENTRIES then
      if entries[fill_in].state != SENT then
        error "fill for an entry that has no miss outstanding";
      end;
      outstanding[fill_in] := false;
      may_be_old[fill_in] := false;
      if fill_old then
        answer := route_lookup(entries[fill_in].key, 0);
      else
        answer := route_lookup(entries[fill_in].key, table_version);
      end;
      if entries[fill_in].stale then
        entries[fill_in].stale := false;
        send_miss(fill_in);
      else
        entries[fill_in].state := RETURNING;
        entries[fill_in].next_hop := answer;
        -- a no-route answer is never cached, and a full queue drops the write
        if answer != 0 & !fill_queue[FILL_QUEUE_SLOTS-1].valid then
          found := false;
          for i : fill_slot_t do
            if !found & !fill_queue[i].valid then
              found := true;
              fill_queue[i].valid := true;
              fill_queue[i].key := entries[fill_in].key;
              fill_queue[i].way := entries[fill_in].victim;
              fill_queue[i].next_hop := answer;
            end;
          end;
        end;
      end;
    end;

    -- INVALIDATION AT TB
    -- Entries allocated and writes queued in this cycle are included.
    if invalidate_in then
      if scan_at_start != SCAN_IDLE then
        error "second invalidation while one is outstanding";
      end;
      broadcast := true;
      for e : entry_t do
        if entries[e].state != FREE then
          if inside_update(entries[e].key) then
            if entries[e].state = SENT then
              entries[e].stale := true;
            elsif RESEND_RETURNING then
              -- Waiters still held by a returning entry must not see its old
              -- answer, so its miss is sent again at once.
              entries[e].state := SENT;
              undefine entries[e].next_hop;
              send_miss(e);
            end;
          end;
        end;
      end;
      if DROP_QUEUED_FILLS then
        for i : fill_slot_t do
          if fill_queue[i].valid then
            if inside_update(fill_queue[i].key) then
              clear_fill_write(fill_queue[i]);
            end;
          end;
        end;
        compact_fill_queue();
      end;
    end;

    -- SRAM ACCESS IN AN IDLE SLOT
    switch sram_op
      case OP_FILL :
        set[sram_fill.way].valid := true;
        set[sram_fill.way].key := sram_fill.key;
        set[sram_fill.way].next_hop := sram_fill.next_hop;
        clear_fill_write(sram_fill);
      case OP_SCAN_READ :
        found := false;
        for y : way_t do
          if set[y].valid then
            if inside_update(set[y].key) then
              scan_clear[y] := true;
              found := true;
            end;
          end;
        end;
        if found then
          scan_state := SCAN_WANT_WRITE;
        else
          scan_state := SCAN_DRAIN;
          drain := 0;
        end;
      case OP_SCAN_WRITE :
        for y : way_t do
          if scan_clear[y] then
            set[y].valid := false;
            undefine set[y].key;
            undefine set[y].next_hop;
          end;
          scan_clear[y] := false;
        end;
        scan_state := SCAN_DRAIN;
        drain := DRAIN_CYCLES - 1;
    end;

    -- L2 SLOT ARBITRATION
    -- A cycle without a lookup in L2 gives the SRAM to the scan or to a fill
    -- write in the next cycle. Between the scan's read and its write-back,
    -- fill writes wait, so the two are atomic against fills.
    sram_op := OP_NONE;
    if !pipe[2].valid then
      scan_wants := scan_at_start = SCAN_WANT_READ | scan_at_start = SCAN_WANT_WRITE;
      fill_wants := fill_queue[0].valid
                    & (scan_at_start = SCAN_IDLE | scan_at_start = SCAN_WANT_READ
                       | scan_at_start = SCAN_DRAIN);
      if scan_wants & (!fill_wants | scan_turn) then
        if scan_at_start = SCAN_WANT_READ then
          sram_op := OP_SCAN_READ;
          scan_state := SCAN_READING;
        else
          sram_op := OP_SCAN_WRITE;
          scan_state := SCAN_WRITING;
        end;
        if fill_wants then
          scan_turn := false;
        end;
      elsif fill_wants then
        sram_op := OP_FILL;
        sram_fill := fill_queue[0];
        clear_fill_write(fill_queue[0]);
        compact_fill_queue();
        if scan_wants then
          scan_turn := true;
        end;
      end;
    end;

    -- the scan asks for its first slot from the next cycle
    if invalidate_in then
      scan_state := SCAN_WANT_READ;
      scan_turn := true;
    end;

    -- ADVANCE
    for s := 5 to 3 by -1 do
      pipe[s] := pipe[s-1];
    end;
    if lookup_in = 2 then
      clear_lookup(pipe[2]);
    else
      pipe[2].valid := true;
      pipe[2].key := lookup_in;
      pipe[2].match_valid := false;
      undefine pipe[2].match;
    end;
  end;
end;

-- UPDATE AT THE ENGINE

rule "update accepted"
  !accepted
==>
begin
  accepted := true;
end;

rule "engine applies the update"
  accepted & table_version = 0
==>
begin
  table_version := 1;
end;

-- OWNERSHIP

invariant "one pending entry per key"
  forall e : entry_t do forall f : entry_t do
    (e != f & entries[e].state != FREE & entries[f].state != FREE)
      -> entries[e].key != entries[f].key
  end end;

invariant "every waiter belongs to an allocated entry"
  forall e : entry_t do
    entry_has_waiter(e) -> entries[e].state != FREE
  end;

invariant "every allocated entry holds a waiter"
  forall e : entry_t do
    entries[e].state != FREE -> entry_has_waiter(e)
  end;

invariant "a sent entry has exactly one miss at the engine"
  forall e : entry_t do
    (entries[e].state = SENT) = outstanding[e]
  end;

invariant "a key is filled into one way"
  CHECK_SINGLE_WAY ->
    forall y : way_t do forall z : way_t do
      (y != z & set[y].valid & set[z].valid) -> set[y].key != set[z].key
    end end;

-- DATA

invariant "cached next hops are current after the acknowledge"
  forall y : way_t do
    (acknowledged & set[y].valid) -> set[y].next_hop = route_lookup(set[y].key, 1)
  end;

-- PROGRESS

-- One property for both, because the second pass over the states that proves
-- it runs on one thread: from every state the update can be acknowledged and
-- every waiter answered.
liveness "the lane can drain"
  CHECK_PROGRESS ->
    ((!accepted | acknowledged) & forall e : entry_t do !entry_has_waiter(e) end);
