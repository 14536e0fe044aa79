Engine on the current scripts (E9a, E9)
=======================================

The engine's RTL did not change, but three changes to shared scripts and
constraints reach it: the stages read their constraints after their
parasitics, the shift SDC holds SE at the scan flops instead of ``scan_en``
at the port, and global placement buffers ``scan_en``. The build folder was
empty, so the engine was rebuilt from synthesis on four threads beside the
lane (runs/lane_credit_mend.rst).

- E9a ran the first two changes. Its global route left -8.0 ps of setup at
  the slow corner and -1.6 ps of hold at the fast corner, and it was stopped
  during its detailed route once L10's sign-off had shown the missing port
  buffer on ``scan_en``. Before that, an OpenSTA session on its global-route
  database with placement parasitics read the same worst hold in shift as
  in functional mode (-16.7 ps on ``e4_next_hop[16]``, an artefact of those
  parasitics), so holding SE at the flops opened no new miss in shift.
- E9 ran from global placement with the port buffer and from the global
  route again with the lane's new clock-gate switch in the shared script,
  which the engine does not set. The detailed route took 9 passes (8427,
  2503, 2007, 262, 53, 11, 4, 4, 0), and the routed ECO stage made one setup
  and six hold swaps (setup 0.0 to +17.4 ps, hold -4.1 to +2.0 ps).

``signoff run signoff/lpm_engine.toml --record -j 4`` on E9 reads:

::

   PASS  electrical   13 of 13 items passed, 139 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  drc          3 of 3 items passed, 379 s
   SIGNOFF PASS lpm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  ==============  ==============
figure                                    E7              E9
========================================  ==============  ==============
routed cells                              9,890           9,835
setup, func, slow (ps)                    +6.5            +18.2
hold, func, fast (ps)                     +4.6            +2.1
shift setup, slow (ns)                    +4.66           +2.98
worst slew, slow (ps)                     311.5           300.1
clock pin slew, typical (ps)              (a)             35.6
port register skew (ps)                   (a)             17.8
register arrival spread, slow (ps)        86.7            67.5
clock insertion, slow, flow (ps)          334.9           351.7
IR drop (VDD)                             0.57%           0.60%
========================================  ==============  ==============

(a) see runs/routed_eco.rst.

- Shift setup is now set by ``scan_en`` into the clock gates' SE pins,
  which were constant before, and every one of the 1,630 clock pins is
  timed in shift as in functional mode.
- The register arrivals spread by 67.5 ps against the specification's
  60 ps (the flow's figure), less than E7's 86.7 ps. The engine stays at
  33.5% utilization of its core less the SRAMs against 52%, since the row of
  eight SRAMs sets its outline.
