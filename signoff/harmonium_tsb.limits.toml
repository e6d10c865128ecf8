# ----------------------------------------------------------------------------
# harmonium_tsb.limits.toml    Sign-off limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR-drop macro power
[power]
macro_mw.fakeram_256x128    = 3.0
macro_mw.fakeram7_256x32    = 1.5
macro_mw.fakeram_256x64     = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_tod"
modes          = ["func"]
period_ns      = 6.4
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "phy_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "sw_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "tod_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_tx_gbps"
min    = 511.0

[[goal]]
figure = "bench_rx_gbps"
min    = 511.0

[[goal]]
figure = "bench_max_tx_latency_cycles"
max    = 8

[[goal]]
figure = "bench_max_rx_latency_cycles"
max    = 7

[[goal]]
figure = "tx_latency_spread_cycles"
value  = "bench_max_tx_latency_cycles - bench_min_tx_latency_cycles"
max    = 0

[[goal]]
figure = "rx_latency_spread_cycles"
value  = "bench_max_rx_latency_cycles - bench_min_rx_latency_cycles"
max    = 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 4:1 die at 52% starting utilization, from the clock-gated RTL freeze
# (470.88 x 117.72 um)
[[goal]]
figure = "die_area_um2"
max    = 55432
