Cartmel-LPM integration notes
=============================

Cartmel-LPM is the route lookup engine for four ingress pipes of the switch,
and the chip carries two of them. Each instance is one hard block,
``lpm_top``, with two partitions inside (``lpm_lane`` four times and
``lpm_engine`` once). These notes list what the chip must provide and what it
gets. Port functions and encodings are in the Cartmel-LPM interface document.

Clocks and resets
-----------------

==============  ==========================================  ============================
input           requirement                                 notes
==============  ==========================================  ============================
``clk``         1.125 GHz (889 ps), 100 MHz in scan shift   uncertainty 27 ps setup,
                                                            8 ps hold
``ring_clk``    250 MHz (4 ns), 100 MHz in scan shift,      uncertainty 120 ps
                asynchronous to ``clk``
``rst_n``       asynchronous, active low, at least 8        synchronised inside
                ``clk`` cycles
``ring_rst_n``  asynchronous, active low, at least 8        synchronised inside
                ``ring_clk`` cycles
``scan_en``     0 in functional use, 1 in scan shift        static in functional use
==============  ==========================================  ============================

Either reset can be given alone. After ``rst_n`` is released the block
clears its memories, and the first lookup and the first update are accepted
263 ``clk`` cycles after the first edge at which ``rst_n`` is sampled high.
Lookups presented before are discarded without a result. The two resets
need no order between them.

Clock insertion
---------------

The port budgets below are measured from the mean clock arrival at the
top's own registers. The top's stage reports give that arrival from the
clock port with propagated clocks, and the spread as the latest register
arrival less the earliest. The table gives the figures of T30's tree
stage, on estimated wires, and of its route stage, on extracted wires.

============  ======  ==============  ===========  ================  =============
clock         corner  tree insertion  tree spread  routed insertion  routed spread
============  ======  ==============  ===========  ================  =============
``clk``       slow    430.2 ps        28.6 ps      439.7 ps          26.5 ps
``clk``       fast    262.3 ps        16.8 ps      270.5 ps          30.5 ps
``ring_clk``  slow    164.5 ps        20.8 ps      155.6 ps          24.6 ps
``ring_clk``  fast    95.8 ps         16.7 ps      91.6 ps           18.9 ps
============  ======  ==============  ===========  ================  =============

The stage reports cover the slow and fast corners only, and the typical
corner is read by the top's sign-off run. The spread limit is 60 ps at
every level, and T30 meets it.

The chip's tree must drive each clock pin of the block ahead of the
neighbouring pipe, update and ring logic by the insertion above, because
every budget counts from the mean arrival at the top's registers and not
from the pin. The partitions' clock pins lie inside the block and are
driven by the top's own tap chains. Each partition's timing view carries
its own insertion in its arcs, so a chip-level run that reads the top's
netlist with those views must propagate the clock through the top's tree
and must not set a latency on a partition's pin.

Each partition carries its own tree. The top taps a partition's ``clk``
pin at its own mean register arrival less the partition's insertion
(``CLOCK_INSERTION``), and a lane's pin 40 ps later still
(``CLOCK_TAP_LATE``), because the pipe inputs pass from the die pin to the
lane pin with no top cell and need the setup. The insertion is read from
the file that each partition's timing view session writes at the slow
corner (Hand-off views, below), where the pin is driven with no driving
cell, as the top's tap drives it. The file is an input of the top's tree
stage, and the stage stops when a partition has none.

The insertion files of L12 and E9 give these figures. The spreads come from
each partition's route stage report, which covers the slow and fast
corners.

==============  =======  =========  ============  ===
partition       corner   insertion  spread        run
==============  =======  =========  ============  ===
``lpm_lane``    slow     206.5 ps   53.7 ps       L12
``lpm_lane``    typical  158.5 ps   not reported  L12
``lpm_lane``    fast     131.7 ps   37.6 ps       L12
``lpm_engine``  slow     294.4 ps   67.5 ps       E9
``lpm_engine``  typical  228.1 ps   not reported  E9
``lpm_engine``  fast     190.6 ps   48.9 ps       E9
==============  =======  =========  ============  ===

The specification asks for 240 ps in the lane and 340 ps in the engine,
each within 25 ps at the slow corner. Both partitions lie below that range,
and the engine is also over the spread limit. These items are listed as
open. The sign-off command's port register skew is met at both, with at
most 16.3 ps in L12 and 17.8 ps in E9 over the three corners against
44.45 ps.

