include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top.sources.toml"]
design = "designs/lpm_top_eco.json"
patience = 4

# The patch changes only the lane, which the top's synthesis keeps as a black box, so the frozen top's netlist is
# the ECO's too.
[files]
synth = "build/lpm_top/synth.v"
odb = "build/lpm_top_eco/final.odb"
gds = "build/lpm_top_eco/final.gds"

# The ECO's SRAM model takes soft errors and stuck bits from the testbench through its package.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/lpm_sram_fault_pkg.sv", "build/eco/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The lanes are the ECO lane, judged by its own run.
[[macro]]
name = "lpm_lane"
lef = "build/lpm_lane_eco/abstract/lpm_lane.lef"
gds = "build/lpm_lane_eco/final.gds"
lib = { slow = "build/lpm_lane_eco/abstract/lpm_lane_slow.lib", typical = "build/lpm_lane_eco/abstract/lpm_lane_typical.lib", fast = "build/lpm_lane_eco/abstract/lpm_lane_fast.lib" }
report = "build/signoff/lpm_lane_eco/report.json"

[[macro]]
name = "lpm_engine"
lef = "build/lpm_engine/abstract/lpm_engine.lef"
gds = "build/lpm_engine/final.gds"
lib = { slow = "build/lpm_engine/abstract/lpm_engine_slow.lib", typical = "build/lpm_engine/abstract/lpm_engine_typical.lib", fast = "build/lpm_engine/abstract/lpm_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/lpm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lpm_top.shift.sdc"]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous resets, each synchronised by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.ring_acknowledge", "u_reset.core_ready"]
reason = "four-phase request and acknowledge of the ring node's register access, and the core's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address", "u_ring.write", "u_regs.read_data"]
reason = "address, write data and read data are held stable while the synchronised request or acknowledge is up"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["lk*_req_*"]
modes = ["shift"]
input_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["lk*_res_*"]
modes = ["shift"]
output_ns = [0.0, 0.578]
load_ff = 5.0

[[timing.port]]
name = ["upd_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 5.0

# FROZEN TOP
# The ECO starts from the signed-off top's finished database and makes threshold-voltage swaps only. The
# flavours of a cell share one layout, so every cell keeps its place and every wire and via stays. The clock tree
# is not held as a whole, because the routed ECO changes the flavour of clock buffers too, on the partitions' tap
# chains and for slew. Placement, wires and logic are held and no cell may be added, so no clock cell moves and
# every sink stays.
[frozen]
start = "build/lpm_top/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# ECO TARGETS
# No cell is added, removed or moved and no net is routed again. The swaps stay within 500, where the routed ECO
# of the frozen top T8 made 197.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_resized"
max = 500
