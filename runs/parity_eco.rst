Parity ECO on the routed lane (LE1, LE2)
========================================

The parity change is made on L8's signed-off database, never by a new
placement. ``make eco-lane`` applies the lane patch to a copy of ``rtl/``,
synthesizes it with the frozen lane's settings and runs the stage below into
``build/lpm_lane_eco``. The frozen lane's RTL, tests and scripts are
unchanged, so ``make`` still rebuilds L8.

The stage
---------

- ``eco/eco_lane.tcl`` reads L8's ``final.odb`` and hands its connectivity
  to ``eco/cones.py``, which compares the frozen and patched netlists by
  register name and writes the edits. The changed cones are copied in, cells
  that only the replaced cones read are removed, and the new cells are placed
  at the mean place of the cells that they connect to and legalized with
  every frozen cell locked.
- A new flop takes the nearest leaf of its clock and joins the nearest scan
  chain, with an inverter where a chain gains an odd number of flops.
- Repair may buffer only the nets that the change touched. Repair legalizes
  around its own buffers and moved three frozen cells, which go back to their
  places. A frozen cell that repair made wider keeps its size only where it
  overlaps no other frozen cell (6 of 8 did).
- Every net whose pins changed loses its wire (1,954 nets). The lane is
  written as a DEF, and ``eco/held_wires.py`` turns every other wire into a
  special wire of its net. ``eco/eco_route.tcl`` routes the remaining nets on
  that copy along the edited lane's own global-route guides, and the routed
  nets are spliced back into the edited lane (``eco/eco_join.tcl``).
- The flow's own ``eco.tcl`` (threshold-voltage swaps on the extracted
  layout) and ``finish.tcl`` follow, then the GDS, the abstract, one Liberty
  view per corner, the equivalence of ``final.v`` with the patched synthesis
  and the timing report of both layouts (``eco/eco_timing.tcl``).

::

   registers and macros: 3275 frozen, 3366 patched, 91 added, 0 removed
   endpoints: 2384 equal in structure, 1004 restructured and proved equal, 346 changed (random simulation),
              3 restructured and not proved, 91 new, 0 dropped
   database: 358 cells removed, 952 combinational cells and 91 flops added, 670 database nets read by new cells,
             151 buffers kept in front of 349 changed endpoints, 255 pins reconnected
   [INFO RSZ-0038] Inserted 34 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   Cells: 1084 added, 358 removed, 8 resized, 0 moved
   held wires: 19116 nets made special, 1954 left to route (1954 listed)
   Detailed route: 33.2 minutes
   before   setup -155.2 ps slow, hold 4.7 ps fast, 11 slew misses
   after    setup 3.2 ps slow, hold 4.7 ps fast, 0 slew misses
   swaps    184 for setup, 0 for hold, 1 for slew
   endpoints: 10468 compared with scan_en held at 0, 10468 proved equal, 0 not proved, 3278 scan inputs and outputs left out
   equivalence PASS

The three endpoints that Yosys did not prove equal (``u_scan.set[6]``,
``set[7]`` and ``state_q[1]``) are treated as changed and take the patched
cone, and the final netlist is then proved equal at every endpoint.

Why the trial routed the whole lane
-----------------------------------

The trial on L7 took 3 h 20 min in detailed route and left 8,966 markers
after its first pass. The router's first pass works every tile of the lane
and rips up and routes again every net in it, whatever was edited. We
destroyed the wires of 20 two-pin nets on L8's ``final.odb`` and timed the
first pass (4 threads unless noted):

==================================================  ===============================  =================
setup                                               first pass                       markers
==================================================  ===============================  =================
``detailed_route`` (3 threads)                      10% in 1 min 45 s, 3.5 GB        (stopped)
``drt::step_dr`` with ripup mode 3                  10% in 1 min 30 s                (stopped)
as above, guides removed from the other nets        10% in 1 min 15 s                201 at 30%
other nets as special wires (held)                  whole route 4.2 min              60, 1, 0
==================================================  ===============================  =================

The held copy routes only the nets that are left, so the stage uses it. A
second fault then showed. The global router counts no special wire (0.00%
resource reduction on M2 to M6), so on the held copy it saw an empty lane
and the first pass left 11,065 markers. The stage therefore reads the guides
that the edited lane's incremental global route made with every frozen wire
in place, and the first pass then left 6,050.

Routing result
--------------

