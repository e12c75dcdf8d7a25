# Hornbeam-GSF fitter, twelve-component derivative top level: specification limits

kind  = "block"
kit   = "asap7"
cells = 60000                          # ceiling: twice the top's own estimate of 30,000 at N = 12

[limits]
ir_drop_pct = 2.5                      # top grid's share of the 3% per rail; the tile holds 0.5%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64  = 2.5
macro_mw.fakeram7_128x64 = 2.0

# Clocks: functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "fab_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

# Clocks: scan shift at 100 MHz on both domains
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "fab_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.060]

# West streams: matcher and hit router across the die, 55% of core_clk
[[timing.port]]
name      = "s_seed_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = "s_hit_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

# East stream: abutting correlator, 40% of core_clk
[[timing.port]]
name      = "m_res_*"
modes     = ["func"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]

# South register bus on fab_clk, 45%
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Sustained workload: one track per 60 cycles at 709 ps
[[goal]]
figure = "bench_mtracks_per_s"
min    = 23.5
