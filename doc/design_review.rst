Cartmel-LPM design review
=========================

The plan was reviewed in independent passes, each given only the
requirements and the plan. Each pass worked concrete cases through it and
kept only faults shown by a failing case. A second review added five cases.
Faults found later, while the specification was written and the protocol
models were run, are listed next, and the review of the parity change last.
Every fix is in the Cartmel-LPM specification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fill for K (next hop H1) arrives just before the broadcast of update
       U, its only waiter leaves and the entry is freed, while K's cache
       write still waits in the fill queue. The scan passes K's set before
       the write lands, U is acknowledged, and the next lookup of K hits H1.
     - high
     - At Tb every queued fill write inside the prefix is dropped, including
       one queued in cycle Tb. During a scan, contested idle slots alternate
       between the scan and fill writes, so both have a bound.
     - Top bench, runs race and tables. Lane bench, runs fill_queue and
       invalidation. Pipeline model without the drop (counterexample kept).
   * - R2
     - The valid and ready loop across registered boundaries is several
       cycles long. When the engine holds misses, the ones in flight overflow
       a 2-entry skid buffer, a pending entry never gets its fill, and the
       lane ends up returning every miss as untracked.
     - high
     - Both hops run on credits, and each receiving queue holds the whole
       loop (see S5).
     - Top bench, run hold. Engine bench, run saturation (1.0 misses per
       cycle from one source).
   * - R3
     - Lookup X of K matches entry 3 at L2, entry 3 is freed and reused for J
       before X reaches L5, and X returns J's next hop. Four lookups of a new
       key in consecutive cycles allocate four entries.
     - high
     - L5 confirms the match, and each lookup merges into misses allocated
       by lookups ahead of it while it was in L2 to L4.
     - Lane bench, runs basic and untracked. Top bench, run merge. Pipeline
       model without the bypass and without the confirmation
       (counterexamples kept).
   * - R4
     - With a synchronous reset the sweep counter is held at 0 for the whole
       reset, so only set 0 and word 0 are cleared and inserts are refused as
       bucket full. Without a reset it starts unknown in four-state
       simulation.
     - high
     - The counter is held at zero during reset and the 256-write sweep runs
       after release (see S1).
     - Four-state reset check (``make check-xstate``) on RTL and netlists.
       Top bench, run core_reset, with inserts into the swept table. Engine
       bench, run reset.
   * - R5
     - An insert of 10.1.2.3/16 is stored as 10.1.0.0/16 but broadcast as
       10.1.2.3, so no cached way is cleared. Lengths 60 to 63 would give the
       empty code.
     - medium
     - The sequencer acknowledges bad ops and lengths above 32 as bad
       request, and masks the prefix once for the engine and the broadcast.
     - Top bench, run updates.
   * - R6
     - With a 185 um die and a 165 um engine the west column is 20 x 100 um,
       where the top's 12,000 cells would be 78% to 97% dense. The stack of
       rows leaves 46 um of height unassigned.
     - medium
     - The top region is sized at 50% from its cell area, as a west column
       joined to strips along the engine, and the height is taken from the
       rows (see F2).
     - Top placement T2, with the region utilization and channel widths held
       by the floorplan and channel checks.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The sweep was to run while reset is held, started by an edge of the
       reset pipeline. A reset shorter than the sweep leaves sets uncleared,
       and the flop that detects the edge has no reset of its own, so in
       four-state simulation the sweep may never start.
     - high
     - The sweep counter is held at zero throughout reset and the sweep runs
       after release. The partition keeps its ports closed until the sweep is
       done, and the first lookup is accepted in cycle E + 263.
     - Top bench, run core_reset (lookup at E + 262 discarded, E + 263
       accepted). Lane and engine benches, runs reset. Four-state reset
       check.
   * - S2
     - The plan did not say whether a fill with no route is cached. Next hop
       0 is a legal next hop, so a cached no-route answer needs a spare bit
       to mark it, and the later change takes those bits for parity.
     - medium
     - A fill with no route is never cached. Its waiters get the result from
       the pending entry, and the three spare bits stay unused.
     - Top bench, run updates. Lane bench, run basic.
   * - S3
     - A master that sends frames back to back overruns a node that holds a
       frame while it waits for the ``clk`` domain.
     - medium
     - The master sends a frame only after the previous one has come back,
       and the node stores one frame.
     - Top bench, run ring.
   * - S4
     - A burst of valid bytes shorter or longer than 8, or a reset in the
       middle of a frame, leaves the node out of step with the frame
       boundaries for every later frame.
     - medium
     - A frame is exactly 8 valid cycles followed by an idle cycle. Any other
       burst is discarded, and after ring reset the node ignores its input
       until valid has been sampled low.
     - Top bench, runs ring and ring_reset.
   * - S5
     - With 4-entry queues, the six-cycle credit loop lets one lane reach only
       four misses in six cycles, short of one per cycle.
     - medium
     - Credit loops are six cycles long, so the lane-to-top queues and the
       engine's input queue hold 8 entries and senders start with 8 credits.
     - Engine bench, run saturation. Top bench, run misses (1.0 misses per
       cycle at the top).

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A fill for K with the old answer arrives at or just before Tb, so K's
       entry is returning when the broadcast comes. Rule 1 only said that the
       entry is marked stale, which stops a later fill, but the entry's
       remaining waiters and new merges still take the old next hop after
       the acknowledge.
     - high
     - A marked entry that is already returning sends its miss again at once,
       and its remaining waiters wait for the new answer.
     - Pipeline model without the resend (counterexample kept). Lane bench,
       run invalidation.
   * - F2
     - From the block sizes the rows stack to 185 x 321 um, a ratio of 1.73:1.
       A 2:1 outline at this width leaves about 50 um of the band empty.
     - low
     - None. The height is taken from the rows. The ratio is reported
       against 2:1 again when the outlines are fixed at RTL freeze.
     - Top placement records T1 and T2 (1.82:1 and 1.74:1).
   * - F3
     - Keys K and J miss in an empty set and both choose way 0. J's entry is
       freed while its write still waits in the fill queue, a new lookup of
       J allocates again and chooses way 1, and J ends up in two ways.
     - low
     - None. Results stay correct and the extra way is lost only until it is
       replaced, so the plan's claim that a key is filled once is withdrawn.
     - Pipeline model with the single-way check (counterexample kept). Lane
       bench, random runs, which check every result.
   * - F4
     - The ``clk`` domain enters reset while a ring access waits for its
       acknowledge. The acknowledge never comes, the node holds the frame,
       and the master, which waits for each frame to return, stops.
     - medium
     - A request that is waiting when the ``clk`` domain's ready level falls
       is completed with status 2.
     - Top bench, run core_reset (clk reset at each of 26 offsets of a ring
       access).
   * - F5
     - The ring node is reset while the ``clk`` domain serves its request.
       The late acknowledge is taken as the answer to the next request.
     - medium
     - After a ring reset the node sends no request until the previous
       acknowledge has returned low.
     - Top bench, run ring_reset (ring reset at 28 offsets of a
       transfer).

