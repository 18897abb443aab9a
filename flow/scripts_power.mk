POWER := $(BUILD)/scripts_power
POWER_THREADS ?= 3
comma := ,

# Each check reads the final databases. They are named here rather than made prerequisites, so that a
# check never starts a flow stage, and a missing database fails the check.
POWER_TILE_START ?= $(TILE)/2_3_scan.odb
POWER_TILE_DB ?= $(TILE)/final.odb
POWER_TOP_DB ?= $(TOP)/final.odb
POWER_TILE_SPEF ?= $(TILE)/final.spef
POWER_TOP_SPEF ?= $(TOP)/final.spef

openroad_python = $(OPENROAD) -python -exit -no_splash -threads $(POWER_THREADS)

# A selftest passes only when the check fails with the expected message, once on a bad limit and once
# on a missing database.
define expect_failure
if $(1) > $(2) 2>&1; then cat $(2); echo "selftest: the check passed where it must fail"; exit 1; fi
grep -Eq '^$(3): FAIL $(4)' $(2) || { cat $(2); echo "selftest: the check failed without the expected message"; exit 1; }
grep -E '^$(3): FAIL' $(2)
endef

# VT MIX
vt_mix = $(openroad_python) flow/vt_mix.py --tile $(POWER_TILE_DB) --top $(1) --max-slvt $(2)

.PHONY: vt-mix vt-mix-selftest
vt-mix:
	mkdir -p $(POWER)
	$(call vt_mix,$(POWER_TOP_DB),$(MAX_SLVT_PCT)) 2>&1 | grep -v '^\[' | tee $(POWER)/vt_mix.rpt

vt-mix-selftest:
	mkdir -p $(POWER)/selftest
	$(call expect_failure,$(call vt_mix,$(POWER_TOP_DB),1),$(POWER)/selftest/vt_mix_limit.log,vt-mix,SLVT share above 1%)
	$(call expect_failure,$(call vt_mix,$(POWER)/selftest/missing.odb,$(MAX_SLVT_PCT)),$(POWER)/selftest/vt_mix_missing.log,vt-mix,no database)
	echo "vt-mix-selftest: PASS"

# UTILISATION
# The tile starts at the Makefile's utilisation, taken after the scan swap with the taps in place. Any
# region may end at most 12 points above that, as the floorplan check allows after placement.
UTILISATION_MAX_FINAL ?= $(shell echo $$(( $(gemm_tile_UTILIZATION) + 12 )))
utilisation = $(openroad_python) flow/utilisation.py --tile-start $(POWER_TILE_START) --tile $(POWER_TILE_DB) \
  --top $(1) --start-target $(2) --max-final $(UTILISATION_MAX_FINAL)

.PHONY: utilisation utilisation-selftest
utilisation:
	mkdir -p $(POWER)
	$(call utilisation,$(POWER_TOP_DB),$(gemm_tile_UTILIZATION)) 2>&1 | grep -v '^\[' | tee $(POWER)/utilisation.rpt

utilisation-selftest:
	mkdir -p $(POWER)/selftest
	$(call expect_failure,$(call utilisation,$(POWER_TOP_DB),40),$(POWER)/selftest/utilisation_target.log,utilisation,tile core$(comma) start)
	$(call expect_failure,$(call utilisation,$(POWER)/selftest/missing.odb,$(gemm_tile_UTILIZATION)),$(POWER)/selftest/utilisation_missing.log,utilisation,no database)
	echo "utilisation-selftest: PASS"

# IDLE POWER
# The final netlists run the bench's workload without delays, with a counter on every net of each
# module and the tile compiled once for its 16 copies. The workload's window and the idle window are cut
# from one run, and OpenSTA reads each onto the flat design at the typical corner, with the extracted
# parasitics of the top and of every tile copy.
MAX_IDLE_PCT ?= 15
MIN_ANNOTATED_PCT ?= 95
IDLE := $(POWER)/idle
VERILATOR ?= verilator
OPENSTA ?= sta

power_liberty = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
power_memories = rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_64x64.sv
power_period_ns = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# NETLISTS
$(IDLE)/stamps/netlists: FORCE
	$(call stamp,$(POWER_TILE_DB) $(POWER_TOP_DB) flow/power_netlist.tcl,)

