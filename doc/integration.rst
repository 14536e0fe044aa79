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
top's own registers. T25 (the configuration of commit ``d65be6f``) gives
these figures in its route stage report, on the routed layout with propagated clocks, from the
clock port to that mean arrival. The spread is the latest register arrival
less the earliest.

============  ======  =========  ========
clock         corner  insertion  spread
============  ======  =========  ========
``clk``       slow    492.2 ps   33.7 ps
``clk``       fast    302.5 ps   36.6 ps
``ring_clk``  slow    164.4 ps   18.1 ps
``ring_clk``  fast    96.7 ps    15.2 ps
============  ======  =========  ========

T25's sign-off run reads the same mean arrivals, and 370.5 ps for ``clk``
at the typical corner. These are T25's figures and will move with any new
build of the top.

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
lane pin with no top cell and need the setup. T25 was built with typed
insertions of 254 ps for ``lpm_lane`` and 335 ps for ``lpm_engine``. In T25
the targets at the slow corner are
277.8 ps after the clock port for the lanes and 156.8 ps for the engine.
After the routed ECO stage the lanes' pins switch at 274.5 to 277.8 ps and
the engine's at 154.2 ps.

==============  ==================  ======================  ===============  =====
partition       insertion (slow)    measured, slow / fast   register spread  run
==============  ==================  ======================  ===============  =====
``lpm_lane``    240 +/- 25 ps       253.8 / 151.7 ps        40.0 ps          L8
``lpm_engine``  340 +/- 25 ps       334.9 / 202.1 ps        86.7 ps          E7
==============  ==================  ======================  ===============  =====

The measured figures come from each partition's route stage report, and
the spreads are at the slow corner. The spread limit is 60 ps at every level. The
lane (L8) and the top (T25) meet it, and the engine's 86.7 ps is an open
item of sign-off.

Those typed insertions are about 50 ps high. They were read in the
partitions' own runs, where the SDC puts a BUFx2 driving cell on the clock
port, while the top's tap drives the pin with no such cell. Without it the
lane's late clock path to ``p1_key_q[12]`` is 230.8 ps at the slow corner,
against 282.0 ps with it (T21). The taps therefore put T25's lane
registers about 20 ps before the top's instead of 40 ps after, and the
engine's about 65 ps before.

The top's settings now read ``CLOCK_INSERTION`` from the file that each
partition's timing view session writes at the slow corner (Hand-off views,
below), where the pin has no driving cell. The file is an input of the
top's tree stage, and the stage stops when a partition has none.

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
the top buffers every net into a partition. T25 was built with it and has
no pin over the limit (worst 312.7 ps at the slow corner).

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

On T25 with L8 and E7, ``check-ir-grid`` reads at most 1.66% (VDD) and
1.83% (VSS) for a partition plus the top grid. The sign-off command's
3.88% and 3.58% put each partition's whole power at its centre line, and
stand as a fault of the command.

Hand-off views
--------------

Every view is made by ``make handoff`` from the databases in the build
folder, into ``build/handoff/NAME``, and none is committed. These are the
databases to hand off:

==================  =====  ===========  ==================
level               run    commit       sign-off verdict
==================  =====  ===========  ==================
``lpm_lane``        L8     ``c18bcb6``  SIGNOFF PASS
``lpm_engine``      E7     ``38cd891``  SIGNOFF PASS
``lpm_top``         T25    ``d65be6f``  SIGNOFF OPEN
lane after ECO      LE3    ``55184ff``  SIGNOFF PASS
top after ECO       TE2    ``d65be6f``  SIGNOFF OPEN
==================  =====  ===========  ==================

L8 is the lane in its portrait outline (78.192 x 108.000 um), and E7 the
engine with its pins on the west edge. T25 is the top on the revised
floorplan (180.144 x 345.600 um, 1.92:1), built against L8 and E7, with no
router markers, setup +14.7 ps at the slow corner and hold +2.0 ps at the
fast corner. It is open only on the command's IR and port buffer
readings, which stand as faults of the command, but the flat timing
misses hold on the pipe inputs, so the block is handed off not signed
off.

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
layouts in it. The top has no abstract, timing view or budget table. Its
flat timing results in ``flat_timing`` are the summary of
``check-flat-timing`` (one line an item, for each mode at the slow and fast
corners, and its verdict last) and the worst paths of each session. They
are taken from the routed netlists of all three levels with each level's
parasitics from its own sign-off run, so ``make signoff`` hands them off
after its checks, and results with misses are handed off as they stand.

F9 is the flat timing of T25 with L8 and E7, and F10 the same check after
the parity ECO (LE3 under the lane instances of TE2, with E7). Worst slack,
with total negative slack where there is a miss:

======  ======  ==========  ===================  ==========  ===================
mode    corner  F9 setup    F9 hold              F10 setup   F10 hold
======  ======  ==========  ===================  ==========  ===================
func    slow    +11.9 ps    -26.5 ps (-197.5)    +9.0 ps     -26.1 ps (-186.9)
func    fast    +141.3 ps   -21.9 ps (-1,441.1)  +142.6 ps   -20.1 ps (-1,238.0)
shift   slow    +371.7 ps   -26.5 ps (-197.5)    +371.7 ps   -26.1 ps (-186.9)
shift   fast    +637.8 ps   -21.9 ps (-1,441.1)  +637.8 ps   -20.1 ps (-1,238.0)
======  ======  ==========  ===================  ==========  ===================

