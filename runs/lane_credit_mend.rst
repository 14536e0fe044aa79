Lane after the miss-port mend (L10, L11)
========================================

The lane's pick module gave its round-robin users the positions below the
grant instead of those above, so the miss port and the waiter return were
fixed priority, and under a credit shortage the lowest pending entries took
every credit while the others waited as long as new keys kept arriving. The
mend changes one line of RTL, so the lane was synthesized and laid out
again. The same rebuild took in the changes that L9 had shown to be needed
(runs/lane_pipe_hold.rst):

- the pipe inputs' hold budget of 30 ps (``set_input_delay -min -30``);
- the constraints read after each stage's parasitics, so that the port
  budgets' reference register is chosen on the arrivals that the stage
  times with;
- slew repaired to 70% of the limit, and the hold patch taking pins with
  45 ps of setup;
- both shift SDCs holding SE at the scan flops instead of ``scan_en`` at
  the port, so that the registers behind clock gates are timed in shift.

Both runs used eight threads from an empty build folder. The engine was
rebuilt beside them (E9a, E9, runs/engine_rebuild.rst).

L10
---

L10 ran from synthesis to its hand-off views (19,178 synthesized cells,
20,562 routed). Its global route met setup and left -4.4 ps of hold at the
fast corner, and the detailed route took 8 passes to no marker (11838, 2230,
2015, 72, 11, 3, 3, 0). The routed ECO stage mended hold with 9
threshold-voltage swaps:

::

   before   setup 6.0 ps slow, hold -4.3 ps fast, 0 slew misses
   after    setup 6.0 ps slow, hold 1.8 ps fast, 0 slew misses
   read stage   setup 190.6 ps slow
   SRAM inputs  setup 72.6 ps slow

``signoff run signoff/lpm_lane.toml --record -j 4`` was stopped after 24 of
its checks, since one had failed:

::

   FAIL  electrical   12 of 13 items passed, 345 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   PASS  slack        36 of 36 items passed, 345 s

``buffer_ports`` leaves out an input under case analysis, and the
functional SDC holds ``scan_en`` at 0. With the shift SDC holding the port
at 1 as well, the port never switched and the command did not judge it.
With SE held at the flops, ``scan_en`` switches in shift mode. Global
placement now puts a BUFx2 between the port and its loads at every level.
DRC and mutants were not run on L10.

L11
---

L11 ran from global placement with the port buffer. Its global route
stopped in hold repair:

::

   [ERROR GRT-0183] Net clknet_0_u_waiters.g_slot\[15\].slot_clk: heap underflow during 3D maze routing.

L9 had stopped the same way on a clock gate's own output net, which L10 and
this run already routed with the default rule. This time the net lay below
the gate's first buffer. ``ROUTE_PLAIN_GATE_NETS`` now clears the tree's
non-default rule on every net from a gate's output down to its registers
(172 of the lane's 179 rule nets), and the stage was run again. The
detailed route took 7 passes (9664, 2003, 1550, 30, 3, 3, 0), and the
routed ECO stage found nothing to swap (setup +5.9 ps, hold +6.9 ps, read
stage 187.8 ps, SRAM inputs 65.5 ps).

``signoff run signoff/lpm_lane.toml --record -j 4`` reads:

::

   PASS  electrical   13 of 13 items passed, 136 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  drc          3 of 3 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 774 s
   SIGNOFF PASS lpm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  =================  ==============================
figure                                      L8                 L11
==========================================  =================  ==============================
synthesized / routed cells                  19,168 / 20,121    19,178 / 20,009
setup, func, slow (ps)                      +5.9               +6.5
hold, func, fast (ps)                       +3.1               +7.3
worst setup / hold endpoint                 (a)                lk_req_key[3] / lk_req_key[9]
shift setup, slow (ns)                      +4.76              +3.65
worst slew, slow (ps)                       299.0              309.1
clock pin slew, typical (ps)                30.5               38.2
port register skew, slow (ps)               19.8               16.2
register arrival spread, slow (ps)          40.0               61.9
clock insertion, slow, flow (ps)            253.8              251.6
read stage / SRAM inputs, routed (ps)       220.6 / 60.1       187.8 / 65.5
IR drop (VDD)                               0.28%              0.25%
==========================================  =================  ==============================

(a) see runs/outline_revision.rst.

- Both the worst setup and the worst hold are pipe inputs, which now keep
  the 30 ps hold budget. Their window between setup and hold is about 14 ps
  wide at sign-off.
- The shift-mode setup is now the path from ``scan_en`` to the clock gates'
  SE pins, which were held constant before. Every one of the 3,185 clock
  pins is timed in shift.
- The register arrivals spread by 61.9 ps against the specification's
  60 ps. This is the flow's figure. The sign-off command's port register
  skew (16.2 ps against 44.45 ps) is met.
- The lane bench's ``bench_cycles`` fell from 9,919 to 9,506, because the
  miss port now turns, and was recorded again.

Parity ECO on L11: LE5 and LE6
------------------------------

LE4's clean-up had stopped on a pin without an access point (DRT-1231 on
``u_pending.g_entry[11].key_q[18]/SE``), on a frozen net whose wire the ECO
kept. The clean-up now removes the wires of the nets on the pins listed in
``eco/cleanup_pins.txt`` and routes them again from their guides, and a
clean-up that stops on DRT-1231 adds the pin and starts again.

