# Limits of the hardened tile, from the specification.
# Port budgets of the partition follow the implementation and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 46000                      # twice the planned 23,000 cells of one tile

[limits]
ir_drop_pct = 0.75                 # the tile's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 6174                         # frozen outline, 78.57 um square
