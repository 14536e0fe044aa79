# Cartmel-LPM

Cartmel-LPM is the VRF-scoped IPv4 longest-prefix-match engine of a switch
ASIC. Four lane partitions each keep a 4-way result cache in four 256x64 SRAMs
and answer cache hits in six cycles. One engine partition holds the route table
as prefix-length-ordered two-choice hash tables in eight 256x128 SRAMs and
resolves the misses. The top level holds the miss arbiter, fill return, update
sequencer, route and event counters, and the register-ring node. It is built in
ASAP7 at 1.125 GHz (889 ps).

![Top level after routing](runs/images/lpm_top.routed.png)

**Status: not signed off.** RTL is frozen. The lane (run L7) and the engine
(run E7) give SIGNOFF PASS in both modes at every corner, on the scripts at
commit `38cd891`, with the routed ECO stage that swaps threshold voltages on
the extracted layout. The top (run T8, commit `3373134`) is built against
their views. Its full sign-off run ended SIGNOFF FAIL on stale pending rows
and recorded figures, which were then brought up to date, and a run of the
changed groups confirms that every miss is listed. Setup, routing, DRC and
LVS pass. Hold misses by 23.3 ps at the fast corner, five pins are over the
slew limit, ten port registers are outside the clock skew limit and one
clock pin is over the clock slew limit. Static IR drop reads 4.06% at the
engine's centre line against 2%, which is listed as a fault of the command.
Flat timing across the levels (F4) misses setup by 92.6 ps on the
invalidation broadcast. `make signoff` has run end to end on a warm build
folder (see below). Figures are from the sign-off runs named in the table,
and the runs are listed in [runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit lookups per cycle, four lanes at 7 in 8 | at least 3.5 | 3.5 | top bench, workload, RTL |
| engine misses per cycle, one-pass misses, one source | at least 1.0 | 1.0 | engine bench, saturation, RTL |
| single-pass misses per cycle at the top | 1.0 | 1.0 | top bench, misses, RTL |
| hit latency | 6 cycles | 6 cycles | top and lane benches |
| RTL lines / branches covered | at least 90% / 90% | lane 99.5% / 99.3%, engine 100% / 100%, top 99.4% / 99.0% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | lane 30 of 30 / 20 of 20, engine 30 of 30 / 19 of 20, top 26 of 30 / 19 of 20 | sign-off mutants |
| lane cells (estimate 20,000) | 40,000 | 19,168 synthesized, 19,940 routed | S1, L7 |
| engine cells (estimate 21,000) | 42,000 | 7,737 synthesized, 9,890 routed | S1, E7 |
| top's own cells (estimate 12,000) | 24,000 | 12,578 synthesized, 15,270 routed | S1, T8 |
| lane setup / hold, func, slow to fast | 0 ps | +18.6 ps (slow) / +6.5 ps (fast) | L7 sign-off |
| engine setup / hold, func, slow to fast | 0 ps | +6.5 ps (slow) / +4.6 ps (fast) | E7 sign-off |
| top setup / hold, func, slow to fast | 0 ps | +1.7 ps (slow) / -23.3 ps (fast) (open) | T8 sign-off |
| flat setup / hold, func | 0 ps | -92.6 ps (slow) / -23.3 ps (fast) (open) | F4 (T8 with L7, E7) |
| top global-route overflow, router markers | 0 | 0, 0 | T8 |
| top port register skew | 44.45 ps | 72 ps at `upd_ready`, 10 of 84 over (open) | T8 sign-off |
| top clock insertion / spread, slow | none stated / 60 ps | 441.4 ps / 134.9 ps (open), clock pin slew 79.4 ps at typical against 60 ps (open) | T8 flow, sign-off |
| static IR drop at the top | 2% | VDD 4.06%, VSS 3.97% at the engine's centre line (open, `tool:`); top cells at most 1.30% / 1.15% | T8 sign-off |
| shift mode setup, slow | 0 ps | lane +4.74 ns, engine +4.66 ns | L7, E7 sign-off |
| router violations, DRC, LVS | none | 0, pass, pass at every level | L7, E7, T8 sign-off |
| slew at the slow corner | 320 ps | lane 287.2 ps, engine 311.5 ps, top 463.0 ps on 5 pins (open) | L7, E7, T8 sign-off |
| static IR drop in a partition | 1% | lane 0.30%, engine 0.57% | L7, E7 sign-off |
| static IR drop, partition plus top | 3% | VDD 4.64%, VSS 4.51% (open) | `check-levels`, T8 with L7, E7 |
| partition clock insertion, slow | 240 / 340 ps +/- 25 ps | lane 240.0 ps, engine 334.9 ps | L6, E6 flow (unchanged in L7, E7) |
| register arrival spread in a partition | 60 ps | lane 56.6 ps, engine 86.7 ps (open) | L6, E6 flow (unchanged in L7, E7) |
| lane L3 slack at placement | at least 150 ps | +256.8 ps | L2 |
| lane utilization | 54% | 53.1% at the floorplan | L4 |
| engine utilization | 52% | 27.7% (open) | E3 |
| top region utilization, channels | about 50%, at most 12 um | 51.2% at placement, 10.8 um | T8 |
| top outline | about 2:1 | 189.6 x 330.5 um, 1.74:1 (open) | T2 |
| SLVT share | at most 35% | lane 7.8%, engine 26.4%, top 20.0%, all 11.3% | `check-slvt`, L7, E7, T8 |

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
  design, bench, mutants and coverage run in CI for every level. Eleven of
  the fifteen surviving mutants are now killed by new bench runs, and the
  other four are argued equivalent (runs/mutant_survivors.rst).
- Lane (L7) and engine (E7): SIGNOFF PASS in both modes at every corner. The
  four-state and scan shift checks pass on their routed netlists
  (runs/routed_eco.rst).
- Top (T8): detailed route without a marker in 1 h 30 min on eight threads;
  in its sign-off run setup, routing, DRC (sampled windows), LVS (traced
  metal), crossings and power pass. The routed ECO stage brought the four
  lane pins from 8 to 37 ps early to within 6 ps of their targets and
  setup from -50.3 to +1.7 ps (runs/top_taps.rst).
- `make signoff` ran end to end at commit `3373134` on a build folder whose
  lane and engine stages were already up to date, so it rebuilt the top from
  its floorplan, ran the three sign-off runs and the own checks. Its first
  pass ran the top's sign-off beside the partitions', which read no
  partition reports; the target now runs the top's after them, and the
  top's run was repeated that way. A run from a clean checkout, which
  rebuilds the lane and engine too (about seven hours), has not been made.
- Own checks on T8 with L7 and E7: four-state reset, SLVT share, scan shift,
  channels and pipe port buffers pass. The four-state check passes on the
  RTL and synthesized netlists of every level, on the routed netlists of
  L7 and E7, and on T8's routed netlist with L7's and the engine's (14
  control outputs known after reset, 59 s); `make check-xstate` now runs
  the last too.

