LEVEL ?= lpm_lane
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN_CONFIG := $(PROJECT_ROOT)/flow/config/$(LEVEL).mk
include $(DESIGN_CONFIG)
include $(PLATFORM_DIR)/config.mk

export BUILD_DIR := $(PROJECT_ROOT)/build/$(LEVEL)
export THREADS
export QT_QPA_PLATFORM := offscreen
SCRIPTS := $(PROJECT_ROOT)/flow/scripts
ORFS_RESULTS := $(BUILD_DIR)/orfs/results/asap7/$(LEVEL)/base

.DELETE_ON_ERROR:
.PHONY: synth floorplan place global_place scan_stitch cts global_route detailed_route hold_route route abstract handoff record route_record FORCE

# LIBRARIES
# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is barred here and on every later stage.
SYNTH_DONT_USE := $(DONT_USE_CELLS) DFFHQx4_ASAP7*
export STAGE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
export STAGE_LEFS := $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export SLOW_LIBS := $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIBS := $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIBS := $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FUNC_SDC := $(PROJECT_ROOT)/flow/sdc/$(LEVEL).func.sdc

ifeq ($(LEVEL),lpm_top)
BLOCK_NAMES := lpm_lane lpm_engine
export STAGE_LEFS += $(foreach b,$(BLOCK_NAMES),$(PROJECT_ROOT)/build/$(b)/abstract/$(b).lef)
export SLOW_LIBS += $(foreach b,$(BLOCK_NAMES),$(PROJECT_ROOT)/build/$(b)/abstract/$(b)_slow.lib)
export TYPICAL_LIBS += $(foreach b,$(BLOCK_NAMES),$(PROJECT_ROOT)/build/$(b)/abstract/$(b)_typical.lib)
export FAST_LIBS += $(foreach b,$(BLOCK_NAMES),$(PROJECT_ROOT)/build/$(b)/abstract/$(b)_fast.lib)
STREAM_GDS := $(foreach b,$(BLOCK_NAMES),$(PROJECT_ROOT)/build/$(b)/final.gds)
BLOCK_VIEWS := $(foreach b,$(BLOCK_NAMES),$(PROJECT_ROOT)/build/$(b)/abstract/$(b).lef $(PROJECT_ROOT)/build/$(b)/abstract/$(b)_slow.lib \
                                   $(PROJECT_ROOT)/build/$(b)/abstract/$(b)_fast.lib)
endif

# STAGE INPUTS
# A stage runs again when the content of its inputs or of an earlier stage's inputs changes, never for a date alone.
SYNTH_VARS := DESIGN_NAME VERILOG_FILES SYNTH_BLACKBOXES ADDITIONAL_LIBS ABC_CLOCK_PERIOD_IN_PS CORNER \
              SYNTH_HDL_FRONTEND SYNTH_ARGS ADDER_MAP_FILE ASAP7_USE_VT SYNTH_DONT_USE
FLOORPLAN_VARS := DIE_OUTLINE ENGINE_PIN_CHANNEL MOUTH_KEEPOUT SOUTH_STRIP_SHARE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CHANNEL_WIDTH MAX_CHANNEL_WIDTH MACRO_HALO LOGIC_MIN_WIDTH \
                  LOGIC_MIN_HEIGHT PAIR_GAP PLACE_SITE TAP_CELL \
                  TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL STAGE_LEFS
PLACE_VARS := PLACE_DENSITY PLACE_OVERFLOW STAGE_DONT_USE SLOW_LIBS UNTIMED_ENDPOINTS
REPAIR_VARS := READ_STAGE_SLACK WRITE_STAGE_SLACK
CTS_VARS := FAST_LIBS CLOCK_BUFFER CLOCK_ROOT_BUFFER CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_LEAF_SPAN CLOCK_LEAF_BUFFER CLOCK_INSERTION \
            CLOCK_SPREAD SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN
CTS_VARS += $(if $(filter lpm_top,$(LEVEL)),CLOCK_TAP_LATE)
FINISH_VARS := FILL_CELLS SETUP_MARGIN HOLD_MARGIN
STREAM_VARS := GDS_FILES STREAM_GDS

