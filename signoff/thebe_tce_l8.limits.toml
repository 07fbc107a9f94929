# Thebe-TCE L=8 derivative sign-off limits, from the block specification

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 instances at L = 8

# Corners: setup at SS 0.63 V 100 C, hold also at FF, power at TT
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 for power

[timing]
max_delay_ns = 4.0                 # longest bound on a crossing or an asynchronous pin

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface and mode
[[timing.port]]
name = ["tile_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["code_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one block every 1,024/L cycles with four candidates per mode,
# at L = 8 for 1080p60 per encoder
[[goal]]
figure = "lane_cycles_per_block"
value = "bench_cycles_per_block * bench_lanes"
max = 1024

[[goal]]
figure = "bench_lanes"
min = 8
max = 8

[[goal]]
figure = "bench_cycles_per_block"
max = 128

# March C- over all 14 macros in under 2,000 cycles
[[goal]]
figure = "bench_bist_cycles"
max = 1999

# Outline at the derivative's RTL freeze: 52% utilization at 1.6:1 gives a
# 198.72 x 125.28 um die (24,895.6 um2)
[[goal]]
figure = "die_area_um2"
max = 24900
