ECO round on the routed top
===========================

The routed ECO stage (``flow/scripts/eco.tcl``) only swaps threshold
voltages. On T22 it left 16 pins over the 320 ps slew limit at the slow
corner, on repair buffers and gates of the nets that cross between the
strips, and 7 hold misses at the fast corner, the engine's fill outputs
into the fill return and lane 1's miss output into its queue. Neither is
mended by a faster or slower flavour of the same cell. The top therefore
takes a round of cell edits on the routed layout and a route of the edited
nets alone, between the swap stage and the finishing stage. Run T23 is T22
with this round. It did not converge, so the round is not in the flow, and
its scripts stayed a patch of a working tree after commit ``8e9ef40``.

The round
---------

A level that sets ``ECO_ROUND`` (only the top) runs three sessions in
``build/lpm_top/eco_round``, from a make recipe that repeats them up to
three times.

``flow/scripts/eco_round.tcl`` reads ``routed.odb``, applies the swap
list and reads back the swap stage's parasitics at the slow and fast
corners.

- Slew. A net with a miss at either corner first tries stronger sizes of
  its driver in the same flavour, kept if the net's misses clear. Otherwise
  a BUFx12f goes in at the driver.
- Hold. An endpoint below ``HOLD_MARGIN`` gets an HB delay cell in front of
  its input, or of the nearest input on the path back whose setup slack can
  carry it. The smallest of HB1 to HB4 that clears the margin is kept, else
  the largest that keeps ``SETUP_MARGIN``, for up to eight rounds. The net
  that drove the pin keeps its former wire load, because OpenSTA drops part
  of its extracted network once the load moves to the new cell.
- Layout. Every other cell is locked around ``detailed_placement``, fill is
  placed, the nets of new and resized cells lose their wires, and the
  session writes ``eco_round/edited.def`` with the list of those nets.

``flow/scripts/eco_route.tcl`` reads that DEF. Every other routed net is
held: it is made special, with its wire copied shape by shape into special
boxes, so that the global and detailed routers route the edited nets alone
and cannot move another wire. The detailed route stops after
``ECO_ROUTE_END_ITERATION`` passes (12). A held net that one of the
router's markers names, or that has a shape within 1 um of a marker, is
listed in ``eco_round/released_nets.txt``, and the next attempt routes it
with the edited nets.

``flow/scripts/splice_nets.py`` takes the routed nets' entries from the
route's DEF into the round's DEF. The route's DEF lists every net, but the
held nets lost their wires in that session, so only entries with wires are
taken. ``flow/scripts/eco_check.tcl`` then writes ``eco_round/routed.odb``,
extracts it and reads the setup slack through every new or resized cell. A
delay cell below ``SETUP_MARGIN`` bars the pin in front of which it stood
(``eco_round/rejected_pins.txt``), and the attempt is repeated without it.
The finishing stage runs in ``eco_round/`` and its database, views and
reports are moved up.

Two workarounds stay in the scripts. The router is started from the DEF,
not from the edited ``.odb``, and the wire path iterators are not deleted
in Tcl, since deleting one aborted the session
(``malloc(): mismatching next->prev_size``).

Trials on T8
------------

The round was first written on a copy of T8. Its first trial routed every
net of the top again from its guides (131,543 wires in track assignment,
6,297 s), which moved clock trunks next to the supply and left a marker
and a new slew miss on nets that no edit touched. Holding every untouched
wire brought an attempt's route to about 19 minutes with 766 nets, and it
left two markers against the supply on M3, which no release reached. Those
trials ran before the splice existed, so they never reached the finishing
stage.

T23 on T22
----------

The edits, as the round reads them before routing (ps, slow / fast):

============================  ==================  ==================
figure                        before the round    after the edits
============================  ==================  ==================
setup                         15.9 / 150.6        15.9 / 150.6
hold                          1.9 / -10.9         1.9 / -10.9
slew misses                   16 / 4              0 / 0
============================  ==================  ==================

