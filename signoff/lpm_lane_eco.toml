include = "signoff/lpm_lane.limits.toml"
design = "designs/lpm_lane_eco.json"

[files]
synth = "build/lpm_lane_eco/synth.v"
odb = "build/lpm_lane_eco/final.odb"
gds = "build/lpm_lane_eco/final.gds"

# The ECO's SRAM model takes soft errors and stuck bits from the testbench through its package.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/lpm_sram_fault_pkg.sv", "build/eco/tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/lpm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lpm_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
