Partition clock tree and routing
================================

The lane and the engine are being taken from placement to GDS with the
stages ``scan_stitch``, ``cts``, ``global_route`` and ``route``. Both reached
global route with no overflow; detailed routing had not finished. Timing is read
at the slow and fast corners together, with the functional constraints and
``scan_en`` left free, so that the shift paths between chained flops are
repaired for hold as well. The SRAM delays come from a typical-only view
derated by 10%, so every slack here is an estimate until sign-off timing.

Scan chains
-----------

Each partition has two chains on ``clk``, cut at equal lengths from a
serpentine over 4.32 um strips that run away from the scan ports' edge.
The first stitch took the flops in serpentine order alone. The lane then
needed 1,841 hold buffers after the tree, and the engine ran out of buffers
(RSZ-0060, 2,441 inserted, -36 ps left at ``e4_next_hop[53]/SI``), because
consecutive flops hung on different gated branches of the tree and the
shift paths carried the branches' skew. Flops behind one clock gate are now
kept together in the chain, and the lane's hold repair fell to 553 buffers.
An odd chain ends on an inverter, so that each chain returns ``scan_in``
unchanged after one shift per flop. The order and the inversion of each
flop are in ``build/NAME/reports/scan_order.txt``.

=====  ======  ======
chain  lane    engine
=====  ======  ======
0      1,592   811
1      1,593   811
=====  ======  ======

SRAM clocks
-----------

The tree builder puts the SRAM clock pins on a macro tree with the clock
gates. Their pins are taken off before the tree, and the first attempt hung
each SRAM on the nearest leaf of the register tree. In the engine the
nearest leaf was up to 100 um away, and the SRAM write data missed hold by
143 ps. Each SRAM now gets a clock buffer of its own beside its pin, fed from
the parent of the nearest register leaf, and the worst hold miss before
repair fell to 69 ps. The fakeram needs 50 ps of hold on every input, which
took 1,359 BUFx2 around the engine's shared write-data register, and
detailed placement then failed on ``write_word[126]`` and
``write_word[127]`` (DPL-0036). Hold repair may now use the HB delay cells,
which the platform's ``*xp*`` pattern bars from other repair. The engine
needed 552 HB4 and 43 BUFx2 and placed legally.

Engine clock tree
-----------------

The engine's flops are spread thinly along its SRAM row, and the tree
builder left leaf buffers at branch points up to 60 um from their flops and
drove one register at the east end from a net across the whole row. Clock
pins saw up to 153 ps of slew at the slow corner. Repeaters every 30 um
(``-distance_between_buffers``) changed nothing and were dropped. The cts
stage now moves such a leaf buffer to the middle of its flops, and gives
flops spread over more than 24 um (``CLOCK_LEAF_SPAN``, engine only) a
BUFx4 for each group.

=========================  ============  ============  ============
figure, slow corner        first tree    leaves moved  lane
=========================  ============  ============  ============
clock pin slew (ps)        122.8         42.3          27.8
insertion delay (ps)       373.8         350.0         238.5
register arrival spread    77.0          114.7         47.0
(ps)
=========================  ============  ============  ============

The spread of the engine's arrivals stays at 115 ps, because the tree
builder balances the gated branches coarsely against the register tree.
The ``upd_*`` input registers are clocked about 50 ps after the mean, and
their hold at the fast corner misses by up to 16.5 ps, with setup too close
for repair to add delay.

Routing
-------

The lane routed globally with no overflow (39% usage, three extra
iterations). The engine's first global route left 40 overflows (M5 32, M4
7, M2 1) where bank 0's read words turn into the west column, at 41% usage
over the partition. The engine holds back 15% of each layer in place of the
common 25% (``ROUTE_ADJUSTMENT``), and then routed globally with no overflow
after eight extra iterations (32% usage).

With global-route parasitics the engine's arrival spread grew to 180 ps at
the slow corner, and hold at the fast corner still misses by 15.1 ps
(TNS -56.4 ps) on the ``upd_*`` input registers. Setup is met at both
corners.

Detailed routing
----------------

The first attempt was stopped after the router's first pass, which took 36
minutes on four threads for the lane and 17 for the engine, and left these
markers:

=====================  ======  ======
markers after pass 0   lane    engine
=====================  ======  ======
all                    13,057  7,999
M2 end-of-line         4,123   2,164
M2 short               1,173   726
M3 spacing             1,675   722
=====================  ======  ======

In the lane M2 and M3 carried 52% and 61% of their global-route tracks and M6
7.5%, so most markers lay on the two lowest routing layers. The lane now
holds back 55% of M2, 45% of M3, 20% of M4 and M5 and 15% of M6
(``ROUTE_LAYER_ADJUSTMENT``), and its global route moved wire up:

=====================  ===========  ===========
lane global route      all at 25%   per layer
=====================  ===========  ===========
M2 demand              70,240       45,081
M3 demand              109,783      85,343
M4 demand              47,956       67,333
M5 demand              54,416       77,806
M6 demand              9,975        29,801
overflow               0            0
=====================  ===========  ===========

Both partitions then routed to zero markers. The lane ran on eight threads
and the engine on four.

==================  ==============================================  =========
level               markers after each pass                         time
==================  ==============================================  =========
lpm_lane (L4)       10,622, 1,992, 1,726, 70, 7, 7, 0               98 min
lpm_engine (E3)     7,999, 2,489, 2,127, 251, 82, 55, 17, 9, 8, 8,  109 min
                    7, 7, 0
==================  ==============================================  =========

Routed timing
-------------

The finish stage extracts the routed database and reads it at both corners.

==========  ===========  ===========  ==========  ==========
level       setup slow   setup fast   hold slow   hold fast
==========  ===========  ===========  ==========  ==========
lpm_lane    -34.1 ps     +147.4 ps    +27.2 ps    +0.3 ps
lpm_engine  -2.2 ps      +128.6 ps    +14.8 ps    -9.3 ps
==========  ===========  ===========  ==========  ==========

Three timing ECOs on the routed database were tried and none is in the flow:

- Buffering and sizing with ``repair_timing``, then an incremental global
  route and a detailed route. The incremental route had no global-route
  state to start from, and the router then saw 368,844 markers in the lane
  and 230,151 in the engine halfway through its first pass. It was stopped.
- Threshold-voltage swaps alone (``repair_timing -sequence vt_swap``), which
  keep every pin and wire. The resizer crashed in the global router's
  callback (``grt::GlobalRouter::addDirtyNet``) on the first swap.
- The same swaps with the global router's layers left unset. It crashed in
  the same place.

The finish stage therefore keeps the routed result as it is, and the misses
stand in the sign-off records.
