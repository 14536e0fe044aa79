Outline revision (L8, T9 trials)
================================

The top came out 1.74:1 at RTL freeze against the required 2:1
(``top_aspect_ratio`` in ``signoff/pending``). With square lanes the north row
alone is at least 186.5 um wide, wider than the engine, so no top of about the
frozen area reaches 2:1. The outline freeze was reopened once for this, and
the RTL stayed frozen. The arithmetic is in the specification, section
Outline revision. This record covers the lane rebuilt in its new outline (L8)
and the top's floorplan trials on an early view of it (T9).

Lane L8
-------

The lane is now 78.192 x 108.000 um (core 76.032 x 105.840 um, 53.6%), with
the SRAM columns on the west and east edges facing the logic, the pipe pins on
the north edge and the top-facing pins on the south edge. The 77.760 um width
of the first estimate would have given 54.03%, so the next step on the
0.432 um grid was taken (``DIE_OUTLINE`` in the lane's settings).

Placement now also holds the SRAM write side to 100 ps (``WRITE_STAGE_SLACK``),
besides the read stage's 150 ps, since the parity change adds logic on both.

::

   die                      78.192 x 108.000 um
   cells                    18728 (SLVT 7.7%)
   utilization              53.2% of the core less the macros and channels
   worst setup slack        100.5 ps
   Worst path from an SRAM output ... 231.9   slack (MET)

The tree, global route (0 overflow, M3 at 73.3%) and detailed route
(10,838 markers after the first pass, 0 after the seventh, 2 h 20 min on
eight threads) followed without change. The routed lane reads an insertion
of 253.8 ps and a spread of 40.0 ps at the slow corner (target 240 +/- 25 ps
and 60 ps), and its first ``signoff run`` failed only on the record, whose
figures were still L7's. Every timing, layout, electrical and function check
passed.

On that run's extracted layout ``check-lane-margins`` read the read stage at
146.5 ps against 150 ps and the SRAM write data at 15.1 ps (the reset sweep's
counter into ``wd_in``) against 30 ps; the write control kept 70.4 ps. The
routed ECO stage now also takes setup swaps on these paths until they reach
``ECO_READ_SLACK`` and ``ECO_WRITE_SLACK`` (150 and 30 ps), and the lane was
finished again from its routed database.

Top floorplan trials (T9)
-------------------------

The top's trials ran from its synthesized netlist of T8 against an early lane
view: the abstract of L8's floorplan with every layer below M7 blocked, as in
a routed abstract, and L7's timing views. They were judged at placement and
at global route.

==========  ================================  ===============  ======================================
trial       floorplan                         ratio            result
==========  ================================  ===============  ======================================
T9a         strips 2 x 10.80 um, channel      1.91:1           global placement diverged (GPL-0305),
            5.184 um, keep-outs counted as                     67.6% of the free area
            region
T9b         strips 2 x 12.96 um, channel      1.94:1           placement -63.3 ps; tree spread 199.8
            5.184 um                                           ps, clock pin slew 149 ps; global route
                                                               not converged after three rounds of 50
                                                               iterations (stopped after 50 min)
G1          strips 2 x 17.28 um, channel      1.99:1           overflow 17,397 before iterations, 139
            5.184 um                                           after 40, all at the engine's pins
G2          strips 10.80 + 12.96 um, channel  1.89:1           overflow 15,366 before iterations
            8.208 um
G3          as G1, lane pins spread over the  1.99:1           overflow 15,808 before iterations, the
            whole lane width                                   lane rows' share unchanged
W2          strips 2 x 12.96 um, channel      1.91:1           detailed placement failed on 2 cells
            8.208 um                                           left over the engine (DPL-0036)
W2c         as W2, global placement to 5%     1.91:1           placement +18.2 ps; overflow 507 after
            overflow                                           50 iterations, at the engine's pins
W3          no channel, the engine's pins on  2.02:1           placement +23.5 ps; overflow 0 after
            its south edge (west 86.4 um),                     11 iterations
            strips 2 x 15.12 um
W4          as W3, the engine's pins over     2.02:1           placement +9.9 ps; overflow 0 after
            its whole south edge                               11 iterations
==========  ================================  ===============  ======================================

G1 to G3 were routed on the placed database, without the tree. The overflow
before iterations, in units of 10 x 10 um (T9b):

::

   y\x    0   10   20   30   40   50   60   70   80   90  100  110  120  130  140
    240   0    0    0    0    6   92  183  198   44  121  187  198  198  168   74   north lanes' pin row
    230   0    0    0    0    6  351  634  684  152  418  646  684  684  636  304
    200 1083  495   75   28   91  347  140   45    0    0   15    0    0   28    0   engine, pin channel at x < 10
    190 3243  500   92   31   87  332  130   42    0    0   13    0    0   28    0
    180 2874  492   79   27   91  333  132   50    0    0   14    0    0   30    0
    100   0    0    0    0    0  148  469  522  116  308  476  504  504  452  102   south lanes' pin row

Two causes were read from the maps and the congestion report:

- The engine's 189 west pins and the traffic between the two strips share
  the pin channel. At 5.184 um the channel and the engine's west 80 um of M7
  overflowed (vertical), and with taller strips the route still kept 139 of
  overflow there after 40 iterations (G1). At 8.208 um the channel itself
  no longer overflowed (G2).
- At the lanes' top-facing pin rows the route starts with about 700 of
  horizontal overflow per 10 um, inside the lanes' blocked area. It moved
  with the pins when they were spread over the whole lane width (G3), and
  40 congestion iterations cleared it (G1), so it is left to the iterations.

A wider channel of 8.208 um (W2c) cleared the channel itself, but the route
still kept 507 of overflow at the engine's west pins after 50 iterations,
where their nets fan out into the strips' west ends. With the engine's
top-facing pins on its south edge, facing the south strip, as the design
review allowed at the cost of re-signing the engine, the top needs no
channel. The engine then sets the core width, the strips are rounded up
rather than to the nearest 2.16 um, so the region stays under 50%, and the
die is 171.936 x 347.760 um, 2.02:1, at 48.8% of the region. W3's global
route ended without overflow after 11 iterations:

::

   M6              197042         26264           13.33%             0 /  0 /  0
   M7              508614         62371           12.26%             0 /  0 /  0
   Total          1937290        305208           15.75%             0 /  0 /  0

The engine did not close with those pins. Its rebuild with them on the west
86.4 um of its south edge (E8a) stopped in its tree stage, where detailed
placement after hold repair failed on 13 cells crowded under the SRAM row
(DPL-0036). With them over the whole south edge (E8b; the top's W4 routed
that globally without overflow after 11 iterations as well) the tree stage
passed (setup met, hold -6.0 ps at the fast corner, insertion 342.6 ps,
spread 63.7 ps), but the engine's own global route had not converged after
100 congestion iterations and was stopped: the interface nets then run
along the thin logic strip under the SRAM row, which also carries the
banks' compares. The engine therefore keeps its west pins (E7).

Back at W2c's congestion report, its 507 overflows lay in the pin channel
and in the engine's first 10 um (x = 0 to 20 um), at y = 160 to 220 um,
mostly horizontal on M6 with a capacity of 0 where a net had to turn. The
channel carried more than the engine's 189 nets. The update port, clocks,
resets, scan and ring input, about 100 more pins, were spread over the west
edge of the whole band, so most of them entered beside the engine and had to
cross the channel and climb it to a strip, and the placer had put top logic
into the channel as well. W5 keeps the 8.208 um channel and keeps logic out
of it with a soft blockage, so the strips grow to 2 x 15.12 um at 46.6% of
the region. It places the update port beside the south strip, and the
clocks, resets, scan ports and ring input beside the north strip. W6 is the
same with a 10.8 um channel.

::

   W5   die 180.144 x 347.760 um (1.93:1), after 60 iterations
   M3              485786        100120           20.61%             0 /  1 /  1
   M6              261673         34705           13.26%             1 /  0 / 22
   Total          2416487        379201           15.69%             1 /  1 / 23

   W6   die 182.736 x 347.760 um (1.90:1), after 60 iterations
   Total          2552982        411533           16.12%             3 /  1 / 42

W5's last 23 overflows sit on the engine's west edge (x = 10.3 to 13.7 um,
y = 130 to 160 um), where the gcells that hold the engine's pins lie mostly
inside its blocked area, and one sits at the channel's south mouth. The
wider channel of W6 did not help, so the 8.208 um channel stays, and the
top's global route gets 100 congestion iterations (commit ``1294ad4``).

The first placement of that floorplan left the region at 46.9% by the
floorplan check, which counts the rows that the keep-outs leave, against
50% with 3 points below allowed. The strips are therefore rounded to the
nearest 2.16 um rather than up: 12.96 um south and 15.12 um north, 28.08 um
in all, 180.144 x 345.600 um and 1.92:1. Global placement at the density of
0.58 then diverged (GPL-0305, overflow stuck at 0.92); at 0.65 (W7) it
converged, and placement ended at +21.2 ps with the region at 50.5% and
every floorplan check met. The top's run T9 starts from there.

In every trial, global placement left 90 to 240 of the top's cells over the
engine, pulled between the two strips, and detailed placement moved them up
to 50 um (W2 failed on two). Global placement now stops at 5% overflow
instead of 10% (W2c, W3); at 2% it diverged (GPL-0305).

The top's tree, detailed route and sign-off on this floorplan are run T9
(``top_tree.rst``).

The placed picture of W3 is ``images/lpm_top.W3.placed.png``, and the
lane's routed picture ``images/lpm_lane.routed.png``.
