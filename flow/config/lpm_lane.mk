FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLOW_ROOT)/flow/config/common.mk

# SYNTHESIS
export DESIGN_NAME = lpm_lane
export DESIGN_NICKNAME = lpm_lane
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(FLOW_ROOT)/rtl/*_pkg.sv)) \
                       $(sort $(wildcard $(FLOW_ROOT)/rtl/lpm_lane*.sv)) \
                       $(addprefix $(FLOW_ROOT)/rtl/,lpm_sram_256x64.sv lpm_clock_gate.sv lpm_sync.sv)
export SDC_FILE = $(FLOW_ROOT)/flow/sdc/lpm_lane.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ABC_CLOCK_PERIOD_IN_PS = 889

# FLOORPLAN
export CORE_UTILIZATION = 54
# Portrait, so that the two lanes of a row fit within the engine's width and the top reaches about 2:1
export DIE_OUTLINE = 78.192 108.000
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.08
export LOGIC_MIN_WIDTH = 21.6
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
# The read stage keeps this much setup slack (ps) at placement for the parity check of the later change.
export READ_STAGE_SLACK = 150
# The SRAM write side keeps this much (ps) at placement, because the later change adds one XOR level there and
# the write enable lost 48 ps from placement to the routed layout (L7).
export WRITE_STAGE_SLACK = 100

# REPAIR
# The fill-index paths lost 44 ps from global route to the extracted layout, so repair before routing keeps
# this setup margin (ps). Slew is repaired to 70% of the limit, because L9's route read 15 pins up to 342 ps at
# sign-off after a repair to 80%.
export SETUP_MARGIN = 60
export SLEW_MARGIN = 30

# ROUTING
# With 25% held back on every layer, the first detailed-route pass left 13,057 markers, most of them on M2 and
# M3, which carried 52% and 61% of their tracks while M6 carried 7.5%. More of M2 and M3 is held back here.
export ROUTE_LAYER_ADJUSTMENT = M2 0.55 M3 0.45 M4 0.2 M5 0.2 M6 0.15
export ROUTE_PLAIN_GATE_NETS = 1

# ROUTED ECO
# The routed lane keeps the parity change's margins at the slow corner (ps): the read stage for the check beside
# the key compare, and the SRAM write side for one XOR level. L8 read 146.5 and 15.1 ps before this stage.
export ECO_READ_SLACK = 150
export ECO_WRITE_SLACK = 30

# The routed tree spread the registers' clock arrivals over 61.9 ps at the slow corner (L11), against the
# specification's 60 ps, so the routed stage brings it within this bound (ps) and keeps every clock slew within
# 60 ps.
export ECO_CLOCK_SPREAD = 55
export ECO_CLOCK_SLEW = 60
# The pipe inputs read 12 ps worse in flat timing than in the lane, so they keep this setup margin here, and their
# hold keeps the second figure for the top's reading through the lane's timing view (ps).
export ECO_PIPE_PORTS = lk_req_*
export ECO_PIPE_SLACK = 20 9
