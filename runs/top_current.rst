Top against the current partitions (T26)
========================================

T26 is the top built from synthesis against L11 and E9, with the
partitions' timing views carrying the OCV derate in their input checks and
the clock taps set from the insertion that the views' session reads with the
clock pin driven directly. Its configuration is T25's otherwise, on 14
threads.

Clock taps
----------

The tree stage read ``CLOCK_INSERTION = lpm_lane 206.4 lpm_engine 294.4``
from the views' insertion files, where T25 had used 254 and 335 ps, figures
that included the sign-off SDC's driving cell on ``clk``. The engine's pin
must now switch 137.5 ps after the clock port, so the top's own tree was
delayed at its root by five buffers:

::

   top register mean arrival 431.9 ps at the slow corner, 5 root delay buffers
   partition  pin arrival  target (ps), slow corner
   u_engine     138.1   137.5
   u_lane0      266.1   265.5
   u_lane1      258.6   265.5
   u_lane2      267.1   265.5
   u_lane3      266.0   265.5

The lanes' targets are the top's mean less 206.4 ps plus the 40 ps of
``CLOCK_TAP_LATE``, so their registers now switch about 40 ps after the
top's, as the specification plans. The tree stage met setup and hold at
both corners, with the top's registers spread over 32.5 ps.

Global route
------------

The global route stopped in its slew patch:

::

   Slew patch: threshold 208.0 ps against the 320.0 ps limit
   Slew patch: 45 nets over the threshold
   [ERROR EST-0104] inconsistent parasitics state

We ran the stage in scratch folders to find the step. Reading the
constraints before the parasitics (T25's script), estimating again before
the patch, and taking away the incremental route around it all stopped the
same way. Probes of setup and hold slack passed after every step up to the
patch and before the patch's first driver, so the stop lies in its resize
loop, the first ``swapMaster`` on a driver (``place1192``, BUFx3) and the
slew query after it. The patch now buffers each net without
trying a stronger driver first, as ``insert_buffer`` in the hold patch
already does inside the same incremental route. In a scratch folder on seven
threads it added 45 BUFx12f and left 8 pins over the 208 ps threshold, and
the stage ran through:

::

   corner   setup WNS   setup TNS   hold WNS    hold TNS   (ps)
   slow          -4.8       -11.9        0.0         0.0
   fast           0.0         0.0        0.0         0.0

The setup miss is the pipe input ``lk1_req_key[3]`` into lane 1, whose
tap is 7 ps early (258.6 ps against 265.5), and which the top cannot
buffer. That run's script repaired setup inside the incremental route,
where the committed one repairs it before; the repair found no move for its
40 endpoints in either place, so the database is the same. Its database,
reports and log were copied into the build folder, and the detailed route
was started from it on 14 threads.

Detailed route
--------------

The detailed route on 14 threads, from 05:41, converges more slowly than
T25's (13308, 3586, 2879, 256, 47, 11, 9, 9, 0):

::

   T26   14057, 4362, 3722, 759, 391, 218, 185, 162, 156 markers after the first nine passes

The first three passes took 10 to 14 minutes each, and the later ones 8 to
18 minutes, since their workers run on few tiles. After the seventh pass,
the markers lie in one spot of about 20 x 20 um at x 30 to 40 um and y 110
to 130 um, the west end of the south strip, where the update sequencer
and its clock gate's tree sit: 80 end-of-line keep-out, 45 spacing, 29
short and 19 end-of-line spacing markers, mostly on M2 and M3, on
top-level nets and on ``u_update``'s gated clock nets. Nothing else in the
die holds a marker.

The run was stopped during its tenth pass, since the count had stalled,
and the top has no routed database, sign-off run or flat timing on the
current levels.

An OpenROAD session on the global-route database counts 822 cells with
their centres in x 28 to 42 um and y 108 to 132 um, 170 um2 of cells in
336 um2. 241 of them belong to ``u_update``, and 67 are clock-tree buffers,
whose nets carry the tree's non-default rule. Only 4 are slew-patch buffers
and 1 is a hold-patch cell. 65 of the 67 buffer the route counters' gated clocks
(``u_update.gen_count[N].count_clk``, one gate for each of the 33 lengths),
and 22 of them drive nets that keep the tree's non-default rule. The global
route had no overflow anywhere (M2 at 17.8% of its resources), so the spot
is one of pin access and spacing among dense cells and double-spaced clock
wires. Two changes follow from this reading and have not been tried: the
default rule for the top's gated clock nets (``ROUTE_PLAIN_GATE_NETS``, as
the lane has it), and counter gates placed apart or feeding their twelve
registers without a buffer level.

