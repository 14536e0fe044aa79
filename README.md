# Cartmel-LPM

Cartmel-LPM is the VRF-scoped IPv4 longest-prefix-match engine of a switch
ASIC. Four lane partitions each keep a 4-way result cache in four 256x64 SRAMs
and answer cache hits in six cycles. One engine partition holds the route table
as prefix-length-ordered two-choice hash tables in eight 256x128 SRAMs and
resolves the misses. The top level holds the miss arbiter, fill return, update
sequencer, route and event counters, and the register-ring node. It is built in
ASAP7 at 1.125 GHz (889 ps).

![Top level after routing](runs/images/lpm_top.routed.png)

**Status: not signed off.** The lane's miss port was mended after the RTL
freeze: its round-robin pick had turned into fixed priority, so under a
credit shortage a waiting miss could be passed over for as long as new keys
kept arriving. Every level is therefore laid out again on the current
scripts. The lane L11 and the engine E9 (scripts of commit `aefb0bc`) give
SIGNOFF PASS in both modes at every corner. The top against them, T28, is
routed with no marker and gives SIGNOFF FAIL on one item, hold at the fast
corner (-5.3 ps on 22 endpoints where the partitions' outputs enter the
top), besides the command's `tool:` rows (runs/top_current.rst). The parity
ECO on L11, LE6, is routed with no marker and misses setup by 6.1 ps at one
clock gate and the clock pin slew on 6 pins (runs/lane_credit_mend.rst). The
ECO top and the flat timing across the levels have not been run on these
layouts. T28 and LE6 ran on the scripts of the commit that records them.
Figures are from the runs named in the table, listed in
[runs/README.rst](runs/README.rst). The picture is T28.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit lookups per cycle, four lanes at 7 in 8 | at least 3.5 | 3.5 | top bench, workload, RTL |
| engine misses per cycle, one-pass misses, one source | at least 1.0 | 1.0 | engine bench, saturation, RTL |
| single-pass misses per cycle at the top | 1.0 | 1.0 | top bench, misses, RTL |
| hit latency | 6 cycles | 6 cycles, also with the parity ECO | top, lane and lane ECO benches |
| wait of a tracked lookup, one credit every 21 cycles | 4 x entries x 21 = 1,680 cycles | 427 cycles | lane bench, credit_turns, RTL |
| RTL lines / branches covered | at least 90% / 90% | lane 99.5% / 99.3%, engine 100% / 100%, top 99.4% / 99.0%, lane ECO 99.6% / 99.4%, top ECO 98.1% / 97.5% | L11, E9 sign-off; CI rehearsal at `3b27d8e` |
| mutants caught, all / control | 85% / 70% | lane 30 of 30 / 20 of 20, engine 30 of 30 / 19 of 20, top 28 of 30 / 19 of 20, lane ECO 30 of 30 / 20 of 20, top ECO 28 of 30 / 19 of 20 | L11, E9 sign-off; CI rehearsal at `3b27d8e` |
| lane cells (estimate 20,000) | 40,000 | 19,178 synthesized, 20,009 routed | L11 |
| engine cells (estimate 21,000) | 42,000 | 7,864 synthesized, 9,835 routed | E9 |
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized; 14,223 routed | T28 |
| lane setup / hold, func, slow to fast | 0 ps | +6.5 ps (slow) / +7.3 ps (fast) | L11 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | +18.2 ps (slow) / +2.1 ps (fast) | E9 sign-off |
| top setup / hold, func, slow to fast | 0 ps | +8.3 ps / -5.3 ps on 22 endpoints (open) | T28 sign-off |
| flat setup / hold, func and shift | 0 ps | not run on the current levels (F9, T25 with L8 and E7: setup +11.9 ps, hold -26.5 ps on the pipe inputs) | F9 |
| lane pipe-input hold budget | data 30 ps before the lane's mean arrival | met (worst hold +7.3 ps on `lk_req_key[9]`) | L11 sign-off |
| lane read stage / SRAM write side, routed, slow | at least 150 ps / 30 ps | 187.8 ps / 65.5 ps | L11 flow |
| lane port skew, clock pin slew | 44.45 ps, 60 ps | 16.2 ps, 38.2 ps | L11 sign-off |
| engine port skew, clock pin slew | 44.45 ps, 60 ps | 17.8 ps, 35.6 ps | E9 sign-off |
| static IR drop in a partition | 1% | lane 0.25%, engine 0.60% | L11, E9 sign-off |
| shift mode setup, slow | 0 ps | lane +3.65 ns, engine +2.98 ns, every clock pin timed | L11, E9 sign-off |
| router violations, DRC, LVS | none | 0, pass, pass | L11, E9 sign-off |
| slew at the slow corner | 320 ps | lane 309.1 ps, engine 300.1 ps | L11, E9 sign-off |
| partition clock insertion, slow, pin driven directly | 240 / 340 ps +/- 25 ps | lane 206.4 ps, engine 294.4 ps (both open) | L11, E9 timing views |
| register arrival spread in a partition | 60 ps | lane 61.9 ps, engine 67.5 ps (both open) | L11, E9 flow |
| partition views' input checks | with the 5% derate | folded in: lane 14.3 to 20.0 ps, engine 17.7 to 26.8 ps at the slow corner | `check-timing-views`, L11, E9 |
| lane utilization | 54% | 53.5% at placement | L11 |
| engine utilization | 52% | 33.5% (open) | E9 |
| top outline | about 2:1 | 180.144 x 345.600 um, 1.92:1 | T28 |
| SLVT share | at most 35% | lane 8.8% and engine 30.2% at placement; all levels not measured on the current layouts | L11, E9 |
| parity errors detected (odd count in one group) | every one | 71 of 71; even counts in one group pass, as specified (4 of 4) | lane ECO bench, RTL |
| lane after the parity ECO | 0 ps, 30 ps write data, 150 ps read stage | setup -6.1 ps (open), hold +2.1 ps; 58.5 ps write data and 155.0 ps read stage in the flow; clock pin slew 102.65 ps (open) | LE6 sign-off and flow |
| CI | about 20 minutes | 1,332 s from a fresh clone with an empty HOME, at the lowest priority beside a 14-thread detailed route | `.ci/run` at `22f92ca` |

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
- RTL of all three levels at full size. The lane's pick module was mended
  after freeze (`after` holds the positions above the grant), and the lane
  bench's `credit_turns` run fails without the mend. No other arbiter of the
  design uses the pattern: the top's miss arbiter, the engine's input
  priority, the fill return and the waiters' free pick were read for it.
