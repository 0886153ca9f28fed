kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.mlse_pll = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 4.70589
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "upd_*"
modes = ["func"]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 8.0
