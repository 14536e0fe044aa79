LEVEL := lpm_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/level.mk

ECO_BUILD := $(PROJECT_ROOT)/build/$(LEVEL)_eco
ECO_SCRIPTS := $(PROJECT_ROOT)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/build/eco/rtl/%,$(VERILOG_FILES))
ECO_ORFS_RESULTS := $(ECO_BUILD)/orfs/results/asap7/$(LEVEL)/base
export ECO_START := $(BUILD_DIR)/final.odb
export ECO_FROZEN_SYNTH := $(BUILD_DIR)/synth.v
export ECO_FROZEN_SPEF := $(BUILD_DIR)/final.spef
export ECO_SYNTH := $(ECO_BUILD)/synth.v
HANDOFF := $(PROJECT_ROOT)/build/handoff/eco/$(LEVEL)

# Registers whose inputs the timing report lists before and after: the L3 way compare and parity check
ECO_REPORT_REGISTERS := p3_match_q p3_error_q

.PHONY: eco-frozen-except eco-lane eco-lane-synth eco-lane-route eco-lane-equiv eco-lane-timing eco-lane-handoff

eco-lane: $(ECO_BUILD)/final.gds $(ECO_BUILD)/abstract/$(LEVEL).lef $(ECO_BUILD)/reports/equiv.txt \
          $(ECO_BUILD)/reports/timing_fast.txt

eco_run = mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports && cd $(ECO_BUILD) && \
          $(OPENROAD) $(2) > logs/$(1).log 2>&1 || { tail -20 logs/$(1).log; exit 1; }

# SYNTHESIS
# The patched sources go through the frozen lane's synthesis settings.
eco-lane-synth: $(ECO_BUILD)/synth.v

$(ECO_STAMPS)/synth: FORCE
	$(call stamp,$(ECO_VERILOG_FILES),$(SYNTH_VARS))

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth
	rm -rf $(ECO_BUILD)/orfs
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ECO_BUILD)/orfs NUM_CORES=$(THREADS) \
	  VERILOG_FILES='$(strip $(ECO_VERILOG_FILES))' DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

# ECO ON THE ROUTED LANE
# The frozen lane's database is read and never rebuilt here, since level.mk's own rules would remake it: make
# route-lpm_lane builds it first. Its content is hashed into the stamp.
eco-lane-route: $(ECO_BUILD)/routed.odb

$(ECO_STAMPS)/eco_lane: $(ECO_STAMPS)/synth FORCE
	@for file in $(ECO_START) $(ECO_FROZEN_SYNTH) $(ECO_FROZEN_SPEF); do \
	  test -f $$file || { echo "$$file is missing: make route-lpm_lane builds the frozen lane"; exit 1; }; \
	done
	$(call stamp,$(ECO_START) $(ECO_FROZEN_SYNTH) $(ECO_FROZEN_SPEF) $(ECO_SCRIPTS)/eco_lane.tcl $(ECO_SCRIPTS)/cones.py \
	  $(ECO_SCRIPTS)/netlist.py $(ECO_SCRIPTS)/frozen_parasitics.py $(SCRIPTS)/corners.tcl $(SCRIPTS)/reports.tcl \
	  $(FUNC_SDC),STAGE_DONT_USE SLOW_LIBS FAST_LIBS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN ROUTE_LAYER_ADJUSTMENT,$<)

$(ECO_STAMPS)/eco_route: $(ECO_STAMPS)/eco_lane FORCE
	$(call stamp,$(ECO_SCRIPTS)/held_wires.py $(ECO_SCRIPTS)/guides.tcl $(ECO_SCRIPTS)/eco_route.tcl \
	  $(ECO_SCRIPTS)/eco_join.tcl,ECO_ROUTE_ROUNDS ECO_ROUTE_PASSES,$<)

$(ECO_STAMPS)/eco_cleanup: $(ECO_STAMPS)/eco_route FORCE
	$(call stamp,$(ECO_SCRIPTS)/guides.tcl $(ECO_SCRIPTS)/eco_cleanup.tcl $(ECO_SCRIPTS)/cleanup_pins.txt,ECO_CLEANUP_STEPS \
	  ECO_CLEANUP_ATTEMPTS,$<)

$(ECO_BUILD)/eco/unrouted.def: $(ECO_STAMPS)/eco_lane | $(ECO_BUILD)/synth.v
	$(call eco_run,eco_lane,$(ECO_SCRIPTS)/eco_lane.tcl)

# The wires that stay are made special in a copy of the lane, the router routes the rest there, and its nets are
# spliced back into the edited lane. A further round routes the nets named in the last round's markers again,
# every other wire held. On LE1 a second round did worse than the first ended, so one round is the default.
ECO_ROUTE_ROUNDS ?= 1
export ECO_ROUTE_PASSES ?= 4
HELD_WIRES := python3 $(ECO_SCRIPTS)/held_wires.py

