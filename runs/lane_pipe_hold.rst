Lane pipe-input hold budget (L9, trial)
=======================================

The flat run of T22 with L8 and E7 (F7) misses hold on the pipe inputs by
up to 27.4 ps at the slow corner and 21.8 ps at the fast corner, on 152 of
the 212 input ports, while the lane alone meets hold on the same pins. We
read the lane alone on L8's sign-off netlist and parasitics with its own
constraints (an ad hoc OpenSTA session, not part of the flow):

==========================  ===============  ========================
``lk_req_key[12]`` (ps)     lane alone       flat, worst of 4 copies
==========================  ===============  ========================
setup, slow                 +140.5           +121.7
hold, slow                  +2.7             -27.4
hold, fast                  +3.2             -21.8
==========================  ===============  ========================

So the flat run reads these inputs' hold up to 30 ps (slow) and 25 ps
(fast) worse than the lane alone, and their setup about 19 ps worse. The causes
are in runs/top_tree.rst, section Why the flat run reads the pipe inputs
worse. The top cannot add delay on these nets (runs/eco_round.rst), so the
lane has to.

Change
------

We tried a hold budget on the lane's pipe inputs: data may arrive 30 ps
before the mean clock arrival (``set_input_delay -min -30`` on the pipe
inputs in both of the lane's SDCs, and ``input_ns = [-0.030, 0.588]`` for
``lk_req_*`` in the lane's sign-off configuration). The SDC is an input of
global placement, so the lane was rebuilt from there in a worktree after
commit ``d65be6f`` (eight threads). The placement and the tree came out as
L8's (the same 267.9 ps of insertion at global route), and the hold repair
added the delay.

- A first trial with 40 ps (L9a) was stopped at its global route, which
  left -9.4 ps of hold at the fast corner (TNS -95.2 ps). The leftover
  patch there adds a cell only where the pin keeps 60 ps of setup, and
  some pipe pins such as ``lk_req_tag[3]`` have less.
- With 30 ps the global route stopped with
  ``[ERROR GRT-0183] Net u_waiters.g_slot\[1\].slot_clk: heap underflow
  during 3D maze routing`` in the incremental route after repair. The net
  runs about a micron from a clock gate to its root buffer and carries the
  tree's non-default rule. We routed the clock gates' output nets (86) with
  the default rule (a new switch of the global-route stage,
  ``ROUTE_PLAIN_GATE_NETS``), and the stage then ran through.

Results
-------

The detailed route took 7 passes, as L8's did:

::

   L9    9969, 2119, 1766, 38, 3, 3, 0 markers

=======================================  ==============  ==============
figure                                   L8              L9
=======================================  ==============  ==============
cells                                    20,121          20,095
clock insertion, slow (ps)               253.8           256.2
register arrival spread, slow (ps)       40.0            51.9
routed ECO stage, setup / hold (ps)      +5.9 / +4.1     +6.1 / +2.9
routed ECO stage, slew misses            0               20
read stage / SRAM inputs, slow (ps)      220.6 / 60.1    170.3 / 56.2
sign-off hold, fast (ps)                 +3.1            -6.5 (26 endpoints)
sign-off slew pins over 320 ps, slow     0               15 (worst 342.2)
=======================================  ==============  ==============

``signoff run signoff/lpm_lane.toml --record -j 4`` in the worktree reads:

::

   FAIL  electrical   9 of 13 items passed, 528 s
           fail slew/func/SS: 15 pins over; worst u_waiters.g_slot[26].tag_q[4]$_DFF_P_/SI 0.3422 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 530 s
           fail hold/func/FF: -0.006534 ns (at least 0), lk_req_key[43] to p1_key_q[43]$_DFF_P_/D; 26 of 6740 endpoints miss
   SIGNOFF FAIL lpm_lane (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC, LVS, routing, equivalence, the bench, coverage and mutants pass.

The flat runs with L9 in place of L8 (ad hoc, the flat check's views and
constraints, functional mode) show what the budget buys. F9 is the flat
check of T25 with L8 and E7 (runs/top_tree.rst).

=================================================  ========  ========  ========  ========
flat, func (ps)                                    T22, L8   T22, L9   T25, L8   T25, L9
                                                   (F7)                (F9)
=================================================  ========  ========  ========  ========
setup, slow                                        +11.9     +13.1     +11.9     +13.1
hold, slow                                         -27.4     +24.7     -26.5     +28.6
hold, fast                                         -21.8     -14.2     -21.9     -1.2
worst pipe-input hold, fast                        -21.8     -1.8      -21.9     -0.4
pipe inputs missing hold, fast                     152       6         (a)       1
least pipe-input setup, slow                       +23.8     +16.7     (a)       +16.1
=================================================  ========  ========  ========  ========

(a) not read port by port.

With T22, the fast corner's -14.2 ps is T22's own hold miss on the engine's
fill outputs into the fill return, which T25 patches. With T25 the flat run
still reads -1.2 ps there (``u_engine/fill_next_hop[3]`` into
``u_fill.fill_next_hop[3]``), where the top's own run meets hold. The
pipe inputs left are lane 1's (``lk1_req_key[43]`` and its neighbours),
whose tap is late.

Diagnosis
---------

- The flow's stages read the constraints before their parasitics. The
  budgets' reference, the register nearest the mean arrival
  (``at_mean_arrival``), is therefore chosen on estimates and kept after
  extraction. In the report of L9's finishing stage it is
  ``u_waiters.g_slot[4].entry_q[0]``, behind a clock gate. With the
  sign-off parasitics that register's clock arrives at 180.7 ps at the
  fast corner, where the mean is 153.5 ps, so the flow times the pipe
  inputs' hold against a reference 27 ps late. Sign-off reads the
  constraints after extraction and picks ``u_pending.miss_key[37]``
  (153.4 ps). Only port paths depend on the reference. Loaded with the
  sign-off netlist and parasitics, the two corners in one session read
  ``lk_req_key[43]`` at -6.2 ps and the fast corner alone at -6.6 ps, so
  the two-corner session itself is not the cause (ad hoc OpenSTA sessions,
  not part of the flow).
- The 15 slew pins are on nets of the new route (the worst on a scan
  input), which we did not examine further. The routed ECO stage only swaps
  threshold voltages and left 20 misses in the flow's reading.

L9 is not adopted: the committed scripts still build L8, and the budget,
the configuration change and the new switch are not committed. The next
lane run needs the constraints read after each stage's parasitics, so that
the flow repairs against sign-off's reference, a delay cell that fits pins
with 30 to 60 ps of setup, and a slew margin that holds on the new route. A top built against that lane
follows it, since the top's stages hash the partitions' views.