LE5 ended its clean-up with no marker in six steps (32.6 minutes, 912
markers at the start). Its sign-off passed the frozen check once the except
list was written again from the ECO stage's removed cells
(``eco/frozen_except.py``), and missed three items:

::

   fail setup/func/SS: -0.01801 ns, fill_index_q[4]$_DFF_P_/QN to u_pending.g_queue[1].u_slot_gate.u_icg/ENA; 2 endpoints
   fail hold/func/FF: -0.009896 ns, lk_req_key[29] to p1_key_q[29]$_DFF_P_/D; 19 endpoints
   fail slew/func/TT: 73.313 ps (at most 60), u_pending.g_entry[10].way_q[1]$_DFF_P_/CLK; 2 pins

The hold misses are untouched pipe inputs. The new flops move the lane's
mean clock arrival, so the pipe inputs' budget is measured from another
register (``u_scan.mask[4]`` in place of ``u_pending.g_entry[8].key_q[2]``),
and the ECO stage's hold repair was barred from untouched nets. Its own
estimate had read hold -27.5 ps. The slew miss is a leaf of entry 10's tree
that took two of the three new parity flops.

LE6 releases the nets on every path that misses hold for the ECO stage's
hold repair (367 nets), and a leaf counts 8 um further for each new flop
that it has taken. The clean-up took nine steps (47.5 minutes). Its
sign-off:

::

   fail setup/func/SS: -0.006123 ns, fill_index_q[1]$_DFF_P_/QN to u_pending.g_queue[1].u_slot_gate.u_icg/ENA; 2 endpoints
   fail slew/func/TT: 102.65 ps (at most 60), u_pending.g_entry[16].way_q[1]$_DFF_P_/CLK; 6 pins

=============================  ============  ============
figure (sign-off)              LE5           LE6
=============================  ============  ============
setup, slow (ps)               -18.0         -6.1
hold, fast (ps)                -9.9          met
clock pin slew, worst (ps)     73.3          102.65
router markers                 0             0
=============================  ============  ============

The leaf penalty spread the new flops, but onto leaves further away, and the
rerouted leaf of entry 16 came out worse. Choosing each leaf by its
estimated slew rather than by distance was not tried. The top's ECO
against LE6 was not run.

Parity ECO on L11: LE7 and LE8
------------------------------

LE6's slew miss came from the route, not the load. Its leaf of entry 16
spanned 35 um with the new flop, and the ECO's incremental global route sent
it mostly over M2 and M3: 37.4 um of wire in L11 became 109.3 um. LE7 gives
each new flop the leaf whose net, with the flop, spans the smallest
half-perimeter, still counting 8 um more for each new flop that a leaf has
taken. The most grown leaf net of LE7 went from 26.2 um to 42.3 um, and the
clock pin slew passed (37.96 ps against 60 ps at the typical corner).

