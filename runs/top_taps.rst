Top on the final partitions (T8)
================================

T8 rebuilds the top from its floorplan against the views of L7 and E7, the
partitions that give SIGNOFF PASS (``routed_eco.rst``). T7 had been built
against L4 and E3. Two changes came from T7's reports, and two more from
the trials below:

- The lane pins were clocked up to 28 ps early once routed, which gave
  T7's setup misses on the pipe inputs and most of its hold misses at the
  miss queues. The routed ECO stage now swaps the tap chains' flavours
  until each pin is within 2 ps of its target on the extracted layout.
- The engine's tap target follows E7's measured insertion of 335 ps
  (340 ps before).
- The tree stage's hold repair now stops short (RSZ-0064) on the gated
  route counters into the ring's read register, about 180 ps apart in
  clock arrival, so the global route ends with a delay-cell patch on the
  input of each failing path that has the most setup slack
  (``ROUTE_HOLD_PATCH``).
- The tree and the global route of T8 ran at four threads, the flow's
  default, and its detailed route at eight.

Trials that failed (T8a, T8c)
-----------------------------

Three more changes were tried after the tree and judged at global route,
and all were withdrawn.

- Leaf balancing, as in the engine, towards a 60 ps spread. On the top it
  diverged, because skipping the buffer ahead of a late leaf loads the net
  above it with the leaf's whole branch:

  ::

     Clock balance pass 1: median 328.1 ps, spread 294.6 ps
     Clock balance pass 10: median 336.1 ps, spread 222.8 ps
     Clock balance pass 11: median 622.1 ps, spread 433.4 ps
     Clock balance pass 12: median 621.7 ps, spread 409.2 ps

- A hold margin of 30 ps at the tree stage (T8a), for the lanes' miss
  outputs into the miss queues. The resizer gave up on the margin:

  ::

     [INFO RSZ-0046] Found 4868 endpoints with hold violations.
         final |       8 |     182 |            0 |    +0.9% | -53.670 | -202.735 | u_regs.read_data[8]$_DFFE_PP_/D
     [WARNING RSZ-0064] Unable to repair all hold checks within margin.

- A fanout limit of 24 in the tree stage's repair (T8a with the 30 ps
  margin, T8c with 10 ps and the hold patch), because one select net of a
  miss queue with 87 loads had read 383 ps of slew in T7. It split the
  address decode into the ring's read register with BUFx2 cells, and the
  hold repair stopped at -64.9 ps after the tree. Without it the same tree
  stopped at -31.7 ps, and the hold patch then brought the global route to
  -9.1 ps.

==========================  ==========  ==========  ==========  ==========
figure (flow)               T7          T8a         T8c         T8
==========================  ==========  ==========  ==========  ==========
hold margin, fanout limit   10, none    30, 24      10, 24      10, none
hold patch                  no          no          yes         yes
setup after the tree        -2.4 ps     -7.4 ps     -0.1 ps     -3.6 ps
hold after the tree         0.0 ps      -53.9 ps    -64.9 ps    -31.7 ps
setup at global route       -30.8 ps    -58.3 ps    -42.5 ps    -46.1 ps
setup TNS at global route   -216        -1,658      -774        -208
hold at global route        -9.3 ps     -79.9 ps    -66.3 ps    -9.1 ps
hold TNS at global route    -116        -471        -588        -46
slew misses, global route   (a)         3           0           5
cells at global route       14,744      18,508      15,466      15,270
==========================  ==========  ==========  ==========  ==========

Setup is read at the slow corner and hold at the fast corner, all by the
flow with global-route parasitics. (a) T7's electrical report at global
route is empty, so its count there is not known; its sign-off counted 52
pins over. T8's worst setup path at global route runs from a miss queue's
``head_valid`` to ``engine_miss_key`` in the miss arbiter, and its worst
hold path from ``engine_upd_length`` to the same register. The global route
ends with no overflow (11.2% of the resources used).

T8 was routed from this state.

Routed and signed off (T8)
--------------------------

The detailed route converged to no marker in 1 h 30 min on eight threads.
The routed ECO stage then read the extracted layout:

::

   before   setup -50.3 ps slow, hold -33.0 ps fast, 36 slew misses
   after    setup 1.7 ps slow, hold -23.3 ps fast, 18 slew misses
   swaps    24 for setup, 155 for hold, 18 for slew
   tap      u_engine   104.5 ->  104.5 ps, target  106.8 ps (slow corner)
   tap      u_lane0    232.8 ->  241.8 ps, target  241.8 ps (slow corner)
   tap      u_lane1    213.9 ->  235.6 ps, target  241.8 ps (slow corner)
   tap      u_lane2    229.5 ->  241.8 ps, target  241.8 ps (slow corner)
   tap      u_lane3    205.1 ->  241.4 ps, target  241.8 ps (slow corner)

Routed, the lane pins came out 9 to 37 ps early, more than in T7, and the
swaps brought three of them to their target; lane 1's chain ran out of
slower flavours 6 ps short. Setup at the slow corner is met.

