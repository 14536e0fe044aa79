Cartmel-LPM interface
=====================

Cartmel-LPM answers VRF-scoped IPv4 longest-prefix-match lookups for four ingress
pipes. This note gives every port and register of ``lpm_top`` and of its two
partitions, and what a user sees at them. Everything here is binding for the RTL
and for the testbenches. Cycle numbers count rising edges of ``clk`` unless a
``ring_clk`` edge is named.

Conventions
-----------

- A port is sampled at the rising edge of its clock. "Presented in cycle n" means
  the inputs are stable before edge n and are sampled at edge n.
- An output "in cycle n" is likewise seen by the receiver at edge n. It is
  driven from a register loaded at edge n-1. A transfer on a valid/ready pair
  happens in cycle n when both are high at edge n.
- All outputs are driven by registers. Outputs other than valids carry zero when
  their valid is low.
- VRF is 12 bits, destination and prefix are 32 bits, a key is
  ``{vrf[11:0], destination[31:0]}`` (44 bits, VRF in bits 43:32).
- A prefix of length L covers a key when the VRFs are equal and the top L bits of
  the destination equal the top L bits of the prefix. Length 0 covers every
  destination of its VRF.

Top ports (``lpm_top``)
-----------------------

``N`` is the lane number, 0 to 3.

=====================  ===  =====  ===========  ============================================
port                   dir  width  clock        function
=====================  ===  =====  ===========  ============================================
``clk``                in   1                   core clock, 1.125 GHz
``rst_n``              in   1      async        core reset, active low
``ring_clk``           in   1                   register ring clock, 250 MHz
``ring_rst_n``         in   1      async        ring reset, active low
``lkN_req_valid``      in   1      clk          lookup request
``lkN_req_key``        in   44     clk          bits 43:32 VRF, bits 31:0 destination
``lkN_req_tag``        in   8      clk          returned with the result
``lkN_res_valid``      out  1      clk          result
``lkN_res_next_hop``   out  16     clk          next hop, or reason code when hit is low
``lkN_res_tag``        out  8      clk          tag of the lookup
``lkN_res_hit``        out  1      clk          a route matched
``upd_valid``          in   1      clk          route update request
``upd_ready``          out  1      clk          update accepted when valid and ready
``upd_data``           in   72     clk          see Route updates
``upd_ack_valid``      out  1      clk          one pulse per accepted update
``upd_ack_id``         out  4      clk          id of the update
``upd_ack_status``     out  3      clk          outcome, see Route updates
``ring_in_valid``      in   1      ring_clk     ring byte from the west
``ring_in_data``       in   8      ring_clk
``ring_out_valid``     out  1      ring_clk     ring byte to the east
``ring_out_data``      out  8      ring_clk
``scan_en``            in   1      static       scan shift enable
``scan_in``            in   12     (scan)       chain inputs
``scan_out``           out  12     (scan)       chain outputs
=====================  ===  =====  ===========  ============================================

Scan chains: bits 1:0 are lane 0, 3:2 lane 1, 5:4 lane 2, 7:6 lane 3, 9:8 the
engine, 10 the top's ``clk`` registers and 11 the top's ``ring_clk`` registers.
In the RTL the chains are not stitched and ``scan_out`` is zero. ``scan_en`` is
0 in functional use.

Lookups
-------

A lookup is presented with ``lkN_req_valid`` high. There is no backpressure. The
pipe keeps at least one idle cycle (valid low) in any 8 consecutive cycles, and
never reuses a tag while a lookup with that tag is outstanding on that pipe.

Every accepted lookup returns exactly one result on its own lane, with its tag.

==========================  ============  ==================  =========================================
case                        ``res_hit``   ``res_next_hop``    when
==========================  ============  ==================  =========================================
cache hit                   1             route's next hop    exactly 6 cycles after it was presented
untracked                   0             0xFFFF              exactly 6 cycles after it was presented
miss, route found           1             route's next hop    later, in a cycle with no fixed-latency result
miss, no route              0             0x0000              later, in a cycle with no fixed-latency result
==========================  ============  ==================  =========================================

