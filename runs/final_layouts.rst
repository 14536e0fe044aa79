Layouts after the miss-port mend (L12, T30, LE9, TE4)
=====================================================

L11, T29 and the parity ECO LE8 left four items open: flat setup on the
pipe inputs (F11, -5.8 ps), the lane ECO's setup at a fill-queue slot gate
(LE8, -13.9 ps, and F12), the lane's register spread (61.9 ps against
60 ps) and the hand-off views. This round lays out the lane's routed stage
again, routes the top against it, runs the parity ECO and the ECO top on
the new layouts, and builds the hand-off from them.

The build folder was empty at the start, so L11 and E9 were built again
from the committed files. Both routed exactly as before (lane markers
9664, 2003, 1550, 30, 3, 3, 0, engine 8427, 2503, 2007, 262, 53, 11, 4, 4,
0), and E9's sign-off figures are identical to its first run.

Lane routed stage (L12)
-----------------------

Both lane items come from the clock. The pipe inputs' budget counts from
the mean register arrival, and L11's port registers were clocked early in
the tree, so their setup was thin (+5.9 ps in the lane, -5.8 ps flat,
where the flat mean over all three levels is later still). The spread of
61.9 ps came from two branches, one leaf late and one gated subtree early.

The routed stage (``flow/scripts/eco.tcl``) now does two things before its
usual setup and hold swaps:

- It measures every register's arrival at the slow corner and tries a
  faster flavour on the buffers of the latest register's branch and a
  slower one on the earliest's, below the root. A swap is kept only when
  the spread falls, setup and hold stay above their floors and no clock pin
  slew passes 60 ps. The stage aims at 55 ps (``ECO_CLOCK_SPREAD``).
- It swaps cells on the pipe-input paths to a faster flavour until their
  setup reaches 20 ps, keeping 9 ps of hold (``ECO_PIPE_PORTS``,
  ``ECO_PIPE_SLACK``).

::

   before   setup 5.9 ps slow, hold 6.9 ps fast, 0 slew misses
   after    setup 20.5 ps slow, hold 6.9 ps fast, 0 slew misses
   swaps    37 for setup, 0 for hold, 0 for slew, 2 in the clock tree
   clock    spread 61.9 -> 53.7 ps, at most 55.0 ps (slow corner)
   pipe in  setup 20.5 ps slow (p1_key_q[11]$_DFF_P_/D), hold 6.9 ps fast (p1_key_q[9]$_DFF_P_/D)

The two tree swaps are ``clkbuf_leaf_14_clk`` to BUFx12 RVT and the root
buffer of waiter slot 10's gated tree to BUFx16f SLVT. The pipe swaps are
the delay and hold-patch buffers and input buffers on the key inputs, which
move to LVT and SLVT.

We also tried to raise the lane's insertion toward the specification's
240 ps with slower flavours on the first three levels of the tree. Each
swap added only 1 to 9 ps to the mean and cost setup, for example the root
buffer to RVT gave +9.2 ps of insertion, a spread of 70.8 ps and setup
-9.4 ps. The loop was taken out, and the insertion stays open.

::

   SIGNOFF PASS lpm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's sign-off reads setup +20.8 ps on ``lk_req_key[11]``, hold
+7.4 ps at the fast corner on ``lk_req_key[9]``, port register skew
16.3 ps and clock pin slew 38.2 ps.

Top (T30) and flat timing (F13)
-------------------------------

T30 is the top built against L12 and E9 on ten threads. Its detailed
route ended clean after fourteen passes (13117 and 3871 markers after the
first two), the routed hold repair put 48 delay cells in, and the routed
stage trimmed the taps to the lanes' new target:

::

   tap      u_engine   130.5 ->  142.3 ps, target  145.3 ps (slow corner)
   tap      u_lane0    265.3 ->  273.8 ps, target  273.2 ps (slow corner)
   tap      u_lane1    269.0 ->  269.0 ps, target  273.2 ps (slow corner)
   tap      u_lane2    268.6 ->  275.1 ps, target  273.2 ps (slow corner)
   tap      u_lane3    279.9 ->  272.9 ps, target  273.2 ps (slow corner)

The top's registers spread 26.5 ps at the slow corner after routing (T29
54.0 ps). Its sign-off is open only on the command's ``tool:`` rows:

::

   SIGNOFF OPEN lpm_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

F13 is the flat check on T30 with L12 and E9:

