# Thread counts of the current layouts (L11, E9, T27), because the detailed router's result can depend on them.
# FLOW_THREADS, where given, overrides them for every level.
LEVEL_THREADS_lpm_lane := 8
LEVEL_THREADS_lpm_engine := 4
LEVEL_THREADS_lpm_top := 10
FLOW_MAKE = $(MAKE) --no-print-directory -f flow/level.mk THREADS=$(or $(FLOW_THREADS),$(LEVEL_THREADS_$*),4)

.PHONY: flow-ci check-floorplan-bad bump-sources

# LEVELS
synth-%:
	$(FLOW_MAKE) LEVEL=$* synth

floorplan-%:
	$(FLOW_MAKE) LEVEL=$* floorplan

global-place-%:
	$(FLOW_MAKE) LEVEL=$* global_place

place-%:
	$(FLOW_MAKE) LEVEL=$* place record

scan-stitch-%:
	$(FLOW_MAKE) LEVEL=$* scan_stitch

cts-%:
	$(FLOW_MAKE) LEVEL=$* cts

global-route-%:
	$(FLOW_MAKE) LEVEL=$* global_route

detailed-route-%:
	$(FLOW_MAKE) LEVEL=$* detailed_route

route-%:
	$(FLOW_MAKE) LEVEL=$* route route_record

abstract-%:
	$(FLOW_MAKE) LEVEL=$* abstract

handoff-%:
	$(FLOW_MAKE) LEVEL=$* handoff

check-floorplan-%:
	python3 scripts/check_floorplan.py $* build/$*/placed.odb

# The top places and routes its partitions from their routed abstracts and timing models.
floorplan-lpm_top global-place-lpm_top place-lpm_top scan-stitch-lpm_top cts-lpm_top route-lpm_top: abstract-lpm_lane abstract-lpm_engine
# The top's layout takes in the partitions' own.
route-lpm_top: route-lpm_lane route-lpm_engine

# CONTINUOUS INTEGRATION
# The lane through global placement. Each stage stops on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply, and the floorplan check then holds it to its targets.
flow-ci:
	$(FLOW_MAKE) LEVEL=lpm_lane global_place
	python3 scripts/check_floorplan.py lpm_lane build/lpm_lane/global_place.odb

# The floorplan check must report every planted fault of the bad lane, and not pass or crash on it.
check-floorplan-bad:
	python3 scripts/check_floorplan.py lpm_lane tests/cases/floorplan/bad_lane.def > build/check_floorplan_bad.txt; \
	  status=$$?; cat build/check_floorplan_bad.txt; \
	  test $$status -eq 1 && grep -q "^lpm_lane: 7 of 9 floorplan checks missed" build/check_floorplan_bad.txt

# IR FEED POINTS
# The top's bump sites on its M9 straps, written into the top's sign-off configuration.
bump-sources: build/lpm_top/pdn.odb
	cd build/lpm_top && SOURCES_FILE=$(CURDIR)/signoff/lpm_top.sources.toml \
	  openroad -no_init -no_splash -exit $(CURDIR)/flow/scripts/bump_sources.tcl > logs/bump_sources.log 2>&1 \
	  || { tail -20 logs/bump_sources.log; exit 1; }

build/lpm_top/pdn.odb:
	$(FLOW_MAKE) LEVEL=lpm_top floorplan