$(ECO_BUILD)/eco/joined.odb: $(ECO_STAMPS)/eco_route | $(ECO_BUILD)/eco/unrouted.def
	cd $(ECO_BUILD) && cp eco/unrouted.def eco/start.def && cp eco/reroute.txt eco/route_nets.txt && \
	for round in $$(seq $(ECO_ROUTE_ROUNDS)); do \
	  $(HELD_WIRES) hold --input eco/start.def --nets eco/route_nets.txt --lef $(TECH_LEF) --output eco/held.def && \
	  HELD_DEF=eco/held.def GUIDES=eco/unrouted.guides ROUTED_DEF=eco/rerouted.def $(OPENROAD) $(ECO_SCRIPTS)/eco_route.tcl \
	    > logs/eco_route_$$round.log 2>&1 || { tail -20 logs/eco_route_$$round.log; exit 1; }; \
	  grep -E "Number of violations|Detailed route" logs/eco_route_$$round.log; \
	  $(HELD_WIRES) splice --input eco/start.def --nets eco/route_nets.txt --routed eco/rerouted.def \
	    --output eco/routed.def && cp eco/routed.def eco/start.def || exit 1; \
	  grep -q "^violation type:" reports/eco_route_drc.rpt || break; \
	  $(HELD_WIRES) markers --report reports/eco_route_drc.rpt --nets eco/route_nets.txt || exit 1; \
	done
	$(call eco_run,eco_join,$(ECO_SCRIPTS)/eco_join.tcl)

# Held wires cannot move, so the held route ends with markers where a dense tile needed its neighbours moved.
# The clean-up routes the joined lane with every wire regular, and only the tiles that hold a marker are worked.
ECO_CLEANUP_STEPS ?= 12

CLEANUP := $(ECO_SCRIPTS)/eco_cleanup.tcl

# The clean-up on L11's ECO stopped in its third step on a pin without an access point (DRT-1231), on a frozen
# net whose wire the ECO had kept. Such a net loses its wires and is routed again from its guide. The pins come
# from eco/cleanup_pins.txt, and each further pin that a clean-up stops on is added and the clean-up started
# again, up to ECO_CLEANUP_ATTEMPTS times.
ECO_CLEANUP_ATTEMPTS ?= 4
CLEANUP_PINS := $(ECO_SCRIPTS)/cleanup_pins.txt

$(ECO_BUILD)/eco/cleaned.odb: $(ECO_STAMPS)/eco_cleanup | $(ECO_BUILD)/eco/joined.odb
	cd $(ECO_BUILD) && rm -f $@ && grep -v "^#" $(CLEANUP_PINS) > eco/cleanup_pins.txt && \
	for attempt in $$(seq $(ECO_CLEANUP_ATTEMPTS)); do \
	  CLEANUP_INPUT=eco/joined.odb CLEANUP_OUTPUT=$@ CLEANUP_REPORT=reports/cleanup_drc.rpt \
	    CLEANUP_PINS=eco/cleanup_pins.txt CLEANUP_STEPS=$(ECO_CLEANUP_STEPS) $(OPENROAD) $(CLEANUP) \
	    > logs/eco_cleanup.log 2>&1 && break; \
	  cp logs/eco_cleanup.log logs/eco_cleanup_$$attempt.log; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' logs/eco_cleanup.log); \
	  test -n "$$pin" || { tail -20 logs/eco_cleanup.log; exit 1; }; \
	  echo "Clean-up attempt $$attempt stopped on DRT-1231 at $$pin"; \
	  ! grep -qxF "$$pin" eco/cleanup_pins.txt || { echo "that pin's net was already routed again"; exit 1; }; \
	  echo "$$pin" >> eco/cleanup_pins.txt; \
	done; test -f $@ || { echo "the clean-up did not end in $(ECO_CLEANUP_ATTEMPTS) attempts"; exit 1; }

# The clean-up can stop on a few markers that its later steps no longer move (one M4 short of a signal against a
# VSS via on LE2). Their signal nets lose their wires and are routed once more between held wires. A new router
# session on the cleaned lane was tried instead and stopped on a pin without an access point (DRT-1231).
# The held route's report missed two corner spacings on M3 that the mended net made against held neighbours on
# LE2. Each round therefore ends with the router's check of the joined lane over the mended nets, and the next
# round routes them again with a routing blockage over each spot found, grown by its layer's spacing. On LE3 the
# second round left none.
ECO_MEND_ROUNDS ?= 3
MEND_WIRES := python3 $(ECO_SCRIPTS)/mend_wires.py