$(IDLE)/netlists/gemm_tile.v: $(IDLE)/stamps/netlists
	mkdir -p $(@D)
	INPUT=$(POWER_TILE_DB) OUTPUT=$@ $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/power_netlist.tcl

$(IDLE)/netlists/caloundra_gemm.v: $(IDLE)/stamps/netlists
	mkdir -p $(@D)
	INPUT=$(POWER_TOP_DB) OUTPUT=$@ $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/power_netlist.tcl

power_netlists = $(IDLE)/netlists/gemm_tile.v $(IDLE)/netlists/caloundra_gemm.v

# SIMULATION
$(IDLE)/stamps/models: FORCE
	$(call stamp,flow/power_models.py $(power_liberty),)

$(IDLE)/sim/cells.v: $(IDLE)/stamps/models
	mkdir -p $(@D)
	$(PYTHON) flow/power_models.py --liberty $(power_liberty) --out $@

$(IDLE)/sim/counted/nets.json: $(power_netlists) flow/power_instrument.py
	mkdir -p $(@D)
	$(PYTHON) flow/power_instrument.py --netlist $(power_netlists) --out-dir $(@D) --nets $@

$(IDLE)/sim/stamps/build: $(IDLE)/sim/cells.v $(IDLE)/sim/counted/nets.json FORCE
	$(call stamp,$(IDLE)/sim/cells.v $(IDLE)/sim/counted/gemm_tile.v $(IDLE)/sim/counted/caloundra_gemm.v \
	  $(power_memories) tb/caloundra_gemm_tb.sv flow/power_trace.sv flow/power_sim.vlt,)

$(IDLE)/sim/gemm_sim: $(IDLE)/sim/stamps/build
	rm -rf $(@D)/obj
	$(VERILATOR) --binary --hierarchical --timing -Wno-fatal -Wno-lint -Wno-style --top-module power_trace \
	  -j $(POWER_THREADS) --Mdir $(@D)/obj -o gemm_sim -CFLAGS -O0 flow/power_sim.vlt $(IDLE)/sim/cells.v \
	  $(power_memories) $(IDLE)/sim/counted/gemm_tile.v $(IDLE)/sim/counted/caloundra_gemm.v \
	  tb/caloundra_gemm_tb.sv flow/power_trace.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/gemm_sim $@

# WORKLOAD RUNS
# The first run gives the windows that the bench prints, and the second takes the counts at them. Both
# must pass, with the same figures.
bench_passed = grep -q '^BENCH PASS' $(1) || { tail -n 20 $(1); echo "idle-power: FAIL the workload fails on the final netlists"; exit 1; }
figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(1)" { print $$3 }' $(IDLE)/run/figures.txt)

$(IDLE)/run/figures.txt: $(IDLE)/sim/gemm_sim
	mkdir -p $(@D)
	$< +test=workload +period_ns=$(power_period_ns) > $(@D)/figures.log 2>&1 || true
	$(call bench_passed,$(@D)/figures.log)
	grep '^FIGURE' $(@D)/figures.log > $@

$(IDLE)/run/counts/done: $(IDLE)/run/figures.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	$(IDLE)/sim/gemm_sim +test=workload +power_counts=$(@D) +power_at0=$(call figure,workload_start_ns) \
	  +power_at1=$(call figure,workload_end_ns) +power_at2=$(call figure,idle_start_ns) \
	  +power_at3=$(call figure,idle_end_ns) +period_ns=$(power_period_ns) > $(IDLE)/run/counts.log 2>&1 || true
	$(call bench_passed,$(IDLE)/run/counts.log)
	grep '^FIGURE' $(IDLE)/run/counts.log | cmp -s - $< || { echo "idle-power: FAIL the counted run prints other figures"; exit 1; }
	touch $@

# ACTIVITY
# Full load is the workload's window and idle the bench's idle window. The whole run is what sign-off's
# power check reads, and is reported beside them.
power_activity = $(PYTHON) flow/power_activity.py --counts $(IDLE)/run/counts --nets $(IDLE)/sim/counted/nets.json \
  --netlist $(power_netlists) --top caloundra_gemm --prefix power_trace.bench.dut --scope power_trace/bench/dut \
  --window $(1) $(2) --out $@