Note that the partitions' own route reports and sign-off runs read a
higher insertion at the slow corner (251.7 ps in L12 and 351.7 ps in E9),
because their SDCs put a BUFx2 driving cell on the clock port. Only the
files' figures apply to the top's taps.

T30's tree stage read ``lpm_lane 206.5 lpm_engine 294.4`` from the files.
When the taps were set, the top's registers had a mean arrival of 431.9 ps
at the slow corner, which put the engine's target at 137.5 ps and the
lanes' at 265.4 ps. The top's tree has five delay buffers at its root,
because the engine's pin cannot otherwise switch that early. The routed
stage trims the taps again on the extracted layout, against the routed
mean of 439.7 ps (Cartmel-LPM specification, section Clocks and modes).

============  ===========  ===========  ===========  ===========
instance      tree target  tree pin     routed       routed pin
                           arrival      target       arrival
============  ===========  ===========  ===========  ===========
``u_engine``  137.5 ps     137.2 ps     145.3 ps     142.3 ps
``u_lane0``   265.4 ps     265.7 ps     273.2 ps     273.8 ps
``u_lane1``   265.4 ps     257.5 ps     273.2 ps     269.0 ps
``u_lane2``   265.4 ps     266.0 ps     273.2 ps     275.1 ps
``u_lane3``   265.4 ps     266.6 ps     273.2 ps     272.9 ps
============  ===========  ===========  ===========  ===========

Lane 1's pin switches 4.2 ps before its target, and its pipe inputs carry
the block's worst flat setup (+6.6 ps on ``lk1_req_key[11]``, F13).

Port budgets
------------

Budgets are the delay outside the block, measured from the mean clock
arrival at the block's registers, at the slow corner.

===============================  =========  ==========  ==========================
ports                            clock      outside     edge
===============================  =========  ==========  ==========================
``lk0_*``, ``lk1_*``             clk        578 ps      north
``lk2_*``, ``lk3_*``             clk        578 ps      south
``upd_*``                        clk        400 ps      west, beside south strip
``ring_in_*``                    ring_clk   2.0 ns      west, beside south strip
``ring_out_*``                   ring_clk   2.0 ns      east, beside south strip
``scan_in``, ``scan_out``,       both       5.0 ns at   west
``scan_en``                                 10 ns
===============================  =========  ==========  ==========================

The pipe ports go straight from the die edge to the lane's port registers,
with a short wire only, so the pipe's parser and next-hop stage may end with
logic at the port as long as they meet 578 ps. Inputs are timed with a
``BUFx2_ASAP7_75t_L`` driver and outputs with a 5 fF load. In functional
mode the scan ports are idle and are held to the update port's 400 ps (the
``clk`` chains) and to the ring's 2.0 ns (the ``ring_clk`` chain). The scan
ports of lanes 0 and 1 (bits 3 to 0) stand beside the north strip and the
rest beside the south strip. The pin order of each edge is part of the
hand-off.

Inside the block every signal between partitions leaves a register at the
source pin and lands in a register at the destination pin. The partitions'
budgets are those of the Cartmel-LPM specification, section Partition port
budgets:

==========================================  ==============  ========  ========
ports                                       partition       outside   inside
==========================================  ==============  ========  ========
miss, credit, fill, invalidation, done,     both            533 ps    329 ps
events, bitmap, update, status, ``rst_n``
``lk_req_*`` in, ``lk_res_*`` out           ``lpm_lane``    588 ps    274 ps
``scan_in``, ``scan_out``, ``scan_en``      both, shift     5.0 ns    4.97 ns
==========================================  ==============  ========  ========

The lane's pipe inputs may change up to 30 ps before the lane's mean clock
arrival, and the lane meets hold on them with that margin.

Every input pin of a partition must see at most 320 ps of slew, the
specification's limit for every cell input. The top's SDCs set it on the
whole design, which OpenSTA applies to the partitions' pins as well, and
the partitions' Liberty views carry it on each input pin, so that repair at
the top buffers every net into a partition. T30's sign-off reads at most
301.1 ps at the slow corner.

Pipe
----

- A lookup is one cycle of ``lkN_req_valid`` with its key and tag. There is
  no backpressure.
- The pipe leaves at least one idle cycle in any 8 consecutive cycles,
  because fills and invalidations use the idle cycles.
- A tag is not reused while a lookup with that tag is outstanding on that
  pipe.
- A result with ``lkN_res_hit`` low and next hop 0xFFFF is untracked, and
  the pipe presents that lookup again.
- Hits return in order at a fixed latency of 6 cycles. Miss results return
  later, in any order.

Update client
-------------

