Top rework
==========

Run T6 rebuilt the top from its floorplan with three changes that follow
from the T3 to T5 records (``top_clock_tree.rst``). The partition layouts
and views are those of L4 and E3.

Pipe nets
---------

Most of T4's global-route overflow was on the pipe nets. Of the 16,497
entries of its congestion report, 7,382 name ``lkN_req_key`` nets, at least
1,252 the result nets and 4,106 nets named ``netNNN``, which buffer insertion
creates. The
port buffers had been placed in the channel between the lanes, so each net
ran from the die pin into the channel and back over the lane to the lane
pin, where only M7 crosses and no horizontal layer exists:

::

   violation type: Horizontal congestion
           srcs: net:lk0_req_key[24]
           comment: capacity:0 usage:1 overflow:1

The floorplan now marks the nets of the ``lk*`` ports do-not-touch, so port
buffering and repair leave them alone, and each die pin joins the lane pin
2 um below it. Port buffering now inserts 94 input and 28 output buffers,
and the 316 pipe ports, which it buffered before, have none.

Clock structure
---------------

The partitions' clock pins now come off the clock net before the tree is
built, and the tree builder is given every clock net (``-clk_nets``), so it
builds one tree per net and does not balance the 86 gated branches against
the free registers. Measured on the same placement with placement
parasitics, at the slow corner, without the partitions:

==========================================  ==========  ==========  ===========
tree build                                  mean (ps)   max (ps)    gate pins
==========================================  ==========  ==========  ===========
stock, gated branches balanced (T3 style)   about 690   n/a         n/a
``-no_insertion_delay``                     392.5       461.8       285 to 368
every clock net listed (kept)               337.3       419.3       195 to 296
==========================================  ==========  ==========  ===========

Each partition pin is then driven by a chain of its own from the clock port:
a driver beside the port, a wire to a buffer beside the pin, and delay
buffers until the pin switches at the top's mean register arrival less the
partition's insertion delay. The engine's pin can't switch 340 ps before the
top's registers with a 337 ps tree, so six buffers at the root of the top's
tree delay it to a mean of 442.6 ps.

With the lanes balanced exactly, the pipe inputs missed setup by 21 to 38 ps
at the slow corner, with the outputs at +175 ps and the inputs' hold at the
fast corner at +28 ps or more. The 5% derate on the top's tree and the
lane's pin accounts for about 35 ps of that. The lanes are therefore tapped
40 ps late (``CLOCK_TAP_LATE``):

::

   top register mean arrival 442.6 ps at the slow corner, 6 root delay buffers
   partition  pin arrival  target (ps), slow corner
   u_engine     103.9   102.6
   u_lane0      236.2   242.6
   u_lane1      255.8   242.6
   u_lane2      238.8   242.6
   u_lane3      248.9   242.6

One BUFx12 in a chain is 23 ps, so a pin lands up to that far from its
target. Lane 1 came 13 ps late, which leaves its pipe inputs' hold at the
fast corner at -3.7 ps. Those nets can take no hold buffer, so the miss
stands. A finer step (choosing the sizes of the last two buffers of each
chain) was written but not run in this state.

Global route
------------

The global route ended with zero overflow in 1 min 23 s (T4: 23,681 after
25 iterations):

::

   Total          2093708        281671           13.45%             0 /  0 /  0

Its repair pass with global-route parasitics legalised after every few
buffers and had not finished its first pass over 15,272 nets after 25
minutes, so it was stopped, and the top now skips it (``ROUTE_SKIP_REPAIR``)
and keeps the tree stage's repair.

Read with global-route parasitics, setup is -890.3 ps at the slow corner
and hold -89.5 ps at the fast corner, against -14.6 ps and +1.2 ps with
placement parasitics on the same database. The worst paths join the strip
above the engine and the strip below it, and their nets are routed around
the engine: for example ``net884`` runs from (108, 217) east along M2 to the
engine's east edge, down on M3 in the 0.8 um between the engine's
obstruction and its outline, and back west at y = 116, about 270 um for a
100 um distance. The global router put no M7 guide over any partition:

::

   M7 guides 179, over partitions 0

This holds with the top's power grid removed and with no M7 held back, so
the router does not see M7 over the partitions as usable, although the
partitions' views obstruct M1 to M6 only. With M8 opened to signals in a
trial global route (not a deliverable, since M8 is for power), the router
put 364 of 640 M7 guides over the partitions, so it is M7's being the top
signal layer that keeps it off the partitions. Every signal between the two
strips therefore goes round through the west column or the engine's east
edge. That is the next thing to mend, either in the router's view of the
partitions or by keeping the logic of each strip to its own side.

Detailed route
--------------

With no overflow the router converged without a bound on its passes. Its
markers after each pass were 9,737, 2,153, 1,922, 94 and 13, then 0 after
the stubborn-tile passes, in 1 h 57 min on eight threads (T5: 8,527 left
after four bounded passes). The route follows the global route's detours,
so the extracted timing keeps the global route's setup miss:

==========================  ================  ================
figure (flow, extracted)    T5                T6
==========================  ================  ================
setup WNS, slow             -943 ps           -959.2 ps
setup TNS, slow             -52.8 ns          -63.0 ns
hold WNS, fast              -155 ps           -128.9 ps
clk insertion / spread      about 700 / 386   477.0 / 253.3 ps
clock pin slew, slow        up to 603 ps      48.7 ps
router markers              8,527             0
global-route overflow       23,681            0
==========================  ================  ================

The worst setup path is the one above, from the miss arbiter's queue 3 to
``engine_miss_key[16]``, with 485 ps on ``_11923_`` and 343 ps on
``place883``. The worst hold path at the slow corner ends at
``u_update.inv_done_in[3]`` from ``u_lane3``. The clock spread grew from
142 ps after the tree to 253 ps, since the tree's own nets take the same
detours (``wire1148``, a repair buffer in the register tree, takes 162 ps).

Sign-off
--------

``signoff run`` on the T6 layout (commit ``1ae70ca`` for the layout, pending
list of commit ``8361d1a``) gives SIGNOFF FAIL, and the four checks that
fail (routing, DRC, LVS and clocks) fail only because their rows in the
pending list, written for T5, no longer have a miss under them. Those rows
are removed. What stays open:

::

   fail setup/func/SS: -0.95921 ns, ...gen_queue[3].u_queue.head_valid... to ...engine_miss_key[16]...; 344 of 7802 endpoints miss
   fail hold/func/FF: -0.12893 ns, u_lane3/miss_key[33] to ...gen_queue[3].u_queue.in_data[33]...; 656 of 7797 endpoints miss
   fail output_setup/func/SS: -0.10887 ns, ... to scan_out[10]
   fail slew/func/SS: 111 pins over; worst _18412_/A2 0.8435 ns (at most 0.32)
   fail drop/VDD: 7.368 % (at most 2), 51.6 mV at u_engine (103.68, 163.977)
   fail drop/VSS: 24.828 % (at most 2), 174 mV at output98 (186.975, 115.56)

The VSS drop fell from 74.2% once the VDD to VSS short of T5 was gone; its
hot spot is the ring's output buffers at the east end of the south strip,
and VDD's is unchanged from T5. The project's own checks on T6: scan shift
passes on all 12 chains of the top with its partitions, channels 10.8 um
against 12 um, SLVT 21.4% of the top's cells.
