Top register clock tree (T9b)
=============================

The top's own logic lies in five regions around the partitions: the strips
between the engine and each lane row (172.8 x 12.96 um), the pin channel west
of the engine (5.2 um wide) and, with a few dozen registers, the channels
between the two lanes of each row. The clock port is on the west edge. The
tree stage builds the register tree and then taps each partition's clock pin
against the registers' mean arrival. These runs were made outside the flow,
each on a copy of T9b's placed and stitched database with the partition views
that T9b was placed against, on two threads, and are read with placement
parasitics.

Cause
-----

T9b with the stage as it was gives a spread of 200 ps at the slow corner:

::

   clock     corner  insertion  spread  (ps)
   clk       slow        444.0   199.7
   clk       fast        288.0   158.0
   clock pin slew           149.1 ps at most, slow corner

Three faults add up.

- The builder takes the free registers of both strips and the pin channel as
  one sink region. Its branch points fall on the engine and are legalized up
  to 47.5 um away, so the south strip hangs on nets of 110 to 150 um
  without a buffer (leaf buffer inputs at 131 to 135 ps of slew). The free
  registers of the north strip arrive at 373 to 425 ps and those of the
  south strip at 451 to 504 ps, with about the same depth (12 or 13 cells).
- The 86 gates form a macro tree of their own (CTS-0011, clusters of four
  within 335 um), and each gated net its own tree. Most gated branches are
  tight (a few ps) but follow their strip, from 47 ps before the free registers'
  mean in the north to 100 ps after it in the south. The latest are gates
  whose registers lie in two or three regions: the event counters of lanes
  2 and 3 (kind 2) have halves in both strips, and the update port's
  capture gate has 6, 20 and 46 registers in the north strip, the pin
  channel and the south strip.
- The 149 ps slew is one such gated tree. Its branch points fell on the
  engine, and one leaf buffer was legalized into the pin channel, 130 um
  from its seven registers in the south strip.

The port registers on ``clk`` (the capture registers of ``upd_*`` and the
update port's outputs, 82 in all) lie from 34 ps before to 81 ps after the
mean (``u_update.id[1]``), because the capture gate is the second latest
branch.

Fix
---

The tree is now built by region and balanced at the inputs of its branches
(``cts_top.tcl``):

- A register belongs to the north or south strip, the pin channel, or the
  channel between the lanes of a row, by its position against the engine and
  the lane rows.
- Each gate is placed at the middle of its registers. A gate whose registers
  lie in more than one region keeps the largest group and is copied, with the
  same clock and enables, for each other region (27 copies of 26 gates on
  T9b), so that no gated tree crosses the engine.
- Each region has a trunk buffer (at the west end of a strip, beside the
  port for the pin channel, at the mouth of a lane channel from its strip's
  trunk), and below it one root for its free registers and one for its
  gates. The builder makes one tree for every root and gated net.
- The branches (each root of free registers and each gate) are balanced to
  the latest of them. The lead that a region's branches share goes ahead of
  its trunk buffer, then each early branch gets delay buffers beside its own
  input, as many in each pass as its lead measures in BUFx12 delays (23 ps),
  and the last buffer is sized from BUFx2 to BUFx12. Buffers are only
  added, and each pass is measured again after legalization, so the passes
  end (two or three on T9b). ``reports/cts_balance.txt`` lists every branch.
- The partition taps and the root delay follow as before, from the new mean.

Trials
------

- T9d fed a gate with registers in several regions through a feed buffer in
  each, so that the gate (an ICGx1) drove the wires across the engine. Those
  branches came out 150 to 180 ps late, every other branch was delayed to
  meet them, and 8 passes of one buffer each did not reach them (688 delay
  buffers). It was stopped.
- T9e copied such gates instead. The branches came within 371 to 388 ps
  with 304 delay buffers, 129 of them in the pin channel, whose region is
  clocked early because it is near the port. The process then ended without
  a message in the tap step, and no figures were written.
- T9f added the regions' shared delay at the trunks (129 delay buffers). Its
  spread of 56 ps came from the north strip alone, whose tree reached the
  registers between the north lanes and placed a branch there (at
  y = 279 um), which clocked the strip's west end 55 ps after its middle.
- T9g gives the lane channels regions of their own.

Results
-------

All figures come from the stage's own reports (``cts_summary.txt``,
``cts_partitions.txt``, ``cts_balance.txt``) and, for the branch and port
figures, from a scratch script on the written ``cts.odb`` with the same
constraints and placement parasitics.

The stage's own lines for T9g:

::

   branch target 355.7 ps at the slow corner, 96 delay buffers
   clock     corner  insertion  spread  (ps)
   clk       slow        449.1    35.7
   clk       fast        273.5    25.3
   clock pin slew           57.2 ps at most, slow corner
   top register mean arrival 449.6 ps at the slow corner, 5 root delay buffers