No endpoint is unconstrained. F9 times 39,625 endpoints in func and 40,489
in shift, and F10 40,353 and 41,217.

The worst setup path is lane 3's fill index register into its pending
queue. The hold misses are on the lanes' pipe inputs (worst
``lk3_req_key[12]`` into ``u_lane3/p1_key_q[12]``), and shift shows the
same paths because OpenSTA checks a scan flop's D pin with SE held at 1.
The top's own run reads these inputs about 40 ps better at the slow corner
and 17 ps at the fast corner, for two reasons measured on T21:

- The flat mean arrival takes in every register, and the engine's and the
  lanes' registers arrive before the top's own, so the flat reference lies
  about 20 ps earlier than the top's.
- The lane's timing view that T25 read carries no derate inside the lane.
  Its hold arc for ``lk_req_key[12]`` is 155.1 ps, where the lane alone
  with the 5% derate reads 169.5 ps, and the flat run adds the tap's slew
  at the lane's clock pin.

The same measurement found the insertion settings high (Clock insertion,
above). A top cell in front of a lane pin cannot take up the difference,
because the nearest rows are up to 39 um from the pin and the detour costs
more setup than the pins have (trial T23, not in the flow). A lane with a
30 ps hold budget on its pipe inputs (trial L9) reads -1.2 ps in the flat
run with T25 but misses its own sign-off, so it is not in the flow. These
misses stay listed.

Each timing view is written in a session with one corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output. It
is written from the functional SDC with ``timing_model_view`` set, which
leaves out the clock port's driving cell, because ``write_timing_model``
would add its delay to every arc. We read ``timing_model.tcl`` and the two
partitions' SDCs, and both hold. ``write_timing_model`` writes no slew
limit, so the same script then adds ``max_transition : 320`` to every signal
input pin of the view. L8's views were written with that step. E7's were
first written before it, and the records do not say whether the copies
that T25 read carry the limit. The top's SDC limit reaches those pins in
either case.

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

The session also writes ``abstract/NAME_insertion_CORNER.txt``, with the
mean, earliest and latest register arrival (``insertion_ps``, ``min_ps``,
``max_ps``) as the top's tap sees them. Each register's arrival is midway
between early and late, and the SRAMs are left out, as in the top's own
mean.

The SDCs read the sign-off command's clock arrival helper
(``/opt/signoff/sdc.tcl``), which puts each budget at the mean register
arrival of the layout that is read. The budget tables give the same budgets
as plain figures for a tool without it.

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

LE3 is the ECO on L8, and TE2 is ``make eco-top`` on T25 with LE3's views.
TE2's comparison found LE3's outline, 219 pins, layers and obstructions
equal to the frozen lane's, with the pins written in another order, so the
chip needs no new lane abstract for its floorplan. Its swap stage made no
swap and left the lanes' taps within 4 ps of their targets, so its
database, DEF and netlist are the frozen top's, and only its GDS (with the
ECO lane's layout under the lane instances) and the lane views that time it
differ. Its sign-off run is open on the command's IR and port buffer
readings, and on the frozen check and its ECO targets, which the command
cannot judge on a database equal to its start. F10
(above) misses hold on the same pipe inputs as F9, for the same reasons.

Estimates
---------

The SRAMs have a typical view only, which is used at every corner with a
10% derate in place of the cells' 5%. These figures rest on it and are
estimates:

- every slack on a path from or to an SRAM, at each level and in the flat
  results F9 and F10 (the lane's L3 read and compare, the engine's bank
  reads),
- the SRAM power of 4 mW per 256x64 and 7 mW per 256x128 at full read rate,
  and the IR drop figures that use it.

The partitions' timing views are not among them, because every partition
port has its register at the pin and no port arc passes through an SRAM.

Not checked
-----------

- ``make handoff`` ran end to end on the databases of the table above (L8,
  E7, T25, LE3 and TE2) in a warm build folder, where every level was up to
  date, so it only made the views. It has not run from a clean checkout.
- ``make signoff`` has not run from a clean checkout. Its last run end to
  end was at commit ``3373134`` on a warm build folder. The lane (L8r) and
  the engine (E7r) alone were rebuilt from a fresh clone, and ``make
  release`` has not run.
- E7r's timing views differ from E7's in the setup and hold constraints of
  four input pins, by 2 to 3 ps at each corner, because the routed ECO
  stage changed after E7. T25 was built against E7's views, so a top built
  from a clean checkout does not repeat it exactly.
- No top has been built with the folded views or with the insertions that
  the partitions' sessions write.
- The timing views carry the functional mode only. Shift is timed flat and
  by each partition's own sign-off.
- The partitions' shift SDCs still hold ``scan_en`` at the port. Plain
  OpenSTA then stops the clock at every clock gate (2,841 endpoints of the
  engine go untimed), which the top's shift SDC avoids by holding the scan
  flops' SE pins instead. The partitions' sign-off runs pass in shift.
- The parasitics in the hand-off are the flow's single extraction. The
  sign-off runs extract their own at each corner, and the flat results use
  those.
- ``check-timing-views`` holds each setup and hold constraint to the
  figure that the view's own session timed. No check compares the
  clock-to-output arcs with the partition's netlist timing at the top's
  loads.
- The command's port buffer reading is a fault of the command. The
  project's ``check-port-buffers`` passes on T25 with L8 (316 of 316 pipe
  ports).
