# Cartmel-LPM

Cartmel-LPM is the VRF-scoped IPv4 longest-prefix-match engine of a switch
ASIC. Four lane partitions each keep a 4-way result cache in four 256x64 SRAMs
and answer cache hits in six cycles. One engine partition holds the route table
as prefix-length-ordered two-choice hash tables in eight 256x128 SRAMs and
resolves the misses. The top level holds the miss arbiter, fill return, update
sequencer, route and event counters, and the register-ring node. It is built in
ASAP7 at 1.125 GHz (889 ps).

![Top level after routing](runs/images/lpm_top.routed.png)

**Status: not signed off.** RTL is frozen. The lane and the engine are
routed to GDS and judged by `signoff run` in full: both are SIGNOFF OPEN,
with every miss in `signoff/pending`. The top was reworked and routed again
(run T6, commit `1ae70ca`): its global route ends without overflow, the
router ends with no marker, and its clock tree meets the clock checks, but
signals between the strips above and below the engine are routed round the
engine, and setup misses by 959 ps. Its full sign-off run gives
SIGNOFF FAIL, and its only failures are four rows of `signoff/pending` (routing, DRC, LVS and clocks) whose checks now pass; slack, electrical and IR stay open. The partition layouts and views come from commit `11a4028`
(runs L4 and E3) and their sign-off runs from commit `a5e3f9d`. The
partition scripts at the head of `main` carry repair margins and grid and
clock fixes that were judged at global route only (runs L5 and E4). The
bench, coverage and mutant figures are those of the sign-off runs (runs
listed in [runs/README.rst](runs/README.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit lookups per cycle, four lanes at 7 in 8 | at least 3.5 | 3.5 | top bench, workload, RTL |
| engine misses per cycle, one-pass misses, one source | at least 1.0 | 1.0 | engine bench, saturation, RTL |
| single-pass misses per cycle at the top | 1.0 | 1.0 | top bench, misses, RTL |
| hit latency | 6 cycles | 6 cycles | top and lane benches |
| RTL lines / branches covered | at least 90% / 90% | lane 99.5% / 99.3%, engine 100% / 100%, top 99.4% / 99.0% | sign-off coverage |
| mutants caught, all / control | 26 of 30 / 14 of 20 | lane 29 / 17, engine 26 / 18, top 26 / 19 | sign-off mutants |
| lane cells (estimate 20,000) | 40,000 | 19,168 synthesized, 19,846 placed | S1, L4 |
| engine cells (estimate 21,000) | 42,000 | 7,737 synthesized, 9,520 placed | S1, E3 |
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized | S1 |
| lane setup / hold, func, slow to fast | 0 ps | -34.1 ps (slow) / +5.5 ps (fast) (open) | L4 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | +0.2 ps (slow) / -4.9 ps (fast) (open) | E3 sign-off |
| top setup / hold, func, slow to fast | 0 ps | -959.2 ps (slow) / -128.9 ps (fast) (open) | T6 sign-off |
| top global-route overflow, router markers | 0 | 0, 0 | T6 |
| top clock insertion / spread, slow | none stated / 60 ps | 477.0 ps / 253.3 ps (open), clock pin slew 48.7 ps | T6 |
| shift mode setup, slow | 0 ps | lane +4.68 ns, engine +4.66 ns | L4, E3 sign-off |
| router violations, DRC, LVS | none | 0, pass, pass in both partitions | L4, E3 sign-off |
| slew at the slow corner | 320 ps | lane 328.9 ps on 11 pins, engine 428.3 ps on 37 pins (open) | L4, E3 sign-off |
| static IR drop in a partition | 1% | lane 0.31%, engine 1.61% on VSS (open) | L4, E3 sign-off |
| partition clock insertion, slow | 240 / 340 ps +/- 25 ps | lane 237.7 ps, engine 342.0 ps | L4, E3 sign-off |
| register arrival spread in a partition | 60 ps | lane 52.7 ps, engine 165.1 ps (open) | L4, E3 sign-off |
| lane L3 slack at placement | at least 150 ps | +256.8 ps | L2 |
| lane utilization | 54% | 53.1% at the floorplan | L4 |
| engine utilization | 52% | 27.7% (open) | E3 |
| top region utilization, channels | about 50%, at most 12 um | 51.5%, 10.8 um | T2 |
| top outline | about 2:1 | 189.6 x 330.5 um, 1.74:1 (open) | T2 |
| SLVT share | at most 35% | lane 7.7%, engine 30.2%, top 23.7% at placement | L2, E1, T2 |

The SRAM delays come from a typical-only view, derated 10%, so every slack
that crosses an SRAM is an estimate, and so are power and IR drop, which
count the SRAMs at the stated 4 and 7 mW.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the review's cases R1 to R6 and S1 to S5.
- Two Murphi models of the update, fill and invalidation ordering (`make
  model`). Both pass, and each variant with one ordering measure removed gives
  its counterexample.
- RTL of all three levels at full size, frozen, with the outlines fixed in the
  specification (lane 87.264 x 97.200 um, engine 167.616 x 97.200 um, top
  189.648 x 330.480 um). Self-checking testbenches at every level; lock,
  design, bench, mutants and coverage run in CI for every level.
- Lane and engine: scan chains, clock trees, global and detailed routing
  with no router violation, GDS, DRC and LVS passing, routed abstracts and
  timing models written one corner a session, and hand-off views
  (`make handoff-lpm_lane`).
- Top (T6): global route without overflow and detailed route without a
  marker; in its sign-off run the routing, DRC (sampled windows), LVS
  (traced metal), clocks, crossings and power checks pass, and the scan
  shift check passes on all 12 chains of the top with its partitions.

Open (listed in `signoff/pending`):
- The top (run T6, commit `1ae70ca`, record in runs/top_rework.rst). The
  pipe nets now run unbuffered from each die pin to the lane pin under it,
  the partitions are tapped off the clock port by chains of their own at the
  top's mean arrival less their insertion delay (lanes 40 ps later), and the
  global route ends with no overflow (T5: 23,681). The router converged to
  no marker in 1 h 57 min, and the clock tree's pin slew is 48.7 ps. Setup
  misses by 959.2 ps at the slow corner: the global router uses no M7 over
  any partition while M7 is the top signal layer (0 of 179 M7 guides; with
  M8 opened to signals in a trial it put 364 of 640 there), so every signal
  between the strips above and below the engine goes round through the west
  column or along the engine's east edge. The same detours raise the clock
  spread from 142 ps after the tree to 253 ps. The sign-off run on this
  layout reads setup -959 ps, hold -129 ps at the fast corner, output setup -109 ps at one scan output, and 111 pins over the slew limit (worst 844 ps) on the nets that go round; routing, DRC (sampled windows), LVS (traced metal), clocks, crossings and power pass. Lane 1's pipe inputs missed hold by 3.7 ps
  after the tree (its tap came 13 ps late, and those nets take no buffer),
  and the global route's repair pass is left out, since it had not ended a
  first pass after 25 minutes.
- Static IR at the top: 7.37% on VDD (51.6 mV at the engine) and 24.8% on
  VSS at the ring's output buffers at the east end of the south strip,
  against 2%.
- Project checks: the scan shift check now simulates with Verilator and
  passes on every chain of every level of the previous routed databases
  (the top with its partitions, 12 chains, in 5.5 minutes); it has not been
  run on T6. The four-state reset check passes on the lane's routed netlist
  but finds `scan_out` unknown after reset in the engine's, whose chains
  end on registers without reset. On the routed T6 top, the channels
  check passes (10.8 um against 12 um) and so does the SLVT share (21.4% of
  the top's cells, 11.4% with its partitions, against 35%).
- Flat timing across the levels (`check-flat-timing`, run F2 on T6 with
  the partitions of L4 and E3): func setup -959.2 ps at the slow corner and
  hold -135.2 ps at the fast corner, shift hold -135.2 ps, and 14,061
  endpoints unconstrained in shift mode (F1 on T5: -1,202.8 ps and
  -158.6 ps). The total IR drop
  (`check-levels`) is 7.93% on VDD and 26.44% on VSS against 3% on T6
  (75.8% on VSS on T5, behind its short).
- Lane setup (-34.1 ps) and slew, engine hold (-4.9 ps), slew, VSS drop
  (1.61%) and register arrival spread (165 ps). A timing ECO on the routed
  databases was tried three ways and none works with the installed tools
  (see runs/partition_route.rst), so these are the routed results. The
  partition scripts now repair with margins before routing and mend the
  engine's VSS grid and clock spread; judged at global route (runs L5 and
  E4, runs/partition_margins.rst), the lane has +41.4 ps setup and +1.9 ps
  hold and the engine +3.0 ps and +0.1 ps with a 69 ps spread. Their
  detailed routes had not finished.
- Engine utilization 27.7% against 52% (the SRAM row sets the outline) and
  the top's 1.74:1 outline against about 2:1 (design review F2).
- Surviving mutants at every level, above the bars, are listed in each
  sign-off report; they are weaknesses of the testbenches.
- The parity ECO on the lane has not started.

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
| `make handoff` | hand-off views of every level in `build/handoff/NAME`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC by mode and pin order |
| `make signoff` | rebuilds every level to GDS and hand-off, runs `signoff run` on each and the project's own checks (hours, outside CI) |
| `make checks` | the project's own checks on the final layouts: four-state reset, SLVT share, flat timing, scan shift, channels, IR and clock trees across levels |
| `make model` | the protocol models (outside CI) |

`build/` is the build folder. Every result is rebuilt from the committed
files.