=====================================  ===============  ===============  ===============
figure (placement parasitics)          T9b (before)      T9f              T9g
=====================================  ===============  ===============  ===============
insertion, slow / fast (ps)            444.0 / 288.0    450.4 / 274.7    449.1 / 273.5
arrivals, slow (ps)                    373.2 to 572.8   423.1 to 479.4   434.2 to 469.8
spread, slow / fast (ps)               199.7 / 158.0    56.3 / 53.5      35.7 / 25.3
free registers' spread, slow / fast    130.6 / 105.9    56.3 / 53.5      35.6 / 24.8
gated branches from the free mean,     -47.1 to +99.5   -13.7 to +15.6   -13.0 to +11.5
slow (ps)
same, fast (ps)                        -43.3 to +78.8   -11.4 to +2.1    -9.1 to +4.5
widest gated branch, slow (ps)         37.4             10.3             5.7
port registers from the mean, slow     -33.5 to +81.2   -6.0 to +28.9    -5.6 to +11.5
same, fast (ps)                        -28.4 to +62.1   -4.8 to +38.1    -2.6 to +6.1
clock pin slew, worst (ps)             149.1            43.2             57.2 (a)
engine pin, arrival / target (ps)      101.3 / 110.7    118.2 / 116.0    118.2 / 114.6
lane pins, arrival (target) (ps)       245.0 to 250.8   250.9 to 252.1   250.1 to 252.1
                                       (245.7)          (251.0)          (249.6)
root delay buffers                     5                4                5
delay buffers in the tree              none             129              96
setup WNS after repair, slow (ps)      -2.4             +5.8             +5.2
hold WNS after repair, fast (ps)       +3.9             0.0              +2.4
run time (s)                           1,800            2,184            1,995
=====================================  ===============  ===============  ===============

(a) At lane 1's clock pin, driven by its tap chain, whose last buffers are
sized for arrival. The worst register clock pin of T9g is 31.9 ps.

The port registers are the 82 registers on ``clk`` at the ends of paths from
the ``upd_*`` ports. The slack figures come from a separate session on each
``cts.odb``, because the stage's summary shows only misses. There, T9b's
setup at the slow corner misses by 2.4 ps, and the stage's own report reads
-4.5 ps from ``upd_valid`` into ``upd_ready``. Hold repair ends with every
endpoint met in all three runs but short of the 10 ps margin (RSZ-0064):

::

   [INFO RSZ-0046] Found 568 endpoints with hold violations.
       0 | ... | -130.877 | -23494.443 | u_ring.u_reset_sync.stage1$_DFF_P_/SI
   final | ... |    2.132 |      0.000 | u_lane1/lk_req_tag[5]

The counters into ``u_regs.read_data``, which missed hold by 23 ps at
sign-off on T8, keep about 26 ps at the fast corner in T9g. The free
registers of the south strip arrive 12 ps after those of the north strip
(means of 454.1 and 441.2 ps), which is most of what is left of the spread.
The engine pin is 3.6 ps late, because the root delay comes in whole
buffers.

What was not checked
--------------------

- Only placement parasitics were read. The tree was neither routed nor
  extracted, and ``signoff`` was not run, so the clocks group, the port
  skew at the typical corner and the hold at the routed fast corner are
  open until the next full top run.
- The copied gates change the netlist (27 ICG cells, and each enable net
  gains a load). Equivalence and the scan shift simulation were not run on it.
- The specification still says that the top does not balance its gated
  branches against the free ones, and needs the new wording.

Run T9
------

The first build of the revised floorplan (clock port at the north strip's
west end) met its tree stage at the slow corner, but its global route then
showed the pipe inputs of lane 3 missing hold at the fast corner by up to
95 ps, lane 2 by 32 ps and lane 1 by 10 ps. The tap chain of lane 3 was one
BUFx12 beside the port driving about 250 um of wire to the buffers beside
the lane's pin. That wire's delay hardly changes between corners, while the
top's tree, made of cells, is about 40% faster at the fast corner, so the
lane was clocked about 120 ps late against the top's registers there:

::

   0.66   17.51  213.70  250.44 ^ clock_tap_26/Y (BUFx2_ASAP7_75t_L)
   ...
                  99.42  386.23   library hold time
                         -95.14   slack (VIOLATED)

The trunk to each partition pin is now repeated every 50 um along the pin
channel and then along the strip, so every tap chain is made of cells, as
the tree is. The route's hold patch also stopped on the first of those
paths (RSZ-3017), since it tried to put a delay cell on a pipe net, which is
marked to keep buffers off. It now leaves such nets alone.

=====================================  ===============  ===============
tree stage, placement parasitics       first build      T9
=====================================  ===============  ===============
register insertion, slow / fast (ps)   466.5 / 286.8    489.5 / 300.9
register spread, slow / fast (ps)      41.6 / 29.3      41.6 / 29.3
clock pin slew, slow (ps)              49.6             50.1
lane pins, slow: arrival / target      255.2 / 254.7    277.6 / 277.7
worst pipe input hold, fast (ps)       -95.1 (lane 3)   -5.4 (lane 3)
=====================================  ===============  ===============

The repeaters cost about 23 ps of root delay, since the partitions' pins must
now be reached through more cells before the top's registers. The lanes'
pipe inputs keep 30.2, 14.9, 5.8 and -5.4 ps of hold at the fast corner
(lanes 0 to 3, placement parasitics), so the chains, balanced at the slow
corner, still differ by about 35 ps at the fast one, and lane 3, with the
longest chain, is clocked latest there.

At T9's global route (no overflow after its congestion iterations), setup
read -17.1 ps at the slow corner on the reset of the route counters' clock
gates (``u_reset.lane_rst_n[0]`` to ``u_update.gen_count[24]``'s gate
enable, five placement buffers deep), and hold -3.1 ps at the fast corner;
the hold patch then added three delay cells.

T9's detailed route converges more slowly than T8's: 18,581 markers after
the first pass, then 6,374, 5,138, 1,771, 1,165, 909 and 676 (T8: 10,456,
2,389, 1,916, 129 and 0), on seven threads, about 20 minutes a pass. It had not ended when this record was
written, so T9 has no routed timing, sign-off or flat timing yet.

