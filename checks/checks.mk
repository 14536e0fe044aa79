CHECKS_BUILD := build/checks
# Databases and netlists the checks read. Before routing, give CHECK_DB=placed (or stitched for scan) and FLAT_STAGE=placed.
CHECK_DB ?= final
SCAN_DB ?= final
FLAT_STAGE ?= final
XSTATE_NETLIST ?= synth.v
XSTATE_ROUTED ?= final.v

.PHONY: checks check-xstate check-slvt check-flat-timing check-scan check-channels check-levels checks-bad \
        check-xstate-bad check-slvt-bad check-flat-timing-bad check-flat-timing-shift-bad check-scan-bad check-cell-models-bad \
        check-channels-bad check-levels-bad check-port-buffers check-port-buffers-eco check-port-buffers-bad check-ir-grid check-ir-grid-eco check-ir-grid-bad \
        check-lane-margins check-lane-margins-bad check-flat-timing-eco check-eco-top-frozen check-eco-top-frozen-bad \
        check-timing-views check-timing-views-bad

checks: check-xstate check-slvt check-flat-timing check-scan check-channels check-levels check-port-buffers check-port-buffers-eco \
        check-ir-grid check-ir-grid-eco check-lane-margins check-timing-views

# A bad input must give exactly the miss named, and the check must fail on it.
define expect_miss
	mkdir -p $(CHECKS_BUILD)
	$(1) > $(CHECKS_BUILD)/$(2).txt 2>&1; status=$$?; cat $(CHECKS_BUILD)/$(2).txt; \
	  test $$status -eq 1 && grep -q '$(3)' $(CHECKS_BUILD)/$(2).txt && grep -q '^CHECK FAIL' $(CHECKS_BUILD)/$(2).txt
endef

# FOUR-STATE RESET
check-xstate:
	status=0; \
	for level in $(LEVELS); do python3 checks/xstate.py $$level || status=1; done; \
	python3 checks/xstate.py lpm_lane --netlist build/lpm_lane/$(XSTATE_NETLIST) || status=1; \
	python3 checks/xstate.py lpm_engine --netlist build/lpm_engine/$(XSTATE_NETLIST) || status=1; \
	python3 checks/xstate.py lpm_top --netlist build/lpm_top/$(XSTATE_NETLIST) build/lpm_lane/$(XSTATE_NETLIST) \
	  build/lpm_engine/$(XSTATE_NETLIST) || status=1; \
	python3 checks/xstate.py lpm_top --netlist build/lpm_top/$(XSTATE_ROUTED) build/lpm_lane/$(XSTATE_ROUTED) \
	  build/lpm_engine/$(XSTATE_ROUTED) --name xstate/lpm_top/routed || status=1; \
	exit $$status

# The engine's input queue loses the reset of its count, which then stays unknown and reaches miss_credit.
check-xstate-bad:
	rm -rf $(CHECKS_BUILD)/xstate-bad && mkdir -p $(CHECKS_BUILD)/xstate-bad && cp -r rtl $(CHECKS_BUILD)/xstate-bad/
	sed -i "s/^\(\s*\)count <= '0;/\1\/\/ reset removed/" $(CHECKS_BUILD)/xstate-bad/rtl/lpm_engine_queue.sv
	! cmp -s rtl/lpm_engine_queue.sv $(CHECKS_BUILD)/xstate-bad/rtl/lpm_engine_queue.sv
	$(call expect_miss,python3 checks/xstate.py lpm_engine --rtl $(CHECKS_BUILD)/xstate-bad/rtl --name xstate-bad/lpm_engine,xstate-bad,^MISS  miss_credit unknown)

# SLVT SHARE
check-slvt:
	python3 checks/slvt_share.py build/lpm_lane/$(CHECK_DB).odb build/lpm_engine/$(CHECK_DB).odb build/lpm_top/$(CHECK_DB).odb

check-slvt-bad:
	$(call expect_miss,python3 checks/slvt_share.py tests/cases/checks/slvt_heavy.def,slvt-bad,^MISS  slvt_heavy .*3 of 4 cells SLVT)

