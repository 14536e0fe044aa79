# PARITY ECO
# The frozen rtl/ stays as it was signed off. The ECO's sources are a copy of it with the lane patch applied, and
# a hunk that applies only with an offset or fuzz counts as a failure, because the patch is cut against the frozen
# files exactly.
ECO_DIR := build/eco
ECO_PATCH := eco/lpm_lane.patch

.PHONY: eco-rtl

eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -R rtl $(ECO_DIR)/rtl
	patch -d $(ECO_DIR) -p1 -f -N -F0 --no-backup-if-mismatch -r - -i $(abspath $(ECO_PATCH)) < /dev/null \
	  > $(ECO_DIR)/patch.log 2>&1; status=$$?; cat $(ECO_DIR)/patch.log; \
	  test $$status -eq 0 && ! grep -Eqi "offset|fuzz|skipping|failed" $(ECO_DIR)/patch.log

# LANE ECO
# The parity change on the frozen lane's routed database, into build/lpm_lane_eco. The frozen lane is built
# first by route-lpm_lane.
.PHONY: eco-lane eco-frozen-except

eco-lane: eco-rtl
	$(MAKE) --no-print-directory -f eco/lane.mk THREADS=$(or $(FLOW_THREADS),4) eco-lane

eco-frozen-except: eco-rtl
	$(MAKE) --no-print-directory -f eco/lane.mk THREADS=$(or $(FLOW_THREADS),4) eco-frozen-except

# TOP ECO
# The frozen top's finished database, timed, swapped, finished and streamed with the ECO lane's views, into
# build/lpm_top_eco. The frozen top is built first by route-lpm_top.
.PHONY: eco-top handoff-eco check-lane-abstract-bad check-lane-obstruction-bad

eco-top: eco-lane
	$(MAKE) --no-print-directory -f eco/top.mk THREADS=$(or $(FLOW_THREADS),4) eco-top

# The ECO lane's and the ECO top's views, made as the frozen ones are, into build/handoff/eco.
handoff-eco: eco-top
	$(MAKE) --no-print-directory -f eco/lane.mk THREADS=$(or $(FLOW_THREADS),4) eco-lane-handoff
	$(MAKE) --no-print-directory -f eco/top.mk THREADS=$(or $(FLOW_THREADS),4) eco-top-handoff

# A lane abstract with one pin moved by a track must stop the top's ECO.
check-lane-abstract-bad:
	$(call expect_miss,python3 eco/abstract_compare.py --frozen tests/cases/eco/lane_abstract.lef \
	  --eco tests/cases/eco/lane_abstract_moved_pin.lef,lane-abstract-bad,^MISS  abstract/pins: .* 1 with another direction)

# A lane abstract whose obstruction reaches 24 nm past the frozen one must stop it too.
check-lane-obstruction-bad:
	$(call expect_miss,python3 eco/abstract_compare.py --frozen tests/cases/eco/lane_abstract.lef \
	  --eco tests/cases/eco/lane_abstract_grown_obstruction.lef,lane-obstruction-bad,^MISS  abstract/obstructions: .* 6 outside the frozen ones)

checks-bad: check-lane-abstract-bad check-lane-obstruction-bad
