include = ["signoff/gemm_tile.limits.toml", "signoff/gemm_tile.sources.toml"]
design = "designs/gemm_tile.json"

[files]
synth = "build/gemm_tile/1_synth.v"
odb = "build/gemm_tile/final.odb"
gds = "build/gemm_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gemm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile_shift.sdc"]

# Scan enable switching between shift and capture, at the shift period.
[[mode]]
name = "scan_enable"
sdc = ["constraints/gemm_tile_scan_enable.sdc"]

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["scan_enable"]
period_ns = 10.0                   # the shift period
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
# Derived in doc/budgets.rst from the tile-to-tile channel paths.
[[timing.port]]
name = ["a_in_*", "b_in_*"]
modes = ["func"]
input_ns = [-0.03, 0.6]

[[timing.port]]
name = ["a_out_*", "b_out_*"]
modes = ["func"]
output_ns = [-0.03, 0.6]

[[timing.port]]
name = ["sum_in_*"]
modes = ["func"]
input_ns = [-0.03, 0.4]

[[timing.port]]
name = ["sum_out_*"]
modes = ["func"]
output_ns = [-0.03, 0.8]

[[timing.port]]
name = ["clk_en", "rst"]
modes = ["func"]
input_ns = [-0.03, 0.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "scan_enable"]
input_ns = [-0.03, 3.0]
output_ns = [-0.03, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after placement, and the RTL leaves scan_in unread and scan_out low"

# MEMORY MODELS
# The top's bench tests the tile where it stands, so the top's memories need their models here.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
