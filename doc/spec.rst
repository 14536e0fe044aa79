Cartmel-LPM specification
=========================

Cartmel-LPM answers VRF-scoped IPv4 longest-prefix-match lookups for four
ingress pipes of the switch. Each pipe has its own lane, which holds a 4-way
result cache in four 256x64 SRAMs and answers cache hits at a fixed latency.
Misses go to one shared engine, which holds the route table in eight 256x128
SRAMs. The top level holds the miss arbiter, the fill return, the route
counters, the register-ring node and the update sequencer, and it keeps the
caches coherent with the table when routes change.

Everything runs on ``clk`` (889 ps) except the ring node, which runs on
``ring_clk`` (4 ns). The ports, encodings, latencies and reset behaviour seen
from outside are given in the Cartmel-LPM interface document and are not
repeated here. This note covers how the design meets them, and derives the
sizes, budgets and floorplan.

Levels
------

=================  ============================  ======  ==============================
module             instances                     SRAMs   function
=================  ============================  ======  ==============================
``lpm_top``        top level                     none    arbiter, fill return, sequencer,
                                                         counters, ring node, resets
``lpm_lane``       ``u_lane0`` to ``u_lane3``    4       result cache, pending misses
``lpm_engine``     ``u_engine``                  8       route table and search
=================  ============================  ======  ==============================

The lane and the engine are hardened partitions. Memories, clock gates and
synchronisers are used only through ``lpm_sram_256x64``, ``lpm_sram_256x128``,
``lpm_clock_gate`` and ``lpm_sync``.

Lane
----

The lane takes one lookup per cycle and never stalls the pipe. A hit returns
exactly 6 cycles after the lookup was sampled, from register L6.

=====  ======================================================================
stage  work
=====  ======================================================================
L1     port registers, placed at the pipe pins
L2     set index ``key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^
       key[39:32] ^ {4'b0, key[43:40]}``, SRAM slot arbitration and
       address, pending-table key compare
L3     SRAM read of all four ways, four 44-bit key compares
L4     way select and hit, pending match result, forwarding of SRAM
       writes made after the read
L5     miss handling (hit, merge, allocate or untracked), result formation
L6     result registers, placed at the pipe pins
=====  ======================================================================

Tables
~~~~~~

- Cache. Each SRAM word is one way of one set: key (44 bits), next hop (16),
  valid (1) and 3 spare bits, which are written as zero. A lookup that finds
  a valid way with its key is a hit, and the lowest such way is used.
- Pending table. ``PENDING_ENTRIES`` entries of key, state, victim way, next
  hop and stale flag. One key never holds two entries.
- Waiter store. 2 x ``PENDING_ENTRIES`` tags, each linked to one entry.
- Fill queue. 4 cache writes (key, way, next hop). A write that finds the
  queue full is dropped and counted as ``evt_fill_drop``.

Miss handling
~~~~~~~~~~~~~

The pending compare starts at L2, three cycles before the decision, so L5
does two more things before it uses the match:

- It confirms that the matched entry is still allocated with the same key,
  because the entry can be freed and reused in between.
- It merges into an entry that a lookup ahead of it allocated at L5 while it
  was in L2 to L4 (the allocation bypass), because its own compare ran
  before that entry was written.

A miss with a confirmed match becomes a waiter of that entry. A miss without
one allocates a free entry, records the victim way and sends a miss with the
entry index. The victim is the first invalid way of the set, or else the way
named by a round-robin pointer. There is one pointer for all sets, moved by
one at each allocation that finds all four ways valid, whether or not the
fill then brings a route. A miss that finds no free entry or no free waiter
slot is returned at the hit latency as untracked. A merge in the same cycle
in which the entry's last waiter leaves keeps the entry allocated.

Entries whose miss waits to be sent are served in round-robin order of entry
index, one in each cycle in which the lane holds a credit. After a send the
search starts at the entry above it, so a waiting entry is passed over by
at most ``PENDING_ENTRIES`` - 1 others.

A fill with a route sets the entry to returning, stores the next hop and
queues the cache write. Its waiters leave one per cycle in cycles in which no
hit or untracked result leaves. Waiters of filled entries take turns in
round-robin order of waiter slot. The entry is freed once its last waiter has
left and its cache write has been made or dropped, so a lookup that read the
set before the write and is not forwarded still merges into it. A fill with
no route is never written to the cache, and its waiters get the no-route
result from the entry.

A returning entry whose key is looked up often enough always holds a waiter,
and it is not freed while the lookups continue. In an otherwise idle lane one
lookup in four cycles is enough. If another fill then overwrites the key's
way, every lookup of the key merges into the entry and takes the next hop
from it, and the key is not cached again until the lookups pause or an
invalidation marks the entry. Results stay correct.

Idle slots and the scan
~~~~~~~~~~~~~~~~~~~~~~~

A cycle in which L2 holds no lookup is an idle slot, and the SRAMs are free
in the next cycle. Idle slots go to fill writes, except while a scan runs,
when contested slots alternate between the scan and fill writes. The turn is
kept across scans, so a scan's first contested slot goes to the scan if a
fill write has had a slot since the previous scan's last access, and to the
fill write otherwise. The scan reads a set in one slot and clears the ways
inside the prefix in a later slot. Every fill write waits in between, so the
read and the write-back are atomic against fills, and the write-back takes
the first idle slot that it can use. A set with nothing to clear takes no
write-back. Lookups never wait for either.

SRAM writes made after a lookup's L3 read are forwarded to it at L4, so L5
decides on the set as it stands at the start of the L5 cycle. A write in the
L5 cycle itself is not forwarded. A write that has been given a slot is made
even if an invalidation arrives in between, because it lands before the
scan's first read.

Lane parity (ECO)
-----------------

After sign-off the three spare bits of every cache word become even parity
over three interleaved groups of the other 61 bits. The change is made as an
ECO on the signed-off lane, and the frozen lane is still built from the text
above. All four lanes remain one module, and the outline, pins, pin order and
the 6-cycle hit latency do not change. No port is added, and no error count
is kept, because it could drive no pin. The RTL change is the lane patch in
``eco/``, which ``make eco-rtl`` applies to a copy of ``rtl/``.

Without an error every word read passes, and the lane behaves at its ports
exactly as the frozen lane.

Word layout
~~~~~~~~~~~

The covered word ``c`` has 61 bits, numbered from the next hop up. Covered
bit i belongs to group i mod 3, and parity bit ``p[g]`` is the XOR of all
covered bits of group g. Each group with its parity bit therefore holds an
even number of ones, and the all-zero word passes.

============  ========  =========  ======================
covered bits  field     word bits  group
============  ========  =========  ======================
c[15:0]       next hop  15:0       i mod 3
c[59:16]      key       59:16      i mod 3
c[60]         valid     63         0
(none)        parity    62:60      ``p[g]`` in bit 60 + g
============  ========  =========  ======================

Key bit k is covered bit k + 16, so it lies in group (k + 1) mod 3. Group 0
has 21 covered bits and groups 1 and 2 have 20 each. Word bit i lies in
group i mod 3 for bits 0 to 59, and bits 60 to 63 lie in groups 0, 1, 2 and
0, so any one to three adjacent bits of the word fall in different groups.

Writing
~~~~~~~

Parity is formed where the data enters the lane and travels with it:

- At allocation (L5) the parity of the key and of the valid bit, which is 1,
  is formed from the lookup's key and stored in the pending entry, 3 bits per
  entry.
- When a fill is queued, the parity of its next hop is formed from the fill's
  port register and XORed with the entry's bits, and the sum is stored in the
  fill-queue slot beside the key, way and next hop. The XOR is made for every
  entry ahead of the fill-index select, so the path from the fill index into
  the slots keeps its frozen depth.
- The cache write takes the parity from the head slot with the rest of the
  word, so no logic is added behind the head select.

Sweep, scan and parity clear writes store the all-zero word, so an invalid
word is all zero unless an error has changed it.

Checking
~~~~~~~~

Every way read by a lookup or by the scan is checked in L3, beside the key
compare, and the result is registered with the compare. A way fails when
its stored valid bit is 1 and either a group's XOR with its parity bit is 1
or, for a lookup, the way is the set and way of the clear pending in the L3
cycle. A way whose stored valid bit is 0 is not checked and is invalid, as
in the frozen lane.

For a lookup, from L4:

- A failing way never matches. The hit comes from the lowest matching way
  that passes.
- A failing way counts as invalid for the victim choice. The round-robin
  pointer then moves only at an allocation that finds all four ways valid
  and passing.
- Writes made after the read are forwarded at L4 and L5 as in the frozen
  lane, and a way that a fill, scan or clear write has reached since the read
  no longer fails.
- If a failing way is left at L5, the lookup records a clear, whether it hits
  or misses.

The scan's write-back clears every failing way as well as every valid way
inside the prefix, since the key of a failing way can't be trusted.

Pending clear
~~~~~~~~~~~~~

Each lane holds one pending clear.

===================  ====  ==================
register             bits  content
===================  ====  ==================
``clear_valid_q``    1     a clear is pending
``clear_set_q``      8     set
``clear_way_q``      2     way
===================  ====  ==================

Cycles are counted as in Idle slots and the scan. An access granted in slot
X is made in cycle X+1, and the write record holds a fill or scan write in
that same cycle, which is also the arbitration cycle of slot X+1. The head
of the fill queue leaves at its grant, so in cycle X+1 the queue shows the
next write or is empty.

- A lookup that is at L5 in cycle R with a failing way left records the
  lowest such way with its set, if no clear is pending in cycle R. The clear
  is pending from cycle R+1.
- It stays pending up to and including the cycle in which it is granted, or
  the first cycle in which the write record holds a fill or scan write to
  its set and way, and it is never granted in that cycle. A write granted in
  slot X therefore cancels the clear in cycle X+1, before the clear can take
  slot X+1, and a clear never erases a write made after the read that
  recorded it.
- A lookup that reads the clear's set and is at L3 in a cycle in which the
  clear is pending fails the clear's way, even if its parity passes. Slot X
  holds no lookup, so no lookup is at L3 in a cycle in which the clear is
  cancelled.
- A way that fails only through this match never records a clear. If the
  clear ends before the lookup's L5, the write that ends it (the clear's own
  or the one that cancels it) is forwarded at L4 or L5 and the way no longer
  fails. Otherwise the clear is still pending at L5 and nothing is recorded.
