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
.PHONY: eco-lane

eco-lane: eco-rtl
	$(MAKE) --no-print-directory -f eco/lane.mk THREADS=$(FLOW_THREADS) eco-lane
