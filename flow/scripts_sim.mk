SIM := $(BUILD)/scripts_sim
SIM_THREADS ?= 2
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

SCAN_TILE_NETLIST ?= $(BUILD)/gemm_tile/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/caloundra_gemm/final.v
XPROP_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
XPROP_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
sram_models := rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv
scan_tools = YOSYS=$(YOSYS) VERILATOR=$(VERILATOR)

# SCAN SHIFT
# Each run traces the chains of a netlist, then shifts a random pattern through every chain in
# Verilator and compares scan_out with the traced length and inversion.
.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-selftest
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(SCAN_TILE_NETLIST)
	mkdir -p $(SIM)/scan_tile
	$(PYTHON) flow/cell_models.py $^ --out $(SIM)/scan_tile/cell_models.v
	$(scan_tools) $(PYTHON) flow/scan_shift.py --top gemm_tile --netlist $< --models $(SIM)/scan_tile/cell_models.v \
	  --work $(SIM)/scan_tile --threads $(SIM_THREADS) 2>&1 | tee $(SIM)/scan_tile/scan_shift.rpt

scan-shift-top: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	mkdir -p $(SIM)/scan_top
	$(PYTHON) flow/cell_models.py $^ --out $(SIM)/scan_top/cell_models.v
	$(scan_tools) $(PYTHON) flow/scan_shift.py --top caloundra_gemm $(addprefix --netlist ,$^) \
	  $(addprefix --macro ,$(sram_models)) --models $(SIM)/scan_top/cell_models.v \
	  --work $(SIM)/scan_top --threads $(SIM_THREADS) 2>&1 | tee $(SIM)/scan_top/scan_shift.rpt

# The shift must fail on the tile's netlist with one SI rewired past its predecessor, on the intact
# netlist with every expected length one too long, without a netlist and without Verilator.
SCAN_SELFTEST := $(SIM)/scan_selftest
scan_expect_failure = if $(1) $(PYTHON) flow/scan_shift.py --top gemm_tile --models $(SCAN_SELFTEST)/cell_models.v \
  --threads $(SIM_THREADS) --work $(SCAN_SELFTEST)/$(2) $(3) > $(SCAN_SELFTEST)/$(2).log 2>&1; then \
  cat $(SCAN_SELFTEST)/$(2).log; echo "selftest: scan_shift passed the $(2) case"; exit 1; fi; \
  grep -q '$(4)' $(SCAN_SELFTEST)/$(2).log \
  || { cat $(SCAN_SELFTEST)/$(2).log; echo "selftest: scan_shift failed the $(2) case without '$(4)'"; exit 1; }; \
  echo "selftest: $(2) case: $$(grep -m1 '$(4)' $(SCAN_SELFTEST)/$(2).log)"

scan-shift-selftest: $(SCAN_TILE_NETLIST)
	mkdir -p $(SCAN_SELFTEST)
	$(PYTHON) flow/cell_models.py $< --out $(SCAN_SELFTEST)/cell_models.v
	$(PYTHON) flow/scan_damage.py $< --out $(SCAN_SELFTEST)/rewired.v
	$(call scan_expect_failure,$(scan_tools),rewired,--netlist $(SCAN_SELFTEST)/rewired.v,are on no chain)
	$(call scan_expect_failure,$(scan_tools),offset,--netlist $< --length-offset 1,scan_out shows length)
	$(call scan_expect_failure,$(scan_tools),absent,--netlist $(SCAN_SELFTEST)/absent.v,missing input)
	$(call scan_expect_failure,YOSYS=$(YOSYS) VERILATOR=$(SCAN_SELFTEST)/no-verilator,no_verilator,--netlist $<,verilator not found)

# X PROPAGATION
# Four-state Icarus runs of tb/xprop_tb.sv: every register and memory word starts unknown, both resets
# are applied for their minimum time, and the outputs that are not data must then be known.
.PHONY: xprop xprop-rtl xprop-netlist xprop-selftest
xprop: xprop-rtl xprop-netlist