Where T9's markers lie
----------------------

The route was started again from T9's global route with a marker report after
every pass (eight threads). It repeats the first run pass for pass and then
goes on slowly: 18,581, 6,374, 5,138, 1,771, 1,165, 909, 676, 570, 508, 467,
294 and 249 markers after twelve passes, 20 to 30 minutes a pass, with only
one or two threads busy in the later passes. After the eleventh pass 290 of
the 294 markers lay in the north strip's west corner. After the first pass, 5,113 of the 6,374 markers
lie in the strip above the engine and 3,003 of them in one 20 x 20 um corner
of it, x 10 to 30 um, y 220 to 240 um. They are end-of-line keep-outs (2,582),
spacings and shorts on M2 to M4:

::

   markers 6374
   regions [('north strip', 5113), ('south strip', 1039), ('pin channel', 217), ('engine', 4)]
     x   10.0-  20.0  y  220.0- 230.0  1203
     x   20.0-  30.0  y  220.0- 230.0  1117
     x   10.0-  20.0  y  230.0- 240.0  463

That corner holds the 33 route counters (``u_update.gen_count``), their read
multiplexer into ``u_regs.read_data`` and the next-count nets that reach every
counter (``_04942_``, 34 pins). Their cells fill 59% of the strip there at
placement, against about 52% along the rest of it, and 75% after the tree
stage, which adds the counters' gated trees (three BUFx16f each), 37 balance
buffers and 23 slew buffers in the same corner. The global route's guides
give the demand: about 9,900 um of guide per 100 um2 there, twice the strip's
mean, 90% of it on the top's own nets, 8% on clock nets and 2% on partition
and port nets. The engine's channel and lane 0's pins are not the cause.

The strips themselves are out of balance. The floorplan splits their rows in
half (12.96 um south, 15.12 um north), but the ring node, the route counters
and their read multiplexer draw the larger part of the top's logic north:

=============================  ==================  ==================
T9, cells in each strip        placement           tree stage
=============================  ==================  ==================
north strip (2,658.5 um2)      1,356.9 um2, 51.0%  1,622.3 um2, 61.0%
south strip (2,278.7 um2)      752.1 um2, 33.0%    882.6 um2, 38.7%
=============================  ==================  ==================

A picture of T9's placement density after its global route shows the same:

.. image:: images/lpm_top.T9.density.png

Trial T11: strips split by their logic
--------------------------------------

T11 gave the south strip 35% of the strips' rows (10.80 um) and the north
strip the rest (17.28 um), the same die, and ran to its global route:

=====================================  ===============  ===============
figure                                 T9               T11
=====================================  ===============  ===============
setup at placement, slow (ps)          +21.2            -1.1
register spread, tree stage, slow      41.6             25.9
clock pin slew, tree stage (ps)        50.1             70.9
setup / hold at global route (ps)      -17.1 / -3.1     -18.1 / -9.5
overflow (extra iterations)            0 (6)            0 (3)
north strip, global route              61.0%            55.7%
south strip, global route              38.7%            39.1%
corner density, x 10 to 30 um          66 / 75%         61 / 77%
guide demand in the corner (um)        9,911 / 9,869    9,680 / 9,530
=====================================  ===============  ===============

The north strip as a whole eased, but the counters' corner did not: global
placement packs that cluster to its target density whatever room the strip
has, and the tree stage adds its gated trees there. The slowest clock pin
of the tree stage (70.9 ps, the ring's reset synchronizer) came back to
55.8 ps at the global route. The split alone is therefore not taken into
the flow; the corner's own density is the lever (a lower placement density
for the top, or padding on the counters' cells), and neither was run.

Trial T10: a sparse corner
--------------------------

T10 gave global placement a partial blockage over the strip's west end
(x up to 40 um) at 70% density, removed before legalization. The corner fell
to 37% at placement, but 99 of the 497 counter and ring register cells went
to the south strip, and the read multiplexer then crossed the engine:

::

   NET net1365 driver place1365
      _19789_     41.5   121.8
      _19412_     60.6   224.9
   slack -207.1 (u_regs.address[2] to u_regs.read_data[2], global route)

=================================  ============  =============
figure                             T9            T10
=================================  ============  =============
corner density, placement          55 / 59%      37 / 38%
setup, global route, slow (ps)     -17.1         -207.1
ring_clk clock pin slew (ps)       50.1          117.5
guide demand in the corner (um)    9,911 / 9,869 8,972 / 10,042
=================================  ============  =============

The demand in the corner hardly changed, since the counters' nets still pass
through it, and the ring's input registers at the west edge were left on a
97 um leaf wire from a buffer at x = 100 um. At 85% the cluster stayed in the
north strip, but global placement stopped at an overflow of 0.19 and
legalization failed (DPL-0036). T10 was not routed further, and the partial
blockage is not in the flow.

A regional cut of the global router's M2 to M4 capacity in the corner (55%,
45% and 30%) was also tried on T9's tree. The router had not removed its
overflow after 60 congestion iterations when this was written, against 6 for
T9, and holding back the same share of M2 to M4 everywhere had not after 96.

Run T13: a leaner gated tree and a spread corner
------------------------------------------------

T9's corner held 240 registers, 22 clock gates and, after the tree stage,
69 BUFx16f: the tree builder roots every tree that it builds in the root
buffer and gave the leaves the same size, so each counter's gate of twelve
registers had three BUFx16f below it, and two balance buffers beside it.
T13 starts from T9's placement and changes two things.

