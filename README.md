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
kept arriving. Every level was therefore laid out again. The lane L11 and
the engine E9 give SIGNOFF PASS in both modes at every corner. The top
against them, T29, is routed with no marker and gives SIGNOFF OPEN, open
only on the command's two `tool:` items (IR drop and the pipe port buffers),
with setup +6.9 ps and hold +1.9 ps (runs/top_current.rst). The flat timing
across the three levels (F11) meets hold in both modes and misses setup by
5.8 ps on five pipe inputs. The parity ECO on L11, LE8, is routed with no
marker, passes its frozen check and gives SIGNOFF OPEN with one miss, setup
by 13.9 ps at a fill-queue clock gate (runs/lane_credit_mend.rst). The ECO
top TE3, T29 with LE8's views, gives SIGNOFF OPEN on the command's `tool:`
items and on the lane ECO's listed miss (setup +6.4 ps, hold +0.6 ps). The
flat timing after the ECO (F12) meets hold and misses setup by 7.7 ps at the
lanes' fill-queue clock gates and by 6.1 ps on a pipe input. Figures are
from the runs named in the table, listed in
[runs/README.rst](runs/README.rst). The picture is T29.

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
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized; 14,377 routed | T29 |
| lane setup / hold, func, slow to fast | 0 ps | +6.5 ps (slow) / +7.3 ps (fast) | L11 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | +18.2 ps (slow) / +2.1 ps (fast) | E9 sign-off |
| top setup / hold, func, slow to fast | 0 ps | +6.9 ps / +1.9 ps | T29 sign-off |
| flat setup / hold, func and shift | 0 ps | setup -5.8 ps on 5 pipe inputs (open) / hold +2.9 ps; shift +412.0 / +2.9 ps | F11 (T29, L11, E9) |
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
| top outline | about 2:1 | 180.144 x 345.600 um, 1.92:1 | T29 |
| SLVT share | at most 35% | lane 8.8% and engine 30.2% at placement; all levels not measured on the current layouts | L11, E9 |
| parity errors detected (odd count in one group) | every one | 71 of 71; even counts in one group pass, as specified (4 of 4) | lane ECO bench, RTL |
| lane after the parity ECO | 0 ps, 30 ps write data, 150 ps read stage | setup -13.9 ps (open), hold +2.6 ps; 58.5 ps write data and 150.1 ps read stage in the flow; clock pin slew 37.96 ps | LE8 sign-off and flow |
| top after the parity ECO, setup / hold | 0 ps | +6.4 ps / +0.6 ps | TE3 sign-off |
| flat after the parity ECO, setup / hold | 0 ps | setup -7.7 ps at the lanes' slot gates and -6.1 ps on a pipe input (open) / hold +4.0 ps | F12 (TE3, LE8, E9) |
| CI | about 20 minutes | 727 s from a fresh clone with an empty HOME | `.ci/run` at `bb50f33` |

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
  stand-in, flat timing in both modes, the frozen ECO top) were seen to fail
  as planted on T29. A lane ECO abstract whose obstruction grows past the
  frozen one stops the ECO top (`check-lane-obstruction-bad`).
- The top's hold closes on the routed layout: a step after the detailed
  route puts delay cells in front of every top register below 10 ps of
  extracted hold at the fast corner and routes them (154 cells on T29).
- The parity ECO keeps the frozen lane's edge. New flops take the clock leaf
  whose net spans least with them, which cleared LE6's clock pin slew, and
  nets with a shape outside the frozen lane's obstruction are routed again
  behind a blockage (`eco/mend_wires.py edges`, seen to find LE7's M3 wire
  12 nm past it). The ECO lane's abstract then carries the frozen lane's
  obstructions, after a check that every ECO shape lies inside them.

Open (listed in `signoff/pending` where a figure stands):
- Flat setup at the slow corner misses by 5.8 ps on five pipe inputs
  (F11, TNS -64.7 ps). The lanes' port registers are clocked 73 ps before
  the flat mean arrival that the pipe budget counts from, and the lane's
  pipe-input hold budget put about 173 ps of delay cells on these paths.
  The top's own sign-off, through the lane's timing view, reads the same
  paths at +6.9 ps. A later lane tap would spend the top's +1.9 ps of
  pipe-input hold, so the cure lies in the lane's delay cells.
- The parity ECO LE8 misses setup by 13.9 ps on two endpoints at a
  fill-queue slot gate's enable. The parity bits load the fill queue's read
  index, and the gate is clocked 118 ps before the launching register. LE6,
  with the new flops on other leaves, missed it by 6.1 ps and the clock pin
  slew as well.
- After the ECO, the flat timing F12 misses setup by 7.7 ps at every
  lane's fill-queue clock gate and by 6.1 ps on a pipe input (TNS
  -132.6 ps), with hold and shift met. The ECO top TE3 is open only on the
  command's `tool:` items and on the lane ECO's own miss.
- The hand-off views were not built again from these layouts in this
  round (`make handoff` last ran on earlier runs).
- The top's register spread after routing is 54.0 ps against 21.7 ps at
  the global route, because its tree is balanced on estimated wires. The
  routed hold repair carries the difference.
- Partition clock insertion as the top drives it: lane 206.4 ps and engine
  294.4 ps against the specification's 240 and 340 ps +/- 25 ps.
- Register arrival spread: lane 61.9 ps and engine 67.5 ps against 60 ps.
  The command's port register skew is met at both.
- Engine utilization 33.5% against 52%, set by the row of eight SRAMs.
- IR at the top as read by the command and the port buffers at the pipe
  ports (`tool:` rows). The command reads 3.88% and 3.58% on T29 at the
  engine's centre line, where it puts the engine's whole power, and
  `check-ir-grid` reads at most 1.68% and 1.82% with a partition's own
  drop. `check-port-buffers` stands in for the pipe ports.
- Weaknesses found while closing the interface and benches, not yet tested:
  the lane bench's hardest scan reaches 6,142 of the 6,666 cycles that it
  checks, and the top's acknowledges reach 5,054 of 6,717 and 32 of 48.
- A `clk` reset in the cycle after a counter clear is acknowledged returns
  status 2 for a clear that was made. The top bench's `ring_reset` run now
  sweeps a minimum reset over the cycles around a clear and a read, and the
  counter reads 0 in every case, as the interface now states. Metastable
  resolution of the two synchronizers is not simulated.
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