``signoff run`` gives SIGNOFF OPEN in substance: setup, routing, DRC,
LVS, crossings, power and levels pass, and each miss below is listed in
``signoff/pending``. The run itself ended SIGNOFF FAIL, because seven rows
of the pending list no longer had a miss under them (setup and the hold
rows at the slow and typical corners) and the recorded figures in
``runs/signoff.csv`` were T7's; both were brought up to date after it. A
second run of the groups that had changed, with the new rows, reads:

::

   OPEN  electrical   6 of 13 items passed
   OPEN  slack        28 of 30 items passed
   OPEN  clocks       11 of 16 items passed
   OPEN  ir           0 of 2 items passed
   PASS  record       4 of 4 items passed
   SIGNOFF PARTIAL lpm_top (not signed off): 1 passed; open: ir, slack, clocks, electrical; not run: ...

The other groups passed in the full run, so every miss of T8 is now on the
pending list, but no full run has given the OPEN verdict itself.

::

   setup/func/SS  0.001667 ns (at least 0)
   hold/func/FF   -0.023255 ns (at least 0), u_events.gen_lane[0].gen_kind[3].count[26]$_SDFF_PP0_/QN to u_regs.read_data[26]$_DFFE_PP_/D; 52 of 7797 endpoints miss
   slew/func/SS   5 pins over; worst _18328_/A2 0.463 ns (at most 0.32)
   port_skew/func/SS/clk: 0.071949 ns (at most 0.04445), u_update.upd_ready$_SDFFE_PP0P_/CLK at 0.5134, mean 0.4414; 10 of 84 port registers over
   slew/func/TT   79.379 ps (at most 60), u_miss_arbiter.gen_queue[3].u_queue.in_data[4]$_DFF_P_/CLK; 1 of 3518 pins over
   drop/VDD       4.0647 % (at most 2), 28.5 mV at u_engine (103.68, 163.977)
   drop/VSS       3.9704 % (at most 2), 27.8 mV at u_engine (103.68, 163.593)

=============================  ================  ================
figure (sign-off)              T7                T8
=============================  ================  ================
partitions                     L4, E3            L7, E7
setup, SS / TT / FF            -18.5 / n/a /     +1.7 / +82.0 /
                               n/a ps            +123.8 ps
hold, SS / TT / FF             -11.4 / -12.7 /   +24.1 / +3.8 /
                               -29.1 ps          -23.3 ps
hold endpoints missed (FF)     174               52
slew pins over, SS             52                5
port register skew             met               71.9 ps, 10 over
clock pin slew, TT             met               79.4 ps, 1 over
IR VDD / VSS                   4.06 / 3.97%      4.06 / 3.97%
cells, wire length             14,744, 154.6 mm  15,270, 158.4 mm
router markers, DRC, LVS       0, pass, pass     0, pass, pass
=============================  ================  ================

IR drop
-------

The drop that the command reports lies at one line in each partition. It
puts each partition's whole power (the engine's 86.9 mW) on the nodes of the
partition's M6 straps along its vertical centre line (x = 103.68 um for the
engine), so the current of a 168 um wide partition enters the grid within a
few microns. In the same run's voltage file the top's own cells drop at most
1.30% on VDD and 1.15% on VSS, the lanes' centre lines about 1.6%, and the
engine's centre line 4.06%. The grid of T7 and T8 is the same. The item is
listed as a fault of the command (``tool:``). A denser grid at the centre
lines alone would change the reading without changing how the partitions
are fed, and was not tried.

Flat timing (F4)
----------------

``check-flat-timing`` on the routed netlists and extracted parasitics of
T8, L7 and E7:

::

   MISS  setup/func/slow: worst slack -92.6 ps, total negative -123.4 ps
   MISS  hold/func/fast: worst slack -23.3 ps, total negative -722.6 ps
   ok    setup/shift/slow: worst slack 400.6 ps, total negative 0.0 ps
   MISS  hold/shift/fast: worst slack -18.9 ps, total negative -521.9 ps
   MISS  constrained/shift/slow: 14061 unconstrained endpoints or unclocked register pins

The setup miss runs from ``u_update.lane_inv_prefix[16]`` into lane 1's
``inv_prefix_q[16]``. The invalidation broadcast is driven by a BUFx3 into
65 fF, and reaches the lane pins with 783 ps of slew, so the lane's first
delay cell takes 350 ps. The top's own timing does not see this, because
the lane's timing view gives its input pins no slew limit, so the top's
repair never buffered the net; the top's sign-off reads setup met. The
next top run should set a slew limit on the partitions' input pins in the
flow, so that repair buffers the broadcast to each lane. The hold misses
are the top's own.

Own checks on T8 with L7 and E7: SLVT share 11.3% (top 20.0%), scan shift
through all chains at every level, channels and pipe port buffers pass;
``check-levels`` misses as listed in ``signoff/pending``. The four-state
check passes on the RTL and synthesized netlists of every level, and on the
routed netlists of L7 and E7; it was not run on T8's routed netlist.
