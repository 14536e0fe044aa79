Routed ECO and the partitions' sign-off
=======================================

The engine's E6 missed setup by 0.2 ps at one endpoint and had one pin 8.6 ps
over the slew limit, and T7's lane pins were clocked up to 28 ps early once
routed. Both are small, and both sit on a routed database that took hours to
make, so we added a routed ECO stage between detailed routing and the
finishing stage instead of another run from the floorplan.

The stage
---------

``flow/scripts/eco.tcl`` reads ``routed.odb``, extracts it with the same
rules as the finishing stage (whose slack matched the sign-off command's on
E6 to 0.1 ps), and chooses threshold-voltage swaps only. The R, L and SL
flavours of a cell share one layout, so a swap keeps every wire and via.
Buffering on the routed database had re-routed every net in an earlier
attempt (over 300,000 markers), and the resizer's own swaps need a global
route loaded.

- Setup. An endpoint below 3 ps takes a faster flavour on the cells of its
  worst path, one at a time, and a swap is kept only if the endpoint gains
  and the hold slack through the cell stays above 2 ps (or no worse).
- Hold. The same below 2 ps with a slower flavour, guarded by setup.
- Slew. The driver of each pin over the limit takes a faster flavour, which
  drives harder, guarded by hold.
- Partition clock taps (top only). Each partition's tap chain is swapped
  buffer by buffer until its clock pin is within 2 ps of its target.

The list goes to ``eco_swaps.txt``, and the finishing stage applies it to
the routed database, because extraction drops the router's patches from the
database that it reads.

One fault was found on the way. The STA's own worst slack of the scene read
-1,130 ps on T7 after the swaps, while no path was below -100 ps and a fresh
read of the same swaps gave -3.1 ps. The stage now reads its worst slack
from the worst paths, and the finishing stage's fresh figure is the one
recorded.

On T7's routed top, as a trial on the old database, the taps moved as below
(slow corner, target 245.8 ps for the lanes, 110.8 ps for the engine), and
a fresh read gave setup -3.1 ps against T7's -18.5 ps. Hold at the fast
corner stayed at -26.6 ps on lane 2's miss outputs into the miss queues,
where the path already has two delay cells of the slowest flavour.

=========  ===============  ===============
pin        before (ps)      after (ps)
=========  ===============  ===============
u_lane0    243.5            243.5
u_lane1    218.2            246.9
u_lane2    235.9            245.1
u_lane3    221.2            245.6
u_engine   105.4            108.7
=========  ===============  ===============

Lane (L7) and engine (E7)
-------------------------

L7 and E7 are L6 and E6's routed databases taken through the new stage,
the finishing stage, the GDS and the views again. The lane needs no swap.
The engine takes four: a faster buffer on the setup path, two slower cells
on hold paths and a faster flop (``write_word[67]``, SDFHx1 in SL) on the
slew pin. ``signoff run`` gives SIGNOFF PASS for both, in both modes at
every corner.

::

   lpm_engine: before   setup -0.2 ps slow, hold -2.6 ps fast, 1 slew misses
   lpm_engine: after    setup 6.5 ps slow, hold 0.9 ps fast, 0 slew misses
   SIGNOFF PASS lpm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS lpm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ================  ================
figure (engine sign-off)       E6                E7
=============================  ================  ================
setup, SS / TT / FF            -0.2 / +113.4 /   +6.5 / +113.4 /
                               +168.5 ps         +168.5 ps
hold, SS / TT / FF             +31.5 / +10.8 /   +31.5 / +19.9 /
                               +1.1 ps           +4.6 ps
slew, slow                     1 pin, 328.6 ps   0 pins, 311.5 ps
IR VDD / VSS                   0.57 / 0.54%      0.57 / 0.54%
verdict                        OPEN              PASS
=============================  ================  ================

The lane's figures are those of L6 (``partition_head.rst``). Both runs were
made on the databases of L6 and E6 carried into the main build folder, where
the stages that the head's scripts change were checked first: the lane's
scan stitch at the head writes a database identical to L6's, and the rest
of both flows up to routing is unchanged at the head.

The engine's register spread is unchanged at 86.7 ps against the 60 ps of
``check-levels``, since the swaps touch no clock cell.