# FLAT TIMING
check-flat-timing:
	python3 checks/flat_timing.py --stage $(FLAT_STAGE) --name flat-timing-$(FLAT_STAGE)

# The results that the hand-off takes, made again when a view or a constraint changes. A run that timed the design
# is kept with its misses (status 1), and one that could not time it stops here.
FLAT_RESULTS := $(CHECKS_BUILD)/flat-timing-final/summary.txt
flat_views = $(wildcard $(foreach folder,$(1),build/signoff/$(folder)/layout/final.v build/signoff/$(folder)/parasitics/SS.spef \
                                              build/signoff/$(folder)/parasitics/FF.spef build/$(folder)/final.v))
FLAT_INPUTS := flow/sdc/lpm_top.func.sdc flow/sdc/lpm_top.shift.sdc checks/flat_timing.py checks/flat_timing/flat_timing.tcl

$(FLAT_RESULTS): $(call flat_views,lpm_lane lpm_engine lpm_top) $(FLAT_INPUTS)
	python3 checks/flat_timing.py --stage final --name flat-timing-final; test $$? -le 1

# After the parity ECO, with the ECO lane and top in place of the frozen ones. Their parasitics come from their own
# sign-off runs, so this runs after them.
FLAT_ECO_RESULTS := $(CHECKS_BUILD)/flat-timing-eco/summary.txt

check-flat-timing-eco:
	python3 checks/flat_timing.py --eco --name flat-timing-eco

$(FLAT_ECO_RESULTS): $(call flat_views,lpm_lane_eco lpm_engine lpm_top_eco) $(FLAT_INPUTS)
	python3 checks/flat_timing.py --eco --name flat-timing-eco; test $$? -le 1

# The top's functional constraints with the clk period cut to 444.5 ps, which no input budget of 578 ps can meet.
check-flat-timing-bad:
	mkdir -p $(CHECKS_BUILD)/flat-timing-bad
	sed 's/-period 889 /-period 444.5 /' flow/sdc/lpm_top.func.sdc > $(CHECKS_BUILD)/flat-timing-bad/lpm_top.func.sdc
	! cmp -s flow/sdc/lpm_top.func.sdc $(CHECKS_BUILD)/flat-timing-bad/lpm_top.func.sdc
	$(call expect_miss,python3 checks/flat_timing.py --stage $(FLAT_STAGE) --name flat-timing-bad --corners slow \
	  --sdc func=$(CHECKS_BUILD)/flat-timing-bad/lpm_top.func.sdc,flat-timing-bad,^MISS  setup/func/slow: worst slack -[1-9][0-9][0-9])

# The top's shift constraints with scan enable held at the port, which stops the clock at every clock gate and
# leaves the registers behind it untimed.
check-flat-timing-shift-bad:
	mkdir -p $(CHECKS_BUILD)/flat-timing-shift-bad
	sed 's/^set_case_analysis 1 \[get_pins -of_objects \[all_registers .*$$/set_case_analysis 1 [get_ports scan_en]/' \
	  flow/sdc/lpm_top.shift.sdc > $(CHECKS_BUILD)/flat-timing-shift-bad/lpm_top.shift.sdc
	! cmp -s flow/sdc/lpm_top.shift.sdc $(CHECKS_BUILD)/flat-timing-shift-bad/lpm_top.shift.sdc
	$(call expect_miss,python3 checks/flat_timing.py --stage $(FLAT_STAGE) --name flat-timing-shift-bad --corners slow \
	  --sdc shift=$(CHECKS_BUILD)/flat-timing-shift-bad/lpm_top.shift.sdc,flat-timing-shift-bad,^MISS  constrained/shift/slow: [1-9][0-9]* unconstrained)

# SCAN SHIFT
check-scan:
	status=0; \
	python3 checks/scan_shift.py lpm_lane build/lpm_lane/$(SCAN_DB).odb || status=1; \
	python3 checks/scan_shift.py lpm_engine build/lpm_engine/$(SCAN_DB).odb || status=1; \
	python3 checks/scan_shift.py lpm_top build/lpm_top/$(SCAN_DB).odb build/lpm_lane/$(SCAN_DB).odb \
	  build/lpm_engine/$(SCAN_DB).odb || status=1; \
	exit $$status