- A lookup presented in cycle n that hits the cache gives ``lkN_res_valid`` high
  in cycle n+6 (the result is sampled by the pipe at edge n+6). Hits on one lane
  are therefore returned in order, one per cycle.
- A lookup is untracked when it misses and its lane has no free pending entry or
  no free waiter slot for it. The pipe must present it again.
- Each lane has 20 pending entries (``PENDING_ENTRIES``), 40 waiter slots and
  a fill queue of 4 cache writes. An entry is held from the miss that
  allocates it until its last waiter has left the port and its cache write
  has been made or dropped. With every earlier lookup answered and the lane
  idle for 16 cycles, 20 lookups of distinct new keys are all tracked, and a
  further new key while they are all pending is untracked.
- Miss results leave only in cycles in which no hit or untracked result leaves.
  The order of miss results among themselves and against hits is free.
- A no-route result (hit 0, next hop 0) is never cached. Each lookup of such a
  key goes to the engine, or merges into a pending one.
- The longest matching prefix wins. For a result of a lookup the next hop is
  that of the longest prefix that covers the key in some table version v with
  A(t) <= v <= P(t), where t is the cycle in which the result leaves, P(t) is
  the number of updates accepted at the update port up to cycle t, A(t) the
  number acknowledged up to cycle t, and version v is the table after the first
  v updates. So once an update is acknowledged, no result returns a next hop
  that it removed or covered.

Lookup throughput is one per lane per cycle on hits. With all four lanes at 7
lookups in 8 cycles and every lookup hitting, 3.5 results leave per cycle.

Route updates
-------------

An update is transferred when ``upd_valid`` and ``upd_ready`` are both high at
an edge. ``upd_data`` is laid out as follows.

=========  ========  =========================================
bits       field     values
=========  ========  =========================================
71:70      op        1 insert, 2 delete, 0 and 3 are illegal
69:66      id        returned in ``upd_ack_id``
65:60      length    0 to 32; 33 to 63 are illegal
59:48      VRF
47:16      prefix    host bits below the length are ignored
15:0       next hop  any value, used by insert
=========  ========  =========================================

Exactly one acknowledge (``upd_ack_valid`` for one cycle) follows each accepted
update, before the next update is accepted. ``upd_ready`` is low from the cycle
after an accepted transfer until the acknowledge has been given, and low while
the core is in reset or initialising. ``upd_ready`` may be high again in the
acknowledge cycle.

For an update transferred in cycle n, the acknowledge comes no later than the
cycle in the last column, while every pipe keeps one idle cycle in eight. A bad
request is acknowledged in exactly cycle n + 2. The long bound is set by the
scan of every cache in idle cycles (Cartmel-LPM specification, section
Acknowledge bound).

=======  =============  ===========================================================  ===========
status   name           meaning                                                      acknowledge
=======  =============  ===========================================================  ===========
0        inserted       a new route was added                                        n + 6,717
1        replaced       the route existed, its next hop was replaced                 n + 6,717
2        deleted        the route was removed                                        n + 6,717
3        refused        insert of a new route into a full bucket, table unchanged    n + 48
4        not found      delete of a route that is not in the table                   n + 48
5        bad request    illegal op or length, table unchanged                        n + 2
=======  =============  ===========================================================  ===========

A route is identified by (VRF, length, prefix masked to length). The prefix is
masked to its length before it is stored or compared, so 10.1.2.3/16 and
10.1.0.0/16 are the same route.

Insert and the hash tables
~~~~~~~~~~~~~~~~~~~~~~~~~~

A route of length L is held in bank ``L mod 4`` with length code ``L div 4``.
Each bank has two SRAMs, A and B, of 256 words, and each word holds two
entries. For the 50-bit value ``v = {length[5:0], vrf[11:0], prefix[31:0]}``
(prefix masked):

