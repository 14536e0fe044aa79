LEVELS := lpm_lane lpm_engine lpm_top
SIGNOFF := signoff
PYTHON ?= python3

.PHONY: ci bench early pytest model handoff handoff-flat-timing handoff-flat-timing-eco signoff release

include flow/flow.mk
include checks/checks.mk
include eco/eco.mk
include eco/bench.mk

# FUNCTION
# The lock, the testbenches, their mutants and, from RTL freeze, coverage, for every level and for the parity ECO's
# lane and top. The ECO's runs make its patched copies first, so an edit to rtl/ or tb/ that a patch no longer
# fits exactly fails here. Each configuration writes its own folder under build/signoff, so they may run side by
# side, and the two tops start first because their mutants take the longest.
bench: $(addprefix bench-,lpm_top lpm_top_eco lpm_engine lpm_lane lpm_lane_eco)

# Three runs of five cores fill the machine without oversubscribing it. Under load the command's mutant step has
# failed once to start its own bench script ("Text file busy"), a fault of the command that a retry would hide.
BENCH_CORES ?= 5

bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(BENCH_CORES) --only lock,design,bench,mutants,coverage

pytest:
	$(PYTHON) -m pytest -q model

# Rumur comes from the Debian package of that name. The models run outside CI.
model:
	bash model/murphi/run.sh

# EARLY SIGN-OFF
# The partitions are judged on their placed databases, the top on its synthesized netlist. The partitions' shift
# constraints hold SE at the scan flops, which exist only from the scan stage on.
early: flow-ci global-place-lpm_engine synth-lpm_top
	$(SIGNOFF) run signoff/lpm_lane.toml --early build/lpm_lane/global_place.odb
	$(SIGNOFF) run signoff/lpm_engine.toml --early build/lpm_engine/global_place.odb
	$(SIGNOFF) run signoff/lpm_top.toml --early build/lpm_top/synth.v

# CONTINUOUS INTEGRATION
ci: pytest check-floorplan-bad early
	$(MAKE) -j3 bench

# HAND-OFF
# Partition views first, because the top is built from them. The flat timing results are read from the sign-off
# runs' parasitics, so make signoff takes them last. Results with misses are handed off as they stand, and their
# last line gives the verdict. The parity ECO's views and flat results go to build/handoff/eco.
HANDOFF_LEVELS := handoff-lpm_lane handoff-lpm_engine handoff-lpm_top
FLAT_HANDOFF := build/handoff/lpm_top/flat_timing
FLAT_ECO_HANDOFF := build/handoff/eco/lpm_top/flat_timing

handoff: $(HANDOFF_LEVELS) handoff-flat-timing handoff-eco handoff-flat-timing-eco

handoff-flat-timing: handoff-lpm_top $(FLAT_RESULTS)
	rm -rf $(FLAT_HANDOFF) && mkdir -p $(FLAT_HANDOFF)
	cp -r $(FLAT_RESULTS) $(dir $(FLAT_RESULTS))reports $(FLAT_HANDOFF)/
	tail -n 1 $(FLAT_HANDOFF)/summary.txt

handoff-flat-timing-eco: handoff-eco $(FLAT_ECO_RESULTS)
	rm -rf $(FLAT_ECO_HANDOFF) && mkdir -p $(FLAT_ECO_HANDOFF)
	cp -r $(FLAT_ECO_RESULTS) $(dir $(FLAT_ECO_RESULTS))reports $(FLAT_ECO_HANDOFF)/
	tail -n 1 $(FLAT_ECO_HANDOFF)/summary.txt

# SIGN-OFF
# Every level is rebuilt to its GDS from the committed files, then judged by the sign-off command and by the
# project's own checks. The partitions' runs go side by side, and the top's after them, because the top reads
# their reports for its partitions' power and levels. The parity ECO then runs on the frozen lane and top, with
# the ECO's RTL and testbench copies made first for its runs, and its two levels are judged in the same order.
# Every step runs, and the target fails at the end if any of them failed.
PARTITIONS := lpm_lane lpm_engine
ECO_LEVELS := lpm_lane_eco lpm_top_eco

signoff:
	status=0; \
	$(MAKE) $(HANDOFF_LEVELS) || status=1; \
	for level in $(PARTITIONS); do \
	  { $(SIGNOFF) run signoff/$$level.toml > build/signoff_$$level.txt 2>&1; echo $$? > build/signoff_$$level.status; } & \
	done; \
	wait; \
	$(SIGNOFF) run signoff/lpm_top.toml > build/signoff_lpm_top.txt 2>&1; echo $$? > build/signoff_lpm_top.status; \
	$(MAKE) eco eco-lane eco-top || status=1; \
	for level in $(ECO_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml > build/signoff_$$level.txt 2>&1; echo $$? > build/signoff_$$level.status; \
	done; \
	for level in $(LEVELS) $(ECO_LEVELS); do \
	  tail -n 1 build/signoff_$$level.txt; \
	  test "$$(cat build/signoff_$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) handoff-flat-timing || status=1; \
	$(MAKE) check-flat-timing-eco || status=1; \
	$(MAKE) handoff-flat-timing-eco || status=1; \
	exit $$status

# RELEASE
# The release bars on every configuration, on the databases that make signoff left, in the order of its runs.
# No open item may stand.
release: eco
	status=0; \
	for name in $(LEVELS) $(ECO_LEVELS); do \
	  $(SIGNOFF) run signoff/$$name.toml --release > build/release_$$name.txt 2>&1 || status=1; \
	  tail -n 1 build/release_$$name.txt; \
	done; \
	exit $$status
