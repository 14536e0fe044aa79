Flat timing in both modes (F5)
==============================

F4 timed T8 with L7 and E7 and left 14,061 endpoints unconstrained in
shift, most of them scan inputs of registers behind clock gates:

::

   MISS  constrained/shift/slow: 14061 unconstrained endpoints or unclocked register pins
         u_engine/e1_index[0]$_DFF_P_/SI

The top's shift SDC held ``scan_en`` at 1 on the port, and the constant
reached the SE pin of every ``ICGx1`` gate at all three levels. The kit's
gate has two conditional CLK to GCLK arcs, both for the falling edge only,
and one unconditional arc for both edges. OpenSTA turns off an
unconditional arc once a conditional one between the same pins is on, and
with SE at 1 the condition ``ENA+(!ENA*SE)`` is on. Only the falling edge
then passes the gate, so the registers behind it have no active edge:

::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 21.63:25.30
     v -> v 20.70:23.75
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 20.70:23.75

The partitions' own shift SDCs have the same form, and the engine alone in
plain OpenSTA leaves 2,841 endpoints untimed. Their sign-off runs pass in
shift, and their SDCs were not changed.

The top's shift SDC now sets the case on the SE pin of every edge-triggered
register, found by query (17,880 scan flops across the levels), and leaves
the gates' SE free, so ``scan_en`` is timed into them as data at 10 ns. On
T8 alone with the partitions' views, the untimed endpoints in shift go from
2,688 to none. The
check's constrained line now counts the endpoints and the registers of each
level, and ``check-flat-timing-shift-bad`` puts the case back on the port
and expects the miss (it reads 14,061).

The setup miss of F4 is on the invalidation broadcast, which reaches lane
1's ``inv_prefix[16]`` with 783 ps of slew because the lane's view gave the
pin no limit. OpenSTA takes a slew limit only on a design, a clock or a port
(``unsupported object type Pin``), so the top's SDCs set 320 ps on the
design, and ``timing_model.tcl`` adds it to every signal input of the
partitions' views. Read by OpenSTA on T8 with its sign-off parasitics at
the slow corner:

======================================  ==================  ==================
constraints and views                   partition pins      top's own pins
                                        over 320 ps         over 320 ps
======================================  ==================  ==================
T8's SDC, views of L7 and E7            0                   5
new SDC (func or shift), same views     134                 5
T8's SDC, views written again           134                 5
======================================  ==================  ==================

The worst is ``u_lane1/inv_prefix[16]`` at 816.9 ps rising and 783.1 ps
falling. T8 was not rebuilt, so the flat setup miss stays until the next
top run repairs these nets.

=====================  ==============  ==============
figure                 F4              F5
=====================  ==============  ==============
setup, func, slow      -92.6 ps        -92.6 ps
setup, func, fast      not recorded    +137.3 ps
hold, func, slow       not recorded    +16.0 ps
hold, func, fast       -23.3 ps        -23.3 ps
setup, shift, slow     +400.6 ps       +400.6 ps
setup, shift, fast     not recorded    +659.0 ps
hold, shift, slow      +18.0 ps (a)    +16.0 ps
hold, shift, fast      -18.9 ps        -23.3 ps
endpoints, func        0 untimed       0 of 39,646 untimed
endpoints, shift       14,061 untimed  0 of 40,511 untimed
=====================  ==============  ==============

(a) from a run of F4's constraints on the same databases. The registers
counted are 3,518 in the top, 3,189 in each lane and 1,630 in the engine.

The worst shift hold path is now the top's own functional miss from
``u_events.gen_lane[0].gen_kind[3].count[26]`` to ``u_regs.read_data[26]``.
Its launching counter lies behind a clock gate, so the path had no start in
F4. OpenSTA
checks a scan flop's D pin with SE held at 1, so the functional hold misses
show in shift as well. The four sessions took 7 min on two at a time.
