# Hornbeam-GSF component tile, twelve-component derivative: specification limits

kind  = "block"
kit   = "asap7"
cells = 48000                          # ceiling: twice the tile estimate of 24,000

[limits]
ir_drop_pct = 0.5                      # tile's share of the 3% per rail; the top grid holds 2.5%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.021]
