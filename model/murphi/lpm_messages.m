const
  ENTRIES : 2;                      -- pending entries in the lane
  WAITER_SLOTS : 4;                 -- waiter store, twice the entries
  FILL_QUEUE_SLOTS : 2;
  MISS_QUEUE_SLOTS : 2;

  DROP_QUEUED_FILLS : true;         -- rule 1 for the fill queue
  BROADCAST_AFTER_BITMAP : true;    -- broadcast only once the bitmap has changed

type
  key_t : 0..1;
  entry_t : 0..ENTRIES-1;
  waiter_count_t : 0..WAITER_SLOTS;
  next_hop_t : 0..3;                -- 0 is no route

  update_kind_t : enum { INSERT_LONG, DELETE_SHORT, REPLACE_SHORT, DELETE_ABSENT };
  entry_state_t : enum { FREE, SENT, RETURNING };
  sequencer_state_t : enum { SEQ_IDLE, SEQ_ENGINE, SEQ_COUNTERS, SEQ_INVALIDATE, SEQ_ACK };
  status_t : enum { ST_INSERTED, ST_REPLACED, ST_DELETED, ST_NOT_FOUND };

  entry_r : record
    state : entry_state_t;
    key : key_t;
    stale : boolean;
    next_hop : next_hop_t;
    waiters : waiter_count_t;
  end;

  cache_way_r : record
    valid : boolean;
    next_hop : next_hop_t;
  end;

  fill_write_r : record
    valid : boolean;
    key : key_t;
    next_hop : next_hop_t;
  end;

  miss_r : record
    valid : boolean;
    index : entry_t;
    key : key_t;
  end;

  pass_r : record
    valid : boolean;
    key : key_t;
    next_hop : next_hop_t;
  end;

var
  -- UPDATE UNDER TEST
  update_kind : update_kind_t;
  accepted : boolean;               -- P, updates accepted so far
  acknowledged : boolean;           -- A, updates acknowledged so far

  -- LANE
  entries : array [entry_t] of entry_r;
  cache : array [key_t] of cache_way_r;
  fill_queue : array [0..FILL_QUEUE_SLOTS-1] of fill_write_r;
  scanning : boolean;
  scan_todo : array [key_t] of boolean;

  -- MISS PATH, LANE TO ENGINE
  miss_queue : array [0..MISS_QUEUE_SLOTS-1] of miss_r;

  -- ENGINE
  table_version : 0..1;
  bitmap_version : 0..1;
  passes : array [entry_t] of pass_r;

  -- SEQUENCER AND ITS MESSAGES
  sequencer : sequencer_state_t;
  update_message : boolean;
  done_message : boolean;
  done_status : status_t;
  invalidate_message : boolean;
  invalidate_done_message : boolean;

-- ROUTE TABLE
-- Route S (short) covers keys 0 and 1 with next hop 1. Route L (long) covers
-- key 0 only and is absent at the start.

function inside_update(k : key_t) : boolean;
begin
  switch update_kind
    case INSERT_LONG, DELETE_ABSENT : return k = 0;
    else return true;
  end;
end;

function route_lookup(k : key_t; version : 0..1; bitmap : 0..1) : next_hop_t;
begin
  if version = 0 then
    return 1;
  end;
  switch update_kind
    case INSERT_LONG :
      -- the new length is probed only once its bitmap bit is set
      if k = 0 & bitmap = 1 then
        return 2;
      end;
      return 1;
    case DELETE_SHORT :
      return 0;
    case REPLACE_SHORT :
      return 3;
    else
      return 1;
  end;
end;

function allowed_result(k : key_t; next_hop : next_hop_t) : boolean;
begin
  if acknowledged then
    return next_hop = route_lookup(k, 1, 1);
  elsif accepted then
    return next_hop = route_lookup(k, 0, 0) | next_hop = route_lookup(k, 1, 1);
  else
    return next_hop = route_lookup(k, 0, 0);
  end;
end;

function waiters_in_use() : 0..ENTRIES*WAITER_SLOTS;
var count : 0..ENTRIES*WAITER_SLOTS;
begin
  count := 0;
  for e : entry_t do
    if entries[e].state != FREE then
      count := count + entries[e].waiters;
    end;
  end;
  return count;
end;

procedure deliver_result(k : key_t; next_hop : next_hop_t);
begin
  assert allowed_result(k, next_hop) "result outside the allowed table versions";
end;

procedure free_entry(e : entry_t);
begin
  entries[e].state := FREE;
  undefine entries[e].key;
  undefine entries[e].next_hop;
  entries[e].stale := false;
  entries[e].waiters := 0;
end;

procedure send_miss(e : entry_t; k : key_t);
var placed : boolean;
begin
  placed := false;
  for i : 0..MISS_QUEUE_SLOTS-1 do
    if !placed & !miss_queue[i].valid then
      miss_queue[i].valid := true;
      miss_queue[i].index := e;
      miss_queue[i].key := k;
      placed := true;
    end;
  end;
  assert placed "miss sent without a credit";
end;

