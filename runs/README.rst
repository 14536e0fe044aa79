Runs
====

Each row is one run of the flow that decided something. Slack is setup slack
at the slow corner (SS, 0.63 V, 100 C) with the functional constraints, ideal
clocks and placement parasitics, so hold, overflow and DRC are not measured
yet. Area is standard-cell area. The SRAM delays come from a typical-only view
derated by 10%, so every slack is an estimate until sign-off timing.

=====  ==========  ==========  =========  ========  =======  ======  ========  =====  ===========  ===================
run    commit      level       stage      WNS (ps)  TNS      hold    overflow  DRC    area (um2)   record
=====  ==========  ==========  =========  ========  =======  ======  ========  =====  ===========  ===================
S1     2c66d41     all         synthesis  n/a       n/a      n/a     n/a       n/a    see record   first_synthesis
L1     (a)         lpm_lane    placement  0 (+114)  0        n/a     n/a       n/a    2,334        lane_placement
L2     37d8946     lpm_lane    placement  0 (+72)   0        n/a     n/a       n/a    2,785        lane_placement
E1     37d8946     lpm_engine  placement  0 (+113)  0        n/a     n/a       n/a    1,292        engine_placement
T1     (a)         lpm_top     placement  0 (+67)   0        n/a     n/a       n/a    2,161        top_placement
T2     37d8946     lpm_top     placement  0 (+30)   0        n/a     n/a       n/a    2,135        top_placement
L3     83065bc     lpm_lane    glob. rt.  0 (+18)   0        +3      0         n/a    3,033        partition_route
E2     83065bc     lpm_engine  glob. rt.  0         0        -15     0         n/a    1,483        partition_route
L4     11a4028     lpm_lane    sign-off   -34.1     -593     +5.5    0         0      3,035        partition_signoff
E3     11a4028     lpm_engine  sign-off   +0.2      0        -4.9    0         0      1,483        partition_signoff
T3     a5e3f9d     lpm_top     clock tr.  -164.3    -17,568  0       n/a       n/a    2,691        top_clock_tree
T4     9ce79a4     lpm_top     glob. rt.  -909.2    -66,158  -189    23,681    n/a    2,691        top_clock_tree
T5     9ce79a4     lpm_top     route      -943.3    -52,826  -155    (23,681)  8,527  2,691        top_clock_tree
F1     33c7e0d     flat        sign-off   -1,202.8  -74,409  -158.6  n/a       n/a    n/a          top_clock_tree
T6a    1ae70ca     lpm_top     clock tr.  -16.3     -33      -3.7    n/a       n/a    2,513        top_rework
T6b    1ae70ca     lpm_top     glob. rt.  -890.3    -54,164  -89.5   0         n/a    2,500        top_rework
T6     1ae70ca     lpm_top     route      -959.2    -63,021  -128.9  0         0      2,500        top_rework
F2     cfe324c     flat        sign-off   -959.2    -64,320  -135.2  n/a       n/a    n/a          top_rework
T7a    2e8cbf8     lpm_top     clock tr.  -2.4      -2       0       n/a       n/a    2,490        top_layers
T7b    2e8cbf8     lpm_top     glob. rt.  -30.8     -216     -9.3    0         n/a    2,490        top_layers
T7     2e8cbf8     lpm_top     sign-off   -18.5     -176     -29.1   0         0      2,490        top_layers
F3     2e8cbf8     flat        sign-off   -51.3     -1,717   -35.1   n/a       n/a    n/a          top_layers
L6     2e8cbf8     lpm_lane    sign-off   +18.6     0        +6.5    0         0      3,039        partition_head
E6     9c51151     lpm_engine  sign-off   -0.2      -0.2     +1.1    0         0      1,511        partition_head
L7     38cd891     lpm_lane    sign-off   +18.6     0        +6.5    0         0      3,039        routed_eco
E7     38cd891     lpm_engine  sign-off   +6.5      0        +4.6    0         0      1,511        routed_eco
T8a    (b)         lpm_top     glob. rt.  -58.3     -1,658   -79.9   0         n/a    2,863        top_taps
T8c    195f6e4     lpm_top     glob. rt.  -42.5     -774     -66.3   0         n/a    2,546        top_taps
T8     3373134     lpm_top     sign-off   +1.7      0        -23.3   0         0      2,536        top_taps
F4     3373134     flat        sign-off   -92.6     -123     -23.3   n/a       n/a    n/a          top_taps
F5     (c)         flat        sign-off   -92.6     -123     -23.3   n/a       n/a    n/a          flat_modes
L8a    4ecf1d8     lpm_lane    sign-off   +5.9      0        +3.1    0         0      3,062        outline_revision
L8     c18bcb6     lpm_lane    sign-off   +5.9      0        +3.1    0         0      3,062        outline_revision
T9b    (d)         lpm_top     glob. rt.  -63.3     n/a      n/a     (e)       n/a    2,536        outline_revision
T9g    (d)         lpm_top     clock tr.  0 (+5.2)  0        +2.4    n/a       n/a    n/a          top_tree
G1     (d)         lpm_top     glob. rt.  n/a       n/a      n/a     139       n/a    2,140        outline_revision
W2c    (d)         lpm_top     glob. rt.  +18.2     n/a      n/a     507       n/a    n/a          outline_revision
W3     (d)         lpm_top     glob. rt.  +23.5     n/a      n/a     0         n/a    n/a          outline_revision
W4     (d)         lpm_top     glob. rt.  +9.9      n/a      n/a     0         n/a    n/a          outline_revision
E8a    (f)         lpm_engine  clock tr.  n/a       n/a      n/a     n/a       n/a    n/a          outline_revision
E8b    (f)         lpm_engine  glob. rt.  0         0        -6.0    (e)       n/a    n/a          outline_revision
W5     (g)         lpm_top     glob. rt.  +5.6      n/a      n/a     23        n/a    2,162        outline_revision
W6     (g)         lpm_top     glob. rt.  -31.2     n/a      n/a     42        n/a    2,158        outline_revision
W7     (g)         lpm_top     placement  +21.2     n/a      n/a     n/a       n/a    2,136        outline_revision
T9     84dab93     lpm_top     glob. rt.  -17.1     -23      -3.1    0         (i)    2,557        top_tree
LE1    (h)         lpm_lane    sign-off   +3.2      0        +3.5    0         1,519  3,179        parity_eco
T10    (j)         lpm_top     glob. rt.  -207.1    -5,025   -4.6    0         n/a    2,586        top_tree
LE2    e12b426     lpm_lane    sign-off   +3.0      0        +4.5    0         2      3,179        parity_eco
T11    (k)         lpm_top     glob. rt.  -18.1     -61      -9.5    0         n/a    2,476        top_tree
LE3    (l)         lpm_lane    sign-off   +3.0      0        +4.5    0         0      3,179        parity_eco
T13    (m)         lpm_top     glob. rt.  -56.8     -57      0       0         (n)    2,514        top_tree
T15    (m)         lpm_top     glob. pl.  n/a       n/a      n/a     n/a       n/a    n/a          top_tree
T16    (m)         lpm_top     glob. rt.  -24.7     -52      -5.7    0         n/a    2,557        top_tree
T17    (o)         lpm_top     glob. rt.  -69.1     -71      0       0         (o)    n/a          top_tree
L8r    e12b426     lpm_lane    route      0         0        0       0         0      3,062        clean_rebuild
L8h    9163dd5     lpm_lane    route      0         0        0       0         0      3,062        clean_rebuild
E7h    9163dd5     lpm_engine  route      0         0        0       0         0      1,511        clean_rebuild
E7r    0c2d553     lpm_engine  sign-off   +6.5      0        +6.2    0         0      1,511        clean_rebuild
T18    (p)         lpm_top     glob. rt.  0 (+3.1)  0        0       0         (p)    2,603        top_tree
T19    (p)         lpm_top     glob. pl.  n/a       n/a      n/a     n/a       n/a    n/a          top_tree
T20    (p)         lpm_top     glob. rt.  -126.9    -1,477   -5.9    0         (p)    2,519        top_tree
T21    5e5a302     lpm_top     sign-off   +13.9     0        -2.8    0         0      2,519        top_tree
T22    80f17ab     lpm_top     sign-off   +15.9     0        -5.3    0         0      2,507        top_tree
F6     5e5a302     flat        sign-off   -101.8    -106     -22.7   n/a       n/a    n/a          top_tree
F7     80f17ab     flat        sign-off   +11.9     0        -27.4   n/a       n/a    n/a          top_tree
T23    (r)         lpm_top     eco route  +15.9     0        -10.9   n/a       (r)    n/a          eco_round
T24    (s)         lpm_top     sign-off   +17.4     0        +0.5    0         0      2,522        top_tree
T25a   (t)         lpm_top     glob. rt.  0         0        -3.1    0         n/a    2,523        top_tree
T25    (u)         lpm_top     sign-off   +14.7     0        +2.0    0         0      2,523        top_tree
F9     (u)         flat        sign-off   +11.9     0        -26.5   n/a       n/a    n/a          top_tree
TE2    (u)         top ECO     sign-off   +14.7     0        +0.9    0         0      2,523        parity_eco
F10    (u)         flat ECO    sign-off   +9.0      0        -26.1   n/a       n/a    n/a          parity_eco
L9a    (v)         lpm_lane    glob. rt.  0         0        -9.4    0         n/a    3,065        lane_pipe_hold
L9     (v)         lpm_lane    sign-off   +17.1     0        -6.5    0         0      3,058        lane_pipe_hold
TE1    80f17ab     top ECO     sign-off   +15.9     0        -5.3    0         0      2,507        parity_eco
F8     80f17ab     flat ECO    sign-off   +9.0      0        -28.7   n/a       n/a    n/a          parity_eco
L10    (w)         lpm_lane    sign-off   +6.0      0        +1.8    0         0      3,097        lane_credit_mend
E9a    (w)         lpm_engine  glob. rt.  -8.0      -34.9    -1.6    0         n/a    1,535        engine_rebuild
L11    aefb0bc     lpm_lane    sign-off   +6.5      0        +7.3    0         0      3,025        lane_credit_mend
E9     aefb0bc     lpm_engine  sign-off   +18.2     0        +2.1    0         0      1,503        engine_rebuild
LE4    (x)         lane ECO    eco route  n/a       n/a      n/a     n/a       253    n/a          lane_credit_mend
T26    (x)         lpm_top     glob. rt.  -4.8      -11.9    0       0         (x)    2,426        top_current
T27    485d977     lpm_top     sign-off   +5.4      0        -6.3    0         0      2,427        top_current
LE5    (y)         lane ECO    sign-off   -18.0     -18      -9.9    0         0      3,144        lane_credit_mend
T28    (z)         lpm_top     sign-off   +8.3      0        -5.3    0         0      2,427        top_current
LE6    (z)         lane ECO    sign-off   -6.1      -8       +2.1    0         0      3,147        lane_credit_mend
T29    4965a5e     lpm_top     sign-off   +6.9      0        +1.9    0         0      2,438        top_current
F11    4965a5e     flat        sign-off   -5.8      -65      +2.9    n/a       n/a    n/a          top_current
LE7    (aa)        lane ECO    sign-off   -13.9     -24      +2.6    0         0      3,146        lane_credit_mend
LE8    30b5297     lane ECO    sign-off   -13.9     -24      +2.6    0         0      3,146        lane_credit_mend
TE3    (aa)        top ECO     sign-off   +6.4      0        +0.6    0         0      2,438        lane_credit_mend
F12    (aa)        flat ECO    sign-off   -7.7      -133     +4.0    n/a       n/a    n/a          lane_credit_mend
L12    9d45c51     lpm_lane    sign-off   +20.8     0        +7.4    0         0      3,025        final_layouts
T30    9d45c51     lpm_top     sign-off   +19.1     0        +6.0    0         0      2,441        final_layouts
F13    9d45c51     flat        sign-off   +6.6      0        +3.5    n/a       n/a    n/a          final_layouts
LE9    87c05e0     lane ECO    sign-off   +8.0      0        +3.1    0         0      3,142        final_layouts
TE4    87c05e0     top ECO     sign-off   +20.8     0        +1.9    0         0      2,441        final_layouts
F14    87c05e0     flat ECO    sign-off   +8.8      0        +3.5    n/a       n/a    n/a          final_layouts
=====  ==========  ==========  =========  ========  =======  ======  ========  =====  ===========  ===================

