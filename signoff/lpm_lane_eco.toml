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
# The ECO starts from the signed-off lane L11. The except list holds the parity and clear registers of the patch,
# which join the clock tree's leaves, and the cells of the replaced cones that nothing else reads. The list is
# written by eco/frozen_except.py (make eco-frozen-except) from the "removed" part of the stage's
# reports/eco_cells.txt, and changes only with the synthesis of either RTL.
[frozen]
start = "build/lpm_lane/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
reason = "parity registers added by the patch, and cells of the cones that it replaces"
except = [
  "clear_set_q*", "clear_valid_q*", "clear_way_q*", "p3_error_q*", "p4_fail_q*", "u_pending.g_entry*.parity_q*", "u_pending.g_queue*.parity_q*", "_18607_",
  "_18608_", "_18609_", "_23161_", "_23166_", "_23167_", "_23168_", "_23169_", "_23171_",
  "_23173_", "_23175_", "_23177_", "_23179_", "_23215_", "_23220_", "_23234_", "_23235_",
  "_23236_", "_23237_", "_23238_", "_23239_", "_23240_", "_23241_", "_23250_", "_23252_",
  "_23253_", "_23254_", "_23255_", "_23256_", "_23257_", "_23258_", "_23267_", "_23269_",
  "_23270_", "_23271_", "_23272_", "_23273_", "_23274_", "_23275_", "_23285_", "_23286_",
  "_23288_", "_23297_", "_23298_", "_23299_", "_23300_", "_23301_", "_23312_", "_23313_",
  "_23315_", "_23317_", "_23318_", "_23319_", "_23320_", "_23321_", "_23331_", "_23332_",
  "_23334_", "_23336_", "_23338_", "_23339_", "_23340_", "_23341_", "_23354_", "_23355_",
  "_23357_", "_23359_", "_23360_", "_23361_", "_23362_", "_23363_", "_23364_", "_23365_",
  "_23368_", "_23373_", "_23378_", "_23381_", "_23383_", "_23388_", "_23391_", "_23392_",
  "_23393_", "_23401_", "_23402_", "_23403_", "_23411_", "_23412_", "_23416_", "_23417_",
  "_23419_", "_23420_", "_23423_", "_23424_", "_23427_", "_23430_", "_23431_", "_23433_",
  "_23436_", "_23437_", "_23439_", "_23440_", "_23441_", "_23442_", "_23443_", "_23444_",
  "_23445_", "_23446_", "_23447_", "_23448_", "_23449_", "_23450_", "_23451_", "_23452_",
  "_23453_", "_23454_", "_23456_", "_23457_", "_23458_", "_23459_", "_23460_", "_23461_",
  "_23462_", "_23463_", "_23465_", "_23466_", "_23467_", "_23468_", "_23469_", "_23470_",
  "_23471_", "_23472_", "_23473_", "_23474_", "_23475_", "_23476_", "_23477_", "_23478_",
  "_23479_", "_23480_", "_23481_", "_23482_", "_23483_", "_23484_", "_23485_", "_23486_",
  "_23487_", "_23488_", "_23489_", "_23490_", "_23491_", "_23492_", "_23493_", "_23494_",
  "_23495_", "_23496_", "_23497_", "_23498_", "_23499_", "_23500_", "_23501_", "_23502_",
  "_23503_", "_23504_", "_23505_", "_23506_", "_23507_", "_23508_", "_23509_", "_23510_",
  "_23511_", "_23512_", "_23513_", "_23514_", "_23515_", "_23516_", "_23517_", "_23518_",
  "_23519_", "_23520_", "_23521_", "_23522_", "_23523_", "_23524_", "_23525_", "_23526_",
  "_23703_", "_23705_", "_23706_", "_23707_", "_23708_", "_23709_", "_23710_", "_23711_",
  "_23712_", "_23713_", "_23715_", "_23716_", "_23717_", "_23718_", "_23719_", "_23720_",
  "_23721_", "_23722_", "_23723_", "_23724_", "_23726_", "_23727_", "_23728_", "_23729_",
  "_23730_", "_23731_", "_23732_", "_23733_", "_23734_", "_23735_", "_23737_", "_23738_",
  "_23739_", "_23740_", "_23741_", "_23742_", "_23743_", "_23744_", "_23745_", "_23746_",
  "_23748_", "_23749_", "_23750_", "_23751_", "_23752_", "_23759_", "_23760_", "_23761_",
  "_23762_", "_23763_", "_23764_", "_23766_", "_23767_", "_23768_", "_23769_", "_23770_",
  "_23771_", "_23772_", "_23773_", "_23774_", "_23775_", "_28691_", "_28693_", "_28694_",
  "_28695_", "_28698_", "_28699_", "_28702_", "_28703_", "_28704_", "_28706_", "_28707_",
  "_28708_", "_28709_", "_28710_", "_28711_", "_28712_", "_28713_", "_28714_", "_28715_",
  "_28716_", "_28717_", "_28718_", "_28719_", "_28720_", "_28721_", "_28722_", "_28723_",
  "_28724_", "_28725_", "_28726_", "_28728_", "_28729_", "_28731_", "_28732_", "_31691_",
  "_31692_", "_31693_", "_31694_", "_31695_", "_31696_", "_31810_", "_31811_", "_31812_",
  "_31813_", "_31817_", "_31818_", "_31819_", "_31820_", "_31821_", "_33106_", "_33107_",
  "_33109_", "_33141_", "_33142_", "_33143_", "_33144_", "_33145_", "_33179_", "_33180_",
  "_33383_", "_33384_", "_33385_", "_33386_", "_33387_", "_33388_", "_33759_", "_33892_",
  "_33893_", "_34135_", "_34136_", "_34202_", "_34204_", "_34205_", "_34206_", "_34207_",
  "_34208_", "_34209_", "_34210_", "_34211_", "_34212_", "_34214_", "_34216_", "hold2530",
  "hold2689", "place1404", "place1405", "place1406", "place1407", "place1408", "place1428", "place1491",
  "place1831", "place1832", "place1833", "place1834", "place1835", "place1836", "place1837", "place1838",
  "place1839", "place1840", "place1841", "place1842", "place1843", "place1844", "place1845", "place2048",
  "place2049", "place2050", "place2051",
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