# Nets with a shape outside the frozen lane's obstruction, which the top's routing keeps clear of, are mended too,
# with blockages over the strip beyond that obstruction.
FROZEN_LEF := $(BUILD_DIR)/abstract/lpm_lane.lef
EDGES = $(MEND_WIRES) edges --frozen $(BUILD_DIR)/final.def --frozen-lef $(FROZEN_LEF) --lef $(TECH_LEF)

$(ECO_STAMPS)/eco_mend: $(ECO_STAMPS)/eco_cleanup FORCE
	$(call stamp,$(ECO_SCRIPTS)/eco_mend.tcl $(ECO_SCRIPTS)/held_wires.py $(ECO_SCRIPTS)/mend_wires.py \
	  $(ECO_SCRIPTS)/guides.tcl $(ECO_SCRIPTS)/eco_route.tcl $(FROZEN_LEF),ECO_ROUTE_PASSES ECO_MEND_ROUNDS,$<)

$(ECO_BUILD)/routed.odb: $(ECO_STAMPS)/eco_mend | $(ECO_BUILD)/eco/cleaned.odb
	cd $(ECO_BUILD) && STEP=write $(OPENROAD) $(ECO_SCRIPTS)/eco_mend.tcl > logs/eco_mend_write.log 2>&1 \
	  || { tail -20 logs/eco_mend_write.log; exit 1; }
	cd $(ECO_BUILD) && $(EDGES) --input eco/cleaned.def --nets eco/edge_nets.txt --output eco/edge_spots.txt
	cd $(ECO_BUILD) && if grep -q "^violation type:" reports/cleanup_drc.rpt || test -s eco/edge_nets.txt; then \
	  $(HELD_WIRES) markers --report reports/cleanup_drc.rpt --nets eco/marker_nets.txt && \
	  sort -u eco/marker_nets.txt eco/edge_nets.txt > eco/mend_nets.txt && \
	  $(HELD_WIRES) hold --input eco/cleaned.def --nets eco/mend_nets.txt --lef $(TECH_LEF) --output eco/mend_held.def && \
	  cp eco/edge_spots.txt eco/mend_spots.txt || exit 1; \
	  for round in $$(seq $(ECO_MEND_ROUNDS)); do \
	    $(MEND_WIRES) block --input eco/mend_held.def --spots eco/mend_spots.txt --output eco/mend_blocked.def && \
	    HELD_DEF=eco/mend_blocked.def GUIDES=eco/unrouted.guides ROUTED_DEF=eco/mend_routed.def \
	      $(OPENROAD) $(ECO_SCRIPTS)/eco_route.tcl > logs/eco_mend_route_$$round.log 2>&1 \
	      || { tail -20 logs/eco_mend_route_$$round.log; exit 1; }; \
	    grep -E "Number of violations|Detailed route" logs/eco_mend_route_$$round.log; \
	    $(HELD_WIRES) splice --input eco/cleaned.def --nets eco/mend_nets.txt --routed eco/mend_routed.def \
	      --output eco/mended.def || exit 1; \
	    STEP=read $(OPENROAD) $(ECO_SCRIPTS)/eco_mend.tcl > logs/eco_mend_read_$$round.log 2>&1 \
	      || { tail -20 logs/eco_mend_read_$$round.log; exit 1; }; \
	    $(MEND_WIRES) spots --report reports/mend_check.rpt --nets eco/mend_nets.txt --lef $(TECH_LEF) \
	      --output eco/mend_found.txt || exit 1; \
	    test -s eco/mend_found.txt || break; \
	    cat eco/mend_found.txt >> eco/mend_spots.txt; \
	  done; \
	  test ! -s eco/mend_found.txt || { cat eco/mend_found.txt; echo "spots left after $(ECO_MEND_ROUNDS) rounds"; exit 1; }; \
	  $(EDGES) --input eco/mended.def --nets eco/edge_left.txt --output eco/edge_left_spots.txt && \
	  test ! -s eco/edge_left.txt || { echo "nets still outside the frozen obstruction"; exit 1; }; \
	else \
	  cp reports/cleanup_drc.rpt reports/route_drc.rpt && cp eco/cleaned.odb $@; \
	fi

# FINISHING
# The flow's own routed ECO, finishing, stream and abstract steps, run in the ECO's folder.
$(ECO_STAMPS)/eco: $(ECO_STAMPS)/eco_mend FORCE
	$(call stamp,$(SCRIPTS)/eco.tcl $(SCRIPTS)/corners.tcl $(FUNC_SDC),ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
	  ECO_CLOCK_SPREAD ECO_CLOCK_SLEW ECO_PIPE_PORTS ECO_PIPE_SLACK,$<)