(a) ran on the working tree before commit 2c66d41, with ``PENDING_ENTRIES``
at 16, and is kept because it decided the parameter and the L3 margin.

(b) ran on the working tree after commit ``5429d58`` with a hold margin of
30 ps at the tree stage, which was not committed.

(d) ran on copies of the top's stages between commits ``4ecf1d8`` and
``149be4a``, from T8's synthesized netlist against early views of L8 and of
the engine with its new pins (abstracts of their floorplans with every layer
below M7 blocked, and L7's and E7's timing views), so that the floorplan was
judged before those partitions were routed. T9b's and W2c's to W3's WNS are
at placement; G1 to W3 were routed without a clock tree.

(e) not converged after two or three rounds of 50 congestion iterations;
the run was stopped.

(f) ran at commits ``149be4a`` (E8a) and ``1c2afef`` (E8b) with the engine's
pins on its south edge, which were taken out again; E8a stopped in its tree
stage on detailed placement (DPL-0036), and E8b's hold is that of its tree
stage.

(g) ran on copies of the top's stages before commit ``1294ad4``, from T8's
synthesized netlist against the final views of L8 and E7, with the west
edge pins beside the strips and no logic in the engine's pin channel; W6
with a 10.8 um channel, and W7 with the strips rounded to the nearest
2.16 um and a placement density of 0.65. WNS is at placement, and the
global route ran 60 congestion iterations without a clock tree.