rtl_files = $(call json_files,design.json,files)
xprop_verdict = grep -qx 'XPROP PASS' $(1) || { echo "xprop: no passing verdict in $(1)"; exit 1; }
xprop_tools = for tool in $(IVERILOG) $(VVP); do command -v $$tool > /dev/null || { echo "xprop: $$tool not found"; exit 1; }; done

xprop-rtl: tb/xprop_tb.sv $$(rtl_files) $(sram_models)
	$(xprop_tools)
	mkdir -p $(SIM)/xprop_rtl
	$(IVERILOG) -g2012 -o $(SIM)/xprop_rtl/xprop.vvp -s xprop_tb $^ > $(SIM)/xprop_rtl/compile.log 2>&1 \
	  || { cat $(SIM)/xprop_rtl/compile.log; exit 1; }
	$(VVP) -n $(SIM)/xprop_rtl/xprop.vvp 2>&1 | tee $(SIM)/xprop_rtl/xprop.log
	$(call xprop_verdict,$(SIM)/xprop_rtl/xprop.log)

# The final netlists with cell models from Liberty. The top's run takes about 6 GB to compile.
xprop-netlist: tb/xprop_tb.sv $(XPROP_TILE_NETLIST) $(XPROP_TOP_NETLIST) $(sram_models)
	$(xprop_tools)
	mkdir -p $(SIM)/xprop_netlist
	$(PYTHON) flow/cell_models.py $(XPROP_TILE_NETLIST) $(XPROP_TOP_NETLIST) --out $(SIM)/xprop_netlist/cell_models.v
	$(IVERILOG) -g2012 -o $(SIM)/xprop_netlist/xprop.vvp -s xprop_tb $^ $(SIM)/xprop_netlist/cell_models.v \
	  > $(SIM)/xprop_netlist/compile.log 2>&1 || { cat $(SIM)/xprop_netlist/compile.log; exit 1; }
	$(VVP) -n $(SIM)/xprop_netlist/xprop.vvp 2>&1 | tee $(SIM)/xprop_netlist/xprop.log
	$(call xprop_verdict,$(SIM)/xprop_netlist/xprop.log)

# The RTL run must fail with the core reset left out, and without Icarus.
XPROP_SELFTEST := $(SIM)/xprop_selftest

xprop-selftest: xprop-rtl
	mkdir -p $(XPROP_SELFTEST)
	if $(VVP) -n $(SIM)/xprop_rtl/xprop.vvp +omit_reset=core > $(XPROP_SELFTEST)/omit_core.log 2>&1 \
	  && grep -qx 'XPROP PASS' $(XPROP_SELFTEST)/omit_core.log; then \
	  echo "selftest: xprop passed without the core reset"; exit 1; fi
	grep -q 'res_valid is unknown' $(XPROP_SELFTEST)/omit_core.log \
	  || { cat $(XPROP_SELFTEST)/omit_core.log; echo "selftest: xprop failed without naming res_valid"; exit 1; }
	echo "selftest: xprop failed without the core reset: $$(grep -m1 'XPROP FAIL' $(XPROP_SELFTEST)/omit_core.log)"
	if $(MAKE) --no-print-directory xprop-rtl IVERILOG=$(XPROP_SELFTEST)/no-iverilog SIM=$(XPROP_SELFTEST)/sim \
	  > $(XPROP_SELFTEST)/no_tool.log 2>&1; then echo "selftest: xprop passed without Icarus"; exit 1; fi
	grep -q '^xprop: .* not found' $(XPROP_SELFTEST)/no_tool.log \
	  || { cat $(XPROP_SELFTEST)/no_tool.log; echo "selftest: xprop failed without Icarus but not for it"; exit 1; }
	echo "selftest: xprop failed without Icarus: $$(grep -m1 '^xprop: .* not found' $(XPROP_SELFTEST)/no_tool.log)"