The slew edits are 5 resized drivers and 11 BUFx12f buffers. The hold
edits are 35 HB cells, among them one in front of
``u_fill.fill_next_hop[3]``, the sign-off command's worst hold miss on T22.
The other endpoints below the 10 ps margin, down to -10.9 ps, are pipe
inputs, where the path from the die pin to the lane pin has no top pin to
take a cell (below). The round edits 102 nets.

The route of the edited nets, markers after each pass (make runs of the
whole round, six to twelve threads, as the router reports each pass):

=============================  =======================================  ==============================
run and attempt                markers after each pass                  held nets released next
=============================  =======================================  ==============================
6 passes, attempt 1            168, 25, 18, 9, 7, 7                     6 named in markers
6 passes, attempt 2            243, 29, 23, 2, 2, 0                     none
6 passes, attempt 1            186, 24, 19, 9, 7, 7                     6 named in markers
6 passes, attempt 2            291, 43, 24, 8, 3, 3                     1 named in markers
6 passes, attempt 3            301, 35, 23, 13, 10, 10                  8 named, no attempt left
12 passes, attempt 1           186, 24, 19, 9, 7, 7, 4, 4, 4, 4, 4      380 named or within 1 um
12 passes, attempt 2           1,780, 728, 570, 217, 126, 89, 33, 22,   91 named or within 1 um
                               7, 7, 7, and 1 at the end
12 passes, attempt 3           2,097, 925, 786, 235, 118, 78, 38, 38    stopped after 8 passes
=============================  =======================================  ==============================

The first two rows are the run that still had the pipe cells below, and
the only attempt that routed clean. Its check then read every net of the
layout without wires, because the splice took each net's entry from the
route's DEF, where the held nets had lost theirs (12.7 MB of DEF against
28.7 MB). The splice now takes only entries with wires. The markers that
stayed were shorts between the new BUFx12f buffers' nets and their
neighbours, most of them in the south strip at x 28 to 38 um, the densest
window of its global route, and spacings to VSS on M3:

::

   violation type: Short
           srcs: net:_00533_ net:eco_slew_2945
           bbox = (31.8190, 226.8360) - (31.8560, 226.8540) on Layer M2
   violation type: Metal Spacing
           srcs: net:VSS net:_08599_
           bbox = (19.7850, 117.7030) - (19.8000, 117.7370) on Layer M3

Releasing the named nets moved the shorts to the next held wire, and
releasing the neighbours as well gave the router more to route than it
cleared in twelve passes. A buffer placed away from the driver, outside
that window, is the next thing to try.

Pipe inputs
-----------

The flat timing reads the pipe inputs' hold 42 ps worse than the top's run
at the slow corner and 17 ps worse at the fast corner (runs/top_tree.rst,
section Why the flat run reads the pipe inputs worse). We tried to cover
that gap at the top with a cell in front of each lane pin whose hold
missed a margin of 50 ps (slow) and 30 ps (fast) in the top's run. The die
pin and the lane pin both lie on the die's edge, and the nearest rows are
the columns beside the lane, up to 39 um away, so each net runs to the
column and back.

- With delay cells (161 HB cells for 208 pipe inputs, timed without their
  new wires), the route's setup check read every one of them below the
  margin, from -18.9 to -112.6 ps. An HB3xp67 drove 9.0 fF of wire back to
  ``u_lane0/lk_req_key[12]`` with 157.4 ps of delay and 216 ps of slew,
  and that pin's setup went from about +120 ps to -65.7 ps.
- With buffers (BUFx4, BUFx3, BUFx2) and the wire of the run to the column
  and back given to both nets (0.2 fF/um), the round found the setup of a
  typical pin at the slow corner falling from +79.9 to +14.1 ps
  (``u_lane0/lk_req_key[43]``, BUFx4) for 28 ps of hold, so 8 of 208 pins
  could take a buffer.

The pipe inputs therefore keep no top cell. Their hold in the flat run
stays a listed miss, whose cause lies in the lane's own hold repair
against its mean and in its timing view, which carries no derate.

What was not run
----------------

- No attempt reached the finishing stage, so the round has no sign-off
  figures, and T22 remains the top's layout.
- The round's estimate of hold after its delay cells was not compared with
  an extracted reading.