(h) ran on the working tree after commit ``c13ee95``: the parity ECO on
L8's routed database, read by ``signoff run``. Its DRC count is the sign-off
routing checker's, where the router's own report had 770 markers.

(i) T9's detailed route had 18,581, 6,374, 5,138, 1,771, 1,165, 909, 676,
570, 508, 467, 294 and 249 markers after its first twelve passes (T8: 10,456, 2,389, 1,916, 129,
0), most of them in the north strip's west corner, and had not ended when
this table was written.

(k) ran on the working tree after commit ``8786f72``: T9 with the strips
split 10.80 um south and 17.28 um north (a south share of 35%) instead of in
half, to its global route. The split was not committed.

LE2 is the parity ECO stage with its clean-up and mend, read by ``signoff
run``; its DRC count is the sign-off routing checker's (the router's report
has none).

(m) ran on the working tree after commit ``55184ff`` and was not committed:
T13 is T9's placement with leaner gated trees and its densest windows
spread before the global route, T15 a placement group that held the route
counters at the south strip's west end (global placement diverged), and
T16 T9's tree with half of M2 to M6 held back over the pin channel in the
global route. (n): T13's detailed route was stopped in its sixth pass,
with 1,422 markers after the fifth (T9: 1,165).

(o) ran on the working tree after commit ``0400527``: the top from its
floorplan with logic kept out of the pin channel's north mouth. Its detailed
route had 757 markers after its fifth pass (T9: 1,165, T8: none) and stopped
in its sixth when the session ended. The keep-out went into the flow with T21.