- A way that fails while a clear for another set or way is pending is not
  recorded. It fails again on every read, so it still never matches and
  still counts as invalid, and the first lookup that reads it after the
  clear is free records it.
- The clear writes the all-zero word to its set and way in its slot and is
  then free.
- Reset empties it.

Idle slots
~~~~~~~~~~

Lookups never wait. An idle slot goes first to the scan and to fill writes,
shared as in the frozen lane: fill writes take every slot outside a scan,
and during a scan contested slots alternate between them (see Idle slots and
the scan). The pending clear takes a slot only when the scan requests none and
the fill queue is either empty or held by the scan between a read and its
write-back.

The clear therefore never delays a scan access or a fill write, and the scan
bound and the fill queue behave as in the frozen lane. Under a steady miss
load the clear can wait for a long time. This is accepted, because until it
lands its way fails on every read, and no result depends on when it lands.

Cases
~~~~~

K is the lookup's key, s its set and w the failing way. A recorded clear is
for (s, w), is recorded only if no clear is pending, and always waits for an
idle slot. Results follow Miss handling: a miss merges, allocates or is
returned untracked, and a tracked miss is answered later by tag.

.. list-table::
   :header-rows: 1
   :widths: 20 18 22 22 18

   * - case
     - port
     - pending table and fill queue after
     - cache after
     - invalidation write
   * - Error in K's way, and no other way holds K.
     - Miss.
     - As for any miss. A new entry's victim is the lowest invalid or failing
       way, which is w if every lower way is valid and passes.
     - w keeps the failed word until the clear, a fill or the scan writes it.
     - Clear recorded, waits for an idle slot.
   * - Error in K's way, and another way holds K and passes. Fills do not
       put a key into two ways (see Decisions taken in the models), but two
       flips in one group of another key's word can make it read as K.
     - Hit from the passing way, at 6 cycles.
     - Unchanged.
     - w cleared.
     - Clear recorded, waits for an idle slot.
   * - Error in a way that holds another key J.
     - K's result as if w were invalid. J misses until it is filled again.
     - A new entry for K takes w as its victim if w is the lowest invalid or
       failing way.
     - w cleared, or written by K's fill.
     - Clear recorded, waits for an idle slot.
   * - Valid bit of a valid way flipped to 0.
     - As if w were invalid, so K misses if w held it.
     - As for a miss. w can be the victim.
     - w keeps the word with valid 0 until it is written. No error is seen.
     - None.
   * - Valid bit of an invalid (all-zero) way flipped to 1.
     - w fails (group 0 is odd), so it does not match even key 0.
     - As for a miss.
     - w cleared.
     - Clear recorded, waits for an idle slot.
   * - Error in w while a fill for set s or for K waits in the fill queue.
     - Miss on w. If K's fill waits, K's entry is still allocated (see Miss
       handling), so the lookup merges into it and takes its next hop from
       the entry.
     - Queued fills unchanged. A clear never enters the fill queue.
     - A queued fill for (s, w) writes w and cancels the clear.
     - Clear recorded, waits for an idle slot.
   * - Error in w, and a fill to set s lands after the read and is forwarded
       at L4 or L5.
     - Hit with the fill's next hop if the fill is K's, otherwise as in the
       first three rows.
     - Unchanged on a hit.
     - The fill's word in its way.
     - None if the fill wrote w, else a clear recorded. A fill granted in
       the recording lookup's L5 cycle is not forwarded to it, and cancels
       the clear in the next cycle.
   * - Error in w, and the victim choice takes w.
     - Miss.
     - New entry for K with victim w. Its fill is later queued for (s, w).
     - K in w. Either the clear lands first and K's write follows, or K's
       write is granted first and cancels the clear in the next cycle,
       before the clear can take a slot.
     - Clear recorded, waits for an idle slot.
   * - Two lookups of set s in consecutive cycles, and the first finds the
       error.
     - Both treat w as failing.
     - Two lookups of K allocate once and merge through the allocation
       bypass. Two new keys both take w as their victim, as two new keys in
       an empty set both take way 0.
     - As in the row above.
     - One clear, recorded by the first. The second finds it pending and
       records nothing.
   * - Error in w in a set that the scan reads, with or without a pending
       clear for (s, w), or with the scan and the clear asking for the same
       slot.
     - Lookups as above until w is written.
     - Marking and drops as in Ordering.
     - The scan's write-back writes the zero word to w. The scan wins the
       slot, and its write-back cancels the clear. A clear that lands while
       the scan waits for its read writes the same zero word.
     - Scan write-back, in the scan's own slot.
   * - An odd number of flipped bits in any group, in any field or parity
       bit.
     - Detected, as in the rows above.
     - As in the rows above.
     - w cleared.
     - Clear recorded, waits for an idle slot.
   * - Two flipped bits in one group.
     - Not detected. A hit can return a wrong next hop, and a changed key can
       miss or hit for the key that it now equals.
     - As for the word as read.
     - Unchanged.
     - None.
   * - Errors in all four ways of s.
     - Miss.
     - A new entry's victim is way 0.
     - Way 0 is cleared or written by K's fill. Ways 1 to 3 are cleared one
       at a time, as later reads record them.
     - One clear at a time, each waiting for an idle slot.
   * - Stuck bit in w, with s read 7 cycles in 8 during a scan.
     - Other ways of s and other sets hit at 6 cycles as before. K misses
       whenever its word fails in w. Its lookups merge into K's entry if it
       is still allocated, and a steady stream of K keeps it allocated (see
       Miss handling). Otherwise they allocate a new one.
     - At most one entry and one queued fill for K at a time. Fill writes are
       given slots exactly as without the error, and no clear takes a queue
       entry, so the only extra queue traffic is K's own refill.
     - K's fill writes w while w is the lowest invalid or failing way, and w
       fails again whenever the stuck bit differs from the written one. A
       failing or cleared w counts as invalid, so it takes every new key of s
       while the ways below it are valid and pass, and the round-robin
       pointer does not move. With next-hop bit 0 of way 0 stuck at 1 and A,
       B and C in ways 1 to 3, every new key whose next-hop bit 0 is clear
       fails in way 0, new keys evict each other from way 0, and A, B and C
       are replaced only after a key whose next-hop bit 0 is set has taken
       way 0. The scan's write-back clears w if it fails when the scan reads
       s.
     - One clear at a time, never in the fill queue, taking only slots that
       the scan and fills leave. A valid bit stuck at 1 fails again after
       each clear and is recorded again, still only in those slots.
   * - A lookup reads w while K's new fill for (s, w) waits in the fill
       queue.
     - Miss on w, merged into K's entry, which is still allocated while its
       write waits.
     - Unchanged.
     - K's fill in w. Outside a scan the clear waits for an empty fill queue,
       so K's write is granted first and cancels the clear in the next cycle,
       before the clear can take a slot. While the scan holds fill writes the
       clear can land first, and K's write follows.
     - Clear recorded, waits for an idle slot.

