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

# POWER GRID
# The logic strip's top VSS rail (y = 9.72 um) lay on the edge of the SRAMs' 1.08 um keep-out, which took away its
# vias to the M5 straps under every SRAM, and VSS dropped 1.61% there against 0.56% on VDD. With half the keep-out
# above and below the SRAMs, the rail keeps its vias.
export SRAM_GRID_HALO = 1.08 0.54 1.08 0.54

# CLOCK TREE
# The flops lie thinly along the SRAM row, so leaf buffers farther than this (um) from their flops are moved to
# them, and wider groups of flops are split.
export CLOCK_LEAF_SPAN = 24
export CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L
# The eighteen gated branches came out of the tree builder with 128 ps between the earliest and latest flops,
# so the leaves are balanced towards this spread (ps) after the tree.
export CLOCK_SPREAD = 40

# REPAIR
# Routed scan and data nets from weak flop outputs read up to 47% more slew than at global route, and the
# upd_* registers missed input hold by 5 ps in the extracted layout. The delay cells that mend that hold take
# setup slack from the upd_valid paths, which met sign-off by 0.2 ps before. Margins of 40 and 25 ps left one
# flop that detailed placement could not legalise in the gap between two SRAMs after the tree.
export SETUP_MARGIN = 30
export SLEW_MARGIN = 30
export HOLD_MARGIN = 15

# ROUTING
# With 25% of each layer held back, 40 global-route overflows remained where bank 0's read words turn into the
# west column, at 41% usage over the whole partition.
export ROUTE_ADJUSTMENT = 0.15

# PLACEMENT
export PLACE_DENSITY = 0.60
export READ_STAGE_SLACK = 0