::

   ok    setup/func/slow: worst slack 6.6 ps, total negative 0.0 ps
   ok    hold/func/slow: worst slack 10.7 ps, total negative 0.0 ps
   ok    setup/func/fast: worst slack 137.5 ps, total negative 0.0 ps
   ok    hold/func/fast: worst slack 3.5 ps, total negative 0.0 ps
   ok    setup/shift/slow: worst slack 404.1 ps, total negative 0.0 ps
   ok    hold/shift/fast: worst slack 3.5 ps, total negative 0.0 ps
   CHECK PASS flat-timing-final

The worst flat setup path is ``lk1_req_key[11]`` into ``u_lane1/p1_key_q[11]``,
with the lane's port register clocked at 418.6 ps against the 493.0 ps
flat mean. The lane's 14.6 ps of pipe-input setup carried through to the
flat path.

Lane ECO (LE9)
--------------

LE8's repair had read the slot gate's path at +61.9 ps, and sign-off read
-13.9 ps. The ECO's incremental global route has wires only for the nets
that it routed, so the repair's estimate timed every other net, the clock
tree included, with pin loads alone. The gate's early clock and the read
index's load were both invisible to it.

The ECO stage (``eco/eco_lane.tcl``) now reads, at each corner, one
parasitics file that joins the frozen lane's extracted SPEF for every net
whose pins are as they were with the estimate for the rest, and chooses
the port budgets' reference register again on those arrivals:

::

   Parasitics: 19009 nets from the frozen layout, 1949 estimated, 0 kept nets without a frozen block

With real parasitics the repair saw the miss (setup -76.4 ps at its start)
and two more faults came to light, which the stage now handles:

- Setup repair turned a frozen pipe-input delay cell into a buffer, and
  hold repair then put a new delay cell in front of it. Frozen cells off
  the change's cones are therefore held during setup repair (12,300 of
  21,067).
- A frozen cell that repair widened goes back to its own width where it
  overlaps another frozen cell, which gave back what the size had gained.
  The change's new loads on such a cell's output now go behind a buffer,
  and setup is repaired again. On LE9 this put the 15 new loads of
  ``fill_index_q[0]`` and three smaller groups behind buffers.

::

   Frozen cells held during setup repair: 12300 of 21067
   New loads of _02710_ (15, behind fill_index_q\[0\]$_DFF_P_) put behind a buffer

The repair's estimate after the global route met setup and hold at both
corners. The held-wire route, clean-up and edge mend then ran as on LE8
(6397 markers in the first pass, 668 after the fifth, one clean-up stop on
DRT-1231 and one net mended at the west edge), and the abstract comparison
passed:

::

   edges: 0 nets outside the frozen obstruction, 0 strips blocked
   ok    12 obstruction shapes inside the frozen lane's 12, which the abstract now carries
   before   setup 8.0 ps slow, hold 2.7 ps fast, 0 slew misses
   read stage   setup 151.2 ps slow
   SRAM inputs  setup 32.7 ps slow

A first run of this stage named the split buffers' nets like the buffers
(``eco_split``), and the sign-off's Yosys read stopped on a net and a cell
of the same name. The nets are now ``eco_split_net``, and LE9 is the run
after that fix, with the same route.

::

   SIGNOFF PASS lpm_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

LE9's sign-off reads setup +8.0 ps at the slow corner, from
``fill_index_q[0]`` to a fill-queue slot's key register
(``u_pending.g_queue[3].key_q[33]``, clocked through its slot gate), and
hold +3.1 ps at the fast corner on ``lk_req_valid``. The slot gates'
enables, which LE8 missed by 13.9 ps, are not among the five worst setup
endpoints (all +8.0 to +9.3 ps). Port register skew is 18.0 ps, clock pin
slew 37.8 ps and IR drop 0.25% on each rail. The ECO bench catches 30 of
30 mutants (20 of 20 on control) and covers 99.6% of lines and 99.4% of
branches.

ECO top (TE4) and flat timing after the ECO (F14)
-------------------------------------------------

TE4 is the ECO top on T30 with LE9's views and layout. LE9's registers
are clocked 4.0 ps later than L12's (insertion 210.5 ps against 206.5 ps
at the slow corner), so the lanes' tap target moves from 273.2 to
269.2 ps, and the routed stage swaps three tap buffers to meet it:

::

   before   setup 23.6 ps slow, hold 1.2 ps fast, 0 slew misses
   swaps    0 for setup, 0 for hold, 0 for slew, 0 in the clock tree
   tap      u_lane0    274.8 ->  268.8 ps, target  269.2 ps (slow corner)
   tap      u_lane1    269.5 ->  269.5 ps, target  269.2 ps (slow corner)
   tap      u_lane2    275.6 ->  269.1 ps, target  269.2 ps (slow corner)
   tap      u_lane3    273.3 ->  269.5 ps, target  269.2 ps (slow corner)