Review of the outline revision
------------------------------

The outline freeze was reopened once, for the top's aspect ratio (see the
specification, Outline revision). The revised floorplan was reviewed for its
ratio and for the margins that the parity change needs on the routed lane.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With square lanes the north row alone is at least 186.5 um wide, so
       no top of about the frozen area reaches 2:1 (1.74:1 at RTL freeze).
       A 81.216 x 103.680 um lane gives about 1.89:1 with 26 um of strips,
       and top logic in the lane-row channels lowers the ratio further.
     - medium
     - Portrait lane of 78.192 x 108.000 um at 53.6%, an engine pin channel
       of 8.208 um that holds no logic, the west edge pins beside the
       strips only, and two full-width strips at 50.8% of the area that the
       keep-outs leave: 180.144 x 345.600 um, 1.92:1.
     - Top floorplan trials T9a to W6 (outline, region utilization, global
       route overflow and congestion at the engine's pins), the top's run
       T9, and the lane's L8 sign-off.
   * - O2
     - The 150 ps of read-stage slack for the parity check was shown only at
       placement, with ideal clocks, while the lane lost about 50 ps from
       placement to sign-off. The ECO edits the routed lane, where no
       read-stage or write-side figure was recorded.
     - medium
     - The write side is also held at placement (100 ps), and both margins
       are read on the routed, extracted lane at the slow corner against
       150 ps and 30 ps.
     - check-lane-margins on the re-signed lane (L8).

Review of the parity change
---------------------------

The later change was reviewed in the same way, with the specification as it
stood at sign-off. Its fixes are in the Cartmel-LPM specification, section
Lane parity (ECO), and for P3 and P4 also in the lane's sections and in
Decisions taken in the models. P7 is a weakness of the frozen lane, seen in
a simulation without errors. The runs parity_cases and parity_stuck are
proposed for the lane's ECO testbench and have not been written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A next-hop bit of key K flips in set s, way 2. During a scan, fill
       writes get one idle slot in 16 while K is looked up 7 cycles in 8. If
       every failing read queues a clear in the fill queue, about 14 clears
       pile into its 4 entries and other keys' fills are dropped. A lookup
       that reads s while K's new fill waits queues a clear behind it, which
       erases the fresh copy. With a stuck bit and invalid ways checked too,
       every read of s queues a clear and the lane caches no new key.
     - medium
     - Only ways whose stored valid bit is 1 are checked, and parity is even,
       so the zero word passes. One pending clear (set, way) per lane, kept
       out of the fill queue, takes only idle slots that the scan and fill
       writes leave. Later reads of its way neither record it again nor
       match, a fill or scan write to that way cancels it, and a failing way
       is invalid for the victim choice.
     - Lane ECO bench, run parity_stuck (a stuck bit in a set read 7 cycles
       in 8 during a scan, and a lookup of the failing way while the key's
       fill waits), with hits and ``evt_fill_drop`` compared against the same
       traffic without the error.
   * - L2
     - The write data leaves the fill queue through a 4:1 head mux into one
       bus for all four SRAMs. Three 20-input XOR trees behind that mux add
       about five XOR levels at the slow corner. At placement the lane's
       worst path already ran from the fill index into the fill-queue slots
       (+71.9 ps), its worst setup slack at sign-off was +18.6 ps, and an ECO
       that keeps the frozen cells in place cannot win those levels back.
     - medium to high
     - The key's parity is formed at allocation and kept in the pending
       entry, and the next hop's when the fill is queued, where it is added
       ahead of the fill-index select. The sum travels in the fill-queue slot,
       so nothing is added behind the head mux or on the fill-index path. The
       write-data endpoints keep a margin as well as L3.
     - The ECO's run record, with routed slack at the SRAM write-data and
       write-enable endpoints and at the fill-queue slots, before and after
       the change.
   * - P1
     - A clear for (s, w) is pending, no scan runs, and K's fill for (s, w)
       is the last queued write. The pipe idles in cycles X and X+1. K's
       write is granted in slot X, and the head leaves the queue at its
       grant, so in slot X+1 the queue is empty. The section said that the
       write record shows a write one cycle later. If the record cancelled
       the clear only from cycle X+2, the clear would take slot X+1 and
       erase K's line after K's entry was freed, and K's next lookup would
       miss.
     - medium
     - The section now gives the cycles. A write granted in slot X is made
       in cycle X+1, the write record holds it in that cycle, and a clear
       for the same set and way is cancelled there and never granted in it.
       The head leaves the queue at its grant. The RTL patch already
       compares the clear with the write record of the current cycle, so
       only the text changes.
     - Lane ECO bench, run parity_cases (clear pending, K's fill the last
       queued write, two idle cycles, K's next lookup a hit at 6 cycles).
   * - P2
     - A clear for (s, w) is pending, K's fill writes (s, w), and a lookup
       of K reads s just after. If the clear still counted as pending when
       that lookup is at L3, w would fail although it holds K with good
       parity, and K would miss. At L5 the clear would be free, the lookup
       would record (s, w) again, and the new clear would erase K's fresh
       line, on every refill under steady lookups of K.
     - medium
     - A clear is pending from the cycle after the L5 that records it up to
       the cycle in which it is granted or cancelled. The write's slot holds
       no lookup, so no lookup is at L3 in a cancelling cycle. A way that
       fails only through the pending-clear match never records a clear,
       because the write that ends the clear is forwarded at L4 or L5. The
       RTL patch already behaves so, and the section now says it.
     - Lane ECO bench, run parity_cases (a lookup of K in every cycle after
       its write, each a hit at 6 cycles, with K's line kept).
   * - P3
     - K is in ways 0 and 1 of set s and way 0 has one flipped bit. With the
       way select in L3, as the stage table said, and the failing flags
       registered for L4, way 0 would win the select and only a miss would
       be possible, while the case row gives a hit from way 1 at 6 cycles.
     - medium
     - The frozen lane makes the way select in L4, from the registered match
       bits and next hops of all four ways, and the stage table now says so.
       The failing flags are registered beside the match bits, and one AND
       gate per way removes a failing way ahead of that select, so the row's
       hit from way 1 stands (section Timing).
     - Lane ECO bench, run parity_cases (K put into a second way by two
       flips in one group of another key's word, then one flip in the lower
       way).
   * - P4
     - Three case rows assume that K's entry is held until its cache write
       is made. The interface says so, while Miss handling freed the entry
       after its last waiter and Decisions taken in the models freed J's
       entry while its write still waited.
     - medium
     - The RTL holds a filled entry until its write has been made or
       dropped, so the interface is right. Miss handling and Decisions taken
       in the models are corrected. The duplicate of F3 comes from the
       pipeline model, which frees an entry at its last waiter, and the list
       of what the models leave out now names the hold. The rows say where
       K's entry must still be allocated.
     - Lane bench, run untracked (an entry held while its cache write waits
       behind three others). Lane ECO bench, runs parity_cases and
       parity_stuck.
   * - P5
     - Next-hop bit 0 of way 0 in set s is stuck at 1, and ways 1 to 3 hold
       A, B and C. Every new key whose next-hop bit 0 is clear fails in way
       0. A failing way counts as invalid, so way 0 is the victim of every
       new key and the round-robin pointer does not move. A, B and C stay,
       and new keys evict each other from way 0.
     - low
     - None in the logic. The stuck-bit row states it.
     - Lane ECO bench, run parity_stuck (this stuck bit, with A, B and C
       hitting throughout).
   * - P6
     - The section said that flips in up to three adjacent word bits are
       always detected. Bits 62 and 63 (parity bit ``p[2]`` and valid)
       flipped in a valid word make it read as invalid, and nothing is
       detected.
     - low
     - Such flips are detected or leave the way invalid.
     - Lane ECO bench, run parity_cases (bits 63 and 62 flipped in K's way,
       K missing once and then refilled).
   * - P7
     - In the frozen lane without errors, a key looked up at least once in
       four cycles is evicted by another key's fill while its filled entry
       still has waiters. Its lookups keep merging into that entry, which
       then always has a waiter and is not freed while they continue, so the
       key is not cached again. Results stay correct, served through the
       waiter path.
     - low
     - None, the RTL is frozen. Miss handling describes it.
     - None. Every result is correct, so no bench run fails on it. Run
       parity_stuck must allow for it, because K's refills stop while its
       lookups continue.
