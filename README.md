# Cartmel-LPM

Cartmel-LPM is the VRF-scoped IPv4 longest-prefix-match engine of a switch
ASIC. Four lane partitions each keep a 4-way result cache in four 256x64 SRAMs
and answer cache hits in six cycles. One engine partition holds the route table
as prefix-length-ordered two-choice hash tables in eight 256x128 SRAMs and
resolves the misses. The top level holds the miss arbiter, fill return, update
sequencer, route and event counters, and the register-ring node. It is built in
ASAP7 at 1.125 GHz (889 ps).

![Top level after routing](runs/images/lpm_top.routed.png)

**Status: not signed off.** The lane L12 and the engine E9 give SIGNOFF
PASS in both modes at every corner. The top T30 against them is routed with
no marker and gives SIGNOFF OPEN, open only on the command's two `tool:`
items (IR drop and the pipe port buffers), with setup +19.1 ps and hold
+6.0 ps. The flat timing across the three levels (F13) passes in both modes
at the slow and fast corners, with setup +6.6 ps and hold +3.5 ps. After
the parity ECO, the lane LE9 gives SIGNOFF PASS with setup +8.0 ps and
hold +3.1 ps, the top TE4 gives SIGNOFF OPEN on the same two `tool:` items
with setup +20.8 ps and hold +1.9 ps, and the flat timing F14 passes with
setup +8.8 ps and hold +3.5 ps. The hand-off views of every level, before
and after the ECO, are built from these databases by `make handoff`.
Targets that stay open are listed below and in `signoff/pending`.

Figures are from the runs named in the table, listed in
[runs/README.rst](runs/README.rst). The layout and sign-off figures, and
the picture of T30, were made with the flow and ECO scripts of commit
`87c05e0` in an empty build folder (L12, E9 and T30 first ran at `9d45c51`
and `aefb0bc` and gave the same figures again). The CI time names its own
commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit lookups per cycle, four lanes at 7 in 8 | at least 3.5 | 3.5 | top bench, workload, RTL |
| engine misses per cycle, one-pass misses, one source | at least 1.0 | 1.0 | engine bench, saturation, RTL |
| single-pass misses per cycle at the top | 1.0 | 1.0 | top bench, misses, RTL |
| hit latency | 6 cycles | 6 cycles, also with the parity ECO | top, lane and lane ECO benches |
| wait of a tracked lookup, one credit every 21 cycles | 4 x entries x 21 = 1,680 cycles | 427 cycles | lane bench, credit_turns, RTL |
| RTL lines / branches covered | at least 90% / 90% | lane 99.5% / 99.3%, engine 100% / 100%, top 99.4% / 99.0%, lane ECO 99.6% / 99.4%, top ECO 98.1% / 97.5% | L12, E9, T30, LE9, TE4 sign-off |
| mutants caught, all / control | 85% / 70% | lane 30 of 30 / 20 of 20, engine 30 of 30 / 19 of 20, top 28 of 30 / 19 of 20, lane ECO 30 of 30 / 20 of 20, top ECO 28 of 30 / 19 of 20 | L12, E9, T30, LE9, TE4 sign-off |
| lane cells (estimate 20,000) | 40,000 | 19,178 synthesized, 20,009 routed | L12 |
| engine cells (estimate 21,000) | 42,000 | 7,864 synthesized, 9,835 routed | E9 |
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized, 14,344 routed | T30 |
| lane setup / hold, func, slow to fast | 0 ps | +20.8 ps (slow) / +7.4 ps (fast) | L12 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | +18.2 ps (slow) / +2.1 ps (fast) | E9 sign-off |
| top setup / hold, func, slow to fast | 0 ps | +19.1 ps / +6.0 ps | T30 sign-off |
| flat setup / hold, func and shift | 0 ps | +6.6 ps / +3.5 ps; shift +404.1 ps / +3.5 ps | F13 (T30, L12, E9) |
| lane pipe-input hold budget | data 30 ps before the lane's mean arrival | met (worst hold +7.4 ps on `lk_req_key[9]`) | L12 sign-off |
| lane read stage / SRAM write side, routed, slow | at least 150 ps / 30 ps | 187.8 ps / 65.5 ps | L12 flow |
| lane port skew, clock pin slew | 44.45 ps, 60 ps | 16.3 ps, 38.2 ps | L12 sign-off |
| engine port skew, clock pin slew | 44.45 ps, 60 ps | 17.8 ps, 35.6 ps | E9 sign-off |
| static IR drop in a partition | 1% | lane 0.25%, engine 0.60% | L12, E9 sign-off |
| shift mode setup, slow | 0 ps | lane +3.65 ns, engine +2.98 ns, every clock pin timed | L12, E9 sign-off |
| router violations, DRC, LVS | none | 0, pass, pass | L12, E9, T30 sign-off |
| slew at the slow corner | 320 ps | lane 309.1 ps, engine 300.1 ps, top 301.1 ps | L12, E9, T30 sign-off |
| partition clock insertion, slow, pin driven directly | 240 / 340 ps +/- 25 ps | lane 206.5 ps, engine 294.4 ps (both open) | L12, E9 timing views |
| register arrival spread | 60 ps | lane 53.7 ps, engine 67.5 ps (open), top 26.5 ps | L12, E9, T30 flow |
| partition views' input checks | with the 5% derate | folded in: lane 14.3 to 20.0 ps, engine 17.7 to 26.8 ps at the slow corner | `check-timing-views`, L12, E9 |
| lane utilization | 54% | 53.5% at placement | L12 |
| engine utilization | 52% | 33.5% (open) | E9 |
| top outline | about 2:1 | 180.144 x 345.600 um, 1.92:1 | T30 |
| SLVT share of the routed cells | at most 35% | lane 9.0%, engine 26.4%, top 21.5%, whole block 12.4%; after the ECO lane 9.3%, top 21.6%, whole block 12.5% | `check-slvt`, L12, E9, T30, LE9, TE4 |
| parity errors detected (odd count in one group) | every one | 71 of 71; even counts in one group pass, as specified (4 of 4) | lane ECO bench, RTL |
| lane after the parity ECO: setup / hold, SRAM write side, read stage | 0 ps, 30 ps, 150 ps | +8.0 ps / +3.1 ps, 32.7 ps (address; write data 99.1 ps), 151.2 ps | LE9 sign-off and ECO stage |
| top after the parity ECO, setup / hold | 0 ps | +20.8 ps / +1.9 ps | TE4 sign-off |
| flat after the parity ECO, setup / hold | 0 ps | +8.8 ps / +3.5 ps; shift +404.1 ps / +3.5 ps | F14 (TE4, LE9, E9) |
| CI | about 20 minutes | 877 s from a fresh clone with an empty HOME | `.ci/run` at `88449bd` |

