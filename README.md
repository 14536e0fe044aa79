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
345.600 um, 1.92:1. The lane L8 (commit `c18bcb6`) and the engine E7
(commit `38cd891`) give SIGNOFF PASS in both modes at every corner. Built
again from clean checkouts, the lane repeats L8 byte for byte and the
engine routes as E7 with four more swaps, and passes too. The top
T25, built from the configuration of commit `d65be6f` against L8 and E7,
routes with no markers and gives SIGNOFF OPEN: setup +14.7 ps, hold
+2.0 ps, no slew pin over the limit, DRC and LVS pass. The only items of
its run that stand in `signoff/pending` are the command's two `tool:`
items (its IR reading at the engine's centre line and its port buffer
reading at the pipe ports), each with the project's own check standing in. Flat timing across the
levels (F9) meets setup in both modes and misses hold by up to 26.5 ps on
the pipe inputs, which the lane alone meets. A lane with a 30 ps hold
budget on those inputs (L9, a trial) brings the flat hold to -1.2 ps with
T25 but misses its own sign-off, so it is not adopted
(runs/lane_pipe_hold.rst). The parity ECO on L8 (LE3, commit `55184ff`)
gives SIGNOFF PASS for the lane after the ECO. The top with the ECO lane
(TE2, on T25) meets setup and hold with no slew pin over and gives
SIGNOFF OPEN. With nothing to swap, its ECO stage wrote the frozen top's
database again byte for byte, and the command's frozen check refuses a
start equal to the final layout, so that check and the ECO targets drawn
from it stand as `tool:` rows besides the frozen top's two, with
`check-eco-top-frozen` in their place (runs/parity_eco.rst).
The picture is T25. Figures are from the runs named in the table, listed in
[runs/README.rst](runs/README.rst).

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
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized, 14,873 routed | S1, T25 |
| lane setup / hold, func, slow to fast | 0 ps | +5.9 ps (slow) / +3.1 ps (fast) | L8 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | +6.5 ps (slow) / +4.6 ps (fast) | E7 sign-off |
| top setup / hold, func, slow to fast | 0 ps | +14.7 ps (slow) / +2.0 ps (fast) | T25 sign-off |
| flat setup / hold, func and shift | 0 ps | +11.9 ps (func, slow) / -26.5 ps (slow) and -21.9 ps (fast) on the pipe inputs, both modes, no endpoint unconstrained (hold open) | F9 (T25 with L8, E7) |
| lane read stage / SRAM write side, routed, slow | at least 150 ps / 30 ps | 220.6 ps / 60.1 ps (write control 70.4 ps) | `check-lane-margins`, L8 |
| lane port skew, clock pin slew | 44.45 ps, 60 ps | 19.8 ps, 30.5 ps | L8 sign-off |
| top global-route overflow, router markers | 0 | 0, 0 | T25 |
| top port register skew | 44.45 ps | none over | T25 sign-off |
| top clock pin slew | 60 ps | none over | T25 sign-off |
| top register spread, slow | 60 ps | 33.7 ps on the routed layout (route stage report) | T25 flow |
| static IR drop at the top | 2% | command: VDD 3.88%, VSS 3.58% at the engine's centre line (open, `tool:`); own `check-ir-grid`: 1.09% / 1.29% | T25 |
| static IR drop, partition plus top | 3% | `check-levels` with the command's figure 4.45% / 4.12% (open); `check-ir-grid` at most 1.66% / 1.83% | T25 with L8, E7 |
| static IR drop in a partition | 1% | lane 0.28%, engine 0.57% | L8, E7 sign-off |
| shift mode setup, slow | 0 ps | lane +4.76 ns, engine +4.66 ns | L8, E7 sign-off |
| router violations, DRC, LVS | none | 0, pass, pass at every level | L8, E7, T25 sign-off |
| slew at the slow corner | 320 ps | lane 299.0 ps, engine 311.5 ps, top 312.7 ps | L8, E7, T25 sign-off |
| partition clock insertion, slow | 240 / 340 ps +/- 25 ps | lane 253.8 ps, engine 334.9 ps | L8 flow, E6 flow |
| register arrival spread in a partition | 60 ps | lane 40.0 ps, engine 86.7 ps (open) | L8 flow, E6 flow |
| lane utilization | 54% | 53.6% at the floorplan | L8 |
| engine utilization | 52% | 27.7% (open) | E3 |
| top region utilization, channels | about 50%, at most 12 um | 50.8% of the revised region at the floorplan, 53.3% of the core less partitions and channels after routing, 10.8 um | T25, `check-channels` |
| top outline | about 2:1 | 180.144 x 345.600 um, 1.92:1, routed (SIGNOFF OPEN) | T25 |
| SLVT share | at most 35% | lane 8.1%, engine 26.4%, top 21.0%, all 11.6% | `check-slvt`, L8, E7, T25 |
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
  level and for the parity ECO's lane and top. Eleven of the fifteen
  surviving mutants are killed by directed bench runs, and the other four are
  argued equivalent (runs/mutant_survivors.rst).
