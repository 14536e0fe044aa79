Surviving mutants
=================

The benches met the mutant bars at every level, but 15 mutants survived in
the sign-off runs of the RTL at ``30be892``: six in the engine, four in the
lane and five in the top. Each was traced from the mutated line to the
ports, and directed runs were added where a stimulus could show it, three
in the lane and engine benches and two in the top's. The RTL is unchanged.

New runs
--------

- ``waiter_slots`` (lane). From an idle lane, entries and waiter slots are
  taken lowest first, so the run sets up three known pairings of a waiter
  slot with an entry of another number and checks, at the ports, that each
  entry is freed and its no-route key misses again.
- ``scan_turns`` (lane). The pipe leaves one idle cycle in seven while an
  invalidation scan runs. A key that misses during the scan must hit 72
  cycles later, because contested idle slots alternate between the scan and
  fill writes.
- ``buckets`` (engine). For each bank, five routes of its longest length
  that share both hash words, then the same five with every VRF and masked
  prefix bit inverted (both hashes are linear, so they still share).
  Inserts fill A0, B0, A1 and B1, the fifth is refused, all four are
  replaced, two deleted and inserted again, and full-rate lookups after
  each step pass through every slot of the input queue.
- ``queued_write`` (top). Twelve lookups ahead put a new key of set 0 in
  entry 12, and the last three queue their cache writes ahead of its own.
  New keys without a route then hold the pipe at 7 lookups in 8, so the
  key's waiter leaves 3 cycles after the fill while its write waits about
  30 cycles for idle slots. The key's route is replaced 24, 28 and 32
  cycles after the lookups, on each lane in turn, and the key must give the
  new next hop after the acknowledge.
- ``marked_fill`` (top). A /10 is inserted at an unpopulated length over a
  new key of set 0 that a /8 covers, with the key in entry 7 behind the
  writes of three new keys. The update is sent 15 cycles after the
  lookups, which brings the key's fill from a pass that skipped length 10
  to the lane in the marking cycle. New keys keep the fill queue full, so
  the write of the resent miss is dropped, and the key must give the /10
  after the acknowledge. Each lane takes one such round after each of four
  core resets, with 0 to 3 cache writes before it, so that the key's fill
  is queued once in each of the four slots of the fill queue.

Results
-------

``signoff run ... --only lock,design,bench,mutants`` on the lane and the
engine, with the new runs:

::

   lpm_lane:   mutants: 100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   lpm_engine: mutants: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent); 95 % (at least 70), 19 of 20 caught

The top was run with ``--only design,bench`` and then ``--only mutants``,
each into its own folder, before and after the two runs were added. All
twelve bench runs pass, and together they simulate in 20 s against the
bench's budget of 40 s.

=====================  ==========  ==========  ============
top bench              all         control     survivors
=====================  ==========  ==========  ============
10 runs                26 of 30    19 of 20    14, 19, 26,
                                               28, 91
12 runs                28 of 30    19 of 20    14, 19, 91
=====================  ==========  ==========  ============

=======  ========================================================  ==========================
level    mutant                                                    result
=======  ========================================================  ==========================
lane     8, 95, 106: waiter slot to entry match in ``has_waiter``  killed, waiter_slots
lane     102: ``scan_turn_q`` inverted                             killed, scan_turns
engine   0: a queue entry's data bit stuck at 0                    killed, buckets
engine   1, 30: a read-word bit stuck                              killed, buckets
engine   3: a hash input bit stuck at 1                            killed, buckets
engine   98: bank 1's SRAM B enable stuck at 0                     killed, buckets
engine   105: ``!sweep_count[8]`` stuck at 1 in ``sweep_write``    equivalent (1)
top      26: a constant in the fill-waiting and stale condition    killed, queued_write (5)
top      28: ``marked_all[7]`` stuck at 0 in ``queue_live_q``      killed, marked_fill (6)
top      14: bank 1's ``hash_b[3]`` inverted                       equivalent (2)
top      19: bit 3 of the reset timer's increment inverted         equivalent (3)
top      91: the allocation case in a pending entry's ``stale_d``  equivalent (4)
top ECO  101: ``scan_grant & scan_write_request`` stuck at 0       killed, queued_write (7)
=======  ========================================================  ==========================

1. The sweep writes three more cycles, to words 0 to 2, which it has
   already written empty. Updates and misses are held until the sweep ends,
   so nothing can be written there in between.
2. The same XOR is applied to bank 1's B address on every read and write, so
   the same routes share a word and every status and lookup is unchanged.
   Only where a route is placed differs.
