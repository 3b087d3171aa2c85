kind = "block"
kit = "asap7"

# Speed grade of pnt at 1.2 GHz (2.4 GBd), in the same outline and pins

# Ceiling at twice the planned 50,000 placed instances
cells = 100000

[limits]
# 3% per rail at 1.25 times full-load power
ir_drop_pct = 2.4

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Core port budgets keep their share of the period: 0.833 / 0.909 of the
# 1.1 GHz grade's 360, 410 and 455 ps

# Sample input, west
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.33]

# Equalizer outputs, east
[[timing.port]]
name = "eq*"
modes = ["func"]
output_ns = [0.0, 0.376]

# Decision return, east
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.417]

# Transmit bus, north and south
[[timing.port]]
name = "tx_in*"
modes = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name = "tx_out*"
modes = ["func"]
output_ns = [0.0, 0.417]

# APB, northwest
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for IR: the 1.1 GHz estimates of 2.5 and 1.5 mW scaled
# by 1.2 / 1.1, since the macros' power is almost all switching
[power]
macro_mw.fakeram_256x64 = 2.73
macro_mw.fakeregfile_64x64 = 1.64

# Throughput, one block per 256 cycles in each pass
[[goal]]
figure = "bench_max_block_cycles"
max = 256

# First pass-1 symbol after the block's first symbol
[[goal]]
figure = "bench_max_pass1_latency_cycles"
max = 320

# Outline of the 1.1 GHz grade: die 115.02 x 230.04 um
[[goal]]
figure = "die_area_um2"
min = 26450
max = 26470