The SRAM delays come from a typical-only view, derated 10%, so every slack
that crosses an SRAM is an estimate, and so are power and IR drop, which
count the SRAMs at the stated 4 and 7 mW.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the review's cases R1 to R6 and S1 to S5, the outline
  revision's O1 and O2, and the parity change's L1, L2 and P1 to P7. The
  interface gives the acknowledge bounds from the transfer, the ring's
  turnaround and reset timing, the lane's event timing and its send order.
- Two Murphi models of the update, fill and invalidation ordering (`make
  model`). Both pass, and each variant with one ordering measure removed gives
  its counterexample.
- RTL of all three levels at full size. The lane sends its waiting misses
  in round-robin order under a credit shortage, which the lane bench's
  `credit_turns` run checks.
- Self-checking testbenches at every level. The benches hold the documented
  scan and acknowledge bounds exactly (6,666 and 6,717 cycles, 48 and 2 for
  the other status classes) and the ring reset's third edge. Lock, design,
  bench, mutants and coverage run in CI for every level and for the parity
  ECO's lane and top, whose patches must apply exactly. Eleven of the
  fifteen surviving mutants are killed by directed bench runs, and the
  other four are argued equivalent (runs/mutant_survivors.rst).
- Lane L12: SIGNOFF PASS in both modes at every corner, with its pipe
  inputs' 30 ps hold budget and the register spread met
  (runs/final_layouts.rst).
- Engine E9: SIGNOFF PASS in both modes at every corner
  (runs/engine_rebuild.rst).
- Top T30: every sign-off item passes but the command's `tool:` rows, and
  the flat timing F13 passes in both modes at both corners
  (runs/final_layouts.rst).
- Parity ECO: the lane LE9 on L12 gives SIGNOFF PASS, its frozen check
  included, with the SRAM write side at 32.7 ps and the read stage at
  151.2 ps. The top TE4 on T30, with LE9's views and layout, retrims three
  clock tap buffers and passes every item but the command's `tool:` rows,
  its frozen check included. The flat timing F14 passes in both modes at
  both corners (runs/final_layouts.rst).
- The hand-off views of every level, frozen and after the ECO, with the
  flat results of both (`make handoff`).
- The flow reads each stage's constraints after its parasitics, so that the
  port budgets' reference register is the one that sign-off picks, and
  buffers `scan_en` at every level.
- The partitions' timing views carry the OCV derate in their setup and hold
  constraints, and the insertion that the top's taps use is read from the
  views' session with the clock pin driven directly (`check-timing-views`).
