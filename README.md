# Cartmel-LPM

Cartmel-LPM is the VRF-scoped IPv4 longest-prefix-match engine of a switch
ASIC. Four lane partitions each keep a 4-way result cache in four 256x64 SRAMs
and answer cache hits in six cycles. One engine partition holds the route table
as prefix-length-ordered two-choice hash tables in eight 256x128 SRAMs and
resolves the misses. The top level holds the miss arbiter, fill return, update
sequencer, route and event counters, and the register-ring node. It is built in
ASAP7 at 1.125 GHz (889 ps).

![Top level after routing](runs/images/lpm_top.routed.png)

**Status: not signed off.** RTL is frozen. The outline freeze was reopened
once to bring the top towards 2:1 (the specification's Outline revision):
the lanes are portrait (78.192 x 108.000 um), and the top is 180.144 x
345.600 um, 1.92:1. The lane was rebuilt in its new outline (run L8, commit
`c18bcb6`) and gives SIGNOFF PASS in both modes at every corner. The engine
is E7 (commit `38cd891`, SIGNOFF PASS); built again from a clean checkout
(E7r, commit `0c2d553`) it routes the same way and passes too. The top on
the revised floorplan (run T22, commit `80f17ab`) is routed: no router
markers, DRC and LVS pass, setup +15.9 ps at the slow corner, the port
registers within the skew limit and every clock pin within 60 ps, but the
sign-off command gives SIGNOFF OPEN, not signed off, with these items in
`signoff/pending`: hold -5.3 ps at the fast corner on 7 endpoints (the
engine's fill outputs into the fill return and lane 1's miss output), 16
pins over the slew limit on the nets that cross between the strips, the
command's IR reading (`tool:`) and its port buffer reading (`tool:`). Flat
timing across the levels (F7) meets setup in both modes and misses hold
by up to 27.4 ps on the pipe inputs, which the top's own run reads about
40 ps better (runs/top_tree.rst). A round of buffers and delay cells on
the routed top (T23) did not converge in its route and is not in the flow
(runs/eco_round.rst). The same repairs made at the global route (T24)
meet hold and leave 3 slew pins, but T24 is not adopted because its patch
named nets like their buffers. The top's configuration now builds T25, T24
with that naming fixed and repeaters on the wires that set their own slew,
whose detailed route has not run, so `make` no longer rebuilds T22 (commit
`80f17ab` does). The parity ECO is specified, reviewed and tested on
RTL, and its layout stage on L8 (run LE3, commit `55184ff`) gives SIGNOFF
PASS for the lane after the ECO. The top with the ECO lane (TE1, on T22)
gives SIGNOFF OPEN with the frozen top's misses. The picture is T22. Figures are from the runs named in the table,
listed in [runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit lookups per cycle, four lanes at 7 in 8 | at least 3.5 | 3.5 | top bench, workload, RTL |
| engine misses per cycle, one-pass misses, one source | at least 1.0 | 1.0 | engine bench, saturation, RTL |
| single-pass misses per cycle at the top | 1.0 | 1.0 | top bench, misses, RTL |
| hit latency | 6 cycles | 6 cycles, also with the parity ECO | top, lane and lane ECO benches |
| RTL lines / branches covered | at least 90% / 90% | lane 99.5% / 99.3%, engine 100% / 100%, top 99.4% / 99.0%, lane ECO 99.55% / 99.35% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | lane 30 of 30 / 20 of 20, engine 30 of 30 / 19 of 20, top 28 of 30 / 19 of 20, lane ECO 30 of 30 / 20 of 20 | sign-off mutants |
| lane cells (estimate 20,000) | 40,000 | 19,168 synthesized, 20,121 routed | S1, L8 |
| engine cells (estimate 21,000) | 42,000 | 7,737 synthesized, 9,890 routed | S1, E7 |
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized, 14,772 routed | S1, T22 |
| lane setup / hold, func, slow to fast | 0 ps | +5.9 ps (slow) / +3.1 ps (fast) | L8 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | +6.5 ps (slow) / +4.6 ps (fast) | E7 sign-off |
| top setup / hold, func, slow to fast | 0 ps | +15.9 ps (slow) / -5.3 ps (fast) on 7 partition outputs into the top (open) | T22 sign-off |
| flat setup / hold, func and shift | 0 ps | +11.9 ps (func, slow) / -27.4 ps (slow) and -21.8 ps (fast) on the pipe inputs, both modes, no endpoint unconstrained (hold open) | F7 (T22 with L8, E7) |
| lane read stage / SRAM write side, routed, slow | at least 150 ps / 30 ps | 220.6 ps / 60.1 ps (write control 70.4 ps) | `check-lane-margins`, L8 |
| lane port skew, clock pin slew | 44.45 ps, 60 ps | 19.8 ps, 30.5 ps | L8 sign-off |
| top global-route overflow, router markers | 0 | 0, 0 | T22 |
| top port register skew | 44.45 ps | none over | T22 sign-off |
| top clock pin slew | 60 ps | none over | T22 sign-off |
| top register spread, slow | 60 ps | 33.4 ps on the routed layout (route stage report) | T22 flow |
| static IR drop at the top | 2% | command: VDD 3.88%, VSS 3.58% at the engine's centre line (open, `tool:`); own `check-ir-grid`: 1.09% / 1.29% | T22 |
| static IR drop, partition plus top | 3% | `check-levels` with the command's figure 4.45% / 4.12% (open); `check-ir-grid` at most 1.66% / 1.83% | T22 with L8, E7 |
| static IR drop in a partition | 1% | lane 0.28%, engine 0.57% | L8, E7 sign-off |
| shift mode setup, slow | 0 ps | lane +4.76 ns, engine +4.66 ns | L8, E7 sign-off |
| router violations, DRC, LVS | none | 0, pass, pass at every level | L8, E7, T22 sign-off |
| slew at the slow corner | 320 ps | lane 299.0 ps, engine 311.5 ps, top 428.1 ps on 16 pins (open) | L8, E7, T22 sign-off |
| partition clock insertion, slow | 240 / 340 ps +/- 25 ps | lane 253.8 ps, engine 334.9 ps | L8 flow, E6 flow |
| register arrival spread in a partition | 60 ps | lane 40.0 ps, engine 86.7 ps (open) | L8 flow, E6 flow |
| lane utilization | 54% | 53.6% at the floorplan | L8 |
| engine utilization | 52% | 27.7% (open) | E3 |
| top region utilization, channels | about 50%, at most 12 um | 50.8% of the revised region at the floorplan, 53.0% of the core less partitions and channels after routing, 10.8 um | T22, `check-channels` |
| top outline | about 2:1 | 180.144 x 345.600 um, 1.92:1, routed (not signed off) | T22 |
| SLVT share | at most 35% | lane 8.1%, engine 26.4%, top 21.2%, all 11.6% | `check-slvt`, L8, E7, T22 |
| parity errors detected (odd count in one group) | every one | 71 of 71; even counts in one group pass, as specified (4 of 4) | lane ECO bench, RTL |
| lane after the parity ECO: setup / hold, write data, read stage | 0 ps / 0 ps, 30 ps, 150 ps | +3.0 / +4.5 ps, 32.2 ps, 153.9 ps; routing, DRC and LVS pass | LE3 sign-off |

The SRAM delays come from a typical-only view, derated 10%, so every slack
that crosses an SRAM is an estimate, and so are power and IR drop, which
count the SRAMs at the stated 4 and 7 mW. The IR figures have two sources:
the sign-off command's reading, which puts each partition's whole power on
its straps at the partition's vertical centre line and stands in
`signoff/pending` as a fault of the command, and the project's
`check-ir-grid`, which runs OpenROAD's grid analysis on the same grid and
bumps with each partition's power spread over its straps.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the review's cases R1 to R6 and S1 to S5, the outline
  revision's O1 and O2, and the parity change's L1, L2 and P1 to P7.
- Two Murphi models of the update, fill and invalidation ordering (`make
  model`). Both pass, and each variant with one ordering measure removed gives
  its counterexample.
- RTL of all three levels at full size, frozen. Self-checking testbenches at
  every level; lock, design, bench, mutants and coverage run in CI for every
  level. Eleven of the fifteen surviving mutants are killed by directed
  bench runs, and the other four are argued equivalent
  (runs/mutant_survivors.rst).
- Lane L8 in the revised outline: SIGNOFF PASS in both modes at every corner.
  Its read stage and SRAM write side keep 220.6 and 60.1 ps on the routed,
  extracted layout for the parity change (runs/outline_revision.rst).
- Engine E7: SIGNOFF PASS in both modes at every corner. Built again from a
  fresh clone into an empty build folder (E7r, four threads), its detailed
  route repeats E7's pass for pass and it passes too, with four more hold
  swaps from the routed ECO stage, which changed after E7
  (runs/clean_rebuild.rst).
- The top on the revised floorplan (T22): routed with no router markers,
  DRC and LVS pass, setup +15.9 ps, every port register within the skew
  limit, every clock pin within 60 ps and the register arrivals within
  33.4 ps (runs/top_tree.rst).
- Parity ECO, frozen design untouched: rules and cases in the specification,
  reviewed with seven findings fixed or recorded; RTL patch `eco/lpm_lane.patch`
  and testbench patches applied by `make eco` to copies under `build/eco`;
  lane ECO bench (runs parity_cases and parity_stuck) passes with mutants
  30 of 30 and 20 of 20, and the top's bench passes on the patched lane.
- Own checks: four-state reset (RTL, synthesized and routed netlists, the
  top's routed T22 with L8 and E7), SLVT share, scan shift, channels,
  pipe port buffers, the IR stand-in and the lane margins; each is seen to
  fail on a bad input (`make checks-bad`).
- `make signoff` ran end to end at commit `3373134` on a warm build folder.
- The lane built from a fresh clone into an empty build folder (L8r, commit
  `e12b426`, eight threads) gave L8's layout byte for byte
  (runs/clean_rebuild.rst).
- Parity ECO on the lane (LE3): SIGNOFF PASS after the ECO stage's held
  route, clean-up and a mend that checks its own corner spacings; 0 cells
  moved (runs/parity_eco.rst).

Open (listed in `signoff/pending`):
- The top T22 at sign-off: hold -5.3 ps at the fast corner on 7
  endpoints, the engine's fill outputs into the fill return and lane 1's
  miss output into its queue; 16 pins over the 320 ps slew limit at the
  slow corner (worst 428.1 ps), on repair buffers and gates of the nets
  that cross between the strips, which the top's global route does not
  repair for slew. The routed ECO stage only swaps threshold voltages and
  did not mend them. The command's verdict is SIGNOFF OPEN: every miss
  stands in `signoff/pending`, and `runs/signoff.csv` holds T22's figures
  (`signoff run --record`).
- A round of cell edits on the routed top with a route of the edited nets
  alone (T23: 5 resized drivers, 11 buffers, 35 delay cells) did not
  converge in its route in three attempts, so it is not in the flow and
  has no sign-off figures (runs/eco_round.rst).
- T24 mends the same nets at the global route instead: the engine's east
  side closed below M7 (nets between the strips had run down it on M2 and
  M3), delay cells to a 20 ps hold margin, and a stronger driver or a
  BUFx12f on every net over 208 ps. It routes to no markers, and
  `signoff run --only timing,placement,macros,grid,routing` reads setup
  +17.4 ps, hold met in both modes (+0.5 ps) and 3 slew pins at the slow
  corner (worst 338.8 ps), and its whole run passes DRC and LVS, but it
  gives SIGNOFF FAIL: the patch named 37 new nets like their own buffers,
  so 35 of them got no parasitics and every check that reads the netlist
  with Yosys stopped on the duplicate name. The
  naming is fixed in the scripts (commit `5ffcc81`) and T24 is not adopted,
  so T22 stays the top (runs/top_tree.rst).
- T25, T24 with the renamed nets and a repeater at the middle of each
  route that still misses, is judged at the global route only (one pin at
  324.5 ps on its parasitics, T24: two). The top's configuration holds its
  settings, so `make` now builds T25, whose detailed route and sign-off
  have not run; the figures above remain T22's.
- Flat timing (F7, T22 with L8 and E7): setup met in both modes (func
  +11.9 ps at the slow corner), hold down to -27.4 ps (slow) and -21.8 ps
  (fast) on the lanes' pipe inputs in both modes. The top's own run reads
  those inputs 42 ps better at the slow corner and 17 ps at the fast corner,
  because the lane's timing view carries no derate inside the lane and the
  flat mean arrival includes the partitions' registers. The partitions'
  insertion delays in the top's settings were read with the SDC's driving
  cell and are about 50 ps high. Delay cells or buffers in front of the lane
  pins cost more setup than the pins have, since the nearest rows are up to
  39 um away (runs/eco_round.rst). No endpoint is unconstrained.
- Top IR as read by the command (`tool:`, tried again with version 1.6d on
  T22: 3.88% / 3.58%, still at the engine's centre line), with the stand-in
  passing at 1.09% / 1.29%.
- Engine register spread 86.7 ps against 60 ps (E7), not rebuilt because
  its sign-off stands, and engine utilization 27.7% against 52%, set by the
  SRAM row.
- The top with the ECO lane (TE1, `make eco-top` on T22): SIGNOFF OPEN
  with the frozen top's hold and IR items and 11 slew pins. Its mutant
  run had one survivor, mutant 101 (the scan write-back grant in the lane's
  write record), which a later phase of the ECO top bench's `queued_write`
  kills (runs/mutant_survivors.rst, note 7). Flat timing after the ECO (F8, LE3 with TE1 and E7): setup
  met in both modes (func +9.0 ps at the slow corner), hold down to
  -28.7 ps (slow) and -20.3 ps (fast) on the pipe inputs, as before the ECO.
- The hand-off views were not built again for T22, and the release run and
  `make signoff` from a clean checkout have not run.
- The outlines are stated in the specification but have not joined the
  locked limits files, which the project does not change.

## Using it

Tools needed: the `signoff` sign-off command, OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts. `make model`
also needs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lane flow through global placement, floorplan checks, early sign-off of every level, then lock, testbenches, mutants and coverage of every level under `signoff` |
| `make place-lpm_lane` | synthesis to placement of one level (`lpm_lane`, `lpm_engine`, `lpm_top`) |
| `make route-lpm_lane` | the level to GDS (`build/NAME/final.gds`) with its run record |
| `make handoff` | hand-off views of every level in `build/handoff/NAME`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC by mode and pin order, and those after the parity ECO in `build/handoff/eco/NAME` |
| `make signoff` | rebuilds every level to GDS and hand-off, runs `signoff run` on each and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks on the final layouts: four-state reset, SLVT share, flat timing, scan shift, channels, IR and clock trees across levels, pipe port buffers, the top's IR stand-in, the lane's read and write margins |
| `make model` | the protocol models (outside CI) |
| `make eco` | the parity ECO's RTL and testbench copies in `build/eco`, from the patches in `eco/` |
| `make eco-lane` | the parity ECO on the routed lane, into `build/lpm_lane_eco`, judged by `signoff/lpm_lane_eco.toml` |
| `make eco-top` | the parity ECO on the finished top with the ECO lane's views and GDS, into `build/lpm_top_eco`, judged by `signoff/lpm_top_eco.toml` |
| `make release` | `signoff run --release` on every configuration, the ECO's included, after `make signoff` |

`build/` is the build folder. Every result is rebuilt from the committed
files.
