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
with every miss in `signoff/pending`. The top is routed to a GDS that still
carries 8,527 router markers and misses timing by far (run T5); its full
sign-off run (SIGNOFF FAIL) fails slack, electrical, clocks, routing (10,504
markers and 10 shorts), IR, DRC, LVS and, by a naming fault of the
configuration since mended, crossings.
Flat timing across the levels fails by the same margins. The partition
layouts come from commit `11a4028` (runs L4 and E3) and their sign-off runs
from commit `a5e3f9d`; the bench, coverage and mutant figures are those of
the same sign-off runs (runs listed in [runs/README.rst](runs/README.rst)).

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

Open (listed in `signoff/pending`):
- The top: the clock tree misses setup by 164 ps on the pipe inputs into the
  lanes (the lanes' registers are clocked about 100 ps before the top's, and
  the input buffer and wire take 90 ps against the 10 ps budgeted). Its own
  cells fill 65% of a region sized for 50% after 2,322 hold buffers, and its
  global route ends with 23,681 overflows there (run T4, setup -909 ps and
  hold -189 ps on global-route parasitics). Detailed routing, bounded at
  passes 0 to 3 (`ROUTE_END_ITERATION` = 3), ended with 8,527 markers
  (66,992, 16,651, 11,659 and 8,527 after each pass). Read by the flow on
  the extracted route (T5), setup is -943 ps at the slow corner and hold
  -155 ps at the fast corner, and the clock pins see up to 603 ps of slew. The sign-off run on this
  layout (run T5, built at commit `9ce79a4`, judged at `33c7e0d`) reads setup -938 ps and hold -119 ps,
  237 pins over the slew limit, 10 shorts (one VDD to VSS, which gives the
  74% VSS drop) and 7.4% VDD drop against 2%. The top's floorplan and clock
  structure need the rework described in runs/top_clock_tree.rst.
- The top's crossings check failed in that run because the ring node's
  qualified crossing named `u_ring.frame*`, which matches no register of the
  layout. The entry now names `u_ring.address` and `u_ring.write`, and a
  crossings-only run on the same layout passes; the full run predates it.
- Project checks on the final layouts: the scan shift passes on the lane's
  and the engine's routed chains, and the four-state reset check passes on
  the lane's routed netlist but finds `scan_out` unknown after reset in
  the engine's, whose chains end on registers without reset. SLVT share
  and channels have not been checked on the routed top.
- Flat timing across the levels, on every level's routed netlist and
  extracted parasitics (`check-flat-timing`), fails: func setup -1,202.8 ps
  at the slow corner and hold -158.6 ps at the fast corner, shift hold
  -158.6 ps, and 14,061 endpoints unconstrained in shift mode. The total IR
  drop (`check-levels`) is 7.94% on VDD and 75.8% on VSS against 3%. The
  partitions' insertion delays meet the specification, and the engine's
  spread (165 ps) does not. The top's scan shift simulation in Icarus ran
  over 10 minutes at 89,000 cells without finishing and was stopped, so the
  top's chains are not checked.
- Lane setup (-34.1 ps) and slew, engine hold (-4.9 ps), slew, VSS drop
  (1.61%) and register arrival spread (165 ps). A timing ECO on the routed
  databases was tried three ways and none works with the installed tools
  (see runs/partition_route.rst), so these are the routed results.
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
