kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.12, 0.12]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.12, 0.12]

[[timing.port]]
name = ["lk*_req_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["lk*_res_*"]
modes = ["func"]
output_pct = [0.0, 65.0]
load_ff = 5.0

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 5.0

[[goal]]
figure = "bench_hit_lookups_per_cycle"
min = 3.5

[[goal]]
figure = "die_area_um2"
max = 62674.9