- Lane L8 in the revised outline: SIGNOFF PASS in both modes at every corner.
  Its read stage and SRAM write side keep 220.6 and 60.1 ps on the routed,
  extracted layout for the parity change (runs/outline_revision.rst).
- Engine E7: SIGNOFF PASS in both modes at every corner. Built again from a
  fresh clone into an empty build folder (E7r, four threads), its detailed
  route repeats E7's pass for pass and it passes too, with four more hold
  swaps from the routed ECO stage, which changed after E7
  (runs/clean_rebuild.rst).
- The top on the revised floorplan (T25): routed with no router markers,
  DRC and LVS pass, setup +14.7 ps and hold +2.0 ps in both modes, no pin
  over the slew limit, every port register within the skew limit, every
  clock pin within 60 ps and the register arrivals within 33.7 ps. The
  sign-off command gives SIGNOFF OPEN with only its two `tool:` items
  (runs/top_tree.rst).
- `make handoff` ran end to end on L8, E7, T25, LE3 and TE2 in the warm
  build folder (1 min 25 s, every level up to date), with the flat timing
  results F9 and F10 as they stand.
- Parity ECO, frozen design untouched: rules and cases in the specification,
  reviewed with seven findings fixed or recorded; RTL patch `eco/lpm_lane.patch`
  and testbench patches applied by `make eco` to copies under `build/eco`;
  lane ECO bench (runs parity_cases and parity_stuck) passes with mutants
  30 of 30 and 20 of 20, and the top's bench passes on the patched lane.
