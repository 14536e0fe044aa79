RTL freeze
==========

The RTL is frozen from commit ``a5e3f9d``. It is the RTL of the first
synthesis with ``PENDING_ENTRIES`` at 20, unchanged since, because none of
the runs, benches or coverage called for a change: the benches pass at
every level, coverage is above 99% of lines and branches at every level, and
the partitions' misses at sign-off lie in the layout, not in the function.
From here on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in this folder.

Coverage joins CI with the freeze: ``make ci`` runs ``signoff run --only
lock,design,bench,mutants,coverage`` for the three levels side by side.

The outlines are fixed with the freeze, from the synthesized cell areas at
54% (lane) and 52% (engine), with the arithmetic in the specification
(Floorplan, Outlines at RTL freeze):

==========  ===================  ==============================
level       die (um)             utilization at the floorplan
==========  ===================  ==============================
lpm_lane    87.264 x 97.200      53.1%
lpm_engine  167.616 x 97.200     27.7%, set by the SRAM row
lpm_top     189.648 x 330.480    51.5% of the top's region
==========  ===================  ==============================