Parity detects an odd number of flipped bits in a group, so two flips in one
group pass the check. We accept this. Flips in up to three adjacent word
bits fall in different groups, so they are detected or leave the way
invalid. A flip of the valid bit from 1 to 0, alone or with bits 62 and 61,
makes the way read as invalid, and nothing is detected.

The ordering guarantee holds unchanged. A failing way never gives a result,
and a clear only stores the invalid zero word, so the argument of Ordering
still covers every result. Rule 4 counts the scan's write-backs, including
those of failing ways, but not clears.

Timing
~~~~~~

The check adds a parity tree of up to 22 inputs per group and way beside the
44-bit compare in L3, and its result is registered beside the match bits.
The frozen lane already makes the way select in L4, from the registered
match bits and next hops of all four ways. In L4 the valid bit is applied to
the check and one AND gate per way removes a failing way from the match bits
ahead of that select. A failing way therefore never wins the select, the
lowest passing way that matches gives the hit at 6 cycles, and the check is
never in series with the compare. A tree of 22 inputs is five levels of
two-input XOR, which makes the check rather than the compare the longest
path of L3. The 150 ps of L3 slack held at placement was kept for this.

The write side has no new logic behind the fill queue's head select. The
clear's address enters through the scan's input of the address select, and
its zero word is selected by whether fill writes can use the slot rather
than by its grant, so a fill's address and data pass the same selects as in
the frozen lane.

Verification
~~~~~~~~~~~~

The testbench doesn't reach inside the lane, so errors are injected by a
simulation model of the SRAM that flips chosen bits of a stored word once (a
soft error) or holds a bit at a fixed value (a stuck bit). The ECO's sign-off
configuration names it as the macro's model. A failing way and
a cleared way behave alike at the ports, so the clear itself is seen only
through what it must not do: erase a fresh fill, which the key's next lookup
would then miss, or take slots from fill writes, which shows in
``evt_fill_drop`` and in how soon filled keys hit, against the same traffic
without the error. We propose two runs beside the frozen lane's ten:
``parity_cases`` for the rows above, and ``parity_stuck`` for the stuck bit
and for the key's own fill waiting in the queue. The timing of the pending
clear needs three cases of its own in ``parity_cases``:

