FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLOW_ROOT)/flow/config/common.mk

# SYNTHESIS
export DESIGN_NAME = lpm_engine
export DESIGN_NICKNAME = lpm_engine
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*_pkg.sv)) \
                       $(sort $(wildcard $(FLOW_ROOT)/rtl/lpm_engine*.sv)) \
                       $(addprefix $(FLOW_ROOT)/rtl/,lpm_sram_256x128.sv lpm_clock_gate.sv lpm_sync.sv)
export SDC_FILE = $(FLOW_ROOT)/flow/sdc/lpm_engine.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.61
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.08
export PAIR_GAP = 4.32
export LOGIC_MIN_WIDTH = 10.8
export LOGIC_MIN_HEIGHT = 8.64
export MAX_ROUTING_LAYER = M6

# CLOCK TREE
# The flops lie thinly along the SRAM row, so leaf buffers farther than this (um) from their flops are moved to
# them, and wider groups of flops are split.
export CLOCK_LEAF_SPAN = 24
export CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L

# ROUTING
# With 25% of each layer held back, 40 global-route overflows remained where bank 0's read words turn into the
# west column, at 41% usage over the whole partition.
export ROUTE_ADJUSTMENT = 0.15

# PLACEMENT
export PLACE_DENSITY = 0.60
export READ_STAGE_SLACK = 0
