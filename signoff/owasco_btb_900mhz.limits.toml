kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at 900 MHz: the 800 MHz figures scaled by the access rate
[power.macro_mw]
fakeram_256x64 = 3.375
fakeram7_256x32 = 2.25
fakeram7_128x64 = 2.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets keep the 800 MHz shares of the period
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_pct = [0.0, 36.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "l1i_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 44.0]

[[timing.port]]
name = "be_*"
modes = ["func"]
input_pct = [0.0, 52.0]
output_pct = [0.0, 48.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 52.0]
output_pct = [0.0, 48.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 0.95

[[goal]]
figure = "die_area_um2"
min = 25193.0
max = 25195.0
