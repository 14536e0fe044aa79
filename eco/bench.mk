# PARITY ECO TESTBENCH
# The frozen tb/ stays as it was signed off. The ECO's testbench is a copy of it beside the RTL copy, with the
# patches below applied, and as for the RTL a hunk that applies only with an offset or fuzz fails the rule.
ECO_DIR ?= build/eco
ECO_BENCH_PATCHES := eco/lpm_lane_tb.patch eco/lpm_top_tb.patch eco/lpm_ref_pkg.patch eco/fakeram_256x64.patch

.PHONY: eco eco-bench

eco: eco-rtl eco-bench

eco-bench:
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -R tb $(ECO_DIR)/tb
	: > $(ECO_DIR)/bench_patch.log
	for file in $(ECO_BENCH_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 -f -N -F0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$file < /dev/null \
	    >> $(ECO_DIR)/bench_patch.log 2>&1 || status=1; \
	done; \
	cat $(ECO_DIR)/bench_patch.log; \
	test -z "$$status" && ! grep -Eqi "offset|fuzz|skipping|failed" $(ECO_DIR)/bench_patch.log

# The ECO's sign-off runs need both copies.
bench-lpm_lane_eco bench-lpm_top_eco: eco