The 1,954 nets routed in 33.2 minutes on 4 threads (4.8 minutes of pin
access), with 6,050, 2,143, 1,934, 1,084 and 770 markers after the five
passes. The 770 left are 286 shorts, 283 end-of-line keep-outs, 114 metal
spacings and smaller groups, 362 of them on M2 and 252 on M3. Held wires
cannot move, and the router's own clean-up of a dense tile relies on moving
its neighbours.

A second round that routed the 415 nets named in the markers again from
scratch, with all other wires held, left 4,235 markers after its first pass
and was stopped, so the stage runs one round (``ECO_ROUTE_ROUNDS``).

Clean-up with every wire free
-----------------------------

We then tried to clear the markers on the joined lane (LE1's
``routed.odb``), where every wire is regular and can be moved. The guides
of ``eco/unrouted.guides`` were read into every net, the router was started
with ``detailed_route -single_step_dr`` and its passes were run one at a
time with ``drt::step_dr`` (tile size 7, 6 threads). Start-up takes 3.4 to
3.9 minutes for pin access and a track assignment of every net.

- A pass in the router's marker mode (ripup mode 0) did nothing. The router
  holds no markers until one of its own passes has checked the lane, so it
  found no tile to work.
- A pass in incremental mode (ripup mode 3) found 2,233 markers, where the
  sign-off checker counts 1,519 on LE1. We take this to mean that it kept
  the wires, since every first pass that started from the track assignment
  left 6,000 markers or more. No database was written, so this was not
  checked net by net.
- Each further pass in marker mode works the tiles that hold a marker.

::

   [INFO DRT-0184] Done with 122851 vertical wires in 3 frboxes and 93767 horizontal wires in 4 frboxes.
       Completing 100% with 2233 violations.

=====================================  ==========  ========
pass                                   minutes     markers
=====================================  ==========  ========
start-up                               3.4
incremental, offset 0                  19.7        2,233
marker mode, offset -2                 25.7        1,094
marker mode, offset -5                 12.4        565
marker mode, offset -1                 10.8        416
marker mode, offset -3                 7.2         225
marker mode, offset -4                 5.9         161
=====================================  ==========  ========

The markers fall by a quarter to a half a pass, and a pass takes less time
as they fall. Even so, the held route (33 minutes on 4 threads) and this
clean-up (85 minutes) together had taken almost 2 h when 161 markers were
left, against 2 h 20 min for a full reroute on 8 threads. The run was then
stopped before its last two steps, so its database was never written and no
sign-off count exists for it. The clean-up has not become the stage's
behaviour, and LE1 keeps its 770 router markers.

The other approach, a held route of every net near a marker, has not been
run. Counted on ``eco/routed.def``, the nets with a wire within a given
distance of one of the 770 router markers are:

==============  ======
distance (um)   nets
==============  ======
0.3             2,351
0.6             3,342
1.0             4,475
2.0             6,621
==============  ======

A second round at 0.3 um would route 2,351 nets, a little more than the
first round's 1,954 (33 minutes), with its guides taken from
``eco/unrouted.guides`` as before.

Run LE2: clean-up and mend in the stage
---------------------------------------

A marker-free lane is worth more than the stage's time, so the clean-up
became part of ``make eco-lane``, after the held route and its join:

- ``eco/eco_cleanup.tcl`` starts the router on the joined lane with every
  wire regular and the edited lane's guides, makes one pass in incremental
  mode and then up to ``ECO_CLEANUP_STEPS`` (12) passes in marker mode at
  changing offsets, and writes ``eco/cleaned.odb``.
- Where its report still names markers, the mend routes their signal nets
  once more between held wires, as the first round does, and the result is
  ``routed.odb``.

The clean-up repeated the trial step for step (on four threads) and went
on from there:

::

   Markers on the joined lane: 2233
   Clean-up step 5: 161 markers, 107.7 minutes
   Clean-up step 6: 75 markers, 111.7 minutes
   Clean-up step 7: 20 markers, 123.9 minutes
   Clean-up step 8: 10 markers, 129.2 minutes
   Clean-up step 11: 1 markers, 157.8 minutes
   Clean-up step 12: 1 markers, 158.2 minutes

The last marker is a short on M4 between ``net2031`` and a VSS via, which
the last two passes did not move. The mend routed that net alone in 2.2
minutes with no marker:

::

   markers: 1, naming 1 nets to route in the next round
   held wires: 21069 nets made special, 1 left to route (1 listed)
   [INFO DRT-0199]   Number of violations = 0.

Two other ways of ending were tried and are not in the stage:

