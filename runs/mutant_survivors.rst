Surviving mutants
=================

The benches met the mutant bars at every level, but 15 mutants survived in
the sign-off runs of the RTL at ``30be892``: six in the engine, four in the
lane and five in the top. Each was traced from the mutated line to the
ports, and three directed runs were added where a stimulus could show it.
The RTL is unchanged.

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

Results
-------

``signoff run ... --only lock,design,bench,mutants`` on the lane and the
engine, with the new runs:

::

   lpm_lane:   mutants: 100 % (at least 85), 30 of 30 caught; 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   lpm_engine: mutants: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent); 95 % (at least 70), 19 of 20 caught

=======  ========================================================  ======================
level    mutant                                                    result
=======  ========================================================  ======================
lane     8, 95, 106: waiter slot to entry match in ``has_waiter``  killed, waiter_slots
lane     102: ``scan_turn_q`` inverted                             killed, scan_turns
engine   0: a queue entry's data bit stuck at 0                    killed, buckets
engine   1, 30: a read-word bit stuck                              killed, buckets
engine   3: a hash input bit stuck at 1                            killed, buckets
engine   98: bank 1's SRAM B enable stuck at 0                     killed, buckets
engine   105: ``!sweep_count[8]`` stuck at 1 in ``sweep_write``    equivalent (1)
top      14: bank 1's ``hash_b[3]`` inverted                       equivalent (2)
top      19: bit 3 of the reset timer's increment inverted         equivalent (3)
top      91: the allocation case in a pending entry's ``stale_d``  equivalent (4)
top      26: a constant in the fill-waiting and stale condition    not killed (5)
top      28: ``marked_all[7]`` stuck at 0 in ``queue_live_q``      not killed (6)
=======  ========================================================  ======================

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
5. Entry 12 of lane 1 forgets its queued cache write, so it is freed as soon
   as its waiter leaves. With the bench's traffic the write comes about 15
   cycles after the fill and the waiter leaves about 19 cycles after, so the
   window never opens. A sweep of 21 update timings on entries 7 and 12 did
   not show it, and was not kept.
6. An old fill can be lined up with lane 3's marking cycle, but the entry
   sends its miss again and the new next hop overwrites the same way before
   the acknowledge. It would show only if that second write were dropped
   from a full fill queue, which no stimulus tried here forced.

Mutants 26 and 28 stay as weaknesses of the top bench. The top's bench and
its mutant run were not changed or run again here.