Run T27: plain rule below the clock gates
-----------------------------------------

T27 is T26 from its tree stage with ``ROUTE_PLAIN_GATE_NETS`` set at the top,
on 10 threads. The global route gave 172 nets below the clock gates the
default rule, kept no overflow and read the same timing as T26 (setup
-4.5 ps on ``lk1_req_key[3]``, hold met). The detailed route converged in
eight passes:

::

   T26   14057, 4362, 3722, 759, 391, 218, 185, 162, 156 (stopped)
   T27   12809, 3670, 2845, 267, 42, 3, 3, 0

Its sign-off (``signoff run signoff/lpm_top.toml``) gave SIGNOFF FAIL on two
items besides the command's ``tool:`` rows:

::

   fail hold/func/FF: -0.006275 ns, u_engine/fill_index[1] to u_fill.fill_index[1]$_DFF_P_/D; 28 of 7797 endpoints miss
   fail slew/func/TT: 79.238 ps (at most 60), u_ring.in_data[6]$_DFF_P_/CLK; 8 of 3518 pins over

Setup was +5.4 ps. The slew miss sits on the ring's input registers at the
west edge. The tree builder put both of their leaf buffers at x = 82 um,
on its own grid, so they drove 80 um of wire (84.7 ps at the slow corner). The
hold misses are the engine's fill outputs and lane 0's miss outputs into the
top. Their capture branch was clocked 47 ps after the top's mean at the fast
corner, behind a trunk wire that the extraction read slower than the global
route did, and the hold patch had left them above its 20 ps margin on the
global route's estimate.

Run T28: split leaves, a wider hold margin and faster branch buffers
--------------------------------------------------------------------

T28 starts from the scan-stitched placement with three changes.

- The tree stage moves registers more than 30 um from their leaf buffer to
  a copy of it placed halfway. This split two ring leaves and two leaves of
  the register tree.
- The hold patch margin is 30 ps. It added 115 delay cells (T27: 90).
- The ECO stage swaps the tree's delay and root buffers to a faster flavour,
  one at a time, where that lowers the total hold miss at the fast corner.

The global route met setup and hold with no overflow, and the detailed route
ended with no marker after its passes. The clock pin slew fell to 49.3 ps.
Hold at the fast corner did not close:

::

   route stage    setup 9.6 ps slow, hold -10.0 ps fast (TNS -242.9 ps)
   Late branch: clock_delay_14 to BUFx12_ASAP7_75t_SL, hold miss -107.7 ps in all
   Late branch: clock_delay_15 to BUFx3_ASAP7_75t_SL, hold miss -59.7 ps in all
   Late branch: clock_root_1 to BUFx12_ASAP7_75t_SL, hold miss -45.5 ps in all
   after          setup 9.6 ps slow, hold -5.3 ps fast

The register spread after routing is 53.6 ps at the slow corner, against
21.7 ps at the global route. The top's tree is balanced on estimated wires,
so the branch that the balance delays most comes out late once extracted.
Closing this needs the balance to read routed or extracted clock wires, or
delay cells on the partition outputs added by an ECO route, and neither
was run.

=========================  ============  ============  ============
figure                     T25           T27           T28
=========================  ============  ============  ============
detailed route passes      9             8             9
setup, slow (ps)           +14.7         +5.4          +8.3
hold, fast (ps)            +2.0          -6.3          -5.3 (22 endpoints)
ring_clk pin slew (ps)     within 60     84.7          49.3
register spread, slow      n/a           51.1          53.6
=========================  ============  ============  ============

T28's sign-off gave SIGNOFF FAIL on hold alone, with DRC and LVS passed and
the clock checks met, besides the command's ``tool:`` rows.

Run T29: delay cells on the routed layout
-----------------------------------------

T28's misses sit where partition outputs enter top registers, so there is
no logic to swap on those paths, and the branch delay that causes them is
only seen once the layout is extracted. T29 therefore adds a step after the
detailed route (``flow/scripts/hold_route.tcl``, set by
``ROUTED_HOLD_MARGIN``). It extracts the routed layout and, for every top
register input below 10 ps of hold at the fast corner, tries delay cells in
front of it from the shortest up, keeping the first that reaches 10 ps while
setup stays above the ECO stage's margin. Partition pins and the pipe nets
are left alone. A second session adds the chosen cells to the unextracted
layout, legalizes them with every other cell locked, removes the changed
nets' wires and routes incrementally. T29 is T28's detailed route with this
step on the scripts of commit ``4965a5e``.