define stamp
	@mkdir -p $(dir $@)
	@{ $(foreach v,$(2),echo '$(v)=$($(v))';) cat /dev/null $(3); sha256sum /dev/null $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

STAMPS := $(BUILD_DIR)/stamps
FLOORPLAN_SCRIPT := $(if $(filter lpm_top,$(LEVEL)),floorplan_top,floorplan)
# The top's tree drives partitions, whose clock pins carry their own insertion delay, and no SRAM.
CTS_SCRIPT := $(if $(filter lpm_top,$(LEVEL)),cts_top,cts)

$(STAMPS)/synth: FORCE
	$(call stamp,$(VERILOG_FILES),$(SYNTH_VARS))

$(STAMPS)/floorplan: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(SCRIPTS)/$(FLOORPLAN_SCRIPT).tcl $(SCRIPTS)/common.tcl $(BUILD_DIR)/synth.v $(BLOCK_VIEWS),$(FLOORPLAN_VARS))

$(STAMPS)/scan: $(STAMPS)/floorplan FORCE
	$(call stamp,$(SCRIPTS)/scan.tcl,,$<)

$(STAMPS)/pdn: $(STAMPS)/scan FORCE
	$(call stamp,$(SCRIPTS)/pdn.tcl,SRAM_GRID_HALO,$<)

$(STAMPS)/global_place: $(STAMPS)/pdn FORCE
	$(call stamp,$(SCRIPTS)/global_place.tcl $(FUNC_SDC),$(PLACE_VARS),$<)

$(STAMPS)/place: $(STAMPS)/global_place FORCE
	$(call stamp,$(SCRIPTS)/place.tcl,$(REPAIR_VARS),$<)

$(STAMPS)/scan_stitch: $(STAMPS)/place FORCE
	$(call stamp,$(SCRIPTS)/scan_stitch.tcl,,$<)

$(STAMPS)/cts: $(STAMPS)/scan_stitch FORCE
	$(call stamp,$(SCRIPTS)/$(CTS_SCRIPT).tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/reports.tcl $(FUNC_SDC) \
	  $(if $(CLOCK_SPREAD),$(SCRIPTS)/clock_balance.tcl) $(CLOCK_INSERTION_FILES),$(CTS_VARS),$<)

$(STAMPS)/global_route: $(STAMPS)/cts FORCE
	$(call stamp,$(SCRIPTS)/global_route.tcl $(if $(ROUTE_HOLD_PATCH),$(SCRIPTS)/hold_patch.tcl) $(if $(SLEW_PATCH_MARGIN),$(SCRIPTS)/slew_patch.tcl $(SCRIPTS)/slew_repeaters.tcl),ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENT \
	  ROUTE_ITERATIONS ROUTE_ALLOW_OVERFLOW ROUTE_SKIP_REPAIR ROUTE_SETUP_REPAIR ROUTE_SPARE_LAYER ROUTE_PLAIN_GATE_NETS ROUTE_HOLD_PATCH HOLD_PATCH_MARGIN SLEW_PATCH_MARGIN ROUTE_CLOSED_SIDES,$<)

$(STAMPS)/route: $(STAMPS)/global_route FORCE
	$(call stamp,$(SCRIPTS)/route.tcl $(if $(ROUTED_HOLD_MARGIN),$(SCRIPTS)/hold_route.tcl),ROUTE_END_ITERATION \
	  ROUTE_REPORT_STEP $(if $(ROUTED_HOLD_MARGIN),ROUTED_HOLD_MARGIN ECO_SETUP_MARGIN HOLD_ROUTE_ATTEMPTS),$<)

$(STAMPS)/eco: $(STAMPS)/route FORCE
	$(call stamp,$(SCRIPTS)/eco.tcl $(SCRIPTS)/corners.tcl $(FUNC_SDC),ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_READ_SLACK ECO_WRITE_SLACK \
	  ECO_CLOCK_SPREAD ECO_CLOCK_SLEW ECO_PIPE_PORTS ECO_PIPE_SLACK,$<)

$(STAMPS)/finish: $(STAMPS)/eco FORCE
	$(call stamp,$(SCRIPTS)/finish.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/reports.tcl $(FUNC_SDC),$(FINISH_VARS),$<)

$(STAMPS)/stream: $(STAMPS)/finish FORCE
	$(call stamp,$(SCRIPTS)/stream.py $(STREAM_GDS),$(STREAM_VARS),$<)

$(STAMPS)/abstract: $(STAMPS)/finish FORCE
	$(call stamp,$(SCRIPTS)/abstract.tcl $(SCRIPTS)/timing_model.tcl,,$<)

# SYNTHESIS
# ORFS runs in a clean environment, because this file's exports would be added to its own a second time.
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	rm -rf $(BUILD_DIR)/orfs
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(THREADS) \
	  VERILOG_FILES='$(strip $(VERILOG_FILES))' DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(if $(SYNTH_BLACKBOXES),python3 $(SCRIPTS)/strip_parameters.py $@ $(SYNTH_BLACKBOXES))
	python3 $(SCRIPTS)/synth_cells.py $(LEVEL) $(BUILD_DIR)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt $(PROJECT_ROOT)/runs/synth_cells.txt