$(ECO_STAMPS)/finish: $(ECO_STAMPS)/eco FORCE
	$(call stamp,$(SCRIPTS)/finish.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/reports.tcl $(FUNC_SDC),$(FINISH_VARS),$<)

$(ECO_STAMPS)/stream: $(ECO_STAMPS)/finish FORCE
	$(call stamp,$(SCRIPTS)/stream.py,$(STREAM_VARS),$<)

$(ECO_STAMPS)/abstract: $(ECO_STAMPS)/finish FORCE
	$(call stamp,$(SCRIPTS)/abstract.tcl $(SCRIPTS)/timing_model.tcl $(ECO_SCRIPTS)/frozen_obstruction.py $(FROZEN_LEF),,$<)

$(ECO_BUILD)/eco_swaps.txt: $(ECO_STAMPS)/eco | $(ECO_BUILD)/routed.odb
	$(call eco_run,eco,$(SCRIPTS)/eco.tcl)

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/finish | $(ECO_BUILD)/eco_swaps.txt
	$(call eco_run,finish,$(SCRIPTS)/finish.tcl)

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/stream | $(ECO_BUILD)/final.odb
	cd $(ECO_BUILD) && klayout -zz -rd design=$(DESIGN_NAME) -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs='$(STAGE_LEFS)' -rd cells='$(GDS_FILES)' -rd in_def=final.def -rd out=final.gds \
	  -r $(SCRIPTS)/stream.py > logs/stream.log 2>&1 || { tail -20 logs/stream.log; exit 1; }

# The abstract keeps the frozen lane's obstructions, which must hold every shape of the ECO lane, so that the top
# is timed and streamed against the abstract that it was routed with. The sign-off command compares the two, and
# LE8's own obstruction was 24 nm narrower on the west side.
$(ECO_BUILD)/abstract/$(LEVEL).lef: $(ECO_STAMPS)/abstract | $(ECO_BUILD)/final.odb
	$(call eco_run,abstract,$(SCRIPTS)/abstract.tcl)
	python3 $(ECO_SCRIPTS)/frozen_obstruction.py --frozen $(FROZEN_LEF) --eco $@
	cd $(ECO_BUILD) && for corner in slow typical fast; do \
	  CORNER_NAME=$$corner $(OPENROAD) $(SCRIPTS)/timing_model.tcl > logs/timing_model_$$corner.log 2>&1 \
	    || { tail -20 logs/timing_model_$$corner.log; exit 1; }; \
	done

# EQUIVALENCE
# The final netlist against the patched synthesis, register by register, with scan_en held at 0.
eco-lane-equiv: $(ECO_BUILD)/reports/equiv.txt

$(ECO_BUILD)/reports/equiv.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/synth.v
	python3 $(ECO_SCRIPTS)/cones.py --patched $(ECO_BUILD)/synth.v --check $(ECO_BUILD)/final.v \
	  --libs $(SLOW_LIBS) --work $(ECO_BUILD)/equiv > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	cp $(ECO_BUILD)/equiv/equiv.txt $@

# TIMING BEFORE AND AFTER
# One corner a session, on the frozen and the ECO layouts with their own extracted parasitics.
eco-lane-timing: $(ECO_BUILD)/reports/timing_fast.txt

$(ECO_BUILD)/reports/timing_fast.txt: $(ECO_BUILD)/final.odb $(ECO_SCRIPTS)/eco_timing.tcl
	cd $(ECO_BUILD) && for corner in slow fast; do \
	  for layout in frozen eco; do \
	    folder=$$(test $$layout = eco && echo $(ECO_BUILD) || echo $(BUILD_DIR)); \
	    CORNER_NAME=$$corner LAYOUT=$$layout NETLIST=$$folder/final.v SPEF=$$folder/final.spef \
	    REPORT_REGISTERS='$(ECO_REPORT_REGISTERS)' sta -no_init -no_splash -exit $(ECO_SCRIPTS)/eco_timing.tcl \
	      > logs/timing_$${layout}_$$corner.log 2>&1 || { tail -20 logs/timing_$${layout}_$$corner.log; exit 1; }; \
	  done; \
	  cat reports/timing_frozen_$$corner.txt reports/timing_eco_$$corner.txt > reports/timing_$$corner.txt; \
	done

# HAND-OFF
eco-lane-handoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/abstract/$(LEVEL).lef
	$(call handoff_views,$(ECO_BUILD))

# FROZEN CHECK
# The sign-off configuration's except list, written from the ECO stage's list of removed cells.
eco-frozen-except: $(ECO_BUILD)/eco/unrouted.def
	python3 $(ECO_SCRIPTS)/frozen_except.py --cells $(ECO_BUILD)/reports/eco_cells.txt \
	  --config $(PROJECT_ROOT)/signoff/lpm_lane_eco.toml