- An update is transferred when ``upd_valid`` and ``upd_ready`` are both
  high. ``upd_valid`` and ``upd_data`` are held until then.
- One update is in progress at a time. After a transfer ``upd_ready`` stays
  low until the acknowledge cycle, in which it may be high again.
- The acknowledge carries the update's id and its status. Once it is given,
  no lookup returns a next hop that the update removed or covered.
- While every pipe keeps one idle cycle in eight, an update that changes the
  table is acknowledged at most 6,717 cycles after its transfer, because
  every cache is scanned in idle cycles. A refused or not-found update is
  acknowledged at most 48 cycles after its transfer, and a bad request
  exactly 2 cycles after.

Ring master
-----------

- A frame is 8 consecutive cycles of ``ring_in_valid`` with one byte each,
  followed by at least one idle cycle. A burst of any other length is
  discarded.
- The master sends a frame only after the previous one has come back to it.
  Each node stores one frame.
- A frame is addressed by its hop count, which each node passes on less one
  until it reaches zero, so the two instances on the chip need no strap.
- A frame for a ``clk`` register that reaches a node while its ``clk``
  domain is in reset returns with status 2, and the master may send it again
  later. Identification and scratch are served in that state.
- After ``ring_rst_n`` the node ignores its input until it has seen
  ``ring_in_valid`` low. With E the first ``ring_clk`` edge at which
  ``ring_rst_n`` is sampled high, the node samples its input from edge E + 2
  and receives a frame whose first byte is sampled at edge E + 3 or later.

Scan
----

The block has 12 chains, one clock per chain: two per lane, two for the
engine, one for the top's ``clk`` registers and one for its ``ring_clk``
registers. The order of the bits in ``scan_in`` and ``scan_out`` is given in
the Cartmel-LPM interface document, section Top ports. In shift mode both
clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held inactive.

Power
-----

- The block's grid is on M7 to M9, and it is fed from bump sites on M9.
- Static IR drop inside the block is at most 3% per rail, of which 1% is
  within a partition and 2% in the top grid.
- The SRAMs draw 120 mW at full read rate (4 mW per 256x64 and 7 mW per
  256x128).
- Signals route on M2 to M7. M8 and M9 over the block carry power only.

The partitions' drops are read by their own sign-off runs, and the top's by
its sign-off run and by ``check-ir-grid``.

=======================================  ======  ======  ==================
reading                                  VDD     VSS     run
=======================================  ======  ======  ==================
within ``lpm_lane``                      0.25%   0.25%   L12 sign-off
within ``lpm_engine``                    0.60%   0.53%   E9 sign-off
top, sign-off command                    3.88%   3.58%   T30 sign-off
top and a partition, ``check-ir-grid``   1.68%   1.82%   T30
=======================================  ======  ======  ==================

The sign-off command puts each partition's whole power at its centre line,
and its top figures stand as a fault of the command. The project's
``check-ir-grid`` spreads that power over the partition's straps on the
same grid and bumps, and stands in for it.

Hand-off views
--------------

Every view is made by ``make handoff`` from the databases in the build
folder, into ``build/handoff/NAME``, and none is committed. These are the
databases to hand off, with the SLVT share of their routed cells as
``check-slvt`` reads it (the limit is 35%):

==================  =======  ===========  ===============================================  ==========
level               run      commit       sign-off verdict                                 SLVT share
==================  =======  ===========  ===============================================  ==========
``lpm_lane``        L12      ``9d45c51``  SIGNOFF PASS                                     9.0%
``lpm_engine``      E9       ``aefb0bc``  SIGNOFF PASS                                     26.4%
``lpm_top``         T30      ``9d45c51``  SIGNOFF OPEN, only the command's ``tool:`` rows  21.5%
lane after ECO      LE9      ``87c05e0``  SIGNOFF PASS                                     9.3%
top after ECO       TE4      ``87c05e0``  SIGNOFF OPEN, only the command's ``tool:`` rows  21.6%
==================  =======  ===========  ===============================================  ==========

The commit is the one whose scripts first made the run. L12, E9 and T30
were built again at ``87c05e0`` and gave the same figures. L12 is the lane in its portrait
outline (78.192 x 108.000 um), E9 the engine in its outline of
167.616 x 97.200 um, and T30 the top (180.144 x 345.600 um, 1.92:1), built
against L12's and E9's folded timing views with its taps set from their
insertion files. LE9 is the parity ECO on L12, and TE4 the ECO on T30 with
LE9's views and layout. The SLVT share of the whole block is 12.4% before
the ECO and 12.5% after it.

For ``lpm_lane`` and ``lpm_engine``:

