include = "signoff/lpm_lane.limits.toml"
design = "designs/lpm_lane.json"

[files]
synth = "build/lpm_lane/synth.v"
odb = "build/lpm_lane/final.odb"
gds = "build/lpm_lane/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/lpm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lpm_lane.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["lk_req_*"]
modes = ["func", "shift"]
input_ns = [-0.030, 0.588]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["lk_res_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.588]
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "miss_credit", "fill_*", "inv_valid", "inv_vrf", "inv_prefix", "inv_length"]
modes = ["func", "shift"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["miss_valid", "miss_index", "miss_key", "inv_done", "evt_*"]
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
workload = "test=load"