(p) ran on worktrees after commit ``754979d``. T18 is T17's tree with setup
repaired at the global route; its detailed route was stopped after three
passes (4,198 markers). T19 is global placement with one site of padding on
every cell, which diverged. T20 is the floorplan of commit ``5e5a302`` with
the setup repair ahead of the hold patch; its route was stopped in its first
pass.

T22 is T21 with each scan chain's ports beside its partition's strip,
routed to no markers after twelve passes and read by its ``signoff run``
(``top_tree.rst``), and F7 is the flat timing check on T22 with L8 and E7.
TE1 is T22 with LE3's views and layout under the lane instances (``make
eco-top``), read by ``signoff run signoff/lpm_top_eco.toml``, and F8 the
flat timing check on LE3 with TE1 and E7 (``parity_eco.rst``).

(s) ran on a worktree after commit ``8151237``, with the scripts of commit
``b09f9ab``: T22's tree with the engine's east side closed below M7, the
hold patch to a 20 ps margin and the slew patch at the global route,
routed to no markers in ten passes. Its slack is read by ``signoff run
--only timing,placement,macros,grid,routing``, which also finds three slew
pins at the slow corner and 35 nets without parasitics, named like their
buffers by the patch; it is not adopted (``top_tree.rst``).

(t) is T24's settings with the patch's nets renamed and repeaters at the
middle of the routes that still miss, judged at the global route in a
worktree with the scripts of commit ``c6433fa`` (``top_tree.rst``).

