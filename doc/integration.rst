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
block's registers, so the chip's tree must take each clock pin's insertion
delay into account when it balances the block against its neighbours. T8's
flow measured these on its routed layout, from the clock port to the mean
arrival at the top's own registers:

============  ======  =========  ========
clock         corner  insertion  spread
============  ======  =========  ========
``clk``       slow    441.4 ps   134.9 ps
``clk``       fast    281.5 ps   126.1 ps
``ring_clk``  slow    83.3 ps    2.4 ps
``ring_clk``  fast    49.0 ps    2.5 ps
============  ======  =========  ========

Each partition carries its own tree, and its timing view gives the insertion
delay at its ``clk`` pin. A level that places a partition must switch the
partition's ``clk`` pin at its own mean register arrival less the
partition's insertion, and a lane's pin 40 ps later than that. In T8 the
targets at the slow corner are 241.8 ps after the clock port for the lanes
and 106.8 ps for the engine.

==============  =================  ===============  =================
partition       insertion (slow)   measured (slow)  register spread
==============  =================  ===============  =================
``lpm_lane``    240 +/- 25 ps      240.0 ps         56.6 ps
``lpm_engine``  340 +/- 25 ps      334.9 ps         86.7 ps
==============  =================  ===============  =================

The spread limit is 60 ps at every level. The engine's 86.7 ps and the
top's 134.9 ps are over it, and both are open items of sign-off.

Port budgets
------------

Budgets are the delay outside the block, measured from the mean clock
arrival at the block's registers, at the slow corner.

===============================  =========  ==========  =====================
ports                            clock      outside     edge
===============================  =========  ==========  =====================
``lk0_*``, ``lk1_*``             clk        578 ps      north
``lk2_*``, ``lk3_*``             clk        578 ps      south
``upd_*``                        clk        400 ps      west
``ring_in_*``                    ring_clk   2.0 ns      west
``ring_out_*``                   ring_clk   2.0 ns      east
``scan_in``, ``scan_out``,       both       5.0 ns at
``scan_en``                                 10 ns
===============================  =========  ==========  =====================

The pipe ports go straight from the die edge to the lane's port registers,
with a short wire only, so the pipe's parser and next-hop stage may end with
logic at the port as long as they meet 578 ps. Inputs are timed with a
``BUFx2_ASAP7_75t_L`` driver and outputs with a 5 fF load. The pin order of
each edge is part of the hand-off.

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

Every input pin of a partition must see at most 320 ps of slew, the
specification's limit for every cell input. The top's SDCs set it on the
whole design, and the partitions' Liberty views carry it on each input pin,
so that repair at the top buffers every net into a partition. T8 was built
without it, and its invalidation broadcast reaches lane 1 with 783 ps.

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
- One update is in progress at a time. ``upd_ready`` stays low until the
  acknowledge of the previous update has been given.
- The acknowledge carries the update's id and its status. Once it is given,
  no lookup returns a next hop that the update removed or covered.
- An acknowledge can take up to about 8,300 cycles after the broadcast to
  the lanes, because every cache is scanned in idle cycles.

Ring master
-----------

- A frame is 8 consecutive cycles of ``ring_in_valid`` with one byte each,
  followed by at least one idle cycle. A burst of any other length is
  discarded.
- The master sends a frame only after the previous one has come back to it.
  Each node stores one frame.
- A frame is addressed by its hop count, which each node passes on less one
  until it reaches zero, so the two instances on the chip need no strap.
- A frame that reaches a node while its ``clk`` domain is in reset returns
  with status 2, and the master may send it again later.
- After ``ring_rst_n`` the node ignores its input until it has seen
  ``ring_in_valid`` low.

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
- Signals route on M1 to M7. M8 and M9 over the block carry power only.

Hand-off views
--------------

Every view is made by ``make handoff`` from the signed-off databases, into
``build/handoff/NAME``, and none is committed. The lane's signed-off
database is L8 (commit ``c18bcb6``), in the revised portrait outline. The
engine's is E7 (commit ``38cd891``), with its pins on the west edge. The top
was last built as T8
(commit ``3373134``) against L7 and E7 in the old outline, and F4 and F5
are the flat timing on T8. The top is to be rebuilt on the revised
floorplan against L8 and E7, so no current top view
matches the partitions' current views.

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