- Tree stage. A gated tree of at most three leaves loses its root buffer and
  is driven by its gate, and a leaf that drives registers only becomes a
  BUFx4 (``CLOCK_LEAF_BUFFER``). On T13 this took out 59 roots and resized
  118 leaves. The stage also takes a lead shared by all gates of a region
  once, ahead of their root, but no region had one: some gate of each
  region is already within a buffer of the latest branch, so the balance
  still adds its delay buffers beside the gates (174 in all, against 158).
- Global route stage. Every cell in a 20 x 15 um window above 68%
  (``ROUTE_SPREAD_LIMIT``) gets a site of padding on each side and is
  legalized again before the global route (6,113 cells in 93 bins of
  5 x 5 um, moved 1.5 um on average and 12.0 um at most in a trial on the
  same database).

=========================================  ===============  ===============
figure                                     T9               T13
=========================================  ===============  ===============
corner x 10 to 30 um, tree stage           70.0%            65.0%
BUFx16f in that corner                     69               2
densest 20 x 15 um window, tree stage      80.1%            75.2%
densest window, global route               80.1%            72.8%
setup at the tree stage, slow (ps)         0.0              -7.4
register spread, tree stage, slow (ps)     41.6             41.6
clock pin slew, tree stage (ps)            50.1             52.3
setup / hold at global route (ps)          -17.1 / -3.1     -56.8 / 0.0
overflow                                   0                0
=========================================  ===============  ===============

The detailed route of T13 (eight threads) went no better than T9's, and
was stopped during its sixth pass:

=====  ===========  ===========
pass   T9 markers   T13 markers
=====  ===========  ===========
0      18,581       15,590
1      6,374        6,087
2      5,138        5,190
3      1,771        1,843
4      1,165        1,422
5      909          1,251 at 90% of the pass
=====  ===========  ===========

Neither change is taken into the flow: the corner's density was not what
held the router back (next section), and the spread cost 40 ps of setup
at the global route.

T13's one setup miss at the global route is the clock gate copy that the
tree stage puts in the south strip for lane 0's fifth event counter
(``u_icg_south``). Its enable comes from lane 0's reset register in the
north strip and crosses the engine through two wire buffers, against the
gate's 50.8 ps of setup. T9's miss was also at a gate's enable, that of
route counter 24 (``u_update.gen_count[24].u_count_gate.u_icg``).

Where the top's nets cross
--------------------------

The revised floorplan splits the top's logic into two strips, which only
the engine's pin channel (8.208 um, M2 to M7) and M7 over the engine join.
Global placement decides which logic goes to which strip. In T9, 335 nets
have pins in both strips, against 18 in T8, whose west column held most of
the top's logic in one piece. T9's global route runs 112 of them through the
pin channel and 223 over the engine. Their drivers, traced back through
repair buffers to the first named cell, are mostly unnamed logic (215), the
lanes' event counters (59), the miss queues (30) and the fill return (16).

At the north end of the channel, 138 nets turn out of it into the north
strip, the engine's own nets to that strip and the crossing nets together,
and 111 at its south end. The north end is where T9's markers lie (x 10 to
30 um, y 220 to 230 um), beside the route counters. So the corner carries
both the counters' dense local wiring and the turn of the channel's nets
into the strip, which the global route, with no overflow there, does not
weigh.

Trial T15: the route counters in the south strip
------------------------------------------------

The counters are written from the update port, which faces the south strip,
and read through the register read multiplexer. T15 tried to hold the
counters' registers and ``u_regs`` (497 cells) at the south strip's west end
during global placement, with an inclusive region and group of the
database (55.08 x 10.80 um over the strip's rows). Global placement
diverged both times it was run (GPL-0305): the group's own overflow stayed
at 1.11 from its first iteration to its last, on a grid of 16 bins, so the
placer never spread the group inside its box. T15 went no further, and the
placement group is not in the flow.

::

   [INFO GPL-0015] Region area:                   594.864 um^2
   [INFO GPL-0030] Number of bins:                     16
         660 |   1.1113 |  2.755548e+06 |   -7.32% |  7.39e+00 |  (place_group)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Trial T16: the crossing nets held out of the channel
----------------------------------------------------

T16 took T9's tree and held back a share of M2 to M6 over the whole pin
channel in the global route (``set_global_routing_region_adjustment``), so
that the nets between the strips would go over the engine on M7 instead. At
half, the route ended without overflow but moved only 8 of them, and the
north mouth still took 134 nets (138 in T9). At 80% the router was still
removing overflow after 31 extra iterations (T9 needed 6) and was stopped.
The adjustment is not in the flow.

=================================  ============  ============  ============
figure                             T9            T16, 50%      T16, 80%
=================================  ============  ============  ============
crossing nets in the channel       112           104           n/a
nets out of the north mouth        138           134           n/a
setup / hold, global route (ps)    -17.1 / -3.1  -24.7 / -5.7  n/a
overflow                           0 (6)         0             stopped
=================================  ============  ============  ============

Run T17: a keep-out at the channel's north mouth
------------------------------------------------

T17 keeps logic out of the north strip's lowest 5.4 um from the die's west
edge to 10.8 um past the engine's west edge (``MOUTH_KEEPOUT``, a soft
blockage of the floorplan, as over the channels), so that the nets turning
out of the pin channel find that corner free. It was run from the floorplan
on, with T9's scripts otherwise.