- A new router session on the cleaned lane (the clean-up script again,
  from ``eco/cleaned.odb``) counted 309 markers after its incremental pass,
  where the first session had one, and then stopped on a pin that it found
  no access point for:

  ::

     Markers at the start: 309
     [ERROR DRT-1231] Pin clear_way_q\[1\]$_SDFFCE_PP0P_/SE does not have access point

  The sign-off checker counts two markers on the same layout with the mend
  (below), so most of those 309 are the new session's own view, but this
  was not checked marker by marker.
- More clean-up steps were not run, since steps 11 and 12 left the same
  marker.

Before and after
----------------

Slack in ps from ``eco/eco_timing.tcl`` on each layout's own extracted
parasitics, functional mode. LE1's figures were read on a layout with 770
router markers. LE2's are read on its final layout.

=============================  ============  ============  ============
figure                         L8            LE1           LE2
=============================  ============  ============  ============
setup, slow / fast             5.9 / 155.3   3.2 / 153.7   3.0 / 153.9
hold, slow / fast              2.7 / 3.2     6.0 / 3.7     4.4 / 4.0
SRAM write data, setup slow    60.1          30.9          32.2
SRAM write enable, setup slow  229.8         195.3         203.8
SRAM address, setup slow       70.4          31.1          31.0
read stage, setup slow         220.6         155.2         153.9
cells                          20,121        20,847        20,847
cell area (um2)                3,062.3       3,179.1       3,179.1
utilization                    58.5%         60.7%         60.7%
router markers                 0             770           0
sign-off routing markers       0             1,519         2
=============================  ============  ============  ============

The write data and read stage end near 30 and 150 ps because the routed
ECO swaps take those paths to the lane's own margins (30 and 150 ps). The
parity check (``p3_error_q``) reads 153.9 ps at the slow corner on LE2.
``checks/lane_margins.py`` on L8 and LE1, on each layout's netlist and flow
SPEF, read the same margins:

::

   L8   ok    read_stage: worst setup slack 220.6 ps (at least 150.0), g_way[3].u_ram.u_ram/rd_out[56] to p3_clear_q[3]$_SDFF_PN0_/D
   L8   ok    write_data: worst setup slack 60.1 ps (at least 30.0), sweep_count_q[8]$_SDFF_PN0_/QN to g_way[2].u_ram.u_ram/wd_in[1]
   L8   ok    write_control: worst setup slack 70.4 ps (at least 30.0), u_pending.head_q[0]$_SDFFE_PN0P_/QN to g_way[3].u_ram.u_ram/addr_in[3]
   LE1  ok    read_stage: worst setup slack 155.2 ps (at least 150.0), g_way[0].u_ram.u_ram/rd_out[48] to p3_error_q[0]$_SDFF_PN0_/D
   LE1  ok    write_data: worst setup slack 30.9 ps (at least 30.0), u_pending.head_q[0]$_SDFFE_PN0P_/QN to g_way[2].u_ram.u_ram/wd_in[1]
   LE1  ok    write_control: worst setup slack 31.1 ps (at least 30.0), u_pending.head_q[0]$_SDFFE_PN0P_/QN to g_way[3].u_ram.u_ram/addr_in[2]

Sign-off
--------

On LE1 ``signoff run signoff/lpm_lane_eco.toml`` failed on routing (1,519
markers), DRC and LVS (130 shorts, one of them VDD to VSS), and passed 26
groups. On LE2 every group passes but two, which stay open under their
pending rows:

::

   PASS  frozen       7 of 7 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  slack        36 of 36 items passed, 128 s
   OPEN  routing      5 of 6 items passed, 443 s
           fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: eco_net_g_way_0__u_ram_wdata_38 and
                net2031 at 32.607 35.179 um, net2031 and net2058 at 30.699 38.909 um
   OPEN  drc          3 of 4 items passed, 612 s
           fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (30.70, 38.91) in
                lpm_lane, (32.61, 35.18) in lpm_lane; stock blocks have none
   PASS  record       15 of 15 items passed, 0 s
   figures: ... cell_area_um2=3179.1 power_mw=34.469 setup_slack_ns=0.003022 hold_slack_ns=0.004498 ...

LVS passed on LE2, and its pending row, which the run asked to remove, is
gone. The frozen figures are 1,084 cells added, 358 removed, 133 resized
(swaps included), 0 moved and 4,445 nets rerouted, against 2,306 on LE1,
since the clean-up moved frozen nets as well. The drop is 0.28%.