procedure pop_miss();
begin
  for i : 0..MISS_QUEUE_SLOTS-2 do
    miss_queue[i] := miss_queue[i+1];
  end;
  miss_queue[MISS_QUEUE_SLOTS-1].valid := false;
  undefine miss_queue[MISS_QUEUE_SLOTS-1].index;
  undefine miss_queue[MISS_QUEUE_SLOTS-1].key;
end;

procedure push_fill_write(k : key_t; next_hop : next_hop_t);
var placed : boolean;
begin
  placed := false;
  for i : 0..FILL_QUEUE_SLOTS-1 do
    if !placed & !fill_queue[i].valid then
      fill_queue[i].valid := true;
      fill_queue[i].key := k;
      fill_queue[i].next_hop := next_hop;
      placed := true;
    end;
  end;
end;

procedure compact_fill_queue();
begin
  for round : 1..FILL_QUEUE_SLOTS do
    for j : 0..FILL_QUEUE_SLOTS-2 do
      if !fill_queue[j].valid & fill_queue[j+1].valid then
        fill_queue[j] := fill_queue[j+1];
        fill_queue[j+1].valid := false;
        undefine fill_queue[j+1].key;
        undefine fill_queue[j+1].next_hop;
      end;
    end;
  end;
end;

-- INITIAL STATE
-- The table holds route S, the cache is empty and nothing is in flight.

ruleset kind : update_kind_t do
  startstate "table with one route"
  begin
    update_kind := kind;
    accepted := false;
    acknowledged := false;
    for e : entry_t do
      free_entry(e);
      passes[e].valid := false;
      undefine passes[e].key;
      undefine passes[e].next_hop;
    end;
    for k : key_t do
      cache[k].valid := false;
      undefine cache[k].next_hop;
      scan_todo[k] := false;
    end;
    for i : 0..FILL_QUEUE_SLOTS-1 do
      fill_queue[i].valid := false;
      undefine fill_queue[i].key;
      undefine fill_queue[i].next_hop;
    end;
    for i : 0..MISS_QUEUE_SLOTS-1 do
      miss_queue[i].valid := false;
      undefine miss_queue[i].index;
      undefine miss_queue[i].key;
    end;
    scanning := false;
    table_version := 0;
    bitmap_version := 0;
    sequencer := SEQ_IDLE;
    update_message := false;
    done_message := false;
    undefine done_status;
    invalidate_message := false;
    invalidate_done_message := false;
  end;
end;

-- LANE

ruleset k : key_t do
  rule "lookup"
    true
  ==>
  var matched : boolean;
  var placed : boolean;
  begin
    matched := false;
    placed := false;
    if cache[k].valid then
      deliver_result(k, cache[k].next_hop);
    else
      for e : entry_t do
        if entries[e].state != FREE then
          if entries[e].key = k then
            assert !matched "one key holds two pending entries";
            matched := true;
            if waiters_in_use() < WAITER_SLOTS then
              entries[e].waiters := entries[e].waiters + 1;
            end;
          end;
        end;
      end;
      if !matched & waiters_in_use() < WAITER_SLOTS then
        for e : entry_t do
          if !placed & entries[e].state = FREE then
            entries[e].state := SENT;
            entries[e].key := k;
            entries[e].stale := false;
            entries[e].waiters := 1;
            send_miss(e, k);
            placed := true;
          end;
        end;
      end;
      -- a lookup that was neither merged nor placed is returned untracked
    end;
  end;
end;

ruleset e : entry_t do
  rule "fill arrives"
    passes[e].valid
  ==>
  begin
    if entries[e].state != SENT then
      error "fill for an entry that has no miss outstanding";
    end;
    assert passes[e].key = entries[e].key "fill for another key";
    if entries[e].stale then
      entries[e].stale := false;
      send_miss(e, entries[e].key);
    else
      entries[e].state := RETURNING;
      entries[e].next_hop := passes[e].next_hop;
      -- a no-route answer is never cached
      if passes[e].next_hop != 0 then
        push_fill_write(entries[e].key, passes[e].next_hop);
      end;
    end;
    passes[e].valid := false;
    undefine passes[e].key;
    undefine passes[e].next_hop;
  end;

  rule "waiter leaves"
    entries[e].state = RETURNING
  ==>
  begin
    deliver_result(entries[e].key, entries[e].next_hop);
    entries[e].waiters := entries[e].waiters - 1;
    if entries[e].waiters = 0 then
      free_entry(e);
    end;
  end;
end;

rule "fill write lands"
  fill_queue[0].valid
==>
begin
  cache[fill_queue[0].key].valid := true;
  cache[fill_queue[0].key].next_hop := fill_queue[0].next_hop;
  fill_queue[0].valid := false;
  undefine fill_queue[0].key;
  undefine fill_queue[0].next_hop;
  compact_fill_queue();
end;

rule "invalidation arrives"
  invalidate_message
