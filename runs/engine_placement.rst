Engine placement
================

The engine's eight 256x128 SRAMs stand in one row as four facing pairs, one
pair per bank, with the input queue, longest-hit select and fill output at the
west end.

E1 met timing with +113.2 ps. The worst path runs from the update's op
register through the insert decision into the write-word register (10 cells).
An earlier E4 path from the empty-entry flags straight into the SRAM data pins
failed by 0.6 ps and went away once the write word was registered (E5).

The utilization target is missed: 28.8% against 52%. The row of SRAMs fixes
the outline at about 165 x 95 um (eight SRAMs of 16.72 um, four pair gaps,
keep-outs, the west column and a strip), and 7.7k cells fill only 29% of the
core that is left. The floorplan check reports this as its one miss on the
engine. Reaching 52% would need another SRAM arrangement than the plan's single
row, which is left for RTL freeze when the outlines are fixed.

=========================  ================
figure                     E1
=========================  ================
die (um)                   167.6 x 97.2
utilization                28.8% (target 52)
worst setup slack (ps)     +113.2
E3 (SRAM read) slack (ps)  +192.1
SLVT share                 30.2%
=========================  ================