- A clear pending for (s, w) while K's fill for (s, w) is the last queued
  write, and the pipe idle in two consecutive cycles. K's next lookup must
  hit at 6 cycles.
- The same, with a lookup of K in every cycle after the idle slot. Each must
  hit at 6 cycles, and no later clear may erase K's line.
- K in two ways, with a flip in the lower one. The lookup must hit from the
  upper way at 6 cycles.

With no error injected, every run of the frozen lane's bench must pass on
the patched RTL.

Engine
------

The table holds 4,096 entries of 64 bits in four banks (length mod 4), each
of two SRAMs used as a two-choice hash table. The entry format, hashes and
insert rule are in the Cartmel-LPM interface document, section Insert and
the hash tables.

=====  ======================================================================
stage  work
=====  ======================================================================
E0     input register (new miss, recirculated pass or update), arbitration
E1     start length S from the bitmap (highest set bit below the current
       length), four length masks
E2     masked keys, eight hashes, SRAM addresses
E3     eight SRAM reads, sixteen entry compares, one hit per bank
E4     longest-hit select, then the fill, or recirculation to E1
=====  ======================================================================

- A pass probes S, S-1, S-2 and S-3. The first pass with a hit ends the
  search, and a pass that runs out of populated lengths answers no route.
- A recirculated pass takes E0 for that cycle, so the engine accepts one new
  miss per cycle while every miss resolves in one pass.
- An update holds new misses, reads the two candidate words of its bank,
  writes one back and reports its status. Passes in flight are not drained,
  so a miss sent before the update may be answered from the old table.
- The bitmap comes from the top's counters and changes only after the
  sequencer has applied the status.

Top
---

- Miss arbiter. One 8-entry queue per lane, filled over a credit hop, and a
  round-robin arbiter feeding the engine's 8-entry input queue over a
  second credit hop.
- Fill return. The engine's fill (lane, index, found, next hop) is registered
  once and steered to one lane.
- Update sequencer. It takes one update at a time, acknowledges an illegal
  op or a length above 32 as bad request, and masks the prefix to its length
  once for both the engine and the broadcast. It then sends the update to
  the engine, applies the status to the counters and the bitmap, broadcasts
  the invalidation to all four lanes when the table changed, waits for all
  four ``inv_done`` and acknowledges.
- Route counters. 33 counters of 12 bits and the bitmap of non-zero
  counters.
- Ring node. It receives a frame, serves or forwards it, and reads or writes
  ``clk`` registers through a request and acknowledge handshake across
  ``lpm_sync``.
- Reset path. A two-stage synchroniser per reset, and for ``rst_n`` one
  pipeline register to each partition.

Ordering
--------

An update U writes the table at cycle Tw and is broadcast to the lanes at
Tb. Tb follows Tw and the bitmap change.

1. At Tb each lane marks stale every pending entry whose key lies inside U's
   prefix, including an entry allocated in cycle Tb. A marked entry that is
   already returning sends its miss again at once, and its remaining
   waiters wait for the new answer. In the same cycle the lane drops every
   queued fill write inside the prefix, including one queued in cycle Tb.
2. The fill of a stale entry is dropped, and the miss is sent again with the
   same index.
3. From Tb the lane scans all 256 sets in idle slots and clears every valid
   way inside the prefix.
4. The lane raises ``inv_done`` once the scan is complete and 6 cycles have
   passed since its last scan write.
5. The sequencer acknowledges U only when all four lanes are done. Refused
   and not-found updates are acknowledged without a broadcast.

Why this is enough. After the acknowledge, a result comes from a cached way
or from a pending entry. Every way inside the prefix that was valid at Tb
has been cleared by the scan, and rule 4 lets every lookup that read such a
way leave first. A way written after Tb comes from a fill write that was
queued after Tb, because older queued writes were dropped and a write
already given a slot lands before the scan's first read. That fill answered
a miss sent after Tb, because every entry pending at Tb was marked. A miss
sent after Tb starts its pass after Tw and after the bitmap change, so its
answer is the new table's. The same argument covers results that waiters
take from an entry. The guarantee is the interface's version rule: a result
leaving at t comes from a table version between A(t) and P(t).

The broadcast must follow the bitmap change. A pass that starts between Tw
and the bitmap change can skip a newly populated length and give the old
answer, and the lane would take it as new if its miss was sent after Tb.

Protocol models
---------------

The protocol is model-checked with rumur. There are two models, both
at the smallest size at which a miss, a fill, a lookup and an update
collide:

- ``lpm_messages`` has the messages between one lane, the sequencer and the
  engine (miss, fill, update, engine done, bitmap, invalidation, done,
  acknowledge). A message that its receiver does not expect in its state is
  an error.
- ``lpm_lane_pipeline`` has the lane cycle by cycle: L2 to L6, one cache set,
  the pending table, the waiters, the fill queue, the SRAM slot and the
  scan, with the allocation bypass and the confirmation at L5. The engine
  answers a miss from the table as it stood at any time between the miss
  and its fill.

Both check ownership (one entry per key, one miss per entry, every waiter in
an allocated entry), data (every result within the allowed table versions,
every cached way current after the acknowledge), order (no second
invalidation or update before done, no fill without a miss) and progress
(from every state the update can be acknowledged and every waiter
answered). ``make model`` runs them.

====================================  ==========  =====  =========
run                                   states      time   result
====================================  ==========  =====  =========
messages, four kinds of update        228,762     6 s    no error
pipeline, two ways, safety            4,269,027   141 s  no error
pipeline, one way, safety, progress   705,921     54 s   no error
====================================  ==========  =====  =========

Each ordering measure was then left out once, and each omission gives a
counterexample. These runs are part of the model script (``--switches``),
which fails if one of them passes. Times are on two threads.

===========================  ================================================  ======================================
measure left out             counterexample                                    property that fails
===========================  ================================================  ======================================
drop of queued fill writes   the write of a fill that arrived at or just       cached way current after the
(rule 1)                     before Tb lands after the scan has passed its     acknowledge
                             set, and the key hits the old next hop after
                             the acknowledge
broadcast after the bitmap   insert at an unpopulated length, a miss sent      cached way current after the
                             after Tb is searched before the bitmap change     acknowledge
                             and its old answer is cached
allocation bypass            two lookups of a new key in consecutive cycles    one pending entry per key
                             allocate two entries
confirmation at L5           the matched entry's last waiter leaves between    every waiter belongs to an allocated
                             L2 and L5 and the lookup merges into the free     entry
                             entry, so its tag never returns
resend of a returning entry  a fill with the old answer arrives in cycle Tb,   result within the allowed versions
                             lookups keep merging, and a waiter leaves with
                             the old next hop after the acknowledge
