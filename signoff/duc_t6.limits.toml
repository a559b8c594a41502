kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 5.12
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane*_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "lane*_valid"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "dac_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

[power]
mode = "func"
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "die_area_um2"
max = 40246