=========================================  ===============  ===============
figure                                     T9               T17
=========================================  ===============  ===============
setup at placement, slow (ps)              +21.2            +22.7
strip x 2 to 25 um, placement              54.7%            36.2%
strip x 2 to 25 um, tree stage             67.8%            44.0%
densest 20 x 15 um window, tree stage      80.1% (x 15)     75.9% (x 25)
register spread, tree stage, slow (ps)     41.6             29.9
clock pin slew, tree stage / global route  50.1 / 60.1      81.3 / 56.4
nets with pins in both strips              335              370
nets out of the north mouth                138              132
setup / hold at global route (ps)          -17.1 / -3.1     -69.1 / 0.0
overflow (extra iterations)                0 (6)            0 (7)
=========================================  ===============  ===============

The counters' cluster moved east of the keep-out rather than thinning out.
T17's setup miss at the global route is lane 1's miss queue, whose head
register was placed in the south strip while its logic stayed in the north
one: the last two gates drive 23 and 24 fF across the engine (193 and 273 ps
of slew), and the global route stage repairs nothing on the top.

Its detailed route (eight threads, against T9's second route and T8)
started better than T9's and was still running when this was written:

=====  ===========  ===========  ===========
pass   T8           T9           T17
=====  ===========  ===========  ===========
0      10,456       18,581       13,528
1      2,389        6,374        4,757
2      1,916        5,138        4,041
3      129          1,771        1,007
4      0            1,165        757
=====  ===========  ===========  ===========

The keep-out is a patch of the working tree after commit ``0400527``
(``floorplan_top.tcl``, ``MOUTH_KEEPOUT`` in the top's settings and the
floorplan stage's inputs), not yet in the flow.

Run T18: setup repaired at the global route
-------------------------------------------

T18 is T17 with one change at the global route: the top, which leaves out
the stage's net-by-net slew repair, now repairs setup path by path there
(``ROUTE_SETUP_REPAIR``, at most 20 passes), so that a register which
global placement puts across the engine from its logic gets its wire
buffered or its driver sized. On T17's tree this resized ten cells and left
+3.1 ps of setup at the slow corner, without overflow. Its detailed route
(eight threads, with the markers written after every pass,
``ROUTE_REPORT_STEP``) repeated T17's: 13,503, 4,674 and 4,198 markers
after three passes, when it was stopped. After its second pass, 3,813 of
the 5,035 markers lay in the north strip, 1,488 of them at x 20 to 40 um,
y 220 to 230 um, where the route counters had gone once the keep-out held
them back from the channel.

Where the demand comes from
---------------------------

We summed the global route's guides over 10 x 5 um windows of M1 to M6 on
T8, T9 and T18. The densest window of T8, whose route converged, held
4,031 um of guide; T9's held 6,219 um and T18's 5,791 um, and both had a
run of windows above 4,000 um along the whole north strip. In the 20 x
15.12 um corner of T18 at x 20 to 40 um, nets shorter than 20 um gave about
as much demand as in T8's densest 10 x 30 um (12,116 against 12,848 um),
but nets longer than 60 um gave 6,781 um against 2,322 um. Of that, 3,894 um
came from 126 nets with pins in both strips. Traced back to their drivers
they are the register read path: route and event counters placed in the
south strip and read by the ring node's read multiplexer in the north
strip, with the multiplexer's own gates split between the two.

The ring node sat in the north strip because its input and the clock and
reset pins stood on the west edge beside that strip, while the update
port, which writes the route counters, stood beside the south strip.

Trial T19: padded cells
-----------------------

One site of padding on each side of every cell during global placement
raised the utilization that the placer sees to 65.2% against its target of
0.66, and global placement diverged (GPL-0305) at an overflow of 0.63.
Padding is not in the flow.

Runs T20 to T22: the ring node with the update port
---------------------------------------------------

T20 moved the ring input, the clocks and the resets to the west edge beside
the south strip, next to the update port, and the ring output to the east
end of the south strip. The south strip then holds the update sequencer,
the counters, the read multiplexer and the ring node, so it took 60% of the
strips' rows (17.28 um, the north strip 10.80 um, same die), and the
keep-out at the channel's end was given to both strips. T21 is T20 with the
setup repair moved to the end of the global route stage (below). T22 is T21
with each scan chain's ports beside the strip next to its partition, since
lane 3's chain output in T21 drove the far end of the west edge (scan_out[7]
at -24.2 ps in the functional mode).

==========================================  =============  =============  =============
figure                                      T18            T21            T22
==========================================  =============  =============  =============
nets with pins in both strips, placement    350            205            200
cells north / south strip, placement (um2)  1,292 / 808    610 / 1,491    603 / 1,503
setup at placement, slow (ps)               +22.7          +5.9           +69.9
register spread, tree stage, slow (ps)      29.9           49.6           39.2
setup / hold, global route (ps)             +3.1 / 0       -24.2 / -5.9   0 / -3.1
clock pin slew, global route (ps)           56.4           58.8           79.1
overflow                                    0              0              0
densest 10 x 5 um window (um of guide)      5,791          5,165          5,220
==========================================  =============  =============  =============

The setup repair first ran before the hold patch's incremental global
route. On T20 it found no violation (+11.8 ps), but after the hold patch,
which added no cell and moved none, the new parasitic estimate read the
miss arbiter's select net from lane 2's queue to the engine's miss key
register 138 ps slower with the same wire length, and the stage ended at
-126.9 ps. The repair now runs last, on the estimate that the stage reports.
On T21 it resized two cells and cloned one, which took that path from
-126.9 ps above the scan output's -24.2 ps, and on T22 it ended at +10.4 ps
as the repair reads it.

The detailed routes (T21 on eight threads, T22 on seven, markers after
every pass):

=====  ===========  ===========  ===========  ===========
pass   T8           T18          T21          T22
=====  ===========  ===========  ===========  ===========
0      10,456       13,503       10,678       10,818
1      2,389        4,674        3,019        3,098
2      1,916        4,198        2,624        2,736
3      129          stopped      196          395
4      0                         29           76
5                                16           20
6                                11           6
7                                3            5
8                                3            5
9                                0            1
10                                            1
11                                            0
=====  ===========  ===========  ===========  ===========

After pass 1, 2,711 of T21's 3,268 markers lay in the south strip, most of
them at x 30 to 40 um, the densest window of its global route. The last
three, after pass 7, were a clock net of a route counter's gate on M7 and
V6 beside a supply strap at (41.5, 120.0) um and a signal net against VSS
on M3 at (39.2, 119.9) um. The router's tenth pass, which works on the
tiles that keep their markers, cleared them. T21's route took 2 h 5 min,
and T22's 2 h 54 min.

T21 at sign-off
---------------

T21 (commit below) is the first top on the revised floorplan with a routed
layout. Its routed ECO stage made 2 swaps for setup and 20 for slew and
tapped the lanes' clock pins again (lane 1 from 287.8 to 269.6 ps, target
269.8 ps). The sign-off command then reads:

