# Limits of the top level, from the specification.
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeregfile_64x64 = 1.2 }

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

[[timing.clock]]
name = "reg_clk"
period_ns = 10.0                   # register port, 100 MHz in every mode
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["link_in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["link_out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "macs_per_cycle_per_column"
value = "bench_macs_per_cycle / bench_pe_columns"
min = 63.0                         # 64 MACs per cycle per PE column, less one idle cycle in 65

[[goal]]
figure = "bench_block_latency_cycles"
max = 350

[[goal]]
figure = "die_area_um2"
max = 194215                       # frozen outline, 482.76 x 402.30 um (1.2:1)