# The bench must pass the small stitched netlist in both simulators and find the breaks in its copies.
# The closed clock gate tests the gate model that Verilator is given in place of the Liberty one.
check-scan-bad:
	python3 checks/scan_shift.py scan_tiny tests/cases/checks/scan_tiny.v --name scan/tiny
	python3 checks/scan_shift.py scan_tiny tests/cases/checks/scan_tiny.v --name scan/tiny-icarus --simulator icarus
	$(call expect_miss,python3 checks/scan_shift.py scan_tiny tests/cases/checks/scan_tiny_broken.v --name scan/tiny-broken,scan-bad,^MISS  chain 0: a one shifted in never reached)
	$(call expect_miss,python3 checks/scan_shift.py scan_tiny tests/cases/checks/scan_tiny_broken.v --name scan/tiny-broken-icarus \
	  --simulator icarus,scan-bad-icarus,^MISS  chain 0: a one shifted in never reached)
	$(call expect_miss,python3 checks/scan_shift.py scan_tiny tests/cases/checks/scan_tiny_gated.v --name scan/tiny-gated,scan-gated-bad,^MISS  chain 1: a one shifted in never reached)

# A cell with no model in any threshold voltage must stop the netlist simulations.
check-cell-models-bad:
	$(call expect_miss,(python3 checks/cell_models.py $(CHECKS_BUILD)/cell-models-bad/cells.v tests/cases/checks/unknown_cell.v \
	  && echo 'CHECK PASS cell-models' || { echo 'CHECK FAIL cell-models'; exit 1; }),cell-models-bad,no model for NAND9x1_ASAP7_75t_L)

# CHANNELS AT THE TOP
# The top region's utilization is held to its target by scripts/check_floorplan.py.
check-channels:
	python3 checks/channels.py build/lpm_top/$(CHECK_DB).odb

check-channels-bad:
	$(call expect_miss,python3 checks/channels.py tests/cases/checks/wide_channel.def,channels-bad,^MISS  channel from .* 20.00 um wide)

checks-bad: check-xstate-bad check-slvt-bad check-flat-timing-bad check-flat-timing-shift-bad check-scan-bad \
            check-cell-models-bad check-channels-bad check-levels-bad check-port-buffers-bad check-ir-grid-bad \
            check-lane-margins-bad check-timing-views-bad

# IR DROP AND CLOCK TREES ACROSS LEVELS
# Read from the sign-off reports of the three levels, so it runs after them, and from the partitions' insertion
# files beside their timing views.
check-levels:
	python3 checks/levels.py

check-levels-bad:
	$(call expect_miss,python3 checks/levels.py --lane tests/cases/checks/levels/lane.json \
	  --engine tests/cases/checks/levels/engine.json --top tests/cases/checks/levels/top.json \
	  --lane-insertion tests/cases/checks/levels/lane_insertion.txt \
	  --engine-insertion tests/cases/checks/levels/engine_insertion.txt --name levels-bad,levels-bad,^MISS  ir/VSS: 3.40%)

# PIPE PORT BUFFERS ACROSS LEVELS
# The top's pipe ports reach the lane pins with no cell between, so the buffer that each pin meets is
# looked for inside the lane.
check-port-buffers:
	python3 checks/port_buffers.py --top build/lpm_top/final.v --lane build/lpm_lane/final.v

check-port-buffers-eco:
	python3 checks/port_buffers.py --top build/lpm_top_eco/final.v --lane build/lpm_lane_eco/final.v --name port-buffers-eco

check-port-buffers-bad:
	$(call expect_miss,python3 checks/port_buffers.py --top tests/cases/checks/port_buffers/top.v \
	  --lane tests/cases/checks/port_buffers/lane.v --name port-buffers-bad,port-buffers-bad,^MISS  lpm_lane lk_req_key\[1\]: load NAND2xp33_ASAP7_75t_R key_nand.A is not a buffer or delay cell$$)

# LANE MARGINS
# The routed lane's read stage and SRAM write side, read at the slow corner on the sign-off run's parasitics
check-lane-margins:
	python3 checks/lane_margins.py