==>
begin
  if scanning | invalidate_done_message then
    error "second invalidation while one is outstanding";
  end;
  invalidate_message := false;

  for e : entry_t do
    if entries[e].state != FREE then
      if inside_update(entries[e].key) then
        if entries[e].state = SENT then
          entries[e].stale := true;
        else
          -- The waiters still held by a returning entry must not see its old
          -- answer, so the miss is sent again at once.
          entries[e].state := SENT;
          undefine entries[e].next_hop;
          send_miss(e, entries[e].key);
        end;
      end;
    end;
  end;

  if DROP_QUEUED_FILLS then
    for i : 0..FILL_QUEUE_SLOTS-1 do
      if fill_queue[i].valid then
        if inside_update(fill_queue[i].key) then
          fill_queue[i].valid := false;
          undefine fill_queue[i].key;
          undefine fill_queue[i].next_hop;
        end;
      end;
    end;
    compact_fill_queue();
  end;

  scanning := true;
  for k : key_t do
    scan_todo[k] := true;
  end;
end;

ruleset k : key_t do
  rule "scan one set"
    scanning & scan_todo[k]
  ==>
  begin
    if cache[k].valid & inside_update(k) then
      cache[k].valid := false;
      undefine cache[k].next_hop;
    end;
    scan_todo[k] := false;
  end;
end;

rule "scan complete"
  scanning & forall k : key_t do !scan_todo[k] end
==>
begin
  scanning := false;
  invalidate_done_message := true;
end;

-- ENGINE

rule "engine starts a pass"
  miss_queue[0].valid & !update_message
==>
begin
  if passes[miss_queue[0].index].valid then
    error "second miss for an entry before its fill";
  end;
  passes[miss_queue[0].index].valid := true;
  passes[miss_queue[0].index].key := miss_queue[0].key;
  passes[miss_queue[0].index].next_hop :=
    route_lookup(miss_queue[0].key, table_version, bitmap_version);
  pop_miss();
end;

rule "engine applies the update"
  update_message
==>
begin
  if done_message then
    error "update while the previous status is unread";
  end;
  update_message := false;
  table_version := 1;
  switch update_kind
    case INSERT_LONG : done_status := ST_INSERTED;
    case DELETE_SHORT : done_status := ST_DELETED;
    case REPLACE_SHORT : done_status := ST_REPLACED;
    case DELETE_ABSENT : done_status := ST_NOT_FOUND;
  end;
  done_message := true;
end;

-- SEQUENCER

rule "update accepted"
  !accepted & sequencer = SEQ_IDLE
==>
begin
  accepted := true;
  update_message := true;
  sequencer := SEQ_ENGINE;
end;

rule "engine done"
  done_message
==>
begin
  if sequencer != SEQ_ENGINE then
    error "engine done without an update";
  end;
  done_message := false;
  sequencer := SEQ_COUNTERS;
  if !BROADCAST_AFTER_BITMAP & done_status != ST_NOT_FOUND then
    invalidate_message := true;
  end;
end;

rule "counters and bitmap"
  sequencer = SEQ_COUNTERS
==>
begin
  bitmap_version := 1;
  if done_status = ST_NOT_FOUND then
    sequencer := SEQ_ACK;
  else
    if BROADCAST_AFTER_BITMAP then
      invalidate_message := true;
    end;
    sequencer := SEQ_INVALIDATE;
  end;
  undefine done_status;
end;

-- With the broadcast ahead of the bitmap, done can come back before the
-- counters are written, and is held until the sequencer looks for it.
rule "invalidation done"
  invalidate_done_message & (BROADCAST_AFTER_BITMAP | sequencer != SEQ_COUNTERS)
==>
begin
  if sequencer != SEQ_INVALIDATE then
    error "invalidation done without a broadcast";
  end;
  invalidate_done_message := false;
  sequencer := SEQ_ACK;
end;

rule "acknowledge"
  sequencer = SEQ_ACK
==>
begin
  acknowledged := true;
  sequencer := SEQ_IDLE;
end;

-- OWNERSHIP

invariant "one pending entry per key"
  forall e : entry_t do forall f : entry_t do
    (e != f & entries[e].state != FREE & entries[f].state != FREE)
      -> entries[e].key != entries[f].key
  end end;

invariant "a sent entry has exactly one miss outstanding"
  forall e : entry_t do
    (entries[e].state = SENT) =
      (passes[e].valid | exists i : 0..MISS_QUEUE_SLOTS-1 do
         miss_queue[i].valid & miss_queue[i].index = e end)
  end;

invariant "no two misses for one entry"
  forall i : 0..MISS_QUEUE_SLOTS-1 do forall j : 0..MISS_QUEUE_SLOTS-1 do
    (i != j & miss_queue[i].valid & miss_queue[j].valid)
      -> miss_queue[i].index != miss_queue[j].index
  end end;

invariant "allocated entries hold a waiter"
  forall e : entry_t do
    (entries[e].state != FREE) -> entries[e].waiters > 0
  end;

-- ORDER

invariant "acknowledge follows the invalidation"
  acknowledged -> (!scanning & !invalidate_message & !invalidate_done_message);

invariant "cached next hops are current after the acknowledge"
  forall k : key_t do
    (acknowledged & cache[k].valid) -> cache[k].next_hop = route_lookup(k, 1, 1)
  end;

-- PROGRESS

liveness "every update can be acknowledged"
  !accepted | acknowledged;

liveness "every waiter can be answered"
  forall e : entry_t do entries[e].state = FREE end;
