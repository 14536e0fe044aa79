include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top.sources.toml"]
design = "designs/lpm_top_eco.json"
patience = 4

[files]
synth = "build/lpm_top_eco/synth.v"
odb = "build/lpm_top_eco/final.odb"
gds = "build/lpm_top_eco/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/lpm_sram_fault_pkg.sv", "build/eco/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lpm_lane"
lef = "build/lpm_lane_eco/abstract/lpm_lane.lef"
gds = "build/lpm_lane_eco/final.gds"
lib = { slow = "build/lpm_lane_eco/abstract/lpm_lane_slow.lib", typical = "build/lpm_lane_eco/abstract/lpm_lane_typical.lib", fast = "build/lpm_lane_eco/abstract/lpm_lane_fast.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