The clean-up began at 1,181 markers and ended clean in seven steps
(29.8 minutes). The setup miss at the fill queue's slot gate grew:

::

   ECO stage  before setup -107.9 ps slow, hold -1.6 ps fast
              after  setup -13.9 ps slow, hold 2.6 ps fast
   fail setup/func/SS: -0.01386 ns, fill_index_q[3]$_DFF_P_/QN to u_pending.g_queue[1].u_slot_gate.u_icg/ENA; 2 of 6926 endpoints miss

The path starts at the fill queue's read index, which the parity bits load
further (fanout 16, 168.7 ps from clock to output at the slow corner), and
ends at a clock gate clocked 118 ps before the launching register. The
ECO's repair at its global route had read this path met (+61.9 ps), so the
loss is in the held-wire route of the new nets.

The ECO top then stopped on LE7's abstract. An M3 wire of a rerouted net
(``_17506_``) ran 12 nm past the west edge of the frozen lane's
obstruction, at which the top's routing stops:

::

   MISS  abstract/obstructions: 12 shapes, 12 outside the frozen ones, 0 inside them but smaller
         M3 0.025 0 78.131 108

LE6 had the same edge. LE8 is LE7 with a last mend: every net with a shape
outside the frozen obstruction is routed again between held wires, with a
blockage over the strip beyond the obstruction on each layer that no frozen
wire enters (``eco/mend_wires.py edges``). Two mend rounds routed
``_17506_`` clean, and the abstract comparison then passed. Its timing
equals LE7's.

=============================  ============  ============  ============
figure (sign-off)              LE6           LE7           LE8
=============================  ============  ============  ============
setup, slow (ps)               -6.1          -13.9         -13.9
hold, fast (ps)                +2.1          +2.6          +2.6
clock pin slew, worst (ps)     102.65        37.96         37.96
obstruction within frozen      no            no            yes
=============================  ============  ============  ============

LE8's sign-off gave SIGNOFF OPEN, open on the setup miss alone. Its own
abstract obstruction was then 24 nm narrower than the frozen one on the west
side, and the ECO top's sign-off failed its macro check on that difference
from the abstract that the top was routed with. The ECO lane's abstract now
carries the frozen lane's obstructions, after a check that every shape of
its own lies inside them (``eco/frozen_obstruction.py``, which refuses LE7's
abstract). LE8's sign-off was run again on that abstract with the same
result.

TE3 is ``make eco-top`` on T29 with LE8's views. Its ECO stage found no swap
to make, so its layout equals T29's byte for byte (``check-eco-top-frozen``),
and the command's frozen check again refuses a start equal to the final
layout (``tool:`` rows). Its sign-off gave SIGNOFF OPEN, with setup +6.4 ps at the slow
corner and hold +0.6 ps at the fast corner, DRC and LVS passed,
and open items only on the command's ``tool:`` rows and on the lane ECO's
listed miss.

F12 is the flat check on TE3 with LE8 and E9:

::

   MISS  setup/func/slow: worst slack -7.7 ps, total negative -132.6 ps
   ok    hold/func/fast: worst slack 4.0 ps, total negative 0.0 ps
   ok    setup/shift/slow: worst slack 412.0 ps, total negative 0.0 ps
   ok    hold/shift/fast: worst slack 4.0 ps, total negative 0.0 ps

   u_lane0/fill_index_q[3]$_DFF_P_ to u_lane0/u_pending.g_queue[1].u_slot_gate.u_icg   -7.7
   lk3_req_key[39] to u_lane3/p1_key_q[39]$_DFF_P_                                     -6.1

Flat, each lane's slot gate misses by 6.6 to 7.7 ps (13.9 ps in the lane's
own sign-off), and the pipe inputs miss as in F11.