3. The mutated timer steps from c to (c + 1) xor 8 and first reaches 258
   after exactly 258 steps, as the original does, and it drives nothing but
   the ready level.
4. ``stale_q`` can only be set while the entry waits for its fill and is
   cleared on the only way out of that state, so the clear on allocation is
   redundant.
5. The mutated case match leaves entry 12 of lane 1 without a record of
   its queued cache write, so the entry is freed as soon as its waiter
   leaves. A broadcast then no longer marks it, its write is not dropped,
   and the write lands behind the scan. In the old runs the write came
   about 15 cycles after the fill and the waiter left about 19 cycles
   after, so the window never opened. ``queued_write`` opens it for about
   25 cycles, and the key hits the old next hop after the acknowledge.
   With the change made in every lane of a copy of the RTL, the run failed
   on every lane at each of the three update times.
6. The mutated select bit feeds slot 3 of the fill queue alone, so only a
   fill for entry 7 of lane 3 that arrives in the marking cycle and is
   queued in slot 3 is queued live instead of cancelled. The entry sends
   its miss again, and the second answer overwrites the same way unless its
   write finds the fill queue full, which ``marked_fill`` arranges. The run
   also queues three writes ahead of the key's, because the RTL gives the
   first contested idle slot after Tb to a fill write when no fill write
   has had a slot since the previous scan, and a stale write at the head of
   the queue then lands before the scan's read of set 0 and is cleared. The
   specification says that the scan takes that slot. The difference does
   not break ordering, because a write that can take the slot is outside
   the prefix or was queued after Tb, and it is left as a finding. A first
   version of the run swept the update time over 13 to 17 cycles without
   the resets and caught the mutant only when the slot happened to be 3.
   With the change made in lane 3 of a copy of the RTL, for slot 3 alone
   and for every slot, the present run fails once and four times.

Both runs test one entry per lane (12 and 7), and their timing rests on
the present latencies of the miss, fill and broadcast paths. If those move,
``queued_write`` keeps a window of about 20 cycles, but ``marked_fill``
would pass without putting a fill in the marking cycle, since nothing at
the ports shows that it did.

7. The top's mutant run on the patched RTL (TE1) drew this term in lane 2's
   write record (``wr_clear_q``). It is the scan's write-back grant, not the
   parity clear's, so with it stuck the record holds parity clears alone. A
   scan write-back made after a lookup's read then no longer cancels a
   pending clear of the same set and way, and is not forwarded at L4 and L5.
   The lost cancel only lets the clear write the zero word again to a way
   that the scan has just cleared, since a fill to that way still cancels
   it. A failing way that the scan has cleared can also record a needless
   clear, which at most delays the clear of another failing way, and that
   way fails on every read until then. Neither shows at the ports. The
   victim choice does. A new key whose L4 cycle holds the write-back that
   clears a way of its set must take that way, but the mutated lane sees
   the set as full and takes the round-robin pointer's way, so a valid key
   is evicted and misses later.

   The lane ECO's run did not draw this mutant. We built the lane ECO bench
   on a copy of the patched RTL with the term stuck at 0, and all twelve of
   its runs passed, so the lane bench would not catch it either.

   ``queued_write`` in the ECO's copy of the top bench now ends with five
   rounds, each after a core reset. A, B, C and D fill ways 0 to 3 of set 0
   in every lane, and B's /32 is deleted while the pipe runs at 7 lookups
   in 8 on hits in other sets. Every idle slot is then one scan access, and
   the second is the write-back that clears way 1. A new key N of set 0 is
   presented just ahead of the idle slot 2 to 6 slots after the update's
   transfer, one slot later in each round, with B looked up just ahead of N
   and just after that slot. B hits before and misses after only when that
   slot held the write-back, which is slot 4 on every lane at present. A, C,
   D and N must then hit after the acknowledge, as they must whenever the
   second B misses, and the run fails if a lane has no round that finds the
   write-back in N's L4 cycle. The frozen bench was left as signed off,
   although the frozen lane has the same term.

   The run passes on the patched RTL in 29,628 cycles (14,838 before). With
   the term stuck at 0 in a copy of the patched RTL, in lane 2 alone and in
   every lane, it fails on A in each mutated lane::

      lane 2 key d0d3e01003f: expected a cache hit, got hit 1 after 24 cycles

   ``signoff run signoff/lpm_top_eco.toml --only lock,design,bench,mutants
   -j 3`` then caught it, and the other 49 mutants kept their verdicts
   (14, 19 and 91 survive as before):

   ==========  ============  ============
   top ECO     all           control
   ==========  ============  ============
   TE1         28 of 30      18 of 20
   this run    28 of 30      19 of 20
   ==========  ============  ============
