First synthesis
===============

We synthesized every level at the slow corner with ORFS (Yosys with
``read_slang``, no ABC adder map, LVT, RVT and SLVT cells, flops limited to
those with a scan twin) to set ``PENDING_ENTRIES`` and compare the levels with
their estimates. The counts come from ``synth_cells.txt``, which the flow
writes.

==========  =====================  ========  ========  ==========
level       setting                cells     estimate  limit
==========  =====================  ========  ========  ==========
lpm_lane    PENDING_ENTRIES = 16   15,706    20,000    40,000
lpm_lane    PENDING_ENTRIES = 20   19,168    20,000    40,000
lpm_engine                         7,737     21,000    42,000
lpm_top     own cells              12,578    12,000    24,000
==========  =====================  ========  ========  ==========

- The lane grows by about 870 cells per pending entry (key register, key
  compares at L2 and for the invalidation, two waiter slots). 20 entries give
  19,168 cells, the nearest to 20,000 in the allowed range of 8 to 24
  (24 would give about 22,600), so ``PENDING_ENTRIES`` is 20.
- The engine is 63% below its estimate. Its 1,622 flops are the input queue
  (426), the update's word capture and write-back (384), the key pipeline E1
  to E4 (220), the bank probe registers (191) and the bitmap and outputs. The
  logic is sixteen 48-bit compares, eight hash trees and the selects. Nothing
  in the function needs more, so the engine keeps its size and the estimate is
  reported as missed rather than padded.
- At 16 entries the lane drives ``miss_index[4]`` at a constant 0, which left
  four unclocked endpoints in the top's miss queues. At 20 entries the bit is
  live and the top has no unconstrained endpoint.
