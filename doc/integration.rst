Cartmel-LPM integration notes
=============================

Cartmel-LPM is the route lookup engine for four ingress pipes of the switch,
and the chip carries two of them. Each instance is one hard block,
``lpm_top``, with two partitions inside (``lpm_lane`` four times and
``lpm_engine`` once). These notes list what the chip must provide and what it
gets. Port functions and encodings are in the Cartmel-LPM interface document.

Clocks and resets
-----------------

==============  ==========================================  ============================
input           requirement                                 notes
==============  ==========================================  ============================
``clk``         1.125 GHz (889 ps), 100 MHz in scan shift   uncertainty 27 ps setup,
                                                            8 ps hold
``ring_clk``    250 MHz (4 ns), 100 MHz in scan shift,      uncertainty 120 ps
                asynchronous to ``clk``
``rst_n``       asynchronous, active low, at least 8        synchronised inside
                ``clk`` cycles
``ring_rst_n``  asynchronous, active low, at least 8        synchronised inside
                ``ring_clk`` cycles
``scan_en``     0 in functional use, 1 in scan shift        static in functional use
==============  ==========================================  ============================

Either reset can be given alone. After ``rst_n`` is released the block
clears its memories, and the first lookup and the first update are accepted
263 ``clk`` cycles after the first edge at which ``rst_n`` is sampled high.
Lookups presented before are discarded without a result. The two resets
need no order between them.

Port budgets
------------

Budgets are the delay outside the block, measured from the mean clock
arrival at the block's registers, at the slow corner.

===============================  =========  ==========  =====================
ports                            clock      outside     edge
===============================  =========  ==========  =====================
``lk0_*``, ``lk1_*``             clk        578 ps      north
``lk2_*``, ``lk3_*``             clk        578 ps      south
``upd_*``                        clk        400 ps      west
``ring_in_*``                    ring_clk   2.0 ns      west
``ring_out_*``                   ring_clk   2.0 ns      east
``scan_in``, ``scan_out``,       both       5.0 ns at
``scan_en``                                 10 ns
===============================  =========  ==========  =====================

The pipe ports go straight from the die edge to the lane's port registers,
with a short wire only, so the pipe's parser and next-hop stage may end with
logic at the port as long as they meet 578 ps. Inputs are timed with a
``BUFx2_ASAP7_75t_L`` driver and outputs with a 5 fF load. The pin order of
each edge is part of the hand-off.

Pipe
----

- A lookup is one cycle of ``lkN_req_valid`` with its key and tag. There is
  no backpressure.
- The pipe leaves at least one idle cycle in any 8 consecutive cycles,
  because fills and invalidations use the idle cycles.
- A tag is not reused while a lookup with that tag is outstanding on that
  pipe.
- A result with ``lkN_res_hit`` low and next hop 0xFFFF is untracked, and
  the pipe presents that lookup again.
- Hits return in order at a fixed latency of 6 cycles. Miss results return
  later, in any order.

Update client
-------------

- An update is transferred when ``upd_valid`` and ``upd_ready`` are both
  high. ``upd_valid`` and ``upd_data`` are held until then.
- One update is in progress at a time. ``upd_ready`` stays low until the
  acknowledge of the previous update has been given.
- The acknowledge carries the update's id and its status. Once it is given,
  no lookup returns a next hop that the update removed or covered.
- An acknowledge can take up to about 8,300 cycles after the broadcast to
  the lanes, because every cache is scanned in idle cycles.

Ring master
-----------

- A frame is 8 consecutive cycles of ``ring_in_valid`` with one byte each,
  followed by at least one idle cycle. A burst of any other length is
  discarded.
- The master sends a frame only after the previous one has come back to it.
  Each node stores one frame.
- A frame is addressed by its hop count, which each node passes on less one
  until it reaches zero, so the two instances on the chip need no strap.
- A frame that reaches a node while its ``clk`` domain is in reset returns
  with status 2, and the master may send it again later.
- After ``ring_rst_n`` the node ignores its input until it has seen
  ``ring_in_valid`` low.

Scan
----

The block has 12 chains, one clock per chain: two per lane, two for the
engine, one for the top's ``clk`` registers and one for its ``ring_clk``
registers. The order of the bits in ``scan_in`` and ``scan_out`` is given in
the Cartmel-LPM interface document, section Top ports. In shift mode both
clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held inactive.

Power
-----

- The block's grid is on M7 to M9, and it is fed from bump sites on M9.
- Static IR drop inside the block is at most 3% per rail, of which 1% is
  within a partition and 2% in the top grid.
- The SRAMs draw 120 mW at full read rate (4 mW per 256x64 and 7 mW per
  256x128).
- Signals route on M1 to M7. M8 and M9 over the block carry power only.

Hand-off views
--------------

For each of the frozen design and the design after the parity change:

- ``lpm_top``: GDS, LEF abstract, Liberty timing model, Verilog netlist,
  SPEF and SDC for ``func`` and ``shift``, and the pin order.
- ``lpm_lane`` and ``lpm_engine``: LEF abstract, Liberty timing model,
  netlist, SPEF, SDC with the partition port budgets, and the pin order.

``make handoff`` builds these views from a clean checkout into
``build/handoff/NAME``. Each partition's Liberty views (slow, typical and
fast) are written one corner per session, from the functional SDC without
the clock port's driving cell, because with several corners loaded the fast
view takes the slow clock-to-output, and a driving cell on the clock adds its
delay to every arc. The pin order lists each pin along the north, east,
south and west edges with its layer and centre in um. The top's views are
written once its layout exists; it has no LEF or Liberty view yet.
