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

Engine rebuilt from a clean checkout (E7r)
------------------------------------------

The engine was built from a fresh clone of commit ``0c2d553`` into an empty
build folder with ``make route-lpm_engine FLOW_THREADS=4``, in 2 h 14 min
of wall time, and then judged with ``signoff run signoff/lpm_engine.toml
-j 3``.

The detailed route took E7's path pass for pass:

::

   E7    8541, 2601, 2021, 188, 38, 20, 12, 11, 11, 1, 1, 0 markers
   E7r   8541, 2601, 2021, 188, 38, 20, 12, 11, 11, 1, 1, 0 markers

The routed ECO stage did not. Its path selection was changed after E7 (commit
``c18bcb6``, which reads the hold and setup margins in ps), and E7's
database in the main build folder was kept, since its sign-off stood. From
the committed scripts the stage now makes eight swaps where E7 had four:
the same four (one for setup, two for hold, one for slew), and four of the
engine's input port buffers (``input87``, ``input96``, ``input105``,
``input107``) moved to BUFx2 of the regular threshold voltage for hold. ``final.def``, ``final.v`` and the SPEF
therefore differ from E7's in those cells.

=====================================  ===============  ===============
figure                                 E7               E7r
=====================================  ===============  ===============
verdict                                SIGNOFF PASS     SIGNOFF PASS
setup, slow (ps)                       +6.5             +6.5
hold, fast (ps)                        +4.6             +6.2
routed ECO swaps                       4                8
power (mW)                             86.9             86.9
=====================================  ===============  ===============

E7r's abstract (``make abstract-lpm_engine``) has E7's LEF byte for byte.
Its timing views differ in 16 values at each corner, the setup and hold
constraints of those four input pins, by 2 to 3 ps (131.7 against 134.0 ps,
for example). The top's runs T18 to T22 were built against E7's views. A top
built from a clean checkout takes E7r's, so it does not repeat those runs
exactly.

Lane hand-off from a clean checkout (L8h)
-----------------------------------------

Commit ``9163dd5`` pins each level's flow to the thread count of its
signed-off layout (lane 8, engine 4, top 7), where the Makefile had run
every level on four. From a fresh clone of that commit into an empty build
folder, ``make handoff-lpm_lane`` ran synthesis through the stream and the
hand-off views in 2 h 27 min of wall time, beside another route on seven
threads. The detailed route took L8's path, as the router counts its
violations after each pass:

::

   L8    10838, 2083, 1901, 47, 4, 4, 0
   L8h   10838, 2083, 1901, 47, 4, 4, 0

``final.def``, ``final.v`` and the swap list equal L8's byte for byte, and
so do the hand-off abstract and the three timing views against L8's own
(``build/lpm_lane/abstract``). The synthesized netlist differs from the one
in the main build folder only in the source paths that Yosys writes into its
attributes, since the two checkouts lie in different folders.

``make handoff-lpm_engine`` then ran in the same clone (E7h), in 3 h 32 min
of wall time beside other runs, 20 minutes of it stopped. Its detailed
route took E7's path (8541, 2601, 2021, 188, 38, 20, 12, 11, 11, 1, 1, 0),
and its ``final.def``, ``final.v``, swap list, abstract and three timing
views equal E7r's byte for byte, so it also makes E7r's eight swaps where
E7 in the main build folder has four. The hand-off abstract equals E7's.

Not run: the top and ``make signoff`` as a whole from a clean checkout. The
clone's global-route script is older than the one that the top now uses,
so its partitions' stamps change when it moves to a later commit, although
their stages do not.
