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

Detailed routing was still running when this record was written. Its first
pass took 36 minutes on four threads for the lane and 17 for the engine, and
left these markers for the later passes to clear:

=====================  ======  ======
markers after pass 0   lane    engine
=====================  ======  ======
all                    13,057  7,999
M2 end-of-line         4,123   2,164
M2 short               1,173   726
M3 spacing             1,675   722
=====================  ======  ======

Not yet measured: the routed setup and hold, the router's final marker
count, the GDS, the partitions' routed abstracts and sign-off.