For ``lpm_top``, the layout (``lpm_top.gds``, with the partitions' and the
cells' layouts in it), the netlist, the parasitics, the SDC of each mode and
the pin order, made in the same way, and the flat timing results in
``flat_timing``. These are the summary of ``check-flat-timing`` (one line an
item, for each mode at the slow and fast corners, and its verdict last) and
the worst paths of each session. They are taken from the routed netlists of
all three levels with each level's parasitics from its own sign-off run, so
``make signoff`` hands them off after its checks, and results with misses
are handed off as they stand. The top has no abstract or timing view.

F5 gives these figures (worst slack, and total negative slack where there is
a miss):

======  ======  ===================  ===================  ====================
mode    corner  setup                hold                 unconstrained
======  ======  ===================  ===================  ====================
func    slow    -92.6 ps (-123.4)    +16.0 ps             0 of 39,646
func    fast    +137.3 ps            -23.3 ps (-722.6)    0 of 39,646
shift   slow    +400.6 ps            +16.0 ps             0 of 40,511
shift   fast    +659.0 ps            -23.3 ps (-722.6)    0 of 40,511
======  ======  ===================  ===================  ====================

The setup miss is the invalidation broadcast into lane 1, whose nets T8's
repair did not buffer (see the partitions' input slew above). The hold
misses are the top's own, into ``u_regs.read_data``.

Each timing view is written in a session with one corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output. It
is written from the functional SDC with ``timing_model_view`` set, which
leaves out the clock port's driving cell, because ``write_timing_model``
would add its delay to every arc. We read ``timing_model.tcl`` and the two
partitions' SDCs, and both hold. ``write_timing_model`` writes no slew
limit, so the same script then adds ``max_transition : 320`` to every signal
input pin of the view. The views of L7 and E7 were written before that step
and have no limit. Written again by the script from copies of their
databases, they differ from them only by the limit.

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
- ``make handoff``, which ``make signoff`` runs last, copies the views
  into ``build/handoff/eco/NAME``, beside those of the frozen design.

==============  ====================================================
level           views in ``build/handoff/eco``
==============  ====================================================
``lpm_lane``    abstract, Liberty at three corners, netlist, SPEF,
                SDCs, pin order, port budgets and GDS, as for the
                frozen lane
``lpm_top``     GDS, netlist, SPEF, SDCs, pin order, and the flat
                timing results in ``flat_timing``
==============  ====================================================

The flat results come from ``check-flat-timing-eco``, which reads the
netlists and sign-off parasitics of ``lpm_lane_eco``, ``lpm_engine`` and
``lpm_top_eco`` and times both modes at the slow and fast corners.

The top's database keeps the lane master that it was built with, since the
stage stops unless the ECO lane's abstract equals that master. The abstract
of LE1 differs from L8's only in the order in which the supply pins are
written, so the chip needs no new lane abstract for its floorplan. None of these views has been
made yet, because the top on the current lane outline (T9) has not finished
routing.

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

- ``make handoff`` has not been run end to end. Its steps were run by hand
  on copies of the L7, E7 and T8 databases: the partitions' timing views at
  the three corners, the pin orders, the budget tables, the file copies and
  the copy of the flat results.
- The timing views carry the functional mode only. Shift is timed flat and
  by each partition's own sign-off.
- The partitions' shift SDCs still hold ``scan_en`` at the port. Plain
  OpenSTA then stops the clock at every clock gate (2,841 endpoints of the
  engine go untimed), which the top's shift SDC avoids by holding the scan
  flops' SE pins instead. The partitions' sign-off runs pass in shift.
- In shift, OpenSTA still checks the D pins of the scan flops, so the flat
  shift hold at the fast corner shows the top's functional hold misses
  (-23.3 ps into ``u_regs.read_data``).
- The parasitics in the hand-off are the flow's single extraction. The
  sign-off runs extract their own at each corner, and the flat results use
  those.
- No check compares a partition's timing view with the partition's own
  netlist timing at the top's loads.
- ``make eco-top`` has run end to end only on a copy of T8 with L7's views
  in place of the ECO lane's, which shows that its steps run but gives no
  figure for the ECO.