- ``hash_a`` is the XOR of the 8-bit slices of v: ``v[7:0] ^ v[15:8] ^ v[23:16]
  ^ v[31:24] ^ v[39:32] ^ v[47:40] ^ {6'b0, v[49:48]}``.
- ``hash_b`` is the CRC-8 of v with polynomial x^8 + x^2 + x + 1 (0x07),
  initial value 0, no final XOR, v shifted in from bit 49 down to bit 0.

An insert looks for the route in word ``A[hash_a]`` and word ``B[hash_b]`` of
its bank. If it is there (either entry of either word, A first, entry 0
first), its next hop is replaced. Otherwise it is placed in the word with more
empty entries (A on a tie), in the lowest empty entry, and is refused when both
words are full. A delete removes the route wherever it is found.

An entry is 64 bits: VRF 63:52, prefix 51:20, length code 19:16, next hop
15:0. Code 15 marks an empty entry, written as ``64'h0000_0000_000F_0000``.
Entry 0 is word bits 63:0 and entry 1 is bits 127:64.

Register ring
-------------

The ring carries frames of 8 bytes, one byte per ``ring_clk`` cycle, from west
to east. A frame is exactly 8 consecutive cycles with ``ring_in_valid`` high,
followed by at least one cycle with it low. A burst of valid shorter or longer
than 8 cycles is discarded whole. After ``ring_rst_n`` is released the node
ignores its input until it has sampled ``ring_in_valid`` low.

===========  ====================================================================
byte         content
===========  ====================================================================
0            hop count
1            bit 0 write (1) or read (0), bits 3:1 passed on unchanged, bits 6:4
             status, bit 7 done
2            register address
3 to 6       data, byte 3 is bits 7:0
7            passed on unchanged
===========  ====================================================================

- A frame with done set is passed on unchanged.
- A frame with done clear and hop count not zero is passed on with the hop count
  decremented by one.
- A frame with done clear and hop count zero is served by this node: the access
  is made, done is set, status is written, and for a read the data bytes carry
  the register value. The hop count stays zero. A write, a bad access or a
  frame with status 2 passes its data bytes on unchanged.
- Status 0 is OK, 1 is a bad access (unmapped address, or a write to a
  read-only register), 2 means that the ``clk`` domain was in reset, and no
  access was made. A counter clear whose acknowledge comes one ``clk`` cycle
  before the reset takes effect can also return status 2. The clear is then
  made in the same cycle in which the reset clears the counter, so the
  register holds its reset value in either case.
- The node stores a whole frame before it sends it on, as 8 consecutive valid
  cycles on ``ring_out``. The ring master sends a frame only after the previous
  frame has come back to it, so the node holds at most one frame.

If a frame's last byte is sampled at ``ring_clk`` edge T, its first byte leaves
in the cycle given below, and the other seven follow in consecutive cycles.

=================  ==========================================================
first byte leaves  frame
=================  ==========================================================
T + 5              passed on, bad access, or served from a node register
T + 6              for a ``clk`` register while ``clk`` is in reset or
                   initialising (status 2)
T + 9 or T + 10    served from a ``clk`` register
=================  ==========================================================

A ``clk`` register is reached through two synchronisers each way. At the clock
periods of the specification (4 ns and 889 ps) the acknowledge is sampled in
the first or the second ``ring_clk`` cycle after the request, depending on the
phase between the clocks. If the ``clk`` domain enters reset during the
access, the frame returns with status 2 by cycle T + 11.

Registers
~~~~~~~~~

All registers are 32 bits. Unused bits read as zero.

==============================  ======  ===========================================================
address                         access  content
==============================  ======  ===========================================================
0x00                            RO      identification, 0x4C504D01
0x01                            RO      status: bit 0 an update is in progress, set from the
                                        cycle after an update is transferred up to the cycle
                                        before its acknowledge, bad requests included
0x02                            RW      scratch, cleared by ``ring_rst_n``, kept through ``rst_n``
0x10 + L (L = 0 to 32)          RO      number of routes of length L (12 bits)
0x38                            RO      populated-length bitmap, lengths 0 to 31
0x39                            RO      populated-length bitmap, bit 0 is length 32
0x40 + 8 N + 0                  RW1     lane N lookups that hit the cache
0x40 + 8 N + 1                  RW1     lane N lookups that sent a new miss
0x40 + 8 N + 2                  RW1     lane N lookups merged into a pending miss
0x40 + 8 N + 3                  RW1     lane N lookups returned untracked
0x40 + 8 N + 4                  RW1     lane N cache writes dropped because the fill queue was full
==============================  ======  ===========================================================

RW1 counters are 32 bits, wrap, and are cleared by a write of any value. An
event in the cycle of the clearing write is not counted. Every
other address is unmapped.

Identification and scratch are held in the ring node and are served during a
``clk`` reset. A bad access returns status 1 in any state.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronised in its own domain by two flip-flops. ``rst_n`` is then pipelined
to the partitions, and the ring node takes ``ring_rst_n`` straight from its
synchroniser.

- ``rst_n`` low clears all ``clk`` state. The lanes then write every cache set
  invalid and the engine writes every table word empty, starting when the reset
  is released. Until that sweep ends, lookups are discarded without a result,
  ``upd_ready`` is low, and ring accesses to ``clk`` registers return status 2.
- Let E be the first ``clk`` edge at which ``rst_n`` is sampled high. The first
  lookup that is accepted is one presented in cycle E + 263, and ``upd_ready``
  is high in cycle E + 263. Lookups presented before are discarded.
- Let F be the first ``clk`` edge at which ``rst_n`` is sampled low. Results of
  lookups accepted before F may still leave up to cycle F + 4. From cycle F + 5
  no result leaves, ``upd_ready`` and ``upd_ack_valid`` are low, and no lookup
  presented from cycle F on is answered. An update transferred from cycle F on
  is discarded without an acknowledge.
- ``rst_n`` must stay low for at least 8 ``clk`` cycles. The sweep itself runs
  after release, so no longer reset is needed to clear the memories.
- ``ring_rst_n`` low clears the ring node. A frame held or being received is
  lost, and ``ring_out_valid`` is low no later than the third ``ring_clk`` edge
  after ``ring_rst_n`` is sampled low. It must stay low for at least 8
  ``ring_clk`` cycles. The ``clk`` domain is not affected. An access that was
  handed to the ``clk`` domain before the reset may still be made.
- Let E be the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled high.
  The node samples its input from edge E + 2, and the first frame that it
  receives is one whose first byte is sampled at edge E + 3 or later, after a
  sample with ``ring_in_valid`` low.
- A reset of ``clk`` alone leaves the ring node running. A frame that needs a
  ``clk`` register while ``clk`` is in reset is returned with status 2.

Partition ports
---------------

Every signal between partitions leaves from a register at the source pin and
lands in a register at the destination pin. The pipe ports pass straight from
the die edge to the lane.

``lpm_lane``
~~~~~~~~~~~~

=====================  ===  =====  ======================================================
port                   dir  width  function
=====================  ===  =====  ======================================================
``clk``                in   1
``rst_n``              in   1      synchronous, active low, registered at the pin
``scan_en``            in   1
``scan_in``            in   2
``scan_out``           out  2      zero in the RTL
``lk_req_valid``       in   1      pipe lookup
``lk_req_key``         in   44
``lk_req_tag``         in   8
``lk_res_valid``       out  1      pipe result
``lk_res_next_hop``    out  16
``lk_res_tag``         out  8
``lk_res_hit``         out  1
``miss_valid``         out  1      a miss for the engine
``miss_index``         out  5      pending entry
``miss_key``           out  44
``miss_credit``        in   1      one pulse per miss slot freed downstream
``fill_valid``         in   1      the engine's answer to a miss
``fill_index``         in   5      pending entry
``fill_found``         in   1      a route matched
``fill_next_hop``      in   16
``inv_valid``          in   1      invalidate every entry inside the prefix
``inv_vrf``            in   12
``inv_prefix``         in   32     masked to the length
``inv_length``         in   6
``inv_done``           out  1      one pulse when the invalidation is complete
``evt_hit``            out  1      event pulses, one cycle each
``evt_miss``           out  1
``evt_merge``          out  1
``evt_untracked``      out  1
``evt_fill_drop``      out  1
=====================  ===  =====  ======================================================

- Each accepted lookup gives exactly one pulse of ``evt_hit``, ``evt_miss``,
  ``evt_merge`` or ``evt_untracked``, in cycle n + 5 for a lookup presented in
  cycle n.
- The lane starts with 8 miss credits and sends a miss only while it holds a
  credit. Each ``miss_credit`` pulse returns one. A stale entry's miss is sent
  again with the same index.
- A lane sends its waiting misses in round-robin order of entry index, one in
  each cycle in which it holds a credit. Between the cycle in which a miss
  begins to wait and its own send, at most 19 (``PENDING_ENTRIES`` - 1) other
  misses are sent, so a tracked lookup's miss leaves with at most the 20th
  credit that the lane spends from then on. With credits returning at one in
  k cycles, it leaves within about 20 k cycles.
- Exactly one fill arrives for each miss sent, with that miss's index. Fills
  need no credit and may arrive in any cycle.
- At most one invalidation is outstanding: ``inv_valid`` comes again only after
  ``inv_done``. For ``inv_valid`` in cycle V, ``inv_done`` comes no later than
  cycle V + 6,666 while the pipe keeps one idle cycle in eight.
- Lane reset: the first lookup accepted is one presented in cycle F + 260, where
  F is the first edge at which the lane's ``rst_n`` is sampled high. The lane
  sends no miss and no ``inv_done`` before then. Results and event pulses stop
  from the second edge after ``rst_n`` is sampled low.

``lpm_engine``
~~~~~~~~~~~~~~

=====================  ===  =====  ======================================================
port                   dir  width  function
=====================  ===  =====  ======================================================
``clk``                in   1
``rst_n``              in   1      synchronous, active low, registered at the pin
``scan_en``            in   1
``scan_in``            in   2
``scan_out``           out  2      zero in the RTL
``miss_valid``         in   1      a miss from the arbiter
``miss_lane``          in   2
``miss_index``         in   5
``miss_key``           in   44
``miss_credit``        out  1      one pulse per miss taken from the input queue
``fill_valid``         out  1      the answer to one miss
``fill_lane``          out  2
``fill_index``         out  5
``fill_found``         out  1
``fill_next_hop``      out  16
``upd_valid``          in   1      one update, only when none is outstanding
``upd_op``             in   1      0 insert, 1 delete
``upd_vrf``            in   12
``upd_prefix``         in   32     already masked to the length
``upd_length``         in   6      0 to 32
``upd_next_hop``       in   16
``upd_done``           out  1      one pulse per update
``upd_status``         out  3      inserted, replaced, deleted, refused or not found
``bitmap``             in   33     bit L set when routes of length L exist
=====================  ===  =====  ======================================================

- The sender starts with 8 credits for the engine's input queue.
- Each miss gives exactly one fill. The lane, index and key are those of the miss.
- An update is applied to the table before ``upd_done``. Misses whose pass began
  before the update may give the table's earlier answer.
- Engine reset: the sweep of the table ends in cycle F + 260, as for the lane.
  Misses that arrive earlier wait in the input queue, and ``upd_valid`` must
  not come before then. ``miss_credit`` and the fill and done outputs stay low
  while the engine is in reset or sweeping.
