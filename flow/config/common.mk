# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# FLOORPLAN
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# CLOCK TREE AND REPAIR
export CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# Leaf clusters of at most 16 flops within 20 um keep every leaf's load, and so the clock-pin slew, small
# where flops are spread thinly, as along the engine's SRAM row.
export CLOCK_CLUSTER_SIZE = 16
export CLOCK_CLUSTER_DIAMETER = 20
# Margins (ps) kept at both corners by repair after the tree. Hold inside a partition reads a few ps worse in flat timing.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# ROUTED ECO
# Endpoints below these slacks (ps) on the extracted layout take threshold-voltage swaps.
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 2
