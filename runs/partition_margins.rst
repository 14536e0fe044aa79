Partition margins before routing
================================

The routed partitions (L4 and E3, ``partition_signoff.rst``) missed a few
targets by small amounts, and no timing ECO works on their routed databases
with the installed OpenROAD (``partition_route.rst``). Runs L5 and E4 put
the repair margins in before detailed routing instead, and mend the
engine's VSS grid and clock spread. Both were judged at global route. The
lane's detailed route and the engine's were started but had not finished
when this record was written, so no routed or sign-off figure exists for
them yet, and the hand-off views are still those of L4 and E3.

Causes and fixes
----------------

- Lane setup (-34.1 ps at sign-off). The worst path starts at
  ``fill_index_q[1]`` and runs through buffers with fanouts of 78, 69, 50 and
  29. It had +10.4 ps at global route and lost 44 ps once extracted. The
  lane now repairs with a setup margin of 60 ps (``SETUP_MARGIN``).
- Lane slew (11 pins, 328.9 ps). All eleven are loads of one 57-load net,
  which read under 320 ps until extraction. Slew is now repaired 20% below
  the limit (``SLEW_MARGIN``), in the tree stage and at global route.
- Engine slew (37 pins, 428 ps). Flop outputs drive scan inputs over long
  wires (``e4_address_a[5]/QN`` to ``e4_word_b[109]/SI``, 116 um), and
  routed slew read up to 1.47 times the global-route figure. The engine
  repairs 30% below the limit.
- Engine VSS drop (1.61%). The logic strip's top VSS rail (y = 9.72 um) lay
  exactly on the edge of the SRAM grid's 1.08 um keep-out, which took away
  its vias to the M5 straps under the SRAMs. The keep-out is now 0.54 um
  above and below the SRAMs (``SRAM_GRID_HALO``). With ``analyze_power_grid``
  on the old layout and default activity, the old grid reads VSS 1.60% and
  VDD 0.59% (sign-off read 1.61%), and the new grid VSS 0.39% and VDD 0.41%.
  These are estimates on the old placement.
- Engine clock spread (165 ps). The tree builder left 128 ps across the 18
  gated branches. A balancing step after the tree (``clock_balance.tcl``,
  engine only, ``CLOCK_SPREAD`` = 40 ps) resizes late leaves' buffers, feeds
  a late leaf from one level up, or adds a buffer in front of an early one.
  Spread after the tree went from 127.5 to 50.4 ps (63.5 after repair).
  Balancing again after global route was tried twice and failed (GRT-0116
  overflow when leaves were fed from higher up, then EST-0104 in
  ``repair_design``), so it was taken out.
- Engine hold (-4.9 ps on ``upd_*``). Hold repair leaves these endpoints
  alone (RSZ-0064), because the ``upd_valid`` net also feeds paths with 38
  ps of setup slack. After hold repair, global route now puts a delay cell
  in front of the input pin with the most setup slack on each path still
  below zero, for up to five rounds (15 cells here). The engine repairs with
  HOLD_MARGIN = 15 ps and SETUP_MARGIN = 30 ps, since those cells take setup
  slack from the ``upd_valid`` paths.

Figures at global route
-----------------------

Global-route parasitics, slow corner for setup and slew, fast for hold.

======================  ============  ===============  ==============  ==============
figure                  lane L3       lane L5          engine E2       engine E4
======================  ============  ===============  ==============  ==============
setup WNS (ps)          +10.1         +41.4            0 or more       +3.0
hold WNS (ps)           +0.7          +1.9             -15.1           +0.1
slew misses             0             0                6               0
overflow                0             0                0               0
insertion / spread      251.9 / 56.9  251.7 / 57.7     371.5 / 180.1   364.6 / 69.3
cells                   19,846        19,945           9,520           9,956
======================  ============  ===============  ==============  ==============

The lane's worst path is now a pipe input (+41.4 ps), and the fill path has
+71.1 ps. The engine's spread is still 69 ps against 60 ps at global route,
since the routed clock wires shift leaves by up to 35 ps, and its worst
setup path (+3.0 ps) runs through a hold buffer on ``upd_valid``. Neither
margin is what the engine's routed figures need, so the engine's spread and
the ``upd_*`` setup and hold stay the likely misses.

Not run: detailed routing to its end, extraction, sign-off, the routed IR
drop, abstracts and flat timing with these layouts.