===========================  ================================================  ======================================

Decisions taken in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan left these open. The RTL follows them.

- A marked entry that is already returning is sent again at once (rule 1).
  Without this the model fails as in the last row above.
- Within one cycle the lane applies its updates in this order: L5 (merge or
  allocate), the bypass to L2 to L4, the waiter that leaves, the fill, the
  invalidation, the SRAM access, then the slot arbitration. A fill and an
  invalidation in the same cycle therefore give a returning entry that is
  sent again and a queued write that is dropped.
- The bypass match is confirmed at L5 like the L2 match.
- Contested idle slots alternate, and the scan takes the first one after Tb.
- A no-route answer is never cached, and its waiters are answered from the
  entry.

The pipeline model frees an entry when its last waiter leaves, even while
its cache write still waits in the fill queue, and there a key can be filled
into two ways. Two new keys K and J miss in an empty set and both choose way
0. K's write lands in way 0. J's entry is freed while J's write still waits,
so a new lookup of J misses, allocates again and chooses way 1. J's queued
write then lands in way 0 and the second fill in way 1. Results stay correct
(the two-way run checks them with such duplicates present).

The RTL holds a filled entry until its cache write has been made or dropped,
as the Cartmel-LPM interface states. The new lookup of J therefore merges
into J's entry, and this sequence does not reach the cache.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models were cut down to run in minutes. They leave out:

- More than one lane. The sequencer waits for one ``inv_done``.
- Credits, because two entries never use more than two of the eight.
- L1, because it only delays an input that is free in every cycle.
- The rule of one idle cycle in eight. The pipeline model also checks input
  sequences that the pipe never sends, and progress is checked as
  reachability, which idle cycles give.
- Size. Two keys and two entries, with two waiter slots in the pipeline
  model and four in the message model, one fill-queue slot, and one set of
  two ways (one way in the progress run).
- The 6 cycles of rule 4, which the pipeline model shortens to 1. A longer
  wait only moves the acknowledge later, which allows more results, so the
  check holds for 6 as well.
- More than one update per run. Each run takes one, from insert at a new
  length, delete, replacement and not found in the message model, or insert
  and delete in the pipeline model.
- The hold of a filled entry until its cache write is made or dropped.
- The ring, the resets and the SRAM parity of the later change.

Resets
------

Both resets are asynchronous, active low, and synchronised by two
flip-flops in their own domain. Every flip-flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one.

``rst_n``
~~~~~~~~~

``rst_n`` reaches a partition through four registers: the two synchroniser
stages, one pipeline register in the top and the partition's pin register.
Its sweep counter is held at zero throughout the reset. After release every
lane writes all 256 sets invalid and the engine writes all 256 words of each
SRAM empty, and the partition keeps its ports closed until the sweep ends.

With E the first edge at which ``rst_n`` is sampled high, the first lookup
accepted is presented in cycle E + 263:

=======================================================  ======
step                                                     cycles
=======================================================  ======
second synchroniser stage, top pipeline register,         3
partition pin register (the first stage samples at E)
sweep writes                                              256
start and end of the sweep, opening of the ports           4
**first accepted lookup, after E**                        263
=======================================================  ======

The minimum length of ``rst_n`` is 8 ``clk`` cycles. One clean low sample
at the first synchroniser stage clears every flip-flop, because the reset
path carries a one-cycle pulse intact to every partition and the resets are
synchronous. An asynchronous pulse of 8 cycles gives at least 6 clean
samples. No longer reset is needed for the memories, because the sweep runs
after release.

A ``clk`` reset leaves the ring node running. While the ``clk`` domain is in
reset or sweeping, a level synchronised into ``ring_clk`` tells the node so,
and frames that need a ``clk`` register return with status 2. A request that
is waiting for the ``clk`` domain when that level falls is completed with
status 2 too, so a ``clk`` reset never holds a frame.

``ring_rst_n``
~~~~~~~~~~~~~~

``ring_rst_n`` reaches the ring node straight from its two synchroniser
stages, and must stay low for at least 8 ``ring_clk`` cycles (one clean
sample is enough, as above). A frame held or being received is lost, and
after release the node ignores its input until it has sampled
``ring_in_valid`` low, so a frame cut by the reset is discarded whole.

With E the first edge at which the first stage samples ``ring_rst_n`` high,
the second stage is high from E + 1 and the node's registers leave reset at
edge E + 2, which takes the node's first input sample. A frame is received
only after a sample with ``ring_in_valid`` low, so the first frame received
has its first byte sampled at edge E + 3 or later.

A ring reset leaves the ``clk`` domain running. An access already handed to
it is made, and its acknowledge is ignored. After the reset the node sends
no new request until the acknowledge of the previous one has returned low,
so a late acknowledge is never taken as the answer to a new request.

Clocks and modes
----------------

==========  ========  ==========================================  ========  ========
mode        clock     period                                      setup     hold
                                                                  uncert.   uncert.
==========  ========  ==========================================  ========  ========
``func``    clk       889 ps (1.125 GHz)                          27 ps     8 ps
``func``    ring_clk  4 ns (250 MHz), asynchronous to clk         120 ps    120 ps
``shift``   clk       10 ns (100 MHz)                             27 ps     8 ps
``shift``   ring_clk  10 ns (100 MHz)                             120 ps    120 ps
==========  ========  ==========================================  ========  ========

- Timing is closed in both modes at the slow corner (SS, 0.63 V, 100 C) and
  at the fast corner, with 5% OCV.
- ``clk`` and ``ring_clk`` are asynchronous clock groups. The only paths
  between them pass through ``lpm_sync``.
- In ``shift``, ``scan_en`` is 1 and ``rst_n`` and ``ring_rst_n`` are held
  inactive by case analysis. Each partition has its own chains, one clock
  per chain, with the ICG test enable tied to ``scan_en``.
- The top's registers are split by place into regions (the two strips, the
  channel between the lanes of each row, and the engine's pin channel, which
  holds only repair buffers).
  Each region has one root for its free registers and one for its clock
  gates, each gate is placed at the middle of its registers and copied once
  for every further region that it serves, and every root and gate branch is
  then delayed with whole buffers to the latest branch at the slow corner.
  The spread of the top's register arrivals must stay within 60 ps, and
  every port register within the port skew limit. Each partition's ``clk`` pin is driven from the clock port by a chain
  of its own, so that the pin switches at the top's mean register arrival
  less the partition's insertion delay below. Where the engine's pin can't
  switch that early, the top's tree is delayed at its root instead.