Open (listed in `signoff/pending`):
- Top hold: -23.3 ps at the fast corner on 52 endpoints, the route and
  event counters into the ring's read register. The counters behind clock
  gates are clocked 115 ps before that register at the fast corner, and
  neither the tree stage's hold repair (RSZ-0064) nor the global route's
  delay-cell patch mended them all.
- Top clocks: ten port registers (worst `upd_ready`, +72 ps) are outside the
  44.45 ps port skew limit, and one clock pin reads 79.4 ps at the typical
  corner against 60 ps. The top's register tree spreads 135 ps; the leaf
  balancing used in the engine diverged on it (runs/top_taps.rst).
- Top slew: five pins over the limit (worst 463.0 ps), each the single load
  of an OA211x2 that is already SLVT.
- Static IR at the top: 4.06% on VDD and 3.97% on VSS at the engine against
  the top's 2%, and 4.64% / 4.51% with the engine's own drop against 3%.
  The command puts each partition's whole power on the nodes of its M6
  straps along the partition's centre line, while the top's own cells drop
  at most 1.30% and 1.15%. Listed as a fault of the command (`tool:`); no
  own check stands in.
- The port buffer item of the top's electrical check is listed as a fault
  of the command (`tool:`): the 316 pipe ports join lane pins directly, as
  planned, and the check reads the lane's abstract pin as logic. The
  project's `check-port-buffers` stands in and passes.
- Flat timing (`check-flat-timing`, F4): func setup -92.6 ps at the slow
  corner from `u_update.lane_inv_prefix[16]` into lane 1. The invalidation
  broadcast reaches the lane pins with 783 ps of slew, which the top's own
  timing does not flag because the lane's timing view gives those pins no
  slew limit, so the top's repair never buffered the net. Hold -23.3 ps at
  the fast corner, shift hold -18.9 ps, and 14,061 endpoints unconstrained
  in shift mode.
- Engine register spread 86.7 ps against 60 ps (`check-levels`), engine
  utilization 27.7% against 52% (the SRAM row sets the outline), and the
  top's 1.74:1 outline against about 2:1 (design review F2).
- Two top mutants (26 and 28) survive, weaknesses of the top bench.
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
| `make checks` | the project's own checks on the final layouts: four-state reset, SLVT share, flat timing, scan shift, channels, IR and clock trees across levels, pipe port buffers |
| `make model` | the protocol models (outside CI) |

`build/` is the build folder. Every result is rebuilt from the committed
files.
