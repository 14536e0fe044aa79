Top routing layers and grid
===========================

Run T7 rebuilt the top from its power grid with four changes that follow
from T6 (``top_rework.rst``). The partition layouts and views are still
those of L4 and E3, so that T7 differs from T6 in the top's own scripts
only.

M7 over the partitions
----------------------

In T6 the global router put no M7 guide over any partition, and every net
between the strips above and below the engine went round it. The router's
resource table shows why. With M7 as its top layer, M7 has less than half
the resources that it has when M8 is listed above it:

::

   T6, layers M2 to M7           M7  Vertical  300795  263803  12.30%
   trial, M8 listed, no capacity M7  Vertical  830875  662691  20.24%
                                 M8  Horizontal 1172970     0 100.00%

The difference, about 530,000 resources, is M7 over the partitions, which
the router drops when M7 is the top layer although the partitions' views
obstruct M1 to M6 only. Removing the top's grid or the M7 adjustment did not
change this. The top now lists M8 to the global router with no capacity
(``ROUTE_SPARE_LAYER``). M7 stays the top signal layer, the router can use
it over the partitions, and no guide lies on M8. The detailed router keeps
M2 to M7.

The trial on T6's clock tree database, read with global-route parasitics at
both corners:

===========================  ================  ================
figure                       T6b (M2 to M7)    trial (M8 listed)
===========================  ================  ================
setup WNS, slow              -890.3 ps         -33.6 ps
hold WNS, fast               -89.5 ps          -2.4 ps
clk spread, slow             (not read)        148.9 ps
M7 demand                    14,685            23,772
wire length                  191,231 um        183,320 um
overflow                     0                 0
===========================  ================  ================

The trial's worst setup path is ``scan_in[2]`` to a lane's scan input,
which the functional mode does not time with ``scan_en`` at 0, and its
worst functional path had +8.9 ps. Fifteen pins were over the slew limit,
worst 415.6 ps, so the top now repairs slew at the tree stage 30% below the
limit (``SLEW_MARGIN``), since its global route keeps no repair pass.

Power grid
----------

T6's VSS drop of 24.8% sat on the rail along the top edge of the south
strip (y = 115.56 um), at its east end. The M5 straps stopped at
y = 115.137 um, at the edge of the partition grid's 1.08 um keep-out, so
that rail had no via up anywhere east of the west column, and its voltage
rose along the strip to 174 mV. The partition grid's keep-out is now
0.54 um, which brings the straps to 115.583 um and puts vias on that rail.
The same fault was found on the engine's SRAM grid (``partition_margins.rst``).

The VDD drop of 7.37% is at the engine. The sign-off command feeds each
partition's power into its M6 supply straps at the partition's centre line,
so the drop depends on the top's M7 to M9 around that line. A trial on T6's
floorplan, with the partitions' power from the T6 sign-off run and the bump
sites of ``signoff/lpm_top.sources.toml`` and ``analyze_power_grid``, gave
for VDD:

=====================================================  ==========
top grid (M7 / M8 and M9, width at pitch, um)          VDD drop
=====================================================  ==========
0.544 at 10.8 / 1.6 at 21.6 (T6)                       7.35%
0.544 at 10.8 / 2.0 at 10.8                            4.42%
0.544 at 5.4 / 2.0 at 10.8                             3.85%
0.8 at 5.4 / 2.0 at 10.8                               3.54%
=====================================================  ==========

M7 can be no wider than 0.64 um, and M8 straps at 5.4 um pitch do not fit.
T7 has 0.544 um M7 straps every 5.4 um and 1.8 um M8 and M9 straps every
10.8 um. The bump sites stay 21.6 um apart along their rows. The trial
leaves VDD above the top's 2% share, so the top's IR stays open.

Clock taps
----------

The last two buffers of each lane's clock chain now take the sizes that
bring the pin nearest its target. After T7's tree, at the slow corner:

::

   partition  pin arrival  target (ps), slow corner
   u_engine     103.9   102.6
   u_lane0      243.4   242.6
   u_lane1      246.3   242.6
   u_lane2      244.2   242.6
   u_lane3      242.0   242.6

T6's lane pins were from 6.4 ps early to 13.2 ps late.

Scan chains
-----------

Every chain now ends on a flop with a synchronous reset, so that
``scan_out`` is known after reset. The top's ``clk`` chain ends on
``u_fill.lane_fill_next_hop[19]`` and its ``ring_clk`` chain on
``u_ring.send_count[2]``.

Routed result
-------------