# OWN STAGES
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
run_stage = mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports && cd $(BUILD_DIR) && \
            $(OPENROAD) $(SCRIPTS)/$(1).tcl > logs/$(1).log 2>&1 || { tail -20 logs/$(1).log; exit 1; }

floorplan: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/placed.odb
scan_stitch: $(BUILD_DIR)/stitched.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detailed_route: $(BUILD_DIR)/routed.odb
route: $(BUILD_DIR)/final.gds
abstract: $(BUILD_DIR)/abstract/$(LEVEL).lef

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,$(FLOORPLAN_SCRIPT))

$(BUILD_DIR)/scan.odb: $(STAMPS)/scan | $(BUILD_DIR)/floorplan.odb
	$(call run_stage,scan)

$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn | $(BUILD_DIR)/scan.odb
	$(call run_stage,pdn)

$(BUILD_DIR)/global_place.odb: $(STAMPS)/global_place | $(BUILD_DIR)/pdn.odb
	$(call run_stage,global_place)

$(BUILD_DIR)/placed.odb: $(STAMPS)/place | $(BUILD_DIR)/global_place.odb
	$(call run_stage,place)

$(BUILD_DIR)/stitched.odb: $(STAMPS)/scan_stitch | $(BUILD_DIR)/placed.odb
	$(call run_stage,scan_stitch)

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts | $(BUILD_DIR)/stitched.odb
	$(call run_stage,$(CTS_SCRIPT))

$(BUILD_DIR)/global_route.odb: $(STAMPS)/global_route | $(BUILD_DIR)/cts.odb
	$(call run_stage,global_route)

$(BUILD_DIR)/routed.odb: $(STAMPS)/route | $(BUILD_DIR)/global_route.odb
	$(call run_stage,route)
ifneq ($(ROUTED_HOLD_MARGIN),)
	mv $@ $(BUILD_DIR)/detailed.odb
	$(hold_route_steps)
endif

# A level with ROUTED_HOLD_MARGIN gives the routed layout delay cells where extracted hold is below that margin,
# and routes them. A route that stops on a pin without an access point (DRT-1231) is started again with that
# pin's net routed anew, up to HOLD_ROUTE_ATTEMPTS times.
HOLD_ROUTE_ATTEMPTS ?= 4

define hold_route_steps
	cd $(BUILD_DIR) && rm -f routed.odb && HOLD_ROUTE_STEP=find $(OPENROAD) $(SCRIPTS)/hold_route.tcl \
	  > logs/hold_route_find.log 2>&1 || { tail -20 logs/hold_route_find.log; exit 1; }
	cd $(BUILD_DIR) && : > reports/hold_route_pins.txt && \
	for attempt in $$(seq $(HOLD_ROUTE_ATTEMPTS)); do \
	  HOLD_ROUTE_STEP=route HOLD_ROUTE_PINS=reports/hold_route_pins.txt $(OPENROAD) $(SCRIPTS)/hold_route.tcl \
	    > logs/hold_route.log 2>&1 && break; \
	  cp logs/hold_route.log logs/hold_route_$$attempt.log; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' logs/hold_route.log); \
	  test -n "$$pin" || { tail -20 logs/hold_route.log; exit 1; }; \
	  echo "Routed hold repair, attempt $$attempt, stopped on DRT-1231 at $$pin"; \
	  ! grep -qxF "$$pin" reports/hold_route_pins.txt || { echo "that pin's net was already routed again"; exit 1; }; \
	  echo "$$pin" >> reports/hold_route_pins.txt; \
	done; test -f routed.odb || { echo "the routed hold repair did not end in $(HOLD_ROUTE_ATTEMPTS) attempts"; exit 1; }
endef

# The repair alone, on a detailed route kept as detailed.odb
hold_route: | $(BUILD_DIR)/detailed.odb
	$(hold_route_steps)

# Threshold-voltage swaps on the extracted routed layout, listed for the finishing stage
$(BUILD_DIR)/eco_swaps.txt: $(STAMPS)/eco | $(BUILD_DIR)/routed.odb
	$(call run_stage,eco)

$(BUILD_DIR)/final.odb: $(STAMPS)/finish | $(BUILD_DIR)/eco_swaps.txt
	$(call run_stage,finish)

