# Cartmel-LPM

Cartmel-LPM is the VRF-scoped IPv4 longest-prefix-match engine of a switch
ASIC. Four lane partitions each keep a 4-way result cache in four 256x64 SRAMs
and answer cache hits in six cycles. One engine partition holds the route table
as prefix-length-ordered two-choice hash tables in eight 256x128 SRAMs and
resolves the misses. The top level holds the miss arbiter, fill return, update
sequencer, route and event counters, and the register-ring node. It is built in
ASAP7 at 1.125 GHz (889 ps).

![Top level after routing](runs/images/lpm_top.routed.png)

**Status: not signed off.** RTL is frozen. The lane, rebuilt on the scripts
at the head (run L6), gives SIGNOFF PASS. The engine, rebuilt on the same scripts (run E6, commit
`9c51151`), gives SIGNOFF OPEN: setup misses by 0.2 ps at one endpoint and
one pin is 8.6 ps over the slew limit. The top (run T7, commit `2e8cbf8`) now uses M7
over the partitions, which the global router had left unused, and gives
SIGNOFF OPEN: routing, DRC, LVS and clocks pass, setup misses by 18.5 ps and
hold by 29.1 ps, 52 pins are over the slew limit and IR drop is about 4%
against the top's 2%. T7 was built against the partition views of L4 and E3
(commit `11a4028`), not those of L6 and E6, so a `make signoff` at the head
rebuilds the top against the new views; that run has not been made. The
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
| lane cells (estimate 20,000) | 40,000 | 19,168 synthesized, 19,940 routed | S1, L6 |
| engine cells (estimate 21,000) | 42,000 | 7,737 synthesized, 9,890 routed | S1, E6 |
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized | S1 |
| lane setup / hold, func, slow to fast | 0 ps | +18.6 ps (slow) / +6.5 ps (fast) | L6 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | -0.2 ps (slow) / +1.1 ps (fast) (open) | E6 sign-off |
| top setup / hold, func, slow to fast | 0 ps | -18.5 ps (slow) / -29.1 ps (fast) (open) | T7 sign-off |
| flat setup / hold, func | 0 ps | -51.3 ps (slow) / -35.1 ps (fast) (open) | F3 (T7 with L4, E3) |
| top global-route overflow, router markers | 0 | 0, 0 | T7 |
| top clock insertion / spread, slow | none stated / 60 ps | 445.8 ps / 179.8 ps (open), clock pin slew 47.9 ps | T7 |
| static IR drop at the top | 2% | VDD 4.06%, VSS 3.97% at the engine (open) | T7 sign-off |
| shift mode setup, slow | 0 ps | lane +4.74 ns, engine +4.66 ns | L6, E6 sign-off |
| router violations, DRC, LVS | none | 0, pass, pass in both partitions | L6, E6 sign-off |
| slew at the slow corner | 320 ps | lane 287.2 ps, no pin over; engine 328.6 ps on 1 pin (open) | L6, E6 sign-off |
| static IR drop in a partition | 1% | lane 0.30%, engine 0.57% | L6, E6 sign-off |
| static IR drop, partition plus top | 3% | VDD 4.63%, VSS 4.50% (open) | `check-levels`, T7 with L6, E6 |
| partition clock insertion, slow | 240 / 340 ps +/- 25 ps | lane 240.0 ps, engine 334.9 ps | L6, E6 flow |
| register arrival spread in a partition | 60 ps | lane 56.6 ps, engine 86.7 ps (open) | L6, E6 flow |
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
- Lane (L6, scripts of the head): SIGNOFF PASS in both modes at every
  corner, and the four-state, scan shift checks pass on its routed netlist
  (runs/partition_head.rst).
- Engine (E6): hold, IR, clocks, DRC, LVS and routing pass in its sign-off
  run. The four-state check passes on the routed netlists of L6 and E6, and
  on T7's netlist with them (it failed on E3's, whose first chain held no
  register with reset), and the scan shift check passes on both.
- Top (T7): global route without overflow and detailed route without a
  marker; in its sign-off run the routing, DRC (sampled windows), LVS
  (traced metal), clocks, crossings and power checks pass, and the scan
  shift check passes on all 12 chains of the top with its partitions. The
  global router now uses M7 over the partitions (runs/top_layers.rst).

Open (listed in `signoff/pending`):
- The top (run T7, record in runs/top_layers.rst). Setup -18.5 ps at the
  slow corner (29 endpoints) and hold -29.1 ps at the fast corner (174
  endpoints, lanes into the miss arbiter's queues). The chains that clock
  the lane pins are sized with estimated wires, and the long wire to each
  east lane is routed on M7, so lanes 1 and 3 are clocked 25 to 28 ps before
  their target; the top's register tree spreads 180 ps. 52 pins are over the
  slew limit (worst 382.5 ps), since the top's global route keeps no repair
  pass. The next top run should place the taps after the global route with
  its parasitics and balance the top's register tree.
- Static IR at the top: 4.06% on VDD and 3.97% on VSS, both at the engine,
  against the top's 2% (T6: 7.37% and 24.8%). The sign-off command feeds a
  partition's power into its M6 straps at its centre line, where the top's
  M7 to M9 are not yet dense enough.
- The port buffer item of the top's electrical check is listed as a fault
  of the command (`tool:`): the 316 pipe ports join lane pins directly, as
  planned, and each of those lane pins meets a buffer or delay cell first
  inside the lane, which the check does not read. No check of the project's
  stands in for it yet.
- Flat timing across the levels (`check-flat-timing`, run F3 on T7 with the
  partitions of L4 and E3): func setup -51.3 ps at the slow corner into lane
  1 and hold -35.1 ps at the fast corner, shift hold -35.1 ps, and 14,061
  endpoints unconstrained in shift mode (F2 on T6: -959.2 ps and -135.2 ps).
- T7 and F3 use the partition views of L4 and E3. The top has not been
  rebuilt against L6 and E6, and `make signoff` has never run end to end
  from a clean checkout.
- Engine (E6): setup -0.2 ps at one endpoint at the slow corner
  (`upd_op_q` to `write_word[123]`), one pin at 328.6 ps against 320 ps,
  and a register spread of 86.7 ps against 60 ps. Higher repair margins
  made its tree stage fail to legalise (runs/partition_head.rst).
- The total IR drop (`check-levels`) with the partition drops of L6 and E6
  is 4.63% on VDD and 4.50% on VSS against 3%, set by the top's share.
- Engine utilization 27.7% against 52% (the SRAM row sets the outline) and
  the top's 1.74:1 outline against about 2:1 (design review F2).
- Surviving mutants at every level, above the bars, are listed in each
  sign-off report; they are weaknesses of the testbenches.
- The outlines are stated in the specification but have not joined the
  locked limits files, which the project does not change.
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