- Self-checking testbenches at every level. The benches hold the documented
  scan and acknowledge bounds exactly (6,666 and 6,717 cycles, 48 and 2 for
  the other status classes) and the ring reset's third edge. Lock, design,
  bench, mutants and coverage run in CI for every level and for the parity
  ECO's lane and top, whose patches must apply exactly. Eleven of the
  fifteen surviving mutants are killed by directed bench runs, and the
  other four are argued equivalent (runs/mutant_survivors.rst).
- Lane L11: SIGNOFF PASS in both modes at every corner, with its pipe inputs'
  30 ps hold budget met and every clock pin timed in shift
  (runs/lane_credit_mend.rst).
- Engine E9: SIGNOFF PASS in both modes at every corner
  (runs/engine_rebuild.rst).
- The flow reads each stage's constraints after its parasitics, so that the
  port budgets' reference register is the one that sign-off picks, and
  buffers `scan_en` at every level.
- The partitions' timing views carry the OCV derate in their setup and hold
  constraints, and the insertion that the top's taps use is read from the
  views' session with the clock pin driven directly (`check-timing-views`).
- Own checks: four-state reset, SLVT share, scan shift, channels, pipe port
  buffers, the IR stand-in, the lane margins, the frozen ECO top's comparison
  and the timing views; each is seen to fail on a bad input (`make
  checks-bad`). The four whose bad input is made from the routed top (IR
  stand-in, flat timing in both modes, the frozen ECO top) were last seen
  to fail as planted on T25, and were not run again on T28. A lane ECO
  abstract whose obstruction grows past the frozen one now stops the ECO
  top (`check-lane-obstruction-bad`), since LE5's obstruction shrank by
  24 nm and the comparison had asked for equal shapes.

