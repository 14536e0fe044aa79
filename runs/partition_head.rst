Partitions on the head's scripts
================================

Runs L6 and E6 take the lane and the engine from their floorplans to GDS,
abstracts and timing views with the scripts at the head: the repair margins,
SRAM grid keep-out and clock balancing of ``partition_margins.rst``, which
had been judged at global route only, and the new scan chain ends (every
chain ends on a flop that reset clears). The views of L4 and E3 are still
the ones that T7 was built against.

Lane (L6)
---------

The lane was built with the scripts of ``2e8cbf8``. The chain order at the
head is the same (checked by stitching its placed database with the head's
script), so the layout is the head's. Its global route met setup and hold
with the 60 ps setup and 20% slew margins, and the detailed route converged
to no marker in 3 h 5 min on four threads. ``signoff run`` gives
SIGNOFF PASS:

::

   setup/func/SS pass 0.018553 ns (at least 0), u_waiters.staged_valid_q$_SDFFE_PN0N_/QN to u_waiters.take_tag[2]$_DFFE_PN_/D
   hold/func/FF pass 0.006493 ns (at least 0), p4_tag_q[7]$_DFF_P_/QN to u_waiters.g_slot[12].tag_q[7]$_DFF_P_/D
   slew/func/SS pass 0 pins over; worst _28964_/B 0.2872 ns (at most 0.32)
   drop/VDD pass 0.24114 % (at most 1), 1.69 mV at clkbuf_sram_2 (19.44, 46.17)
   drop/VSS pass 0.30486 % (at most 1), 2.13 mV at clkbuf_sram_4 (67.824, 45.9)

=============================  ================  ================
figure (sign-off)              L4                L6
=============================  ================  ================
setup, SS / TT / FF            -34.1 / +109.1 /  +18.6 / +106.7 /
                               +151.4 ps         +149.4 ps
hold, SS / TT / FF             +29.5 / +15.6 /   +31.0 / +16.3 /
                               +5.5 ps           +6.5 ps
slew, slow                     11 pins, 328.9    0 pins, 287.2 ps
IR VDD / VSS                   0.24 / 0.31%      0.24 / 0.30%
clock insertion (flow, slow)   237.7 ps          240.0 ps
spread (flow, slow)            52.7 ps           56.6 ps
verdict                        OPEN              PASS
=============================  ================  ================

The four-state check passes on L6's routed netlist (10 control outputs
known after reset) and the scan shift check on both its chains.

Engine (E5, superseded)
-----------------------

The engine was first built with the scripts of ``2e8cbf8``, routed to no
marker in 1 h 45 min on four threads, and signed off. ``signoff run`` gave
SIGNOFF FAIL, because two rows of the pending list (slew and the VSS drop)
no longer had a miss under them, with these misses left:

::

   setup/func/SS fail -0.003056 ns (at least 0), upd_op_q$_DFFE_PP_/QN to write_word[103]$_SDFF_PP0_/D; 1 of 4366 endpoints miss
   hold/func/FF fail -0.003173 ns (at least 0), upd_valid to upd_prefix_q[16]$_DFFE_PP_/D; 7 of 4366 endpoints miss
   slew/func/SS pass 0 pins over; worst _10640_/C 0.3127 ns (at most 0.32)
   drop/VDD pass 0.61186 % (at most 1), 4.28 mV at clkbuf_1_1_0_clk_regs (69.336, 79.65)
   drop/VSS pass 0.56429 % (at most 1), 3.95 mV at clkbuf_1_1_0_clk_regs (69.336, 79.38)

So the slew margin and the SRAM grid's keep-out closed E3's slew (37 pins)
and VSS (1.61%) misses. The flow read insertion 343.1 ps and a register
spread of 80.6 ps at the slow corner (E3: 342.0 and 165.1 ps). The
four-state check still found ``scan_out`` unknown on its routed netlist:
its first chain held data registers only, so no flop that reset clears
could end it. The stitch script now lends such a chain the nearest reset
flop from another chain of the same clock, and the engine was built again
(E6). Raising the engine's margins to 40 ps setup and 25 ps hold for E6 made
its tree stage fail to legalise one flop between two SRAMs (DPL-0036), so
E6 keeps 30 and 15 ps.

Engine (E6)
-----------

E6 is the engine on the head's scripts, with the borrowed chain end and
margins of 30 ps setup, 15 ps hold and 30% slew. Its first chain now ends on
``write_word[15]``. The detailed route converged to no marker in 1 h 46 min
on seven threads, with 11 markers left over three slow passes before the
last ones cleared. Read by a partial ``signoff run`` (slack, electrical and
IR) before the full one:

::

   setup/func/SS fail -0.000171 ns (at least 0), upd_op_q$_DFFE_PP_/QN to write_word[123]$_SDFF_PP0_/D; 1 of 4366 endpoints miss
   hold/func/FF pass 0.001144 ns (at least 0), upd_valid to upd_prefix_q[16]$_DFFE_PP_/D
   slew/func/SS fail 1 pins over; worst _07223_/A 0.3286 ns (at most 0.32)
   drop/VDD pass 0.57043 % (at most 1), 3.99 mV at clkbuf_1_1_0_clk_regs (69.336, 79.65)
   drop/VSS pass 0.537 % (at most 1), 3.76 mV at clkbuf_1_1_0_clk_regs (69.336, 79.38)

=============================  ================  ================
figure (sign-off)              E3                E6
=============================  ================  ================
setup, SS / TT / FF            +0.2 / +91.6 /    -0.2 / +113.4 /
                               +133.8 ps         +168.5 ps
hold, SS / TT / FF             +10.7 / +0.6 /    +31.5 / +10.8 /
                               -4.9 ps           +1.1 ps
slew, slow                     37 pins, 428.3    1 pin, 328.6 ps
IR VDD / VSS                   0.56 / 1.61%      0.57 / 0.54%
clock insertion (flow, slow)   342.0 ps          334.9 ps
spread (flow, slow)            165.1 ps          86.7 ps
=============================  ================  ================

The four-state check passes on E6's routed netlist (6 control outputs known
after reset, E3 and E5: ``scan_out`` unknown), and the scan shift check
passes on both chains. The setup miss of 0.2 ps and the one slew pin stay
listed; the spread of 86.7 ps is still over the 60 ps that the partition's
port budgets assume.