- Own checks: four-state reset, SLVT share, scan shift, channels, pipe port
  buffers, the IR stand-in, the lane margins and the timing views; each is
  seen to fail on a bad input (`make checks-bad`). The three whose bad
  input is made from the routed top (IR stand-in, flat timing in both
  modes) were seen to fail as planted on T30. A lane ECO abstract whose
  obstruction grows past the frozen one stops the ECO top
  (`check-lane-obstruction-bad`).
- `check-eco-top-frozen` compared the ECO top with the frozen top byte for
  byte, and stood in for the command's frozen check while the ECO top
  needed no swap (TE2, TE3). TE4 swaps three cells, so the command's own
  check runs. The comparison and its bad case stay in the tree, outside
  `make checks`, `make checks-bad` and CI, and last ran as part of `make
  checks` at commit `2f86d59`.
- The top's hold closes on the routed layout: a step after the detailed
  route puts delay cells in front of every top register below 10 ps of
  extracted hold at the fast corner and routes them (48 cells on T30).
- The lane's routed stage trims its register spread and its pipe-input
  setup by flavour swaps on the extracted layout (61.9 to 53.7 ps, and
  5.9 to 20.5 ps, on L12).
- The parity ECO keeps the frozen lane's edge. New flops take the clock leaf
  whose net spans least with them, and nets with a shape outside the
  frozen lane's obstruction are routed again behind a blockage (`eco/mend_wires.py edges`).
  The ECO lane's abstract then carries the frozen lane's obstructions,
  after a check that every ECO shape lies inside them. The ECO's repair
  times the nets that the change left alone with the frozen lane's
  extracted parasitics.

Open (listed in `signoff/pending` where a figure stands):
- Partition clock insertion as the top drives it: lane 206.5 ps and engine
  294.4 ps against the specification's 240 and 340 ps +/- 25 ps. Slower
  flavours on the lane's upper tree levels added only 1 to 9 ps each and
  cost setup, so they were not kept.
- The engine's register arrival spread, 67.5 ps against 60 ps. The
  command's port register skew is met.
- Engine utilization 33.5% against 52%, set by the row of eight SRAMs.
- The top's outline is 1.92:1 against about 2:1.
- IR at the top as read by the command and the port buffers at the pipe
  ports (`tool:` rows). The command reads 3.88% and 3.58% on T30 at the
  engine's centre line, where it puts the engine's whole power, and
  `check-ir-grid` reads at most 1.68% and 1.82% with a partition's own
  drop, on TE4 as on T30. `check-port-buffers` stands in for the pipe
  ports. The same two items are open on TE4.
- The command's mutant step once failed to start its own bench script in
  CI ("Text file busy") while three configurations ran side by side. CI now
  gives each run five cores, which makes the fault less likely but cannot
  rule it out.
- Weaknesses found while closing the interface and benches, not yet tested:
  the lane bench's hardest scan reaches 6,142 of the 6,666 cycles that it
  checks, and the top's acknowledges reach 5,054 of 6,717 and 32 of 48.
- A `clk` reset in the cycle after a counter clear is acknowledged returns
  status 2 for a clear that was made. The top bench's `ring_reset` run
  sweeps a minimum reset over the cycles around a clear and a read, and the
  counter reads 0 in every case, as the interface states. Metastable
  resolution of the two synchronizers is not simulated.
- `credit_turns` runs in the frozen lane's bench only, since the ECO lane's
  bench already holds the command's limit of 12 runs. The ECO leaves the
  miss port unchanged.
- The release run and `make signoff` from a clean checkout have not run.
  Every level of this round was built from an empty build folder by its
  own make targets.
- The outlines are stated in the specification but have not joined the
  locked limits files, which the project does not change.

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
| `make checks` | the project's own checks on the final layouts: four-state reset, SLVT share, flat timing, scan shift, channels, IR and clock trees across levels, pipe port buffers and the top's IR stand-in before and after the ECO, the lane's read and write margins, the partitions' timing views |
| `make model` | the protocol models (outside CI) |
| `make eco` | the parity ECO's RTL and testbench copies in `build/eco`, from the patches in `eco/` |
| `make eco-lane` | the parity ECO on the routed lane, into `build/lpm_lane_eco`, judged by `signoff/lpm_lane_eco.toml` |
| `make eco-top` | the parity ECO on the finished top with the ECO lane's views and GDS, into `build/lpm_top_eco`, judged by `signoff/lpm_top_eco.toml` |
| `make release` | `signoff run --release` on every configuration, the ECO's included, after `make signoff` |

`build/` is the build folder. Every result is rebuilt from the committed
files.
