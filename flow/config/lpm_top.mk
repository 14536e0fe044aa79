FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLOW_ROOT)/flow/config/common.mk

# SYNTHESIS
export DESIGN_NAME = lpm_top
export DESIGN_NICKNAME = lpm_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*_pkg.sv)) \
                       $(sort $(filter-out %_pkg.sv,$(wildcard $(FLOW_ROOT)/rtl/lpm_*.sv)))
export SYNTH_BLACKBOXES = lpm_lane lpm_engine
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SDC_FILE = $(FLOW_ROOT)/flow/sdc/lpm_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export CORE_UTILIZATION = 50
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.08
export CHANNEL_WIDTH = 10.8
export MAX_CHANNEL_WIDTH = 12
export LOGIC_MIN_WIDTH = 5.4
export LOGIC_MIN_HEIGHT = 2.16
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.58
export READ_STAGE_SLACK = 0

# ROUTING
# The top's own logic lies in a 17.7 um column and two 6.5 um strips, and every signal that crosses a
# partition has M7 alone. With 25% of each layer held back the global route did not clear its overflow in
# 25 iterations, so 10% is held back, and the overflow that remains goes to the detailed router and the
# sign-off record.
export ROUTE_ADJUSTMENT = 0.10
export ROUTE_ALLOW_OVERFLOW = 1
# The detailed router stops after pass 3 (the passes count from 0), with the markers that remain in the record.
export ROUTE_END_ITERATION = 3