(u) is T25a's global route taken to GDS with the configuration of commit
``d65be6f`` (seven threads, no markers in nine passes) and read by
``signoff run`` (SIGNOFF OPEN with only the command's two ``tool:``
items). F9 is the flat timing check on T25 with L8 and E7, TE2 ``make
eco-top`` on T25 with LE3, read by ``signoff run
signoff/lpm_top_eco.toml``, and F10 the flat check on LE3 with TE2 and E7.

(v) ran in a worktree of commit ``d65be6f`` with a 30 ps hold budget on
the lane's pipe inputs (40 ps in L9a, stopped at its global route) and the
clock gates' output nets routed with the default rule; it is not adopted
(``lane_pipe_hold.rst``).

(w) ran on the working tree between commits ``4c612ab`` and ``301f3bd``:
L10 with the lane's miss-port mend, read by the flow (its sign-off run
stopped on the missing ``scan_en`` port buffer), and E9a stopped in its
detailed route. L11 and E9 are the sign-off runs of the lane and engine on
the committed scripts (``lane_credit_mend.rst``, ``engine_rebuild.rst``).

(x) LE4 is the parity ECO on L11, stopped in its mend with 253 markers on
the mended nets after its clean-up had stopped on DRT-1231 (``signoff/pending``,
row lane_eco). T26 is the top against L11 and E9 at commit ``22f92ca``,
read at global route; its detailed route left 156 markers after nine
passes and was stopped there (``top_current.rst``).

(y) ran on the working tree between commits ``485d977`` and ``1bd97df``, with
the clean-up routing the access-point pin's net again and the except list of
``1bd97df``. (z) ran on the working tree after ``1bd97df`` with the scripts of
the commit that records them. Neither T27 nor T28 has an ECO top or a flat
run. T29 is T28's detailed route with the routed hold repair of commit
``4965a5e``, and F11 the flat check on T29 with L11 and E9.

(aa) LE7 ran on the working tree between commits ``248a598`` and
``30b5297`` (the leaf choice by net span, without the edge mend). LE8 is
LE7's clean-up taken on through the edge mend of ``30b5297``, and its
abstract was written again with the frozen lane's obstructions by the
commit that records TE3. TE3 is ``make eco-top`` on T29 with LE8, and F12
the flat check on TE3 with LE8 and E9.

L12 is L11 built again from the committed files with the routed stage of
``9d45c51`` (register spread and pipe-input setup by flavour swaps), and E9
was built again beside it with identical figures. T30 is the top against
L12 and E9 on the same scripts, and F13 the flat check on T30 with L12
and E9 (``final_layouts.rst``). LE9 is ``make eco-lane`` on L12, TE4 ``make
eco-top`` on T30 with LE9, each read by its ``signoff run``, and F14 the flat
check on TE4 with LE9 and E9. L12, E9 and T30 were built a second time at
``87c05e0`` from an empty build folder, with the same router markers, route
reports and sign-off figures, and LE9, TE4 and F14 ran on those.

(r) ran on a worktree after commit ``8e9ef40``: T22 with a round of
buffers, resized drivers and delay cells on the routed layout and a route
of their nets alone. Its slack is the round's own estimate before routing.
No attempt of its route ended without markers and a clean check, so it has
no sign-off figures (``eco_round.rst``).