- The lanes are tapped 40 ps later than that. The pipe inputs pass straight
  from the die pins to the lane pins, and the 5% derate on the top's tree
  and on the lane's pin takes about 40 ps of their 284 ps inside, while the
  pipe outputs keep more than 170 ps and the pipe inputs' hold at the fast
  corner about 28 ps.
- A chain's buffers are BUFx12, 23 ps each, so the last two buffers of each
  chain are then sized from BUFx2 to BUFx12 to bring the pin within a few
  picoseconds of its target, since the pipe inputs leave a window of about
  25 ps between setup and hold.
- The chains are sized with estimated wires, and the routed trunks to the
  east lanes came out up to 28 ps faster. After routing, each chain's buffers
  change threshold voltage, which keeps every wire, until its pin is within
  2 ps of the target on the extracted layout.

Each partition's tree is built to the insertion delay below, measured at the
slow corner as the mean arrival at its registers, and the partition's timing
model carries it to the top's tree builder. The arrivals at the registers
spread by at most 60 ps, so that a port register switches within the
partition's budget of the mean.

==========  ==================  ==========
partition   insertion (slow)    spread
==========  ==================  ==========
lpm_lane    240 +/- 25 ps       60 ps
lpm_engine  340 +/- 25 ps       60 ps
==========  ==================  ==========

Partition port budgets
----------------------

Every signal between partitions leaves from a register at the source pin and
lands in a register at the destination pin, so a partition pin has one
register and a wire inside. Budgets are measured from the mean clock arrival
at the registers.

================================  ==========================================  ========  =====================
level                             ports                                       outside   inside
================================  ==========================================  ========  =====================
``lpm_lane`` and ``lpm_engine``   miss, credit, fill, invalidation, done,     533 ps    329 ps
                                  events, bitmap, update, status and
                                  ``rst_n``, in and out
``lpm_lane``                      ``lk_req_*`` in, ``lk_res_*`` out           588 ps    274 ps
``lpm_top``                       ``lkN_req_*`` in, ``lkN_res_*`` out         578 ps    284 ps
``lpm_top``                       ``upd_*``                                   400 ps    462 ps
``lpm_top``                       ``ring_*``                                  2.0 ns    1.88 ns
every level, ``shift``            ``scan_in``, ``scan_out``, ``scan_en``      5.0 ns    4.97 ns (clk),
                                                                                        4.88 ns (ring_clk)
================================  ==========================================  ========  =====================

- Between partitions, 60% of the period (533 ps) is outside. Inside is
  889 - 533 - 27 = 329 ps for clock-to-output and the wire to the pin, or
  the pin wire and setup. A path from one partition's register to another's
  uses 329 + 329 ps, and leaves 889 - 27 - 658 = 204 ps for the top's wire
  between the pins.
- The lane's pipe ports lie on the lane's outer edge, which lies on the die
  edge. Their outside is the top's 578 ps plus 10 ps for the top's wire from
  the die pin to the lane pin, and inside is 889 - 588 - 27 = 274 ps. L1 and
  L6 therefore hold no logic.
- The lane's pipe inputs may also change up to 30 ps before the lane's mean
  clock arrival (a minimum input delay of -30 ps), so the lane holds 30 ps
  of hold margin on them itself. The top cannot add delay on these nets, and
  the four lanes' taps and pin wires differ, so flat timing of the top with
  a lane built to a minimum of 0 read their hold as low as -26.5 ps, where
  the lane alone met it by about 3 ps (F9).
- The ``shift`` budgets apply at 10 ns in both domains.

Sizes and margins
-----------------

Credit loops
~~~~~~~~~~~~

Both miss hops, lane to top and top to engine, run on credits, because every
boundary is registered. A credit spent at the sender comes back after 6
cycles:

1. grant at the sender,
2. the sender's pin register,
3. the receiver's pin register and the queue write,
4. the pop,
5. the credit at the receiver's pin register,
6. the credit at the sender's pin register and the counter.

Six credits keep one miss per cycle moving. Each receiving queue holds 8
entries and each sender starts with 8 credits, which leaves two to spare and
a queue of a power of two. The credits therefore never limit a lane's miss
rate, which is set by its pending entries. A one-pass miss holds its entry
for about 27 cycles from allocation to release, so the 20 entries of one
lane carry about 0.7 misses per cycle. A lane also sends at most one miss
per lookup, and its pipe gives at most 7 lookups in 8 cycles. The engine's
one miss per cycle therefore needs more than one lane.

Scan bound
~~~~~~~~~~

The pipe leaves at least one idle cycle in eight, so idle slots are at most
8 cycles apart. A scan read granted in slot X has its result in cycle X + 2,
and the scan asks for its next access from slot X + 3 on. In the worst case
a fill write waits at every idle slot. Then:

- A read after a write-back in slot W is asked for from slot W + 1. The
  first idle slot (by W + 8) goes to a fill write, because contested slots
  alternate, and the next (by W + 16) to the read.
- A read after a read with nothing to clear in slot R is asked for from
  slot R + 3. The first idle slot from there (by R + 10) goes to a fill
  write and the next (by R + 18) to the read.
- A write-back after its read in slot R takes the first idle slot from
  R + 3, by R + 10, because fill writes are held in between.

A set therefore takes at most 10 + 16 = 26 cycles with a write-back and 18
without. With ``inv_valid`` at the lane pin in cycle V, the scan starts in
V + 2 and asks from V + 3, and a fill write may take the first idle slot, so
the first read comes by V + 18. ``inv_done`` leaves the lane 8 cycles after
the slot of the last write-back, 6 of them for rule 4:

   18 + 255 x 26 + 10 + 8 = 6,666 cycles from ``inv_valid`` to ``inv_done``.

The bound is exact. It is reached by a pipe that leaves an idle slot two
cycles after each scan read and otherwise one in eight, with a fill write
waiting at every contested slot and a way inside the prefix in every set.

Acknowledge bound
~~~~~~~~~~~~~~~~~

The sequencer acknowledges an update only after the engine has applied it
and, when the table changed, after all four scans. For a transfer in cycle
n, the cycles at the top are given below with the pipes and the engine idle,
and at the latest while every pipe keeps one idle cycle in eight.

=============================================  ========  =============
step                                           idle      at the latest
=============================================  ========  =============
bad request acknowledged                       n + 2     n + 2
update at the engine's pin                     n + 2     n + 2
update enters E1                               n + 3     n + 38
``upd_done`` at the top                        n + 9     n + 44
refused or not found acknowledged              n + 13    n + 48
``inv_valid`` at the lane pins                 n + 14    n + 49
last ``inv_done`` at the top                   n + 786   n + 6,715
acknowledge after a change                     n + 788   n + 6,717
=============================================  ========  =============