The global route ended with no overflow in one pass of the router's
congestion iterations, and M7 now carries 24,532 units of demand (T6:
14,685). The detailed route converged to no marker in 1 h 45 min on seven
threads (T6: 1 h 57 min on eight). Read by the flow with extracted
parasitics:

==========================  ================  ================
figure (flow, extracted)    T6                T7
==========================  ================  ================
setup WNS, slow             -959.2 ps         -28.0 ps
setup TNS, slow             -63.0 ns          -0.58 ns
hold WNS, fast              -128.9 ps         -29.1 ps
clk insertion / spread      477.0 / 253.3 ps  445.8 / 179.8 ps
clock pin slew, slow        48.7 ps           47.9 ps
router markers              0                 0
global-route overflow       0                 0
cells                       14,593            14,744
==========================  ================  ================

The worst setup path is a pipe input of lane 1 (``lk1_req_key[6]``), and the
worst hold paths run from the lanes into the miss arbiter's queues. Both come
from the lanes' clock pins, which the routed layout clocks early. The taps
are sized with estimated wires, and the long wire from the clock port to
each east lane's tap is routed on M7, which is faster than the estimate:

::

   partition  pin arrival, routed  target (slow corner, ps)
   u_engine     105.5   105.8
   u_lane0      243.5   245.8
   u_lane1      218.2   245.8
   u_lane2      235.9   245.8
   u_lane3      221.2   245.8

The targets follow the routed mean register arrival of 445.8 ps. The next
run should place the taps after the global route with its parasitics. The
top's register tree spreads 180 ps, which the hold repair at the tree stage
does not see in full, and the tree stage's slew repair left 52 pins over the
limit once routed.

Sign-off
--------

``signoff run`` on T7 (commit ``89155e8`` for the pending list; the layout
is from the scripts of ``394bffd`` and ``2e8cbf8``, whose chain order is the
same as at the head) gives SIGNOFF OPEN. Routing, DRC (sampled windows),
LVS, clocks, crossings, power, bench, coverage and mutants pass. What stays
open:

::

   fail setup/func/SS: -0.018527 ns (at least 0), u_update.length[4]$_DFF_P_/QN to u_update.count_selected[11]$_DFF_P_/D; 29 of 7802 endpoints miss
   fail hold/func/FF: -0.029145 ns (at least 0), u_lane2/miss_key[0] to u_miss_arbiter.gen_queue[2].u_queue.in_data[0]$_DFF_P_/D; 174 of 7797 endpoints miss
   fail slew/func/SS: 52 pins over; worst _13241_/A 0.3825 ns (at most 0.32)
   fail port_buffers: 316 ports meet logic with no buffer or pad between: lk0_req_key[0], ...
   fail drop/VDD: 4.0599 % (at most 2), 28.4 mV at u_engine (103.68, 163.977)
   fail drop/VSS: 3.966 % (at most 2), 27.8 mV at u_engine (103.68, 163.593)

The port buffer item is new in this record, although the pipe nets were
unbuffered at the top in T6 as well. Each of the 316 pipe ports joins a lane
pin, and inside the lane every one of those 79 pins meets a buffer or delay
cell first (53 inputs, 26 outputs, read from the lane's routed database).
The check reads the lane's abstract pin as logic, so the item is listed as a
fault of the command, and no check of the project's stands in for it yet.

The VSS hot spot of T6 is gone. Both rails now peak at the engine, about
4%, against 7.37% and 24.8%.

The project's own checks on T7 with the partitions of L4 and E3: scan shift
passes on all 12 chains; SLVT is 21.2% of the top's cells and 11.3% with
its partitions; the channels are 10.8 um. The total IR drop (``levels``) is
4.62% on VDD and 5.58% on VSS against 3%, and the engine's spread of E3
(165.1 ps) still misses. The four-state check on the top's netlist finds
``scan_out`` unknown after reset, which comes from E3's engine chain that
ends on a data register.

Flat timing (F3), on the routed netlists and the sign-off runs' extracted
parasitics of T7, L4 and E3:

::

   MISS  setup/func/slow: worst slack -51.3 ps, total negative -1716.8 ps
   MISS  hold/func/fast: worst slack -35.1 ps, total negative -2690.8 ps
   MISS  hold/shift/fast: worst slack -35.1 ps, total negative -2127.6 ps
   MISS  constrained/shift/slow: 14061 unconstrained endpoints or unclocked register pins

The worst setup path runs from ``u_update.lane_inv_vrf[11]`` into lane 1,
whose pin is clocked 28 ps early, and the next ones are the lanes' own
``fill_index_q`` paths (L4). The worst hold path runs from lane 2 into the
miss arbiter's queue. F2 on T6 read -959.2 ps and -135.2 ps.