# KLayout reads the DEF with the stage's LEFs and puts the cells' own layouts under their instances.
$(BUILD_DIR)/final.gds: $(STAMPS)/stream | $(BUILD_DIR)/final.odb
	cd $(BUILD_DIR) && klayout -zz -rd design=$(DESIGN_NAME) -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs='$(STAGE_LEFS)' -rd cells='$(GDS_FILES) $(STREAM_GDS)' -rd in_def=final.def -rd out=final.gds \
	  -r $(SCRIPTS)/stream.py > logs/stream.log 2>&1 || { tail -20 logs/stream.log; exit 1; }

$(BUILD_DIR)/abstract/$(LEVEL).lef: $(STAMPS)/abstract | $(BUILD_DIR)/final.odb
	$(call run_stage,abstract)
	cd $(BUILD_DIR) && for corner in slow typical fast; do \
	  CORNER_NAME=$$corner $(OPENROAD) $(SCRIPTS)/timing_model.tcl > logs/timing_model_$$corner.log 2>&1 \
	    || { tail -20 logs/timing_model_$$corner.log; exit 1; }; \
	done

# HAND-OFF VIEWS
# Layout, netlist, parasitics, constraints by mode and pin order, and for a partition its abstract, one timing view
# a corner and its port budgets. The ECO's makefiles call the same recipe on their own build folder, with the views
# going to build/handoff/eco, so that those of the frozen design stay beside them.
HANDOFF_ROOT ?= $(PROJECT_ROOT)/build/handoff
HANDOFF := $(HANDOFF_ROOT)/$(LEVEL)
PARTITION := $(if $(filter lpm_top,$(LEVEL)),,yes)

define handoff_views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(1)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(1)/final.v $(HANDOFF)/$(LEVEL).v
	cp $(1)/final.spef $(HANDOFF)/$(LEVEL).spef
	cp $(PROJECT_ROOT)/flow/sdc/$(LEVEL).func.sdc $(PROJECT_ROOT)/flow/sdc/$(LEVEL).shift.sdc $(HANDOFF)/
	$(if $(PARTITION),cp $(1)/abstract/$(LEVEL).lef $(1)/abstract/$(LEVEL)_*.lib $(HANDOFF)/)
	cd $(1) && PIN_ORDER_FILE=$(HANDOFF)/$(LEVEL).pins.txt $(OPENROAD) $(SCRIPTS)/pin_order.tcl > logs/pin_order.log 2>&1 \
	  || { tail -20 logs/pin_order.log; exit 1; }
	$(if $(PARTITION),cd $(1) && BUDGET_FILE=$(HANDOFF)/$(LEVEL).budgets.txt \
	  BUDGET_SDCS='func $(PROJECT_ROOT)/flow/sdc/$(LEVEL).func.sdc shift $(PROJECT_ROOT)/flow/sdc/$(LEVEL).shift.sdc' \
	  $(OPENROAD) $(SCRIPTS)/port_budgets.tcl > logs/port_budgets.log 2>&1 || { tail -20 logs/port_budgets.log; exit 1; })
endef

handoff: $(BUILD_DIR)/final.gds $(if $(PARTITION),$(BUILD_DIR)/abstract/$(LEVEL).lef)
	$(call handoff_views,$(BUILD_DIR))

# RUN RECORD
record: $(BUILD_DIR)/placed.odb
	mkdir -p $(PROJECT_ROOT)/runs/images
	cd $(BUILD_DIR)/reports && { cat place_summary.txt; echo; echo "Worst path"; echo; sed -n '1,/slack/p' place_paths.txt; \
	  echo; echo "Worst path from an SRAM output"; echo; sed -n '1,/slack/p' place_macro_paths.txt; } > $(PROJECT_ROOT)/runs/$(LEVEL).place.txt
	cp $(BUILD_DIR)/reports/placed.png $(PROJECT_ROOT)/runs/images/$(LEVEL).placed.png

route_record: $(BUILD_DIR)/final.gds
	mkdir -p $(PROJECT_ROOT)/runs/images
	cd $(BUILD_DIR) && { cat reports/route_summary.txt; echo; echo "Global route"; echo; \
	  sed -n '/Final congestion report/,/^Total/p' logs/global_route.log; echo; \
	  echo "Clock skew"; echo; cat reports/route_skew.txt; echo; \
	  echo "Routed ECO"; echo; cat reports/eco.txt; echo; \
	  echo "Worst paths"; echo; awk '/^(Startpoint|Endpoint|Path Type|Corner)/ {print} /slack \(/ {print; print ""}' reports/route_paths.txt; } \
	  > $(PROJECT_ROOT)/runs/$(LEVEL).route.txt
	cp $(BUILD_DIR)/reports/routed.png $(PROJECT_ROOT)/runs/images/$(LEVEL).routed.png