::

   SIGNOFF FAIL lpm_top (not signed off): 25 passed; failed: clocks, record; open: ir, slack, electrical
   fail hold/func/FF: -0.002823 ns (at least 0), lk1_req_key[12] to u_lane1/lk_req_key[12]; 2 of 7804 endpoints miss
   fail slew/func/SS: 27 pins over; worst u_miss_arbiter.gen_queue[2].u_queue.head[8]$_DFF_P_/D 0.4998 ns (at most 0.32)
   fail slew/func/TT: 60.006 ps (at most 60), u_ring.in_data[0]$_DFF_P_/CLK; 1 of 3518 pins over
   fail pending/port_skew/func/SS/clk: nothing fails under the pending row lpm_top:clocks:port_skew/func/SS/clk: remove the row
   error drop/VDD: power.sources: ['M9', 181.56, 7.24] lies on no wire of VDD

=========================================  ===================  ===================
figure                                     T8                   T21
=========================================  ===================  ===================
outline (um)                               189.6 x 330.5        180.144 x 345.600
aspect ratio                               1.74:1               1.92:1
router markers, DRC, LVS                   0, pass, pass        0, pass, pass
setup, slow (ps)                           +1.7                 +13.9
hold, fast (ps), endpoints                 -23.3, 52            -2.8, 2
port registers outside 44.45 ps            10 of 84             none
slew pins over 320 ps, slow                5                    27
clock pin slew, typical (ps)               79.4                 60.006
register spread, slow (ps)                 134.9, sign-off      64.8, route stage
=========================================  ===================  ===================

The two hold endpoints are pipe inputs of lane 1, which pass from the die
edge to the lane pin with no top cell, as planned, so no top repair can
delay them. The slew pins are the nets that cross between the strips,
mostly lane 2's miss queue into the arbiter beside the engine's miss pins,
which the top's global route does not repair for slew. The port skew rows
were removed, and the bump sites of the IR check were written again for
this die (``make bump-sources``), since the committed ones were T8's. Run
again with ``--record``, the command gives:

::

   SIGNOFF OPEN lpm_top (not signed off): 25 passed; open: ir, slack, clocks, electrical
   fail drop/VDD: 3.8834 % (at most 2), 27.2 mV at u_engine (94.176, 174.777)
   fail drop/VSS: 3.5823 % (at most 2), 25.1 mV at u_engine (94.176, 174.393)

The IR reading is again the command's, with the engine's power at its
centre line (``tool:``); ``check-ir-grid`` reads 1.09% (VDD) and 1.29%
(VSS) at the top and at most 1.83% with a partition's own drop. The other
own checks on T21 pass: four-state reset on the routed netlists, scan
shift through every chain, SLVT share (21.1% of the top), channels and
pipe port buffers. ``check-levels`` fails on the command's IR figure and on
the engine's spread, as before.

Flat timing on T21 with L8 and E7 (F6, extracted parasitics of every copy,
5% OCV, both modes at both corners; no endpoint unconstrained):

::

   MISS  setup/func/slow: worst slack -101.8 ps, total negative -105.8 ps
   MISS  hold/func/slow: worst slack -22.7 ps, total negative -184.3 ps
   MISS  hold/func/fast: worst slack -20.0 ps, total negative -1309.6 ps
   ok    setup/shift/slow: worst slack 345.0 ps, total negative 0.0 ps

The setup miss runs from ``scan_in[4]``, whose port T21 puts beside the
north strip, into lane 2's chain in the south row. T22 moves the south
partitions' scan ports beside the south strip. The hold misses are the
lanes' pipe inputs (``lk1_req_key[12]`` into ``u_lane1/p1_key_q[12]``), where
the lanes' clock pins are tapped 40 ps late for the pipe inputs' setup and
the flat run sees the lanes' own trees, which the top's run does not. F5's
-92.6 ps on the invalidation broadcast is gone.

T22 at sign-off
---------------

