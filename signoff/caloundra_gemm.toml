include = ["signoff/caloundra_gemm.limits.toml", "signoff/caloundra_gemm.sources.toml"]
design = "design.json"

# The tile's views. Early runs point them at the estimate views of the placed tile with -D.
[vars]
tile_lef = "build/gemm_tile/views/gemm_tile.lef"
tile_lib_ss = "build/gemm_tile/views/gemm_tile_ss.lib"
tile_lib_tt = "build/gemm_tile/views/gemm_tile_tt.lib"
tile_lib_ff = "build/gemm_tile/views/gemm_tile_ff.lib"

[files]
synth = "build/caloundra_gemm/1_synth.v"
odb = "build/caloundra_gemm/final.odb"
gds = "build/caloundra_gemm/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/caloundra_gemm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caloundra_gemm_shift.sdc"]

# Scan enable switching between shift and capture, at the shift period.
[[mode]]
name = "scan_enable"
sdc = ["constraints/caloundra_gemm_scan_enable.sdc"]

# CLOCK AND PORTS OF THE SCAN ENABLE MODE
[[timing.clock]]
name = "clk"
modes = ["scan_enable"]
period_ns = 10.0                   # the shift period
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["*"]
modes = ["scan_enable"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# HARDENED TILE
[[macro]]
name = "gemm_tile"
lef = "$tile_lef"
gds = "build/gemm_tile/final.gds"
lib = { slow = "$tile_lib_ss", typical = "$tile_lib_tt", fast = "$tile_lib_ff" }

# MEMORIES
# The kit's Verilog of these macros does not match their behaviour, so the project's own models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchroniser in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.port_request"]
reason = "request level of the four-phase register port handshake, from its reg_clk port register into the core"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.port_write", "u_register_port.port_address", "u_register_port.port_wdata"]
reason = "held by the host until the acknowledge, and captured in the core only after the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack"]
reason = "acknowledge level of the handshake, from the core back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata"]
reason = "held by the core while its acknowledge is high, and captured in reg_clk when the synchronised acknowledge rises"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement: the RTL takes scan_in[15:0] only to the tiles' scan_in, leaves scan_in[16] unread and ties scan_out low"

# REGISTER PORT
# The registers use data bits 8:0 and VALID in bit 31 (doc/interface.rst, register map).
[[allow]]
what = "constant_output"
names = ["reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]"]
reason = "read data bits 30:9, which no register implements, read as zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits 31:9, which no register implements, are ignored"

# RELEASED VIEWS
# Written by make handoff and copied under handoff/ by make release-views.
[[rebuilt]]
committed = "handoff/caloundra_gemm.lef"
built = "build/handoff/caloundra_gemm.lef"

[[rebuilt]]
committed = "handoff/caloundra_gemm_*.lib"
built = "build/handoff/caloundra_gemm_*.lib"

[[rebuilt]]
committed = "handoff/caloundra_gemm_*.sdc"
built = "build/handoff/caloundra_gemm_*.sdc"

[[rebuilt]]
committed = "handoff/caloundra_gemm.pins"
built = "build/handoff/caloundra_gemm.pins"
