Lane rebuilt from a clean checkout (L8r)
========================================

The lane was built again from a fresh clone of commit ``e12b426`` into an
empty build folder, with ``make route-lpm_lane FLOW_THREADS=8``, the thread
count that L8 was built with. Synthesis through the global route ran in one
session. That session ended during the detailed route, so the route was
started again in the next one from the same global-route database, and the
finishing and stream stages followed.

The result is L8's layout. Compared with the lane in the main build folder
(L8, commit ``c18bcb6``):

- ``final.def`` and the routed netlist ``final.v`` are byte for byte the
  same, and so is the routed ECO's swap list.
- ``final.spef`` differs only in its date line.
- The GDS differs in its header dates. The cells' layouts were not
  compared shape by shape.
- The detailed route took the same path, pass for pass:

  ::

     L8    7766, 1885, 1806, 43, 4, 4, 0 markers
     L8r   7766, 1885, 1806, 43, 4, 4, 0 markers

The route record ``lpm_lane.route.txt`` is the one that this rebuild wrote.
The committed one came from an earlier state of the finishing stage's
report and listed no setup swaps, where the swap list has four.

Not run: the engine and the top from a clean checkout, ``make signoff``
as a whole, and a lane build with the Makefile's default of four threads,
so whether the router's result depends on the thread count is not known.