======================  ==============================  ==========================================
view                    file                            made by
======================  ==============================  ==========================================
abstract                ``NAME.lef``                    ``abstract.tcl``: every layer the partition
                                                        uses is blocked, and X and Y symmetry is
                                                        added for the mirrored lanes
timing, slow, typical   ``NAME_slow.lib``,              ``timing_model.tcl``, functional mode
and fast                ``NAME_typical.lib``,
                        ``NAME_fast.lib``
netlist                 ``NAME.v``                      finishing stage
parasitics              ``NAME.spef``                   finishing stage, the kit's extraction rules
constraints             ``NAME.func.sdc``,              copies of ``flow/sdc``
                        ``NAME.shift.sdc``
pin order               ``NAME.pins.txt``               ``pin_order.tcl``
port budgets            ``NAME.budgets.txt``            ``port_budgets.tcl``, from the two SDCs
layout                  ``NAME.gds``                    KLayout stream of the finished layout
======================  ==============================  ==========================================

The pin order lists every pin along the north, east, south and west edges
with its layer and centre in um. The budget table gives each port's clock,
outside budget (maximum and minimum) and inside budget in each mode, or the
constant that the mode holds it at.

``make handoff`` builds these sets:

=================  ======================================  ========================================
level              target                                  views
=================  ======================================  ========================================
``lpm_lane``,      ``handoff-lpm_lane``,                   every view of the table above
``lpm_engine``     ``handoff-lpm_engine``
``lpm_top``        ``handoff-lpm_top``,                    layout, netlist, parasitics, SDC of each
                   ``handoff-flat-timing``                 mode, pin order, and ``flat_timing``
ECO lane           ``handoff-eco``                         as ``lpm_lane``, in ``build/handoff/eco``
ECO top            ``handoff-eco``,                        as ``lpm_top``, in ``build/handoff/eco``
                   ``handoff-flat-timing-eco``
=================  ======================================  ========================================

The top's layout (``lpm_top.gds``) has the partitions' and the cells'
layouts in it. The top has no abstract, timing view or budget table, and
its flat timing results go in ``flat_timing`` (Flat timing, below).

Each timing view is written in a session with one corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output. It
is written from the functional SDC with ``timing_model_view`` set, which
leaves out the clock port's driving cell, because ``write_timing_model``
would add its delay to every arc. We read ``timing_model.tcl`` and the two
partitions' SDCs, and both hold. ``write_timing_model`` writes no slew
limit, so the same script then adds ``max_transition : 320`` to every signal
input pin of the view. L12's and E9's views have it.

``write_timing_model`` times the setup and hold constraints without the
SDC's derates, and the top's derates act on the view's delay arcs but on
no check. The same session therefore times the worst setup and hold check
from each input pin, for a rising and a falling input, once with the
derates as the SDC sets them and once with none, and adds the difference
to that constraint. Every constraint that ``write_timing_model`` writes is
a single value, so the fold is exact at the slew that the session timed.
The view's ``comment`` attribute records the fold, and
``abstract/NAME_derates_CORNER.txt`` lists each constraint before and
after it. ``check-timing-views`` holds every view to that list. The
clock-to-output arcs need no fold, because the top's cell derate reaches
them. An OpenSTA session on a lane view at the slow corner scales the
``lk_res_hit`` arc by exactly 1.05 late and 0.95 early, and leaves its
setup and hold values as written.

In L12's and E9's views the fold adds the following to each setup and hold
constraint (524 values in each lane view and 624 in each engine view):

==============  ==================  ==================  ==================
partition       slow                typical             fast
==============  ==================  ==================  ==================
``lpm_lane``    14.35 to 20.01 ps   10.67 to 14.32 ps   8.60 to 11.14 ps
``lpm_engine``  17.66 to 26.75 ps   13.60 to 19.23 ps   11.10 to 15.23 ps
==============  ==================  ==================  ==================

The session also writes ``abstract/NAME_insertion_CORNER.txt``, with the
mean, earliest and latest register arrival (``insertion_ps``, ``min_ps``,
``max_ps``) as the top's tap sees them. Each register's arrival is midway
between early and late, and the SRAMs are left out, as in the top's own
mean.

The SDCs read the sign-off command's clock arrival helper
(``/opt/signoff/sdc.tcl``), which puts each budget at the mean register
arrival of the layout that is read. The budget tables give the same budgets
as plain figures for a tool without it.

Flat timing
-----------

