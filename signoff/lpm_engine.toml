include = "signoff/lpm_engine.limits.toml"
design = "designs/lpm_engine.json"

[files]
synth = "build/lpm_engine/synth.v"
odb = "build/lpm_engine/final.odb"
gds = "build/lpm_engine/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/lpm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lpm_engine.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["rst_n", "miss_valid", "miss_lane", "miss_index", "miss_key", "upd_valid", "upd_op", "upd_vrf", "upd_prefix", "upd_length", "upd_next_hop", "bitmap"]
modes = ["func", "shift"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["miss_credit", "fill_*", "upd_done", "upd_status"]
modes = ["func", "shift"]
output_ns = [0.0, 0.533]
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[power]
workload = "test=saturation"