T22 is T21 with each scan chain's ports beside the strip next to its
partition (the north lanes' chains, bits 3 to 0, beside the north strip,
the rest beside the south strip). Its routed ECO stage made 28 swaps for
slew and tapped the lanes at 278.8 ps, since the top's tree came out later
than T21's. ``signoff run`` first ran in the trial's working tree, whose
pending list and run table were still those of commit ``0c2d553``, so it
failed on five pending rows with nothing left under them (port skew at
three corners and the clock pin slew at typical in both modes) and on the
comparison with T8's recorded figures. Run again with ``--record`` after
commit ``80f17ab``, with those rows removed, it reads the same figures:

::

   fail hold/func/FF: -0.005314 ns (at least 0), u_engine/fill_next_hop[3] to u_fill.fill_next_hop[3]$_DFF_P_/D; 7 of 7800 endpoints miss
   fail slew/func/SS: 16 pins over; worst place1315/A 0.428 ns (at most 0.32), _20631_/A 0.408 ns (at most 0.32)
   fail slew/func/TT: 5 pins over
   fail slew/func/FF: 4 pins over
   SIGNOFF OPEN lpm_top (not signed off): 26 passed; open: ir, slack, electrical

=========================================  ===================  ===================
figure                                     T21                  T22
=========================================  ===================  ===================
setup, slow (ps)                           +13.9                +15.9
hold, fast (ps), endpoints                 -2.8, 2              -5.3, 7
slew pins over 320 ps, slow / typ. / fast  27 / 18 / 15         16 / 5 / 4
clock pin slew, typical                    60.006 ps, one pin   met
port registers outside 44.45 ps            none                 none
register spread, slow, route stage (ps)    64.8                 33.4
router markers, DRC, LVS                   0, pass, pass        0, pass, pass
flat setup, func, slow (ps)                -101.8 (F6)          +11.9 (F7)
flat hold, slow / fast (ps)                -22.7 / -20.0 (F6)   -27.4 / -21.8 (F7)
=========================================  ===================  ===================

Flat timing on T22 with L8 and E7 (F7) meets setup in both modes. The
worst func setup path is now lane 3's fill index register into the top
(+11.9 ps), and the hold misses are the pipe inputs again
(``lk3_req_key[12]`` into ``u_lane3/p1_key_q[12]``, -27.4 ps at the slow
corner).

Run T24: slew and hold mended at the global route
-------------------------------------------------

T22 left 16 pins over the 320 ps slew limit at the slow corner and 7 hold
misses at the fast corner (-5.3 ps), all on nets that the top's global
route does not repair, since its repair pass is left out
(``ROUTE_SKIP_REPAIR``) and the tree stage's repair sees placement wires
only. The routed round (T23, ``eco_round.rst``) did not converge, so T24
mends both at the global route instead, where the detailed router still
routes every net.

We read T22's global route with its own parasitics (an OpenSTA session on
``global_route.odb``, outside the flow) and compared it with the sign-off
extraction:

- Every one of the 16 pins over the limit at sign-off reads over 208 ps at
  the global route (65% of the limit), but the route underestimates some
  by up to 1.5 times (``u_update.inv_done_in[2]``: 261.7 ps against
  390.8 ps, ``place1315/A``: 313.5 against 428.1 ps).
- The worst nets at the global route ran between the strips around the
  engine instead of over it on M7. ``_06556_`` (``_18404_`` in the south
  strip to ``_18405_/A2`` in the north strip, 30 um apart in x) went 64 um
  along the north strip on M2, 98 um down the engine's east edge on M3,
  inside the engine's core margin, and 33 um back on M2, about 8 kOhm of
  wire (448 ps at its input). Of the nets between the strips, 124 crossed
  over the engine on M7, 72 through the west pin channel on M3, M5 or M7,
  and 5 along the east edge on M3.
- The engine's fill outputs into ``u_fill`` read +9.0 ps of hold at the
  global route and -5.3 ps at sign-off, so the hold patch, which mends
  endpoints below 0, left them alone.

The changes (``global_route.tcl``, ``slew_patch.tcl``, ``hold_patch.tcl``):

- ``ROUTE_CLOSED_SIDES = lpm_engine east``: the band from 2.16 um inside
  the engine's east edge to the die's edge gets no capacity below M7. In a
  trial global route from T22's tree (no repair), ``_06556_`` and its
  neighbours then crossed on M7, and the worst setup before repair went
  from -31.6 to -12.6 ps with no overflow.
- ``HOLD_PATCH_MARGIN = 20``: the hold patch mends functional endpoints up
  to 20 ps, while scan inputs with slack are left alone.
- ``SLEW_PATCH_MARGIN = 35``: after setup repair, every net over 208 ps
  takes a stronger size of its driver in the same flavour, or a BUFx12f at
  the driver where none clears it.

At the global route, T24 against T22 (the stage's own report, slow and fast
corners together, global-route parasitics):

============================================  ==========  ==========
figure                                        T22         T24
============================================  ==========  ==========
cells                                         14,772      14,866
cell area (um2)                               2,507.1     2,521.6
hold patch delay cells                        0           57
slew patch: resized drivers, BUFx12f          n/a         44, 37
pins over 320 ps                              7           2
pins over 208 ps after the patch              n/a         17
setup, hold (ps)                              0.0, -3.1   0.0, -3.1
overflow                                      0           0
============================================  ==========  ==========