The flat check (``check-flat-timing``) times the whole block from the
routed netlists of all three levels, each with the parasitics that its own
sign-off run extracted, under the top's SDC of each mode. The partitions
are read as netlists and not as timing views, and the check sees every path
across a partition pin with the partition's own tree. It runs both modes at
the slow and fast corners, and for each session it reports:

- drivers without parasitics,
- unconstrained endpoints and unclocked register pins,
- the worst setup and hold slack, with the total negative slack.

The summary has one line an item and its verdict last, and the five worst
paths of each session are written beside it. Because the check reads the
sign-off runs' parasitics, ``make signoff`` runs it after them, and ``make
handoff-flat-timing`` copies its results into
``build/handoff/lpm_top/flat_timing``. Results with misses are handed off
as they stand. Once the three levels have their sign-off runs, ``make
check-flat-timing`` runs it alone.

F13, the check on T30 with L12 and E9, passes in both modes at both
corners:

==========  ======  ==========  =========
mode        corner  setup       hold
==========  ======  ==========  =========
functional  slow    +6.6 ps     +10.7 ps
functional  fast    +137.5 ps   +3.5 ps
shift       slow    +404.1 ps   +10.7 ps
shift       fast    +659.7 ps   +3.5 ps
==========  ======  ==========  =========

The worst setup is on the pipe inputs, which the top cannot buffer between
a die pin and a lane pin. Note that the flat check puts the port budgets at
the mean arrival over the registers of all three levels, where the top's
own run takes the top's registers only, so the two runs read the pipe
ports differently (+6.6 ps flat, +19.1 ps in T30's sign-off).

Views after the parity ECO
--------------------------

The parity change is made on the routed layouts, and neither the lane nor
the top is placed or routed again. The engine is unchanged, and its frozen
views serve both designs.

- ``make eco-lane`` writes the ECO lane into ``build/lpm_lane_eco``, with
  the frozen lane's outline, pins and pin order.
- ``make eco-top`` starts from the frozen top's finished database and
  writes the ECO top into ``build/lpm_top_eco``. It first compares the ECO
  lane's abstract with the frozen lane's, and with the lane master inside
  the top's database, in outline, pins, layers and obstructions, and stops
  on any difference. It then times the top with the ECO lane's Liberty
  views, makes the flow's threshold-voltage swaps, finishes the layout and
  streams it with the ECO lane's GDS under the four lane instances.
- ``handoff-eco``, part of ``make handoff``, copies the views into
  ``build/handoff/eco/NAME``, beside those of the frozen design. ``make
  signoff`` reaches it last, through ``handoff-flat-timing-eco``.

The flat results come from ``check-flat-timing-eco``, which reads the
netlists and sign-off parasitics of ``lpm_lane_eco``, ``lpm_engine`` and
``lpm_top_eco`` and times both modes at the slow and fast corners.

LE9 is the ECO on L12. It is routed with no marker, its abstract lies
inside L12's with the same outline, pins and layers, and it gives SIGNOFF
PASS. TE4 is the ECO top on T30 with LE9. The lanes' insertion rises by
4.0 ps with the ECO, so TE4's routed stage retrims three lane taps by a
flavour swap and moves no cell. The flat check F14 on TE4, LE9 and E9
passes in both modes at both corners, with setup +8.8 ps and hold +3.5 ps.

Estimates
---------

The SRAMs have a typical view only, which is used at every corner with a
10% derate in place of the cells' 5%. These figures rest on it and are
estimates:

- every slack on a path from or to an SRAM, at each level and in the flat
  results (the lane's L3 read and compare, the engine's bank reads),
- the SRAM power of 4 mW per 256x64 and 7 mW per 256x128 at full read rate,
  and the IR drop figures that use it.

The partitions' timing views are not among them, because every partition
port has its register at the pin and no port arc passes through an SRAM.

Not checked
-----------

- ``make signoff`` and ``make release`` have not run from a clean checkout.
  L12, E9, T30, LE9 and TE4 were built from an empty build folder by their
  own make targets, not by ``make signoff``.
- The timing views carry the functional mode only. Shift is timed flat and
  by each partition's own sign-off.
- The parasitics in the hand-off are the flow's single extraction. The
  sign-off runs extract their own at each corner, and the flat results use
  those.
- ``check-timing-views`` holds each setup and hold constraint to the
  figure that the view's own session timed. No check compares the
  clock-to-output arcs with the partition's netlist timing at the top's
  loads.
- The command's port buffer reading is a fault of the command. The
  project's ``check-port-buffers`` stands in for it, and
  ``check-port-buffers-eco`` after the ECO. They were last run on T30 with
  L12 and on TE4 with LE9 (316 of 316 pipe ports each).
