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

# PORT BUDGETS
[[timing.port]]
name = ["lk_req_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.588]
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

# FROZEN LANE
# The ECO starts from the signed-off lane L8. The except list holds the 91 parity and clear registers of the patch,
# which join the clock tree's leaves, and the 358 cells of the replaced cones that nothing else reads. It is the
# "removed" part of the stage's reports/eco_cells.txt, and changes only with the synthesis of either RTL.
[frozen]
start = "build/lpm_lane/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "parity registers added by the patch, and cells of the cones that it replaces"
except = [
  "clear_set_q*", "clear_valid_q*", "clear_way_q*", "p3_error_q*", "p4_fail_q*",
  "u_pending.g_entry*.parity_q*", "u_pending.g_queue*.parity_q*",
  "hold2640", "hold2645", "hold2652", "hold2666", "hold2679", "hold2733", "place1396", "place1397",
  "place1400", "place1401", "place1402", "place1462", "place1791", "place1792", "place1793", "place1794",
  "place1795", "place1796", "place1797", "place1798", "place1799", "place1800", "place1801", "place1802",
  "place1976", "place1977", "place1978", "_18549_", "_18605_", "_18606_", "_23092_", "_23097_",
  "_23098_", "_23099_", "_23100_", "_23102_", "_23104_", "_23105_", "_23107_", "_23108_",
  "_23110_", "_23111_", "_23157_", "_23159_", "_23160_", "_23163_", "_23164_", "_23166_",
  "_23167_", "_23175_", "_23177_", "_23178_", "_23179_", "_23180_", "_23181_", "_23182_",
  "_23187_", "_23189_", "_23191_", "_23192_", "_23193_", "_23194_", "_23195_", "_23196_",
  "_23205_", "_23207_", "_23216_", "_23217_", "_23218_", "_23219_", "_23220_", "_23221_",
  "_23230_", "_23232_", "_23234_", "_23235_", "_23236_", "_23237_", "_23238_", "_23239_",
  "_23247_", "_23248_", "_23250_", "_23252_", "_23253_", "_23254_", "_23255_", "_23256_",
  "_23257_", "_23267_", "_23268_", "_23269_", "_23270_", "_23272_", "_23273_", "_23274_",
  "_23275_", "_23276_", "_23277_", "_23278_", "_23279_", "_23280_", "_23281_", "_23283_",
  "_23284_", "_23286_", "_23288_", "_23290_", "_23291_", "_23296_", "_23301_", "_23306_",
  "_23311_", "_23312_", "_23313_", "_23317_", "_23318_", "_23319_", "_23321_", "_23322_",
  "_23325_", "_23330_", "_23335_", "_23343_", "_23344_", "_23345_", "_23348_", "_23349_",
  "_23352_", "_23355_", "_23356_", "_23358_", "_23361_", "_23362_", "_23364_", "_23365_",
  "_23366_", "_23367_", "_23368_", "_23369_", "_23370_", "_23371_", "_23372_", "_23373_",
  "_23374_", "_23375_", "_23376_", "_23377_", "_23378_", "_23379_", "_23381_", "_23382_",
  "_23383_", "_23384_", "_23385_", "_23386_", "_23387_", "_23388_", "_23390_", "_23391_",
  "_23392_", "_23393_", "_23394_", "_23395_", "_23396_", "_23397_", "_23398_", "_23399_",
  "_23400_", "_23401_", "_23402_", "_23403_", "_23404_", "_23405_", "_23406_", "_23407_",
  "_23408_", "_23409_", "_23410_", "_23411_", "_23412_", "_23413_", "_23414_", "_23415_",
  "_23416_", "_23417_", "_23418_", "_23419_", "_23420_", "_23421_", "_23422_", "_23423_",
  "_23424_", "_23425_", "_23426_", "_23427_", "_23428_", "_23429_", "_23430_", "_23431_",
  "_23432_", "_23433_", "_23434_", "_23435_", "_23436_", "_23437_", "_23438_", "_23439_",
  "_23440_", "_23441_", "_23442_", "_23443_", "_23444_", "_23445_", "_23446_", "_23447_",
  "_23448_", "_23449_", "_23450_", "_23451_", "_23610_", "_23612_", "_23613_", "_23614_",
  "_23615_", "_23616_", "_23617_", "_23618_", "_23619_", "_23620_", "_23622_", "_23623_",
  "_23624_", "_23625_", "_23626_", "_23627_", "_23628_", "_23629_", "_23630_", "_23631_",
  "_23633_", "_23634_", "_23635_", "_23636_", "_23637_", "_23638_", "_23639_", "_23640_",
  "_23641_", "_23642_", "_23644_", "_23645_", "_23646_", "_23647_", "_23648_", "_23649_",
  "_23650_", "_23651_", "_23652_", "_23653_", "_23655_", "_23656_", "_23657_", "_23658_",
  "_23659_", "_23666_", "_23667_", "_23668_", "_23669_", "_23670_", "_23671_", "_23673_",
  "_23674_", "_23675_", "_23676_", "_23677_", "_23678_", "_23679_", "_23680_", "_23681_",
  "_23682_", "_28629_", "_28630_", "_28631_", "_28632_", "_28633_", "_28634_", "_28636_",
  "_28637_", "_28638_", "_28639_", "_28640_", "_28641_", "_28642_", "_28643_", "_28644_",
  "_28645_", "_28646_", "_28647_", "_28648_", "_28649_", "_28650_", "_28651_", "_28652_",
  "_28653_", "_28654_", "_28655_", "_28656_", "_28657_", "_28658_", "_28660_", "_28662_",
  "_28663_", "_28665_", "_28666_", "_31637_", "_31638_", "_31639_", "_31640_", "_31641_",
  "_31770_", "_31771_", "_31772_", "_31773_", "_31774_", "_31780_", "_31781_", "_31782_",
  "_31783_", "_31784_", "_33091_", "_33092_", "_33129_", "_33130_", "_33131_", "_33132_",
  "_33135_", "_33136_", "_33372_", "_33373_", "_33374_", "_33375_", "_33376_", "_33377_",
  "_33744_", "_33877_", "_33878_", "_34179_", "_34181_", "_34183_", "_34184_", "_34185_",
  "_34186_", "_34187_", "_34188_", "_34190_", "_34191_", "_34192_",
]

# ECO TARGETS
# No frozen cell moves, and the change stays within the size of the patch's cones (1,043 cells and flops by
# the cone comparison) with room for the stage's repair buffers.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1200