The update enters E1 once no miss is in E1 to E3 and none recirculates. The
miss that was taken into E1 in cycle n + 2, just before the update held new
misses, can make nine passes of four cycles (lengths 32 to 0), which gives
the 35 cycles between the two columns. With idle pipes the scan reads one
set in three cycles and writes nothing, which gives 772 cycles from
``inv_valid`` to ``inv_done``, and the worst scan gives the 6,666 of Scan
bound. The top registers ``inv_done`` at its pin, so the acknowledge leaves
two cycles after the last ``inv_done``.

L3 budget
~~~~~~~~~

At SS the L3 stage has 889 ps. The SRAM model is typical-only (218 ps at
0.7 V, 25 C), so we derate it by 10% to 240 ps:

   889 - 27 uncertainty - 240 read - about 45 setup and wire = about 575 ps

for the four 44-bit compares, before the 5% OCV. The way select is made in
L4 from the registered match bits and next hops of all four ways. At
placement L3 must keep at least 150 ps of setup slack, which is held for
the parity check of the later change. These figures rest on the typical SRAM
model and are estimates.

Because the change edits the routed lane, both of its margins are also read
there, at the slow corner with the sign-off parasitics and 5% OCV. L3 must
keep 150 ps, and the SRAM write side (data, write enable, chip enable and
address) 30 ps, which is one XOR2 level and its wire at SS. Placement holds
the write side to 100 ps, because the write enable lost about 50 ps from
placement to the routed layout before the outline revision.

Pending table and cells
~~~~~~~~~~~~~~~~~~~~~~~

``PENDING_ENTRIES`` was planned at 16, and the allowed range is 8 to 24. It
is set after the first synthesis to bring the lane nearest 20,000 cells. At
16 the lane came to 15,706 cells, and each entry adds about 870, so the
parameter is set to 20 (19,168 cells). The first synthesis run record gives
the figures.
The waiter store holds 2 x ``PENDING_ENTRIES`` tags and the fill queue 4
writes. Miss throughput grows with ``PENDING_ENTRIES``.

==========  =========  ========
level       estimate   limit
==========  =========  ========
lane        20,000     40,000
engine      21,000     42,000
top, own    12,000     24,000
==========  =========  ========

Floorplan
---------

The outline is portrait, with two lanes in a north row, the engine in a
center band and two lanes in a south row. The engine's SRAMs are 84 um tall
and the lanes' 42 um, so one band of engine SRAMs and two rows of lane
columns stack well in height.

========================  =====================================================
region                    placement
========================  =====================================================
north row                 ``u_lane0`` west, ``u_lane1`` east, pipe pins north
center band               top logic in a full-width strip on each side of
                          the engine, the engine's pin channel on the west
                          side, then ``u_engine`` at the east end (see
                          Outline revision)
south row                 ``u_lane2`` west, ``u_lane3`` east, both MX, pipe
                          pins south
channels                  at most 12 um between partitions
west edge                 update port, clocks, resets, ring input and the
                          south partitions' scan beside the south strip, the
                          north lanes' scan beside the north strip
east edge                 ring output, beside the south strip
========================  =====================================================

Utilization is standard-cell area over the core less the SRAMs. The cell
area per cell is taken as 0.133 um2, from the top's 12,000 cells in about
1,600 um2. The SRAM sizes are those of the kit's abstracts (256x64: 16.72 x
42 um, 256x128: 16.72 x 84 um).

Lane
~~~~

The lane is about 80 x 95 um at 54%.

   80 x 95 = 7,600 um2, less 4 x 16.72 x 42 = 2,809 um2 of SRAM, = 4,791 um2

   4,791 x 0.54 = 2,587 um2 of cells, about 19,500 cells

The SRAMs stand in two columns of two (84 um tall) on the west and east
edges, pins facing the central logic, which is 80 - 2 x 16.72 = 46.6 um
wide. The port registers lie along the outer edge and the pending table,
waiter store and interface registers along the inner edge, which faces the
engine band.

Engine
~~~~~~

The engine is about 165 x 100 um at 52%.

   165 x 100 = 16,500 um2, less 8 x 16.72 x 84 = 11,236 um2 of SRAM,
   = 5,264 um2

   5,264 x 0.52 = 2,737 um2 of cells, about 20,600 cells

The eight SRAMs stand in one row as four facing pairs, one pair per bank
with its compares between them. They take 133.8 um of the width and 84 um of
the height, which leaves 31.2 um of width for the compare gaps and the west
end (miss input, longest-hit select, fill output) and 16 um of height along
the row.

Top and die
~~~~~~~~~~~

The top's own logic needs 1,600 um2 of cells, so its region is sized at 50%
to 3,200 um2. It is a west column in the band, 20 um wide, joined to strips
along the engine of total height h:

   20 x (100 + h) + 165 x h = 3,200, so h = 6.5 um

The strips are split into two of about 3.3 um (12 rows), one on each long
side of the engine, next to each row of lanes.

==================  ==============================================  ========
direction           stack                                           um
==================  ==============================================  ========
width, lane rows    80 + 12 + 80, with 6.5 um at each end            185
width, band         20 west column + 165 engine                      185
height              95 + 12 + (100 + 6.5) + 12 + 95                  320.5
==================  ==============================================  ========

The outline is therefore about 185 x 321 um, a ratio of 1.73:1 against the
required 2:1. A 2:1 outline at this width would be 370 um tall and leave
about 50 um of the band empty, while the narrowest die that the lane rows
allow (172 um) gives 1.91:1 but only a 7 um west column. We keep the height
that the rows need. These are estimates until RTL freeze, when the outlines
are fixed by the same arithmetic from the synthesized cell areas, and the
ratio is reported against 2:1 again.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outlines are fixed at RTL freeze from the synthesized cell areas, with
every flop counted at the size of its scan twin. Die sizes are rounded up to
a 0.432 x 2.16 um grid and the core lies 1.08 um inside the die.

   Lane: 2,805.7 um2 of cells / 0.54 = 5,195.7 um2, plus 2,809.0 um2 of
   SRAM = 8,004.7 um2 of core. At the planned ratio the core is
   85.104 x 95.040 um (8,088.3 um2, 53.1%), and the die is 87.264 x 97.200 um.

   Engine: 1,245.5 um2 of cells / 0.52 = 2,395.2 um2, plus 11,236.0 um2 of
   SRAM = 13,631.2 um2 of core. The row of eight SRAMs needs 133.8 um of
   width and four pair gaps, the west logic column at least 10.8 um, and
   84 um of height plus the strips along the row, so the core is
   165.456 x 95.040 um (15,724.9 um2, 27.7%) and the die 167.616 x 97.200 um.
   The 52% target is not met, because the engine has far fewer cells than
   estimated and its outline is set by the SRAM row.

   Top: the lane rows (2 x 87.264 + 10.8 um of channel) and the band give a
   core of 185.328 x 326.160 um, with a band 110.16 um high and a west
   column 17.71 um wide, and the die is 189.648 x 330.480 um, 1.74:1. The
   top's own cells (2,122.1 um2) fill 51.5% of their region.

