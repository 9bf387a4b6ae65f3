kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.6
fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# partition outline at RTL freeze: 187.92 x 83.97 um, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15780
