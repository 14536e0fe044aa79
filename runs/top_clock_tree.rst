Top clock tree
==============

The top's clock tree is built by its own stage (``cts_top.tcl``). It leaves
the partitions' clock pins on the tree as sinks whose timing models give
their insertion delay (``max_clock_tree_path``), so that the tree builder
clocks each pin early by that much. The first build ran on partition views
left over from placement and stopped in hold repair (RSZ-0060, 3,383
buffers, -394 ps left), with the lane pins clocked up to 967 ps. With the
routed partitions' views (T3):

::

   clock     corner  insertion  spread  (ps)
   clk       slow        673.1   204.5
   clk       fast        411.3   169.1
   clock pin slew           327.3 ps at most, slow corner

   partition clock pin arrival (ps), latest over the corners
   u_engine     244.0
   u_lane0      424.7  ...  u_lane3  487.8

Hold repair took 2,322 buffers and met hold at both corners. Setup misses
by 164.3 ps (TNS -17.6 ns, 217 endpoints), all on the pipe inputs into the
lanes:

::

   578.0 1305.9 v input external delay
    41.1 1346.9 v lk0_req_key[37] (in)
    35.2 1382.1 v input31/Y (BUFx6f_ASAP7_75t_SL)
    13.7 1395.8 v u_lane0/lk_req_key[37] (lpm_lane)
        1258.9 ^ u_lane0/clk (lpm_lane)
        -164.3   slack (VIOLATED)

Two causes add up. The top's registers are clocked late (673 ps mean, 205 ps
spread), because the builder put the 86 clock gates and the partitions on
one macro tree and delayed the register tree with chains of up to ten
buffers to match it, while each lane's registers switch at about 370 + 238
ps. And the port buffer with its wire takes 90 ps, where the lane's budget
allows 10 ps of top wire. These are the next work on the top: drive the
partitions' clock pins from a trunk of our own at their stated insertion
delays, and leave the pipe inputs unbuffered or with a small buffer at the
lane pin.

Global route
------------

With 25% of each layer held back the global route ran 25 congestion
iterations without clearing its overflow. The top now holds back 10%
(``ROUTE_ADJUSTMENT``), carries any overflow that remains to the detailed
router (``ROUTE_ALLOW_OVERFLOW``) and bounds the router at passes 0 to 3
(``ROUTE_END_ITERATION``), so that the run ends with a GDS and its markers
on record. With 10% held back the route still ended with overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              391824        110133           28.11%             3 /  0 / 12792
   M3              482190        133794           27.75%             0 /  3 / 6613
   M4              358927         87479           24.37%             3 /  0 / 4033
   M5              337479         42325           12.54%             0 /  2 / 108
   M6              259487         26740           10.30%             3 /  0 / 135
   M7              263803         11343            4.30%             0 /  0 /  0
   Total          2093710        411814           19.67%             9 /  5 / 23681

The whole die is lightly used, and the overflow lies where the top's own
cells sit: after the clock tree and 2,322 hold buffers they fill 65% of a
region that was sized at 50% and is a 17.7 um column and two 6.5 um strips,
so M2 to M4 run out of tracks there. The region needs to grow with the hold
buffers, or the hold buffers need to shrink with a better balanced tree.

At global route (T4) the overflowing route detours enough that setup reads
-909.2 ps at the slow corner and hold -189.1 ps at the fast corner, with
the registers' arrivals spread over 429 ps. The repair pass of the global
route stage had not finished its first iteration after 15 minutes on this
route and was stopped; the top now writes its global route without it.

Experiment: partitions off the tree
-----------------------------------

To separate the two causes, the tree stage was run once more on the same
stitched database outside the flow, with the partitions' clock pins taken
off before the tree and each driven after it by a BUFx12 beside the pin
from the clock port's net (hold repair left out). The top's own registers
still came out late:

::

   clock     corner  insertion  spread  (ps)
   clk       slow        687.7   171.4
   clk       fast        398.2   140.4

   partition clock pin arrival (ps), latest over the corners
   u_engine 316.6, u_lane0 358.2, u_lane1 376.3, u_lane2 339.5, u_lane3 360.4

So the lateness is the top's own tree: its registers spread over the west
column and two strips 330 um long, and the builder delays the register tree
by chains of buffers to meet the 86 gated branches. Taking the partitions off
the tree alone does not help. The next attempt balances the gated branches
coarsely or not at all, as the partitions do, and builds the top's trunk by
hand along the band, with each partition's pin tapped at the top's mean
arrival less the partition's stated insertion delay.

Detailed route
--------------

The router's markers after each pass: 66,992, 16,651, 11,659 and 8,527,
in 2 h 20 min on eight threads. The route is not clean, and the top's GDS
carries these markers.

Sign-off
--------

``signoff run`` on this layout (T5) gives SIGNOFF FAIL. It fails slack
(setup -938 ps at the slow corner, hold -155 ps at the fast corner),
electrical (237 pins over the slew limit), clocks (596 ps of clock pin slew
at typical, port registers 90 ps from the mean), routing (10,504 markers by
its own checker and 10 shorts, one VDD to VSS), IR (7.4% on VDD, 74% on
VSS behind that short), DRC (11 rules in the sampled windows), LVS and the
crossings. Levels is open, because the partitions are OPEN. Shift mode
meets setup at every corner (+0.39 ns at the slow corner). Bench, gate
simulation, equivalence, coverage, mutants, power (229.8 mW, 223.3 mW of
it in the partitions and SRAMs) and the constraint checks pass.

The crossings failure was a naming fault of the configuration: the
qualified crossing named ``u_ring.frame*``, which matches no register in the
layout, and left the ring node's ``address`` and ``write`` registers
unlisted. The entry now names them, and ``signoff run --only crossings`` on
the same layout passes.
