# Cartmel-LPM

Cartmel-LPM is the VRF-scoped IPv4 longest-prefix-match engine of a switch
ASIC. Four lane partitions each keep a 4-way result cache in four 256x64 SRAMs
and answer cache hits in six cycles. One engine partition holds the route table
as prefix-length-ordered two-choice hash tables in eight 256x128 SRAMs and
resolves the misses. The top level holds the miss arbiter, fill return, update
sequencer, route and event counters, and the register-ring node. It is built in
ASAP7 at 1.125 GHz (889 ps).

![Top level after placement](runs/images/lpm_top.placed.png)

**Status: not signed off.** Every level is synthesized at full size and placed
on its floorplan, and the partitions have clock trees and a global route. No
level has a GDS or a full sign-off run yet. The figures below come from commit `9483be4` (the placements ran at 37d8946 and the global routes at 83065bc; the bench and mutation figures were read at 9483be4, with the same RTL and benches as CI's rehearsal, and coverage at dbcd26f) (runs listed in
[runs/README.rst](runs/README.rst)).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit lookups per cycle, four lanes at 7 in 8 | at least 3.5 | 3.5 | top bench, workload, RTL |
| engine misses per cycle, one-pass misses, one source | at least 1.0 | 1.0 | engine bench, saturation, RTL |
| single-pass misses per cycle at the top | 1.0 | 1.0 | top bench, misses, RTL |
| hit latency | 6 cycles | 6 cycles | top and lane benches |
| RTL lines / branches covered by the benches | at least 90% / 90% | lane 99.5% / 99.3%, engine 100% / 100%, top 99.4% / 99.0% | `signoff --only coverage` |
| mutants caught, all modules / control | 85% / 70% | lane 97% / 85%, engine 87% / 90%, top 87% / 95% | `signoff --only mutants` |
| lane cells (estimate 20,000) | 40,000 | 19,168 | first synthesis, `PENDING_ENTRIES` = 20 |
| engine cells (estimate 21,000) | 42,000 | 7,737 | first synthesis |
| top's own cells (estimate 12,000) | 24,000 | 12,578 | first synthesis |
| lane placed setup slack, slow corner, ideal clocks | WNS at least -45 ps | +71.9 ps | lane placement L2 |
| lane L3 (SRAM read stage) slack at placement | at least 150 ps | +256.8 ps | lane placement L2 |
| engine placed setup slack | WNS at least -45 ps | +113.2 ps | engine placement E1 |
| top placed setup slack | WNS at least -45 ps | +30.2 ps | top placement T2 |
| lane utilization | 54% | 52.7% | lane placement L2 |
| top region utilization, channels | about 50%, at most 12 um | 51.8%, 10.8 um | top placement T2 |
| engine utilization | 52% | 28.8% (open) | engine placement E1 |
| top outline | about 2:1 | 189.6 x 330.5 um, 1.74:1 (open) | top placement T2 |
| SLVT share | at most 35% | lane 7.7%, engine 30.2%, top 23.7% | placements |

Placed slack is read with ideal clocks and placement parasitics. The SRAM
delays come from a typical-only view, derated 10%, so every slack that crosses
an SRAM is an estimate.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the review's cases R1 to R6 and S1 to S5.
- Two Murphi models of the update, fill and invalidation ordering (`make
  model`). Both pass, and each variant with one ordering measure removed gives
  its counterexample.
- RTL of all three levels at full size, and self-checking testbenches. The top
  testbench's ten runs pass on the RTL under `signoff run --only
  lock,design,bench`.
- Synthesis, floorplan, power grid, scan-flop swap and placement of the lane,
  the engine and the top, with the partitions entering the top as abstracts.

Open (listed in `signoff/pending` where the sign-off tool judges them):
- Clock trees, routing, GDS, hand-off views and the full `signoff run` at
  every level, and with them gate-level simulation, equivalence, crossings,
  power, IR drop, DRC and LVS. Coverage has run and passes, but joins CI only
  at RTL freeze. The lane and the engine have
  stitched scan chains and clock trees and route globally with no overflow
  (runs L3 and E2); detailed routing has not finished, and the top has not
  been taken past placement.
- Surviving mutants, all levels above their bars: the lane keeps four (waiter
  slots 8 and 14, a leaked waiter flag and the scan's slot alternation), the
  engine six, and the top four (two entry-specific stale cases that no port
  sequence found so far reaches, and two that are equivalent by reasoning but
  not proved by the tool). These are weaknesses of the testbenches and are
  listed, not waived.
- Engine utilization is 28.8% against 52%: the plan's single row of eight
  SRAMs sets the outline, and the engine has 7,737 cells against an estimate
  of 21,000 because its function needs no more. The first synthesis record
  gives the breakdown.
- The top outline is 1.74:1, not 2:1, because the height is set by the lane
  rows and the band (design review F2).
- Flat timing across both levels has run only as a placement estimate
  (setup -122 ps inside the lanes, hold not yet repaired), so it is open
  until routed netlists and extracted parasitics exist.
- The top's reset synchronizers' first stages are reported unconstrained by
  the flat timing check in OpenSTA, although `signoff --early` passes; the
  func SDC needs an input delay on `rst_n` and `ring_rst_n`.

## Using it

Tools needed: the `signoff` sign-off command, OpenROAD-flow-scripts with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts. `make model`
also needs rumur.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, testbenches under `signoff`, lane flow through global placement, floorplan checks, early sign-off of every level |
| `make place-lpm_lane` | synthesis to placement of one level (`lpm_lane`, `lpm_engine`, `lpm_top`) |
| `make model` | the protocol models (outside CI) |

`build/` is the build folder. Every result is rebuilt from the committed
files.