$(IDLE)/activity/full.saif: $(IDLE)/run/counts/done flow/power_activity.py
	mkdir -p $(@D)
	$(call power_activity,at0,at1)

$(IDLE)/activity/idle.saif: $(IDLE)/run/counts/done flow/power_activity.py
	mkdir -p $(@D)
	$(call power_activity,at2,at3)

$(IDLE)/activity/whole.saif: $(IDLE)/run/counts/done flow/power_activity.py
	mkdir -p $(@D)
	$(call power_activity,start,end)

power_activities = $(IDLE)/activity/full.saif $(IDLE)/activity/idle.saif $(IDLE)/activity/whole.saif

# POWER
# Both power scripts read the same design and windows (flow/power_load.tcl).
power_script = DESIGN=caloundra_gemm TILE_DESIGN=gemm_tile TILE_COPIES=16 \
  TILE_NETLIST=$(IDLE)/netlists/gemm_tile.v TOP_NETLIST=$(IDLE)/netlists/caloundra_gemm.v \
  TILE_SPEF=$(POWER_TILE_SPEF) TOP_SPEF=$(POWER_TOP_SPEF) SDC_FUNC=constraints/caloundra_gemm_func.sdc \
  LIBERTY="$(power_liberty) $(memory_libs)" SAIF_SCOPE=power_trace/bench/dut \
  FULL_SAIF=$(2) IDLE_SAIF=$(3) WHOLE_SAIF=$(4) MAX_IDLE_PCT=$(MAX_IDLE_PCT) MIN_ANNOTATED_PCT=$(MIN_ANNOTATED_PCT) \
  $(OPENSTA) -no_splash -exit flow/$(1).tcl
idle_power = $(call power_script,idle_power,$(1),$(2),$(3))
power_windows = echo "windows (ns): full load $(call figure,workload_start_ns) to $(call figure,workload_end_ns)," \
  "idle $(call figure,idle_start_ns) to $(call figure,idle_end_ns)"

.PHONY: idle-power idle-power-selftest
idle-power: $(power_activities)
	{ $(power_windows); \
	  $(call idle_power,$(IDLE)/activity/full.saif,$(IDLE)/activity/idle.saif,$(IDLE)/activity/whole.saif) 2>&1 \
	    | grep -v '^Warning'; } | tee $(POWER)/idle_power.rpt
	tail -n 1 $(POWER)/idle_power.rpt | grep -q '^idle-power: PASS'

# The windows swapped make idle the workload, far above the limit.
idle-power-selftest: $(power_activities)
	mkdir -p $(POWER)/selftest
	$(call expect_failure,$(call idle_power,$(IDLE)/activity/idle.saif,$(IDLE)/activity/full.saif,),$(POWER)/selftest/idle_power_swapped.log,idle-power,idle power is .* above $(MAX_IDLE_PCT)%)
	$(call expect_failure,$(call idle_power,$(IDLE)/activity/full.saif,$(POWER)/selftest/missing.saif,),$(POWER)/selftest/idle_power_missing.log,idle-power,no idle activity)
	echo "idle-power-selftest: PASS"

# POWER BREAKDOWN
# The idle-power windows by clock tree, unit and tile, on the same activity files.
power_breakdown = $(call power_script,power_breakdown,$(1),$(2),$(3))

.PHONY: power-breakdown power-breakdown-selftest
power-breakdown: $(power_activities)
	{ $(power_windows); \
	  $(call power_breakdown,$(IDLE)/activity/full.saif,$(IDLE)/activity/idle.saif,$(IDLE)/activity/whole.saif) 2>&1 \
	    | grep -v '^Warning'; } | tee $(POWER)/power_breakdown.rpt
	tail -n 1 $(POWER)/power_breakdown.rpt | grep -q '^power-breakdown: PASS'

power-breakdown-selftest: $(power_activities)
	mkdir -p $(POWER)/selftest
	$(call expect_failure,$(call power_breakdown,$(IDLE)/activity/full.saif,$(POWER)/selftest/missing.saif,),$(POWER)/selftest/power_breakdown_missing.log,power-breakdown,no idle activity)
	echo "power-breakdown-selftest: PASS"