# The lane's functional constraints with the clk period cut to 444.5 ps, which leaves no read stage margin.
check-lane-margins-bad:
	mkdir -p $(CHECKS_BUILD)/lane-margins-bad
	sed 's/-period 889 /-period 444.5 /' flow/sdc/lpm_lane.func.sdc > $(CHECKS_BUILD)/lane-margins-bad/lpm_lane.func.sdc
	! cmp -s flow/sdc/lpm_lane.func.sdc $(CHECKS_BUILD)/lane-margins-bad/lpm_lane.func.sdc
	$(call expect_miss,python3 checks/lane_margins.py --sdc $(CHECKS_BUILD)/lane-margins-bad/lpm_lane.func.sdc \
	  --name lane-margins-bad,lane-margins-bad,^MISS  read_stage: worst setup slack -)

# STATIC IR DROP AT THE TOP
# The top's routed grid with its partitions' power drawn over their M6 straps. It reads the partitions' sign-off
# reports and the top's sign-off activity, so it runs after the sign-off of all three levels.
check-ir-grid:
	python3 checks/ir_grid.py --database build/lpm_top/final.odb --lane build/signoff/lpm_lane/report.json \
	  --engine build/signoff/lpm_engine/report.json

check-ir-grid-eco:
	python3 checks/ir_grid.py --database build/lpm_top_eco/final.odb --spef build/lpm_top_eco/final.spef \
	  --activity build/signoff/lpm_top_eco/activity/activity.tcl --lane build/signoff/lpm_lane_eco/report.json \
	  --engine build/signoff/lpm_engine/report.json --name ir-grid-eco

# A single bump per rail in one corner of the same top.
check-ir-grid-bad:
	$(call expect_miss,python3 checks/ir_grid.py --sources tests/cases/checks/ir_grid/corner_bump.sources.toml \
	  --name ir-grid-bad,ir-grid-bad,^MISS  top/VDD: [0-9.]*% .* at most 2%)

# FROZEN ECO TOP
# An ECO top that needs no swap keeps the frozen top's database byte for byte, and the sign-off command's frozen
# check refuses a start that equals the final layout. This comparison stands in for that case only. Once the ECO
# top retrims a clock tap, the command's own check runs, so neither target is part of checks or checks-bad.
check-eco-top-frozen:
	python3 checks/eco_top_frozen.py

# The same files with one cell of the ECO copy's DEF moved.
ECO_FROZEN_BAD := $(CHECKS_BUILD)/eco-top-frozen-bad
check-eco-top-frozen-bad:
	rm -rf $(ECO_FROZEN_BAD) && mkdir -p $(ECO_FROZEN_BAD)/frozen $(ECO_FROZEN_BAD)/eco
	cp build/lpm_top/final.odb build/lpm_top/final.def build/lpm_top/final.v $(ECO_FROZEN_BAD)/frozen/
	cp build/lpm_top/final.odb build/lpm_top/final.v $(ECO_FROZEN_BAD)/eco/
	sed '0,/ PLACED ( \([0-9]*\) / s// PLACED ( 54\1 /' build/lpm_top/final.def > $(ECO_FROZEN_BAD)/eco/final.def
	$(call expect_miss,python3 checks/eco_top_frozen.py --frozen $(ECO_FROZEN_BAD)/frozen --eco $(ECO_FROZEN_BAD)/eco \
	  --name eco-top-frozen-bad,eco-top-frozen-bad,^MISS  final.def: differs from the frozen top.s at line)

# PARTITION TIMING VIEWS
# Every setup and hold constraint of the partitions' views must carry the derates, as the figure that the view's
# own session timed with them.
check-timing-views:
	python3 checks/timing_views.py

# The lane's slow view of lk_req_key[12] as write_timing_model writes it, before the derates are folded in.
check-timing-views-bad:
	$(call expect_miss,python3 checks/timing_views.py tests/cases/checks/timing_views/lpm_lane_slow.lib \
	  --name timing-views-bad,timing-views-bad,^MISS  lpm_lane_slow lk_req_key\[12\] hold_rising rise: [0-9.]* ps in the view)
