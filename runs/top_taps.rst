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
route is empty, so its count there is not known; its routed layout had 53
pins over. T8's worst setup path at global route runs from a miss queue's
``head_valid`` to ``engine_miss_key`` in the miss arbiter, and its worst
hold path from ``engine_upd_length`` to the same register. The global route
ends with no overflow (11.2% of the resources used).

T8 was routed from this state.