- Own checks: four-state reset (RTL, synthesized and routed netlists, the
  top's routed T25 with L8 and E7), SLVT share, scan shift, channels,
  pipe port buffers, the IR stand-in, the lane margins and the frozen ECO
  top's comparison; each is seen to
  fail on a bad input (`make checks-bad`).
- `make signoff` ran end to end at commit `3373134` on a warm build folder.
- The lane built from a fresh clone into an empty build folder (L8r, commit
  `e12b426`, eight threads) gave L8's layout byte for byte
  (runs/clean_rebuild.rst).
- Parity ECO on the lane (LE3): SIGNOFF PASS after the ECO stage's held
  route, clean-up and a mend that checks its own corner spacings; 0 cells
  moved (runs/parity_eco.rst).

Open (listed in `signoff/pending`):
- Flat timing (F9, T25 with L8 and E7): setup met in both modes (func
  +11.9 ps at the slow corner), hold down to -26.5 ps (slow) and -21.9 ps
  (fast) on the lanes' pipe inputs in both modes. The lane alone meets
  those inputs by about 3 ps; the flat run reads them 25 to 30 ps worse,
  because its mean arrival takes in every level's registers and the top's
  tap adds slew at the lane's clock pin. Delay cells or buffers in front of
  the lane pins cost more setup than the pins have, since the nearest rows
  are up to 39 um away (runs/eco_round.rst). No endpoint is unconstrained.
- L9, a lane trial with a 30 ps hold budget on the pipe inputs, lifts the
  flat hold with T25 to -1.2 ps (one pipe input at -0.4 ps, and the
  engine's fill output into the fill return at -1.2 ps), but misses its own
  sign-off by 6.5 ps of hold on 26 endpoints and 15 slew pins, so it is not
  adopted and its changes are not committed (runs/lane_pipe_hold.rst). The
  flow's stages read the constraints before their parasitics, so the
  register that the port budgets take as the mean arrival is chosen on
  estimates. In L9 it arrives 27 ps after the mean at the fast corner, and
  the flow repaired the pipe inputs against that reference.
- Top IR as read by the command (`tool:`, tried again with version 1.6d on
  T25: 3.88% / 3.58%, still at the engine's centre line), with the
  project's `check-ir-grid` standing in, and the command's port buffer
  reading at the pipe ports (`tool:`), with `check-port-buffers` standing
  in.
- Engine register spread 86.7 ps against 60 ps (E7), not rebuilt because
  its sign-off stands, and engine utilization 27.7% against 52%, set by the
  SRAM row.
- The top with the ECO lane (TE2, `make eco-top` on T25): SIGNOFF OPEN,
  setup +14.7 ps, hold +0.9 ps, no slew pin over, DRC and LVS pass, and
  mutants with only the three documented equivalents. Its database equals
  the frozen top's, which the command's frozen check and the ECO targets
  drawn from it cannot judge (`tool:` rows, `check-eco-top-frozen` standing
  in), besides the two `tool:` items of the frozen top. Flat timing after the ECO (F10, LE3 with TE2
  and E7): setup met in both modes (func +9.0 ps at the slow corner), hold
  down to -26.1 ps (slow) and -20.1 ps (fast) on the pipe inputs, as before
  the ECO.
- The release run and `make signoff` from a clean checkout have not run.
  One was started at commit `d65be6f` and stopped during the lane's route,
  to give its cores to the L9 trial.
- The outlines are stated in the specification but have not joined the
  locked limits files, which the project does not change.

Earlier tops, each recorded in runs/top_tree.rst or runs/eco_round.rst:
T22 (SIGNOFF OPEN with hold -5.3 ps and 16 slew pins), T23 (a round of cell
edits on the routed top, whose route did not converge) and T24 (the same
repairs at the global route, SIGNOFF FAIL because its patch named nets like
their buffers).

## Using it

Tools needed: the `signoff` sign-off command, OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts. `make model`
also needs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lane and engine flows through global placement, floorplan checks, early sign-off of every level, then lock, testbenches, mutants and coverage under `signoff` of every level and of the parity ECO's lane and top, whose patches must apply exactly to the committed RTL and testbench (`make eco`) |
| `make place-lpm_lane` | synthesis to placement of one level (`lpm_lane`, `lpm_engine`, `lpm_top`) |
| `make route-lpm_lane` | the level to GDS (`build/NAME/final.gds`) with its run record |
| `make handoff` | hand-off views of every level in `build/handoff/NAME`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC by mode and pin order, and those after the parity ECO in `build/handoff/eco/NAME` |
| `make signoff` | rebuilds every level to GDS and hand-off, runs `signoff run` on each and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks on the final layouts: four-state reset, SLVT share, flat timing, scan shift, channels, IR and clock trees across levels, pipe port buffers, the top's IR stand-in, the lane's read and write margins, the ECO top's database against the frozen top's |
| `make model` | the protocol models (outside CI) |
| `make eco` | the parity ECO's RTL and testbench copies in `build/eco`, from the patches in `eco/` |
| `make eco-lane` | the parity ECO on the routed lane, into `build/lpm_lane_eco`, judged by `signoff/lpm_lane_eco.toml` |
| `make eco-top` | the parity ECO on the finished top with the ECO lane's views and GDS, into `build/lpm_top_eco`, judged by `signoff/lpm_top_eco.toml` |
| `make release` | `signoff run --release` on every configuration, the ECO's included, after `make signoff` |

`build/` is the build folder. Every result is rebuilt from the committed
files.