Open (listed in `signoff/pending` where a figure stands):
- The top T28 misses hold at the fast corner by 5.3 ps on 22 endpoints
  (45.5 ps in all), the engine's fill outputs and lanes 0 and 1's miss
  outputs into the top. The branch that captures them is clocked about
  50 ps after the top's mean once extracted, and the register spread grows
  from 21.7 ps at the global route to 53.6 ps after routing, because the
  top's tree is balanced on estimated wires. The ECO stage's flavour swaps
  of that branch took the miss from -10.0 ps to -5.3 ps.
- The parity ECO LE6 misses setup by 6.1 ps at a fill-queue slot gate's
  enable and the clock pin slew on 6 pins of one pending entry (102.65 ps
  against 60 ps). LE5, with each new flop on its nearest leaf, had missed
  hold on 19 pipe inputs as well.
- The ECO top, the flat timing across the levels in both modes and
  `check-levels` have not been run against T28 and LE6. Until they are,
  TE2, F9 and F10 are the last measured figures, on the unmended lane.
- Partition clock insertion as the top drives it: lane 206.4 ps and engine
  294.4 ps against the specification's 240 and 340 ps +/- 25 ps.
- Register arrival spread: lane 61.9 ps and engine 67.5 ps against 60 ps.
  The command's port register skew is met at both.
- Engine utilization 33.5% against 52%, set by the row of eight SRAMs.
- IR at the top as read by the command and the port buffers at the pipe
  ports (`tool:` rows, with the project's `check-ir-grid` and
  `check-port-buffers` standing in), last read on T25; the command read the same 3.88% and 3.58% on T28.
- Weaknesses found while closing the interface and benches, not yet tested:
  the lane bench's hardest scan reaches 6,142 of the 6,666 cycles that it
  checks, and the top's acknowledges reach 5,054 of 6,717 and 32 of 48.
- A `clk` reset in the cycle after a counter clear is acknowledged returns
  status 2 for a clear that was made. The top bench's `ring_reset` run now
  sweeps a minimum reset over the cycles around a clear and a read, and the
  counter reads 0 in every case, as the interface now states. Metastable
  resolution of the two synchronizers is not simulated.
- The top's sign-off and the lane ECO's were run once each on T28 and LE6,
  with their misses listed afterwards, so their recorded verdict is SIGNOFF
  FAIL rather than OPEN.
- `credit_turns` runs in the frozen lane's bench only, since the ECO lane's
  bench already holds the command's limit of 12 runs. The ECO leaves the
  miss port unchanged.
- The release run and `make signoff` from a clean checkout have not run.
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
| `make checks` | the project's own checks on the final layouts: four-state reset, SLVT share, flat timing, scan shift, channels, IR and clock trees across levels, pipe port buffers, the top's IR stand-in, the lane's read and write margins, the ECO top's database against the frozen top's |
| `make model` | the protocol models (outside CI) |
| `make eco` | the parity ECO's RTL and testbench copies in `build/eco`, from the patches in `eco/` |
| `make eco-lane` | the parity ECO on the routed lane, into `build/lpm_lane_eco`, judged by `signoff/lpm_lane_eco.toml` |
| `make eco-top` | the parity ECO on the finished top with the ECO lane's views and GDS, into `build/lpm_top_eco`, judged by `signoff/lpm_top_eco.toml` |
| `make release` | `signoff run --release` on every configuration, the ECO's included, after `make signoff` |

`build/` is the build folder. Every result is rebuilt from the committed
files.
