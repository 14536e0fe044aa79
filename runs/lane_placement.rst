Lane placement
==============

The lane is a core of 54% target utilization with its four SRAMs in two
columns on the west and east edges, pins facing the central logic, pipe pins on
the north edge and partition pins on the south edge.

L1 (16 pending entries). The first placement met timing, but the SRAM read
stage L3 came out with 143 ps of slack, below the 150 ps that the
specification keeps for the parity check of the later change. The path runs
from an SRAM ``rd_out`` through the 44-bit compare's AND tree, the hit select
(fanout 16 to 18) and the next-hop mux into the L3 register, 9 cells. We gave
the repair step a tighter bound on the SRAM read paths alone (739 ps, set by
``READ_STAGE_SLACK`` in the lane's configuration and removed before the
reports), and L3 rose to 234 ps.

L2 (20 pending entries). The larger pending table kept the same outline rule.

=============================  ===========  ===========
figure                         L1           L2
=============================  ===========  ===========
die (um)                       82.5 x 92.9  87.3 x 97.2
utilization                    52.1%        52.7%
worst setup slack (ps)         +114.3       +71.9
L3 slack (ps)                  +234.4       +256.8
SLVT share                     9.2%         7.7%
=============================  ===========  ===========

The worst path of L2 starts at the fill-queue head pointer (fanout 81, buffered
three times) and ends at an SRAM write enable. Clock tree, routing and hold
were not run.