::

   Routed hold repair: 154 endpoints below 10 ps at the fast corner
   Routed hold repair: 154 delay cells chosen    (90 BUFx2, 4 HB1xp67, 54 HB2xp67, 6 HB3xp67)
   Routed hold repair, attempt 1, stopped on DRT-1231 at u_miss_arbiter.gen_queue\[0\].u_queue.in_data\[16\]$_DFF_P_/SI
   [INFO DRT-0199]   Number of violations = 334.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.       (fifth pass, 10 minutes in all)
   ECO stage      before setup 9.6 ps slow, hold 0.9 ps fast, 0 slew misses

The first attempt stopped on a scan input without an access point, and the
second, with that pin's net routed again, ended with no marker. The ECO
stage's flavour swaps then found no hold miss, so the late branch kept its
buffers. The sign-off run gave SIGNOFF OPEN with only the command's two
``tool:`` items open (IR drop and the pipe port buffers), DRC and LVS
passed:

::

   setup/func/SS 0.00688 ns (at least 0), lk0_req_key[3] to u_lane0/lk_req_key[3]
   hold/func/FF 0.001879 ns (at least 0), lk1_req_key[9] to u_lane1/lk_req_key[9]
   hold/func/SS 0.029891 ns (at least 0), ... in_data[14]$_DFF_P_/QN to u_update.inv_done_in[3]$_SDFF_PN0_/SI
   slew/func/TT 24.744 ps (at most 60), u_ring.in_data[6]$_DFF_P_/CLK; 0 of 3518 pins over

The worst hold is now on a pipe input, which passes straight to the lane and
takes no top cell. The register spread after routing is 54.0 ps at the slow
corner, unchanged from T28, so the tree itself is as unbalanced as before and
the delay cells carry the difference.

=========================  ============  ============
figure                     T28           T29
=========================  ============  ============
setup, slow (ps)           +8.3          +6.9
hold, fast (ps)            -5.3          +1.9
cells                      14,223        14,377
cell area (um2)            2,427.1       2,438.4
router markers             0             0
=========================  ============  ============

Flat timing F11 and the levels check on T29
-------------------------------------------

F11 is ``checks/flat_timing.py --stage final`` on the sign-off netlists and
parasitics of T29, L11 and E9, in both modes at both corners. Hold is met
everywhere, where F9 (on T25) had missed it by 26.5 ps on the pipe inputs.
Setup at the slow corner misses on five pipe inputs:

::

   MISS  setup/func/slow: worst slack -5.8 ps, total negative -64.7 ps
   ok    hold/func/fast: worst slack 2.9 ps, total negative 0.0 ps
   ok    setup/shift/slow: worst slack 412.0 ps, total negative 0.0 ps
   ok    hold/shift/fast: worst slack 2.9 ps, total negative 0.0 ps

   578.0 1071.0 v input external delay
         109.0 1184.0 v u_lane3/hold2680/Y (HB4xp67_ASAP7_75t_R)
          33.6 1217.8 v u_lane3/hold2410/Y (BUFx4_ASAP7_75t_SL)
          30.4 1248.5 v u_lane3/input108/Y (BUFx3_ASAP7_75t_SL)
         420.4 1309.4   clock network delay (propagated)
                 -5.8   slack (VIOLATED)

The budget counts from the flat mean register arrival (493.0 ps here), and
the lanes' port registers are clocked 73 ps before it, while the lane's own
hold budget on these inputs put 173 ps of delay cells on the path. The top's
sign-off reads the same path through the lane's timing view at +6.9 ps. A
later lane tap would take the setup back but spend the +1.9 ps of hold that
the top's sign-off reads at ``lk1_req_key[9]``, so the miss is listed rather
than traded, and its cure lies in the lane's pipe-input delay cells.

``check-levels`` on the same runs misses as before on IR with the command's
top figure (4.48% and 4.11% against 3%), on the partitions' insertion (lane
206.4 ps, engine 294.4 ps) and on their register spread (61.9 ps, 67.5 ps).
``check-ir-grid`` reads at most 1.68% (VDD) and 1.82% (VSS) with a
partition's own drop.
