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
# The engine's 189 west pins reach the strips through this channel (19 sites), which holds no logic. With the
# update port, clocks and ring beside the engine as well, the global route kept 507 of overflow at the engine's
# pins after 50 congestion iterations; with those pins beside the strips, 23 after 60, and 42 with a 10.8 um
# channel (runs/outline_revision.rst).
export ENGINE_PIN_CHANNEL = 8.208
export LOGIC_MIN_HEIGHT = 2.16
# T9's detailed route did not converge where 138 nets turn out of the channel into the north strip, beside the
# route counters (runs/top_tree.rst), so both strips keep their rows next to the channel's ends free of logic.
export MOUTH_KEEPOUT = 10.8 5.4
# After T18's tree stage the north strip held the ring node, the register read multiplexer and most counters. With
# them in the south strip, about 850 um2 of the 2,500 um2 move south.
export SOUTH_STRIP_SHARE = 0.6
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# With the strips at 50.8% of the region, global placement at a density of 0.58 diverged (GPL-0305).
export PLACE_DENSITY = 0.65
# The stock 10% overflow left 150 to 240 cells over the engine, pulled between the two strips, and detailed
# placement moved them up to 50 um or failed (DPL-0036). At 2% global placement diverged (GPL-0305).
export PLACE_OVERFLOW = 0.05
export READ_STAGE_SLACK = 0

# CLOCK TREE
# The top's leaves drive at most eight registers, the Liberty fanout limit. Each partition's clock pin is tapped at
# the top's mean arrival less the partition's insertion delay at the slow corner, in ps. The insertion is read from
# the file that the partition's timing view session writes, where the pin is driven with no driving cell, as the
# top's tap drives it. A partition whose file is missing gets no figure, and the tree stage stops on it.
export CLOCK_CLUSTER_SIZE = 8
CLOCK_INSERTION_FILES := $(foreach block,lpm_lane lpm_engine,$(FLOW_ROOT)/build/$(block)/abstract/$(block)_insertion_slow.txt)
# The flow's own make expands every variable once without arguments, so the file is read only when one is named.
insertion_figure = $(if $(1),$(patsubst %_insertion_slow.txt,%,$(notdir $(1))) $(or $(word 2,$(file <$(1))),missing))
export CLOCK_INSERTION = $(foreach path,$(CLOCK_INSERTION_FILES),$(call insertion_figure,$(path)))
# The lanes are clocked 40 ps late on purpose. Balanced, the pipe inputs missed setup by up to 38 ps at the slow
# corner, which is the 5% derate on the top's 440 ps tree and the lane's pin, while the pipe outputs kept 175 ps
# and the pipe inputs' hold at the fast corner 28 ps or more.
export CLOCK_TAP_LATE = lpm_lane 40 lpm_engine 0
# Slew is repaired against 70% of the limit here, because the global route's repair is left out. With
# global-route wires the stage's own margin left 15 pins over the limit, worst 416 ps.
export SLEW_MARGIN = 30

# ROUTING
# Every signal that crosses a partition has M7 alone, so the lower layers keep most of their tracks for the
# top's own region and channels.
export ROUTE_ADJUSTMENT = 0.10
# The global router leaves its top layer unused over the partitions, so M8, which carries power only, is listed
# to it with no capacity.
export ROUTE_SPARE_LAYER = M8
# Nets between the strips crossed down the engine's east edge on M2 and M3 instead of over the engine on M7.
export ROUTE_CLOSED_SIDES = lpm_engine east
# The last overflow at the engine's pin edge clears slowly, so the top takes more congestion iterations.
export ROUTE_ITERATIONS = 100
# The global route must end without overflow. Its repair pass is left out, since on this design it had not
# finished a first pass after 25 minutes, and the tree stage's repair stands.
export ROUTE_SKIP_REPAIR = 1
# Hold misses left by the tree stage's repair (RSZ-0064: route counters into the ring's read register, about
# 180 ps apart in clock arrival) get delay cells here, on the path's input with the most setup slack.
export ROUTE_HOLD_PATCH = 1
# The sign-off extraction read the engine's fill outputs into the fill return 14 ps worse in hold than this stage's
# estimate (T22: +9.0 ps here, -5.3 ps at sign-off), so functional endpoints are patched up to 20 ps (T24: hold met).
# On T27 the fill return and lane 0's miss queue still missed by up to 6.3 ps at the fast corner, where the
# fill return's leaf was clocked 47 ps after the top's mean, so the margin is 30 ps.
export HOLD_PATCH_MARGIN = 30
# The patch still left hold misses once routed (T28: -14.5 ps before the ECO stage's swaps, on the fill return
# and lanes 0 and 1's miss queues, whose branch was clocked about 50 ps after the top's mean once extracted).
# The routed layout therefore takes delay cells wherever extracted hold at the fast corner is below 10 ps.
export ROUTED_HOLD_MARGIN = 10
# With the strips apart, a register that global placement puts across the engine from its logic drives a 100 um
# wire, which the tree stage's placement-based repair does not see (T17: -69.1 ps on lane 1's miss queue). Setup
# is therefore repaired here on global-route parasitics, path by path, for a bounded number of passes.
export ROUTE_SETUP_REPAIR = 20
# Without the stage's repair pass, slew was last repaired on placement wires. On T22 the sign-off extraction read
# 16 pins over the limit, all of them over 208 ps at this stage, and some up to 1.5 times this stage's figure.
# Every net over the limit less 35% therefore gets a stronger driver or a buffer here, and one that still misses
# gets a repeater at the middle of its route (T24 left 3 pins on nets through the west pin channel).
export SLEW_PATCH_MARGIN = 35
# On T26 the detailed route stalled at 156 markers, all in the 20 um square of the route counters' gated clocks,
# where 22 of their 65 buffers drove nets with the tree's double-spaced rule. Every net below a clock gate takes
# the default rule here, as in the lane.
export ROUTE_PLAIN_GATE_NETS = 1
# The top's detailed route writes its markers after every pass, so that a slow pass can be read while it runs.
export ROUTE_REPORT_STEP = 1