T21 is the top on the revised floorplan built against L8 and E7, read by
its ``signoff run`` (SIGNOFF OPEN, see ``top_tree.rst``), and F6 is the
flat timing check on T21 with L8 and E7 in both modes at both corners. E7r is the engine
built again from a fresh clone into an empty build folder, read by its
``signoff run`` (SIGNOFF PASS, ``clean_rebuild.rst``).

L8r is the lane built again from a fresh clone into an empty build folder,
read by the flow's finishing report (no slack below 0 at either corner);
its layout equals L8's byte for byte (``clean_rebuild.rst``). L8h is the
lane's hand-off made the same way by ``make handoff-lpm_lane`` at the
thread count that the Makefile now pins, again equal to L8, and E7h the
engine's hand-off from the same clone, equal to E7r.

(l) is the commit that brings the mend's corner check, LE3: LE2 with the
mend's second round routed around the two corner spacings that its check
found, read by ``signoff run``.

(j) ran on the working tree after commit ``5414a48``: T9 with a partial
blockage at 70% over the north strip's west end during global placement,
stopped after its global route, which had no overflow. The partial blockage
was not committed.

(c) ran on the working tree after commit ``49ddeb8``, with the constraints
and check of ``flat_modes.rst``.

L3 and E2 are read at global route with the slow and fast corners together,
clock trees built; hold is the worst at either corner. Detailed routing of
both had not finished at this state.

L4 and E3 are read by ``signoff run`` on the routed and extracted layouts,
worst over the slow, typical and fast corners in the functional mode; DRC is
the router's violations in the routed database, and the sign-off DRC and LVS
passed as well. T3 is read after the top's clock tree with placement
parasitics, at the slow and fast corners together, and T4 after its global
route with global-route parasitics and no repair. T5 is the top's routed and
extracted layout read by the flow at both corners; its overflow is that of
T4's global route, and its DRC count is the router's markers. F1 is the project's flat timing
check on the routed netlists and the sign-off runs' extracted parasitics of
all three levels, functional mode, setup at the slow corner and hold at the
fast corner.

T6a and T6b are the reworked top (unbuffered pipe nets, own clock taps)
after its tree with placement parasitics and after its global route with
global-route parasitics, slow and fast corners together, and T6 is its
routed and extracted layout read by the flow, with the router's markers.
F2 is the flat timing check with T6 and the partitions of L4 and E3.

T7 is the top rebuilt from its power grid with M7 usable over the
partitions, a denser top grid and finer clock taps (the scan chain order is
that of the head, see ``top_layers.rst``). T7a and T7b are read by the flow
as T6a and T6b; T7's figures are those of its ``signoff run``, worst over
the three corners, with the router's markers. Its partitions are still
those of L4 and E3, and F3 is the flat timing check on T7 with them.
L6 and E6 are the lane and the engine on the head's scripts, read by their
``signoff run``. L7 and E7 are the same routed databases after the routed
ECO stage (threshold-voltage swaps), read by their ``signoff run``.
T8a and T8c are trials of the top against L7 and E7, read at global route
as T7b, and T8 is the top built against them to sign-off, read by its
``signoff run``; F4 is the flat timing check on T8 with L7 and E7. F5 is
the same check on the same databases in both modes at both corners, with
the top's shift constraints corrected; its WNS and TNS are those of the
functional mode at the slow corner and its hold the worst of both modes.
L8a is the lane rebuilt in its portrait outline, read by its first
``signoff run``, which failed only on the record, and L8 the same routed
database after the routed ECO stage kept its SRAM read and write margins
(four swaps), read by its ``signoff run`` (SIGNOFF PASS). T9b to W3 are the
top's floorplan trials of the outline revision, and T9g the reworked tree
stage on T9b's placement, read with placement parasitics.

RTL is frozen from commit ``a5e3f9d`` (see ``rtl_freeze.rst``).

WNS is clipped at zero by the tools, so the worst slack follows in
parentheses.
The placed report of each level is in ``NAME.place.txt`` and its picture in
``images/``.
