# perovskite-tcs: the specification's targets for the 900 MHz speed grade of tcs (A0, and B0 through the same file).
# Every target is that of the 800 MHz grade but the functional sclk period and the macro powers.

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signal layers M2 to M7

# The specification's macro powers at 800 MHz (1.6 and 0.9 mW), scaled with the clock to 900 MHz
[power]
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 1.013
macro_mw.fakeram7_64x256 = 1.013
macro_mw.fakeram7_256x34 = 1.013

# Clocks. Setup at SS 0.63 V 100 C, hold at every corner.

[[timing.clock]]
name = ["sclk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["sclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, from the mean clock arrival at the port registers.

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["tex_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and wake-up latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_fetch_cycles"
max = 16.0

[[goal]]
figure = "bench_gradient_fetch_cycles"
max = 32.0

[[goal]]
figure = "bench_wake_latency_cycles"
max = 8.0

# Outline, fixed at RTL freeze: 224.64 x 279.72 um die, 1.25 tall to wide at 48% utilization

[[goal]]
figure = "die_area_um2"
max = 62837.0
