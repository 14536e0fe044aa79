Partition sign-off
==================

The lane (L4) and the engine (E3) were taken to GDS at commit ``11a4028``
and judged by ``signoff run`` in full, in both modes at the slow, typical
and fast corners. Both verdicts are SIGNOFF OPEN: every failing item stands
in ``signoff/pending``, and neither partition is signed off.

First run
---------

The first run of the engine failed routing, DRC and LVS as well:

::

   fail rules/Min_Area/M2: 6721 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 3960 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   note: no wire has a patch: extract_parasitics drops them, so write the
         database and the DEF before it

The finish stage extracted the routed database to read its slack before it
wrote ``final.odb``, and extraction drops the router's patches. It now
writes the database, the DEF and the netlist first and extracts afterwards.
Routing, DRC and LVS then passed in both partitions. The same run showed
that the engine's power workload named a run that the bench does not have
(``test=random +seed=1``), so the engine's power and IR drop come from its
saturation run.

Results
-------

==============================  ================  ================
figure                          lpm_lane          lpm_engine
==============================  ================  ================
verdict                         OPEN              OPEN
setup func SS / TT / FF (ps)    -34.1 / +109.1    +0.2 / +91.6
                                / +151.4          / +133.8
hold func SS / TT / FF (ps)     +29.5 / +15.6     +10.7 / +0.6
                                / +5.5            / -4.9
setup shift SS (ns)             +4.68             +4.66
router violations               0                 0
DRC, LVS                        pass, pass        pass, pass
power (mW, typical)             34.1              86.8
IR drop VDD / VSS               0.24% / 0.31%     0.56% / 1.61%
clock insertion SS (ps)         237.7             342.0
register arrival spread (ps)    52.7              165.1
port skew (ps)                  9.4               26.8
clock pin slew (ps)             29.0              32.0
lines / branches covered        99.5% / 99.3%     100% / 100%
mutants caught, all / control   96.7% / 85%       86.7% / 90%
==============================  ================  ================

The misses:

- Lane setup at the slow corner, -34.1 ps on 29 endpoints. The worst path
  runs from ``fill_index_q[1]`` through a BUFx3 at fanout 29 (108 ps of
  slew) into the fill queue's key registers.
- Slew over the library's 320 ps at the slow corner: 11 pins in the lane
  (328.9 ps at most) and 37 in the engine (428.3 ps at
  ``e4_word_b[109]/SI``, a scan shift net).
- Engine hold at the fast corner, -4.9 ps on four ``upd_*`` input registers,
  which are clocked about 40 ps after the mean arrival.
- Engine VSS drop of 1.61% against the partition's 1%, at a clock buffer
  near (51.9, 9.7) um. VDD drops 0.56%.

No repair of the routed databases was possible in this run (see the
partition routing record), so these misses are the routed result.

Not run here: flat timing across the levels, which reads the top's sign-off
outputs, and the total IR drop of partition and top.
