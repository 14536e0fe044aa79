LEVEL := lpm_top
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/level.mk

ECO_BUILD := $(PROJECT_ROOT)/build/$(LEVEL)_eco
ECO_SCRIPTS := $(PROJECT_ROOT)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCH := $(ECO_SCRIPTS)/lpm_lane.patch
ECO_START := $(BUILD_DIR)/final.odb
HANDOFF := $(PROJECT_ROOT)/build/handoff/eco/$(LEVEL)

# ECO LANE VIEWS
# The top is timed, finished and streamed with the ECO lane's abstract, Liberty views and layout in place of the
# frozen lane's. ECO_LANE and FROZEN_LANE_LEF can point at another pair of lane views for a trial.
FROZEN_LANE := $(PROJECT_ROOT)/build/lpm_lane
ECO_LANE ?= $(PROJECT_ROOT)/build/lpm_lane_eco
FROZEN_LANE_LEF ?= $(FROZEN_LANE)/abstract/lpm_lane.lef
ECO_LANE_VIEWS := $(ECO_LANE)/abstract/lpm_lane.lef $(foreach corner,slow typical fast,$(ECO_LANE)/abstract/lpm_lane_$(corner).lib) \
                  $(ECO_LANE)/final.gds

eco_lane = $(patsubst $(FROZEN_LANE)/%,$(ECO_LANE)/%,$(1))
export STAGE_LEFS := $(call eco_lane,$(STAGE_LEFS))
export SLOW_LIBS := $(call eco_lane,$(SLOW_LIBS))
export TYPICAL_LIBS := $(call eco_lane,$(TYPICAL_LIBS))
export FAST_LIBS := $(call eco_lane,$(FAST_LIBS))
STREAM_GDS := $(call eco_lane,$(STREAM_GDS))
CLOCK_INSERTION_FILES := $(call eco_lane,$(CLOCK_INSERTION_FILES))

ifneq ($(words $(filter $(ECO_LANE_VIEWS),$(STAGE_LEFS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(STREAM_GDS))),5)
$(error the top's views do not name the frozen lane's as $(FROZEN_LANE)/..., so the ECO lane's cannot replace them)
endif
ifneq ($(filter $(FROZEN_LANE)/%,$(STAGE_LEFS) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(STREAM_GDS)),)
$(error a frozen lane view is left among the top's views)
endif

.PHONY: eco-top eco-top-handoff

eco-top: $(ECO_BUILD)/final.gds
	@cat $(ECO_BUILD)/reports/eco.txt

eco_run = mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports && cd $(ECO_BUILD) && \
          $(OPENROAD) $(SCRIPTS)/$(1).tcl > logs/$(1).log 2>&1 || { tail -20 logs/$(1).log; exit 1; }

# START
# The frozen top's finished database is read and never rebuilt here: make route-lpm_top builds it, and make
# eco-lane the ECO lane. Their content is hashed into the stamp.
FROZEN_FILES := $(ECO_START) $(BUILD_DIR)/reports/route_drc.rpt

$(ECO_STAMPS)/start: FORCE
	@for file in $(FROZEN_FILES); do \
	  test -f $$file || { echo "$$file is missing: make route-lpm_top builds the frozen top"; exit 1; }; \
	done
	@for file in $(ECO_LANE_VIEWS); do \
	  test -f $$file || { echo "$$file is missing: make eco-lane builds the ECO lane"; exit 1; }; \
	done
	$(call stamp,$(FROZEN_FILES) $(FROZEN_LANE_LEF) $(ECO_LANE_VIEWS) $(ECO_PATCH) $(ECO_SCRIPTS)/abstract_compare.py,)

# The patch touches only the lane's sources, which the top's synthesis keeps as a black box, so the frozen top's
# netlist stands and the top is not synthesized again.
# The top's database keeps the lane master that it was built with, because read_db replaces whatever LEF was read
# before it. That master must equal the ECO lane's abstract in outline, pins, layers and obstructions, and so must
# the frozen lane's abstract. Then every shape that the top was placed and routed against is unchanged, and only
# the Liberty views and the layout under the lane instances change.
# The wires are the frozen top's, so its router report stands for the finishing stage's marker count.
$(ECO_BUILD)/routed.odb: $(ECO_STAMPS)/start
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@outside=$$(grep '^+++ ' $(ECO_PATCH) | grep -v '^+++ b/rtl/lpm_lane[_.]'); \
	  test -s $(ECO_PATCH) && test -z "$$outside" || { echo "$(ECO_PATCH) changes more than the lane: $$outside"; exit 1; }
	python3 $(ECO_SCRIPTS)/abstract_compare.py --tech $(TECH_LEF) --frozen $(FROZEN_LANE_LEF) \
	  --eco $(ECO_LANE)/abstract/lpm_lane.lef --database $(ECO_START) > $(ECO_BUILD)/reports/lane_abstract.log 2>&1; \
	  status=$$?; grep -E '^(ok|MISS|note|CHECK|      )' $(ECO_BUILD)/reports/lane_abstract.log \
	  | tee $(ECO_BUILD)/reports/lane_abstract.txt; test $$status -eq 0
	cp $(BUILD_DIR)/reports/route_drc.rpt $(ECO_BUILD)/reports/route_drc.rpt
	cp $(ECO_START) $@.copy && mv $@.copy $@

# ROUTED ECO AND FINISHING
# The flow's own threshold-voltage swaps, timed with the ECO lane's views, then its finishing stage. The
# partitions' clock taps are tuned again with the lane's new timing view in place.
$(ECO_STAMPS)/eco: $(ECO_STAMPS)/start FORCE
	$(call stamp,$(SCRIPTS)/eco.tcl $(SCRIPTS)/corners.tcl $(FUNC_SDC),STAGE_LEFS SLOW_LIBS FAST_LIBS CLOCK_INSERTION \
	  CLOCK_TAP_LATE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_READ_SLACK ECO_WRITE_SLACK,$<)

$(ECO_STAMPS)/finish: $(ECO_STAMPS)/eco FORCE
	$(call stamp,$(SCRIPTS)/finish.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/reports.tcl $(FUNC_SDC),$(FINISH_VARS),$<)

$(ECO_STAMPS)/stream: $(ECO_STAMPS)/finish FORCE
	$(call stamp,$(SCRIPTS)/stream.py $(STREAM_GDS),$(STREAM_VARS) STAGE_LEFS,$<)

$(ECO_BUILD)/eco_swaps.txt: $(ECO_STAMPS)/eco | $(ECO_BUILD)/routed.odb
	$(call eco_run,eco)

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/finish | $(ECO_BUILD)/eco_swaps.txt
	$(call eco_run,finish)

# STREAM
# The lane instances take the ECO lane's layout.
$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/stream | $(ECO_BUILD)/final.odb
	cd $(ECO_BUILD) && klayout -zz -rd design=$(DESIGN_NAME) -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd lefs='$(STAGE_LEFS)' -rd cells='$(GDS_FILES) $(STREAM_GDS)' -rd in_def=final.def -rd out=final.gds \
	  -r $(SCRIPTS)/stream.py > logs/stream.log 2>&1 || { tail -20 logs/stream.log; exit 1; }

# HAND-OFF
eco-top-handoff: $(ECO_BUILD)/final.gds
	$(call handoff_views,$(ECO_BUILD))
