kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 1.6
fakeram_256x128 = 2.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "fh*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "vd_tready"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "vd_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_eb_peak_words"
max = 48

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 13

[[goal]]
figure = "bench_dropped_words"
max = 0

# outline at RTL freeze: 260.118 x 780.3 um, three times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 202971