The hold left at -3.1 ps is on pipe inputs, whose nets take no top cell.
The two pins still over 320 ps (``_20631_/A``, 324.6 ps, and
``_18398_/A2``, 324.5 ps) are on nets whose patch buffer drives the wire
alone, where the wire's own resistance sets the slew. A second pass of the
patch in the same session stopped on EST-0104 (inconsistent parasitics
state) after an incremental route, so the patch runs once.

The detailed route followed T22's markers for three passes, held at 18
to 19 for three more in the south strip's densest window, where the
register read multiplexer's OA222 and OA22 cells stand (x 39 um, y
116.5 um), and against the VDD and VSS straps on M3 and M4, and then
cleared them in one pass of 72 minutes. It took 4 h 30 min on seven
threads, beside the lane's clean rebuild on eight:

::

   T22   13256, 3448, 2972, 409, 76, 21, 6, 5, 5, 1, 1, 0
   T24   13263, 3461, 2932, 279, 67, 27, 19, 18, 18, 0

The routed layout, with the crossings on M7 over the engine:

.. image:: images/lpm_top.T24.routed.png

``signoff run signoff/lpm_top.toml --only
timing,placement,macros,grid,routing`` on T24 (its own output folder):

===================================  ==================  ==================
figure                               T22 (whole run)     T24 (--only)
===================================  ==================  ==================
setup, slow corner                   +15.9 ps            +17.4 ps
hold, fast corner                    -5.3 ps, 7 ends     +0.5 ps
hold, slow corner                    met                 +19.1 ps
slew misses, slow / typical / fast   16 / 5 / 4          3 / 1 / 1
worst slew                           428.1 ps            338.8 ps
port skew, clock checks              met                 met
routing, placement, grid, macros     pass                pass
parasitics                           pass                fail, 35 nets
===================================  ==================  ==================

The hold misses are gone in both modes, and the worst hold is now a pipe
input (``lk1_req_key[12]``, +0.5 ps). The hold rows of the pending list
then fail as rows under which nothing fails.

The parasitics check fails because of the patch itself. It named each new
net with the same prefix as its buffer, and the numbering gave 37 nets the
name of their own buffer (``slew_patch_3002`` is both), which a Verilog
netlist cannot carry. The sign-off extraction left 35 of those nets
without parasitics. They are the short nets from each driver to its
buffer, so the slack and slew above rest on a few um of wire less than
the layout has. The flow's own extraction, which reads the database by
object and not by name, gives the same three slew misses. Commit
``5ffcc81`` names the new nets ``slew_net_``, and a patch of T22's global
route with it writes no name that is both a net and an instance. T24
itself was not built again.

The three pins still over the limit are on nets that cross through the
engine's west pin channel on M3 or M5 for about 100 um, although both ends
lie 35 to 65 um east of it: ``net1475`` into ``place1474/A`` (338.8 ps),
``net1499`` from a patch buffer into ``_20631_/A`` (326.5 ps) and
``net1525`` into ``wire1524/A`` (320.5 ps). A stronger driver does not
help there, since the wire's resistance sets the slew. The channel has
rows, and a buffer at the middle of such a route would halve it.

The whole ``signoff run`` of T24 was started as well, but it cannot pass
with the parasitics failure and had not ended when this record was
written. T24 is therefore not adopted. Its settings are not in the top's
configuration, whose scripts take them, and T22 stays the top's layout.
The next top run is T24's settings with the renamed nets, from the tree
stage, with a midpoint buffer for the nets whose slew the wire sets.

Why the flat run reads the pipe inputs worse
--------------------------------------------

The top's own run and the flat run disagree by about 40 ps on the hold of
a pipe input at the slow corner. We measured the same endpoint in both on
T21 and in the lane alone (ad hoc OpenSTA sessions on the sign-off
netlists and parasitics, not part of the flow):

=====================================================  ==========  ==========
figure (slow corner, ps)                               top run     flat run
=====================================================  ==========  ==========
launch reference, early (register nearest the mean)    451.8       431.6
lane 3 clock pin, late                                 271.2       271.2
hold requirement from the lane pin (view's arc)        155.1       177.0
hold, ``lk3_req_key[12]``                              +19.7       -22.7
=====================================================  ==========  ==========

- The budgets are measured from the mean arrival at the registers. In the
  top's run the partitions are timing views, so the mean is that of the
  top's own registers. In the flat run it takes in every register, and the
  engine's registers (mean 419.9 ps, midway between early and late) and
  the lanes' (463.9 to 466.2 ps) arrive before the top's own (484.5 ps),
  so the flat reference lies 20 ps earlier.
- The lane's view carries no derate inside the lane. Its hold arc for
  ``lk_req_key[12]`` is 155.1 ps, which is the lane's clock path and pin
  path at their nominal delays (219.8 + 3.2 - 67.9 ps). With the 5% derate
  they read 230.8 + 3.2 - 64.5 = 169.5 ps in the lane alone, and the flat
  run adds the tap's 33 ps slew at the lane's clock pin.
- The lanes' and the engine's insertion delays in the top's settings
  (254 and 335 ps, ``CLOCK_INSERTION``) were read in the partitions' own
  runs, where the clock port has the SDC's BUFx2 driving cell. Without it,
  as the top's tap drives the pin, the lane's clock path to
  ``p1_key_q[12]`` reads 230.8 ps (late) instead of 282.0 ps. The taps
  therefore put the lanes' registers 20 ps before the top's, not 40 ps
  after, and the engine's 65 ps before.

The first two together are the 42 ps. At the fast corner the same endpoint
reads -2.8 ps in the top's run and -20.0 ps in the flat run (17 ps).