==========  ===================  =====================  ===============
level       die (um)             core (um)              utilization
==========  ===================  =====================  ===============
lpm_lane    87.264 x 97.200      85.104 x 95.040        53.1%
lpm_engine  167.616 x 97.200     165.456 x 95.040       27.7%
lpm_top     189.648 x 330.480    185.328 x 326.160      51.5% of region
==========  ===================  =====================  ===============

Outline revision
~~~~~~~~~~~~~~~~

The outlines above gave the top 1.74:1 against the required 2:1. With
square lanes the north row alone is at least 186.5 um wide, wider than the
engine, so no top of about the same area reaches 2:1. The outline freeze was
therefore reopened once, for the aspect ratio alone, and the RTL stayed
frozen. The engine (167.616 um, set by its SRAM row) now sets the width, the
lane rows fit within it, and the west column is gone. These outlines are
fixed from here on.

   Lane: portrait within its frozen area. Its core must hold 8,004.7 um2 at
   54%, so with a 105.840 um core height the core is at least 75.63 um wide.
   On the 0.432 um grid the die is 78.192 x 108.000 um (8,444.7 um2, within
   8,482.1 um2), the core 76.032 x 105.840 um, and the utilization 53.6%.
   The 77.760 um width would give 54.03%, just over the target.

   Top: the engine and a pin channel of 8.208 um (19 sites) on its west side
   give a core 175.824 um wide. The lane row is 2 x 78.192 + 10.8 =
   167.184 um, centred in that width. The pin channel carries the engine's
   189 nets and holds no logic. The top's cells need 4,244 um2 at 50% of the
   area that the partitions' 1.08 um keep-outs leave, and each strip loses
   two keep-outs, so the strips take 4,244 / 175.824 + 4 x 1.08 = 28.5 um,
   rounded to 28.08 um on the 2.16 um grid of the partitions, 17.28 um
   between the engine and the south row and 10.80 um between the engine and
   the north row (50.8%). The south strip holds the update sequencer, the
   route and event counters, the register read multiplexer and the ring
   node, and so gets 60% of the rows. The core is then 2 x 108.0 + 97.2 + 28.08 =
   341.28 um high, and with the 2.16 um margin the die is 180.144 x 345.600
   um (62,257.8 um2, within 62,674.9 um2), 1.92:1. Rounded up to 30.24 um,
   the strips left the region at 46.9% after placement.

The update port, the clocks, the resets and the ring input face the south
strip on the west edge, and the ring output the south strip on the east
edge, so that the counters which the update sequencer writes and the ring
node reads lie in one strip. Each scan chain's ports face the strip next to
its partition. None of these pins stands beside the engine, because the pin
channel is full with the engine's nets. Both strips keep their corner at
each end of the pin channel free of logic (10.8 um past the engine's west
edge, 5.4 um high), where the channel's nets turn into the strip. The
trials (runs/outline_revision.rst, runs/top_tree.rst) showed where the
limits are:

- Strips that counted the keep-outs as region (10.8 um each) left the placer
  67.6% of the free area, and global placement diverged (GPL-0305).
- With the west edge pins spread over the whole band, beside the engine too,
  and top logic in the pin channel, a 5.184 um channel had not converged
  after three rounds of 50 congestion iterations, and an 8.208 um channel
  kept 507 of overflow at the engine's pins after 50. With the pins beside
  the strips and the channel free of logic, 8.208 um kept 23 after 60
  iterations, and 10.8 um kept 42.
- With the engine's top-facing pins on its south edge instead, the top needs
  no channel (2.02:1, no overflow after 11 iterations), but the engine did
  not close with those pins. Over the west 86.4 um of its south edge,
  detailed placement after its tree failed on 13 crowded cells, and over the
  whole edge its own global route had not converged after 100 iterations,
  because the interface nets then run along the thin logic strip under the
  SRAM row. The engine keeps its west pins.
- With the ring node and the clock and reset pins beside the north strip,
  the register read path ran between the strips: 350 nets had pins in both
  strips at placement, and 126 of them passed through the north end of the
  channel beside the route counters, where the detailed route stalled.
  With those pins in the south, 205 nets cross, mostly the miss queues of
  the south lanes, the fill return and the invalidation broadcast, which
  the engine's pin order and the lanes' places require.
- A 81.216 x 103.680 um lane would give a die about 9 um lower, and top logic
  in the lane-row channels would lower the ratio further. The strips are
  sized by the top's cells and are not padded.

==========  ===================  =====================  ===============
level       die (um)             core (um)              utilization
==========  ===================  =====================  ===============
lpm_lane    78.192 x 108.000     76.032 x 105.840       53.6%
lpm_engine  167.616 x 97.200     165.456 x 95.040       27.7%
lpm_top     180.144 x 345.600    175.824 x 341.280      50.8% of region
==========  ===================  =====================  ===============

Layers and power
~~~~~~~~~~~~~~~~

- The partitions route M1 to M6 and have their supply pins on M6.
- The top routes signals up to M7, over the partitions too, and builds its
  grid on M7 to M9. Its feed points are bump sites on M9, in rows 50 um
  apart with a site every 21.6 um along a row, VDD and VSS taking turns.
- The top's M7 has a strap pair (0.544 um) every 5.4 um, which keeps about
  70% of M7's tracks for signals, since M7 is the only layer that crosses a
  partition. M8 and M9 carry no signal and have 1.8 um straps every 10.8 um.
- The global router uses no capacity of its top layer over a block. The top
  therefore lists M8 to it with no capacity, so that M7 is usable over the
  partitions and no signal is routed on M8.
- Static IR drop is 3% per rail in all, shared as 1% inside a partition and
  2% at the top, because the two drops add.
- The SRAMs draw 4 mW (256x64) and 7 mW (256x128) at full read rate, so 16 mW
  in each lane and 56 mW in the engine, 120 mW in all.
