Cartmel-LPM design review
=========================

The plan was reviewed in independent passes, each given only the
requirements and the plan. Each pass worked concrete cases through it and
kept only faults shown by a failing case. A second review added five cases.
Faults found later, while the specification was written and the protocol
models were run, are listed last. Every fix is in the Cartmel-LPM
specification.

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