Both markers lie on ``net2031``, the net that the mend rerouted between held
wires: the router does not weigh corner spacing against a held wire. Giving
that net twice the spacing on every layer (a non-default rule) made its
route worse, 273 and then 462 markers after the first two passes, and was
stopped. The stage keeps the plain mend.

Run LE3: the mend checks its own corners
----------------------------------------

Freeing the held neighbours of the mended net does not help. With
``net2031`` and the 185 nets near it routed as regular nets and everything
else held, one incremental router pass flagged neither corner spacing, and
it reported 418 markers between freed and held wires that are not there.
The router's own check (``drt::check_drc``) on LE2's finished layout, with
every wire regular, does find both. In each, ``net2031``'s M3 patch or via
pad ends on the same y as the neighbour's via pad on the next track, 18 nm
from it.

The mend therefore checks what it routed. After each round
``eco/eco_mend.tcl`` runs the router's check over the extent of the mended
nets' wires, ``eco/mend_wires.py spots`` turns every marker that names a
mended net and one other source into a keep-out box (the marker grown by
its layer's corner or plain spacing), and the next round routes the mended
nets from the cleaned lane again with those boxes as routing blockages, up
to ``ECO_MEND_ROUNDS`` (3) rounds. The stage fails if any spot remains.
Markers that name a single net are left out, since the check reports about
70 of them on nets that the mend did not touch, where the sign-off command
finds nothing.

::

   markers: 1, naming 1 nets to route in the next round
   held wires: 21069 nets made special, 1 left to route (1 listed)
   spots: 2 markers on the mended nets, of 76 in the check
   blockages: 2
   [INFO DRT-0199]   Number of violations = 0.
   Detailed route: 2.4 minutes

The second round left no spot. Only ``net2031``'s wiring differs from
LE2's, every cell keeps its master, place and orientation, the swap stage
made the same 167 swaps, and the timing is LE2's to the tenth of a ps.
The clean-up was not run again, since its inputs did not change.

``signoff run signoff/lpm_lane_eco.toml`` on LE3 (commit of this record)
passes every group, and the two pending rows of LE2 are removed:

::

   PASS  frozen       7 of 7 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  routing      6 of 6 items passed, 260 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1153 s
           note: the deck ran on 36 of the die's 88 windows; --seed draws others
   figures: ... cell_area_um2=3179.1 power_mw=34.469 setup_slack_ns=0.003025 hold_slack_ns=0.004498 ...
   SIGNOFF PASS lpm_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run TE1: the top with the ECO lane
----------------------------------

``make eco-top`` took T22's finished database with LE3's abstract, timing
views and layout under the four lane instances. The abstract check found
the ECO lane's outline, 219 pins, layers and obstructions equal to the
frozen lane's, with the pins listed in another order. The swap stage then
made 11 slew swaps and left the taps within 2 ps of their targets:

::

   before   setup 15.9 ps slow, hold -12.0 ps fast, 16 slew misses
   after    setup 15.9 ps slow, hold -12.0 ps fast, 11 slew misses
   swaps    0 for setup, 0 for hold, 11 for slew

``signoff run signoff/lpm_top_eco.toml --record`` gives:

::

   PASS  frozen       23 of 23 items passed, 177 s
   fail slew/func/SS: 11 pins over; worst _20631_/A 0.408 ns (at most 0.32), place1315/A 0.4077 ns (at most 0.32)
   fail hold/func/FF: -0.005314 ns (at least 0), u_engine/fill_next_hop[3] to u_fill.fill_next_hop[3]$_DFF_P_/D; 6 of 7800 endpoints miss
   fail drop/VDD: 3.8831 % (at most 2), 27.2 mV at u_engine (94.176, 174.777)
   SIGNOFF OPEN lpm_top_eco (not signed off): 27 passed; open: ir, slack, electrical

Its misses are the frozen top's (T22): the same hold paths, five fewer
slew pins after the swaps, the IR reading and the port buffer reading that
stand as ``tool:`` rows. Setup is +15.9 ps, as in T22. The engine is
unchanged and its frozen sign-off (E7) stands. The mutant run on the
patched RTL lists one survivor that the frozen top's run does not have,
mutant 101, ``scan_grant & scan_write_request`` stuck at 0 in the lane's
write record. The lane ECO's own bench kills all 30 of its mutants. This
one was traced later, and a phase of ``queued_write`` in the ECO's copy of
the top bench now kills it (Surviving mutants, note 7).

Flat timing after the ECO (F8: LE3 under the four lane instances of TE1,
with E7) meets setup in both modes (func +9.0 ps at the slow corner, lane
3's fill index register into the top) and misses hold on the pipe inputs,
-28.7 ps at the slow corner and -20.3 ps at the fast corner, as F7 does
before the ECO. No endpoint is unconstrained in either mode.

Run TE2: the ECO lane in T25
----------------------------

TE2 is ``make eco-top`` on T25 (runs/top_tree.rst) with LE3's views and
GDS, four threads, 4 min. The abstract comparison passed as for TE1, and
the swap stage found nothing to swap:

::

   before   setup 14.7 ps slow, hold -10.5 ps fast, 0 slew misses
   after    setup 14.7 ps slow, hold -10.5 ps fast, 0 slew misses
   swaps    0 for setup, 0 for hold, 0 for slew

The stage's own hold figure is the flow's reading of the pipe inputs
against the lane views. ``signoff run signoff/lpm_top_eco.toml --record -j
4`` reads setup +14.7 ps and hold +0.9 ps, no slew pin over the limit, and
passes DRC, LVS, the bench and mutants, but its verdict is SIGNOFF FAIL:

::

   ERROR frozen       0 of 1 items passed, 60 s
           error run: frozen.start is the final layout itself
   ERROR goals        2 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL lpm_top_eco (not signed off): 26 passed; failed: frozen, goals; open: ir, electrical

With no swap to make, the stage wrote the frozen top's database, DEF and
netlist again byte for byte, and the ECO top differs from T25 only in the
lane layout streamed under the four lane instances and in the lane views
that time it. The command refuses to compare a start with itself, and the
ECO targets (cells added, removed, moved and resized, nets routed again)
come from that comparison. These stand as ``tool:`` rows, and the project's
``check-eco-top-frozen`` stands in: it compares the two databases, DEFs and
netlists and finds them equal. It is seen to fail on a copy with one cell
of the DEF moved (``check-eco-top-frozen-bad``).

That first run also used a copy of the ECO top bench made before the phase
of ``queued_write`` that kills mutant 101 (``make eco-top`` does not make
the bench copy, ``make eco`` does), and listed 101 among the survivors. The
copy was made again with ``make eco-bench``, and the whole run was repeated
with the rows in place (six jobs, 52 min):

::

   OPEN  frozen       0 of 1 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all) ... survivor 19 (all) ... survivor 91 (control) ...
   PASS  drc          3 of 3 items passed
   OPEN  goals        2 of 7 items passed
   SIGNOFF OPEN lpm_top_eco (not signed off): 26 passed; open: frozen, ir, electrical, goals

Setup and hold read as before, and mutant 101 is killed again, so the three
survivors are the documented equivalents.

The pending rows for the ECO top's slew and hold were removed before this
run, after ``--only timing`` showed nothing failing under them. Flat timing
after the ECO (F10: LE3 under the four lane instances of TE2, with E7)
meets setup in both modes (func +9.0 ps at the slow corner) and misses
hold on the pipe inputs, -26.1 ps at the slow corner and -20.1 ps at the
fast corner, as F9 does before the ECO.

Not run or not finished
-----------------------

- In the mended net's area the router's check also reports five corner
  spacings and one end-of-line marker between nets that the mend did not
  touch (for example ``clknet_leaf_13_clk_regs`` and ``eco_net_10451`` on
  M2). They are in LE2 as well. The sign-off DRC samples 36 of the lane's
  88 windows and did not report them. Whether they are real was not
  checked by another seed.
- Held wires lose their clock non-default rule in the held copy, so the
  mended net is routed at plain spacing to clock trunks. The router's check
  flags six such spots against ``clknet_0_clk_regs`` and a key clock net.
  Sign-off holds those nets to the ordinary spacing and does not report
  them.
- The top's ECO ran on T22 (TE1) and on T25 (TE2), neither of them a
  signed-off top, since no top on the revised floorplan gives SIGNOFF
  PASS.
- The first database of the stage had no supply connection on any cell,
  because a DEF carries no global connection rules. ``eco_join.tcl`` and
  ``eco_mend.tcl`` tie them.
- The bench prints no figure for detected errors or for the hit latency, so
  those targets are not goals of the configuration. The hit latency of 6 is
  checked by the bench on every hit.
- The stage takes about 3 h 30 min on four threads, most of it in the
  clean-up (158 minutes).
