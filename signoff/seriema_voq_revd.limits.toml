kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.78
macro_mw.fakeregfile_64x64 = 1.34

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["ing0_*", "ing1_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["egr0_*", "egr1_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["crd0_*", "crd1_*", "col_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 26900