With three cells resized, TE4 is no longer the frozen top byte for byte,
and the command's own frozen check runs on it. It finds no change of
ports, outline, pins, pin order, placement, logic or any layer, and the
ECO goals count 0 cells added, removed or moved, 0 nets routed again and
3 cells resized. The project's byte-for-byte comparison, which stood in
for that check on TE2 and TE3, now reports the three swaps and is taken
out of ``make checks``.

::

   SIGNOFF OPEN lpm_top_eco (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record

TE4 reads setup +20.8 ps on ``lk2_req_tag[3]`` and hold +1.9 ps at the
fast corner on ``lk1_req_valid``. The open items are the command's IR and
port buffer readings (``tool:`` rows), with the same figures as T30.

F14 is the flat check on TE4 with LE9 and E9:

::

   ok    setup/func/slow: worst slack 8.8 ps, total negative 0.0 ps
   ok    hold/func/slow: worst slack 10.7 ps, total negative 0.0 ps
   ok    setup/func/fast: worst slack 133.5 ps, total negative 0.0 ps
   ok    hold/func/fast: worst slack 3.5 ps, total negative 0.0 ps
   ok    setup/shift/slow: worst slack 404.1 ps, total negative 0.0 ps
   ok    hold/shift/fast: worst slack 3.5 ps, total negative 0.0 ps
   CHECK PASS flat-timing-eco

The worst setup path is again a pipe input (``lk2_req_key[29]`` into
``u_lane2/p1_key_q[29]``), and the worst hold is the engine's fill index
into the top's fill register, as in F13. The lanes' slot gates, which F12
missed by 6.6 to 7.7 ps, lie above the 8.8 ps worst slack.

Hand-off and SLVT share
-----------------------

The hand-off sets were made from these databases by ``make
handoff-lpm_lane handoff-lpm_engine handoff-lpm_top handoff-eco
handoff-flat-timing handoff-flat-timing-eco``, which rebuilt no stage. The
SLVT share of the routed cells, from ``checks/slvt_share.py``:

==============  ==================  ==================
level           frozen              after the ECO
==============  ==================  ==================
lane            9.0% (L12)          9.3% (LE9)
engine          26.4% (E9)          26.4% (E9)
top             21.5% (T30)         21.6% (TE4)
whole block     12.4%               12.5%
==============  ==================  ==================

``make checks-bad`` then ran on T30 with L12 and E9, and every planted
fault gave its check's failure, so the stand-ins are seen to fail on these
layouts as well.

Before and after
----------------

=============================  ==============  ==============
figure                         before          after
=============================  ==============  ==============
lane register spread           61.9 ps (L11)   53.7 ps (L12)
lane pipe-input setup, flow    5.9 ps (L11)    20.5 ps (L12)
lane sign-off setup            +6.5 ps (L11)   +20.8 ps (L12)
top sign-off setup / hold      +6.9 / +1.9 ps  +19.1 / +6.0 ps
                               (T29)           (T30)
top register spread            54.0 ps (T29)   26.5 ps (T30)
flat setup / hold              -5.8 / +2.9 ps  +6.6 / +3.5 ps
                               (F11)           (F13)
lane ECO setup / hold          -13.9 / +2.6    +8.0 / +3.1 ps
                               ps (LE8)        (LE9)
top ECO setup / hold           +6.4 / +0.6 ps  +20.8 / +1.9 ps
                               (TE3)           (TE4)
flat ECO setup / hold          -7.7 / +4.0 ps  +8.8 / +3.5 ps
                               (F12)           (F14)
=============================  ==============  ==============

Not run or still open
---------------------

- ``make signoff`` and ``make release`` were not run from a clean
  checkout. Every level here was built by its own make targets from an
  empty build folder.
- The command's IR and pipe port buffer items stay open as ``tool:`` rows
  at the top and the ECO top. ``check-ir-grid`` (1.68% and 1.82% at most)
  and ``check-port-buffers`` (316 of 316 pipe ports) stand in.
- The partitions' insertion as the top drives it (lane 206.5 ps, engine
  294.4 ps), the engine's register spread (67.5 ps), the engine's
  utilization and the top's aspect ratio stay open as before.
- The lane's insertion loop of the routed stage was tried and taken out
  (see above), so no attempt on the lane's insertion is part of this round.
