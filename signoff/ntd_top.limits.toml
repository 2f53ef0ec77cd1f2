kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 2.5

[timing]
max_delay_ns = 0.709

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["req_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["req_*", "fill_*", "res_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_texel_interval_cycles"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 128

# Outline at RTL freeze: tiles at 66% and the strip at 60% of their placed
# cell area, 8 um channels; 421.524 x 286.740 um box (the notch lies inside it).
[[goal]]
figure = "die_area_um2"
max = 120868
