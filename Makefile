SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.SUFFIXES:

NUM_THREADS ?= 8
BUILD ?= build

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME NUM_THREADS
export YOSYS_MAX_THREADS := $(NUM_THREADS)

# KIT AND SETTINGS SHARED BY THE LEVELS
export VT_LIST ?= LVT RVT SLVT
export SETUP_UNCERTAINTY_PS ?= 30
export FLOP_OVERHEAD_PS ?= 60
export MAX_SLVT_PCT ?= 35
export TAP_DISTANCE ?= 25
export SETUP_MARGIN_PS ?= 5

# M5 straps, one VDD and one VSS per pitch
export STRAP_WIDTH ?= 0.12
export STRAP_SPACING ?= 0.072
export STRAP_PITCH ?= 5.4
export STRAP_OFFSET ?= 0.3

# LEVELS
gemm_tile_JSON ?= designs/gemm_tile.json
gemm_tile_SDC_FUNC ?= constraints/gemm_tile_func.sdc
gemm_tile_FLOORPLAN ?= flow/tile_floorplan.py
gemm_tile_PDN ?= flow/pdn.tcl
gemm_tile_UTILIZATION ?= 58
# The tile's outline is frozen at r09's 78.57 um square, which the top's floorplan and IR feed points
# follow. The utilisation check still holds the core to 57 to 59% at the start.
gemm_tile_CORE_SIDE ?= 76.41
gemm_tile_PLACE_DENSITY ?= 0.70
gemm_tile_TOP_LAYER ?= M5
gemm_tile_SCAN_CHAINS ?= single
# Every tile port meets a BUFx4f port buffer first. buffer_ports' own choice was the hold cell HB3xp67
# (release 1.0: 356 of them, about 314 ps each, on every tile-to-tile path), and hold delay that a path
# still needs now goes behind the port buffer.
gemm_tile_PORT_BUFFER ?= BUFx4f
gemm_tile_PORT_BUFFER_ALL ?= 1
gemm_tile_MAX_WIRE_LENGTH_UM ?=
gemm_tile_PREPLACE ?=

caloundra_gemm_JSON ?= design.json
caloundra_gemm_SDC_FUNC ?= constraints/caloundra_gemm_flow.sdc
caloundra_gemm_SDC_SOURCES ?= constraints/caloundra_gemm_func.sdc
caloundra_gemm_FLOORPLAN ?= flow/top_floorplan.py
caloundra_gemm_PDN ?= flow/top_pdn.tcl
caloundra_gemm_PLACE_DENSITY ?= 0.60
caloundra_gemm_TOP_LAYER ?= M7
caloundra_gemm_SCAN_CHAINS ?= tiles
# r16's ports had delay cells as port buffers (an HB2xp67 took 199 ps of the worst output path), and its
# eleven pins over the slew limit all sat on wires of 120 to 255 um.
caloundra_gemm_PORT_BUFFER ?= BUFx4f
# Every signal port with a load gets its own port buffer, also where buffer_ports passes over it because
# its wire reaches only buffers (trial r25: 163 ports). Release 1.0 was built with 0.
caloundra_gemm_PORT_BUFFER_ALL ?= 1
caloundra_gemm_MAX_WIRE_LENGTH_UM ?= 100
# The link_out registers are set half-way across the north band before global placement (r17's trial:
# the link's ports no longer among the worst paths at placement).
caloundra_gemm_PREPLACE ?= flow/place_link_registers.py

# MACROS
# A level with macros names them in LEVEL_SYNTH_BLACKBOXES, LEVEL_SYNTH_MACRO_LIBS, LEVEL_MACRO_LEFS and
# LEVEL_MACRO_LIBS_SS, _TT and _FF, and the views that it builds itself in LEVEL_MACRO_VIEWS.
macro_env = MACRO_LEFS="$($*_MACRO_LEFS)" MACRO_LIBS_SS="$($*_MACRO_LIBS_SS)" \
  MACRO_LIBS_TT="$($*_MACRO_LIBS_TT)" MACRO_LIBS_FF="$($*_MACRO_LIBS_FF)"

json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' $(1))
json_period_ps = $(shell $(PYTHON) -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000))' $(1))

# CONTENT STAMPS
# A stamp holds the hash of a stage's input files and settings and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date. The recipe runs under make -n too,
# and a file that is not built yet enters the hash by name.
define stamp
+@mkdir -p $(@D); \
{ for file in $(1); do if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; done; \
  echo '$(2)'; } | sha256sum > $@.new; \
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:
.PHONY: FORCE

# SYNTHESIS
$(BUILD)/%/stamps/synth: FORCE
	$(call stamp,$($*_JSON) $(call json_files,$($*_JSON),files) flow/synth.tcl flow/clock_gate_map.v flow/cell_mix.py \
	  $($*_SYNTH_MACRO_LIBS),$(VT_LIST) $(SETUP_UNCERTAINTY_PS) $(FLOP_OVERHEAD_PS) $(MAX_SLVT_PCT) $($*_SYNTH_BLACKBOXES))

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=$* SYNTH_NETLIST=$@.tmp SYNTH_REPORT_DIR=$(@D)/reports \
	RTL_FILES="$(call json_files,$($*_JSON),files)" RTL_INCLUDES="$(call json_files,$($*_JSON),inc)" RTL_DEFINES="" \
	CLOCK_PERIOD_PS=$(call json_period_ps,$($*_JSON)) CLOCK_GATE_MAP=flow/clock_gate_map.v \
	SYNTH_BLACKBOXES="$($*_SYNTH_BLACKBOXES)" SYNTH_MACRO_LIBS="$($*_SYNTH_MACRO_LIBS)" \
	  $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/cell_mix.py --max-slvt $(MAX_SLVT_PCT) $@.tmp | tee $(@D)/reports/1_synth_cells.rpt
	mv $@.tmp $@

# FLOORPLAN
# Macro views that the flow builds are prerequisites, so that new views rerun the level from here.
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/1_synth.v $$($$*_MACRO_VIEWS) FORCE
	$(call stamp,$< $($*_FLOORPLAN) flow/floorplan.tcl flow/common.tcl $($*_SDC_FUNC) $($*_SDC_SOURCES) $($*_MACRO_LEFS) \
	  $($*_MACRO_LIBS_SS) $($*_MACRO_LIBS_TT) $($*_MACRO_LIBS_FF),\
	  $($*_UTILIZATION) $($*_CORE_SIDE) $(TAP_DISTANCE) $(STRAP_WIDTH) $(STRAP_SPACING) $(STRAP_PITCH) $(STRAP_OFFSET))

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/stamps/floorplan
	mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=$* NETLIST=$(@D)/1_synth.v OUTPUT=$(@D)/2_1_outline.odb UTILIZATION=$($*_UTILIZATION) CORE_SIDE=$($*_CORE_SIDE) $(macro_env) \
	  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash $($*_FLOORPLAN) 2>&1 | tee $(@D)/logs/2_1_outline.log
	DESIGN=$* INPUT=$(@D)/2_1_outline.odb OUTPUT=$@ SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/floorplan.tcl 2>&1 | tee $(@D)/logs/2_1_floorplan.log

# POWER GRID
$(BUILD)/%/stamps/pdn: $(BUILD)/%/2_1_floorplan.odb FORCE
	$(call stamp,$< $($*_PDN) flow/common.tcl,$(STRAP_WIDTH) $(STRAP_SPACING) $(STRAP_PITCH) $(STRAP_OFFSET))

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/stamps/pdn
	DESIGN=$* INPUT=$(@D)/2_1_floorplan.odb OUTPUT=$@ REPORT_DIR=$(@D)/reports $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash $($*_PDN) 2>&1 | tee $(@D)/logs/2_2_pdn.log

# SCAN FLOPS
$(BUILD)/%/stamps/scan: $(BUILD)/%/2_2_pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.py,$(VT_LIST))

$(BUILD)/%/2_3_scan.odb: $(BUILD)/%/stamps/scan
	DESIGN=$* INPUT=$(@D)/2_2_pdn.odb OUTPUT=$@ \
	  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash flow/scan_swap.py 2>&1 | tee $(@D)/logs/2_3_scan.log

# PLACEMENT
$(BUILD)/%/stamps/place: $(BUILD)/%/2_3_scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan_stitch.tcl flow/clock_root.tcl flow/common.tcl $($*_SDC_FUNC) $($*_SDC_SOURCES) $($*_PREPLACE),\
	  $($*_PLACE_DENSITY) $($*_TOP_LAYER) $(SETUP_MARGIN_PS) $(MAX_SLVT_PCT) $($*_SCAN_CHAINS) port=$($*_PORT_BUFFER) all=$($*_PORT_BUFFER_ALL) \
	  wire=$($*_MAX_WIRE_LENGTH_UM))

$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place
	$(if $($*_PREPLACE),INPUT=$(@D)/2_3_scan.odb OUTPUT=$(@D)/2_4_preplace.odb \
	  $(OPENROAD) -python -exit -threads 1 -no_splash $($*_PREPLACE) 2>&1 | tee $(@D)/logs/2_4_preplace.log)
	DESIGN=$* INPUT=$(@D)/$(if $($*_PREPLACE),2_4_preplace,2_3_scan).odb OUTPUT=$@ SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports $(macro_env) \
	PLACE_DENSITY=$($*_PLACE_DENSITY) TOP_LAYER=$($*_TOP_LAYER) SCAN_CHAINS=$($*_SCAN_CHAINS) \
	PORT_BUFFER=$($*_PORT_BUFFER) PORT_BUFFER_ALL=$($*_PORT_BUFFER_ALL) MAX_WIRE_LENGTH_UM=$($*_MAX_WIRE_LENGTH_UM) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/place.tcl 2>&1 | tee $(@D)/logs/3_place.log

# FLOORPLAN AND SCAN TARGETS
$(BUILD)/%/stamps/check: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$< flow/check_floorplan.py,$($*_UTILIZATION) $($*_TOP_LAYER) $(STRAP_WIDTH) $(STRAP_SPACING) $(STRAP_PITCH) $(STRAP_OFFSET))

$(BUILD)/%/reports/3_check_floorplan.rpt: $(BUILD)/%/stamps/check
	DESIGN=$* INPUT=$(BUILD)/$*/3_place.odb UTILIZATION=$($*_UTILIZATION) TOP_LAYER=$($*_TOP_LAYER) \
	  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash flow/check_floorplan.py 2>&1 | tee $@.tmp
	mv $@.tmp $@

# TARGETS BY LEVEL
TILE := $(BUILD)/gemm_tile

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-check
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_1_floorplan.odb
tile-pdn: $(TILE)/2_2_pdn.odb
tile-scan: $(TILE)/2_3_scan.odb
tile-place: $(TILE)/3_place.odb
tile-check: $(TILE)/reports/3_check_floorplan.rpt
tile: tile-place tile-check

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)

include flow/top.mk
include flow/route.mk
include flow/scripts.mk flow/scripts_power.mk flow/scripts_sim.mk

# CI
# The floorplan check runs on the placed tile, and once more on a copy with one pin moved to the wrong
# edge, where it must fail with that pin's name.
.PHONY: flow-ci check-floorplan-selftest eco-swap-selftest
flow-ci: tile check-floorplan-selftest eco-swap-selftest

# The ECO stage's threshold swaps must refuse a pair of cells that differ in outline or pins, and stop on a
# slew report line that they cannot read.
eco-swap-selftest:
	$(OPENROAD) -exit -no_init -no_splash -threads 1 flow/eco_vt_swap_selftest.tcl

SELFTEST := $(TILE)/selftest
SELFTEST_PORT := a_in_data[0]

check-floorplan-selftest: $(TILE)/3_place.odb
	mkdir -p $(SELFTEST)
	INPUT=$< OUTPUT=$(SELFTEST)/3_place_damaged.odb PORT='$(SELFTEST_PORT)' \
	  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash flow/damage_floorplan.py 2>&1 | tee $(SELFTEST)/damage.log
	if DESIGN=gemm_tile INPUT=$(SELFTEST)/3_place_damaged.odb UTILIZATION=$(gemm_tile_UTILIZATION) TOP_LAYER=$(gemm_tile_TOP_LAYER) \
	  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash flow/check_floorplan.py > $(SELFTEST)/check.log 2>&1; then \
	  cat $(SELFTEST)/check.log; echo "selftest: the floorplan check passed a damaged database"; exit 1; fi
	cat $(SELFTEST)/check.log
	grep -F 'pins on their edges and layers: $(SELFTEST_PORT) (east, M4)' $(SELFTEST)/check.log | grep -q '^check_floorplan: FAIL' \
	  || { echo "selftest: the floorplan check failed without the expected message"; exit 1; }
	[ "$$(grep -c FAIL $(SELFTEST)/check.log)" -eq 1 ] || { echo "selftest: the check failed more than the moved pin"; exit 1; }
	echo "selftest: the floorplan check caught $(SELFTEST_PORT) on the wrong edge"

# EARLY SIGN-OFF
# Constraints and taps of the placed tile, and the top's constraints on its netlist with the tile a black
# box. A FAIL exits non-zero, and the verdict line is checked as well, so a run that ends early fails too.
.PHONY: early early-tile early-top
early: early-tile early-top

early_verdict = tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|PARTIAL)' || { echo "early: no passing verdict in $(1)"; exit 1; }

early-tile: $(TILE)/3_place.odb
	mkdir -p $(BUILD)/signoff
	signoff run signoff/gemm_tile.toml --early $< --out $(BUILD)/signoff/early_gemm_tile 2>&1 | tee $(BUILD)/signoff/early_gemm_tile.log
	$(call early_verdict,$(BUILD)/signoff/early_gemm_tile.log)

tile_estimate = $(TOP)/views/gemm_tile_place
early-top: $(TOP)/1_synth.v
	$(MAKE) top-views TILE_VIEW_SOURCE=3_place
	mkdir -p $(BUILD)/signoff
	signoff run signoff/caloundra_gemm.toml --early $< --out $(BUILD)/signoff/early_caloundra_gemm \
	  -D tile_lef=$(tile_estimate).lef -D tile_lib_ss=$(tile_estimate)_ss.lib \
	  -D tile_lib_tt=$(tile_estimate)_tt.lib -D tile_lib_ff=$(tile_estimate)_ff.lib 2>&1 \
	  | tee $(BUILD)/signoff/early_caloundra_gemm.log
	$(call early_verdict,$(BUILD)/signoff/early_caloundra_gemm.log)

# TESTS
# What CI runs, as the README says: the model, signoff's function checks at both levels, the tile
# through placement with the floorplan check, early sign-off at both levels, and the top's floorplan
# check with its self-test (flow/top.mk).
.PHONY: test
test:
	$(PYTHON) tests/ci.py --threads $(NUM_THREADS)

# LAYOUT PICTURES
# The placement pictures and the routed top's picture under runs/ are made here and committed with this
# rule.
.PHONY: pictures
pictures: $(TILE)/3_place.odb $(TOP)/3_place.odb $(TOP)/final.odb
	$(OPENROAD) -python -no_init -threads 1 flow/layout_picture.py $(TILE)/3_place.odb runs/gemm_tile_place.png
	$(OPENROAD) -python -no_init -threads 1 flow/layout_picture.py $(TOP)/3_place.odb runs/caloundra_gemm_place.png --width 1000
	$(OPENROAD) -python -no_init -threads 1 flow/layout_picture.py $(TOP)/final.odb runs/caloundra_gemm_route.png --width 1000

# FULL SIGN-OFF
# Both levels from the RTL to GDS, the hand-off views, the sign-off command at each level and the
# project's own scripts. The tile's sign-off runs beside the top's build on SIGNOFF_JOBS, and the project's
# scripts one after another beside the top's sign-off. Every part runs even when an earlier one fails, and
# the target fails at the end if any did. Each report is in build/signoff/ and build/scripts*/. The recipes
# run under -e, so the exit codes of sign-off and of the waits are let through here and each verdict is read
# from its log: in r19 the top's failing sign-off ended the recipe before the project's checks were waited
# for and before any verdict was written.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the build, to be committed with it.
PROJECT_CHECKS := flat-timing clock-insertion abutment vt-mix utilisation idle-power scan-shift xprop
SIGNOFF_JOBS ?= 3
SIGNOFF_ARGS ?=

signoff_verdict = tail -n 1 $(BUILD)/signoff/$(1).log | grep -q '^SIGNOFF PASS' || echo $(1) >> $(BUILD)/signoff/failed

# Make runs a recipe line that calls make even in a dry run, so the lines that also start sign-off stop
# there under make -n.
dry_run_stop = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo "signoff: sign-off is not started in a dry run"; exit 0;)

.PHONY: signoff
signoff:
	$(MAKE) tile-gds top-views
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/failed
	$(dry_run_stop) signoff run signoff/gemm_tile.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/gemm_tile \
	  > $(BUILD)/signoff/gemm_tile.log 2>&1 & \
	tile_run=$$!; \
	$(MAKE) top-gds handoff || echo caloundra_gemm-build >> $(BUILD)/signoff/failed; \
	wait $$tile_run || true; \
	$(call signoff_verdict,gemm_tile)
	$(dry_run_stop) for check in $(PROJECT_CHECKS); do \
	  $(MAKE) $$check > $(BUILD)/signoff/$$check.log 2>&1 || echo $$check >> $(BUILD)/signoff/failed; \
	done & \
	checks_run=$$!; \
	signoff run signoff/caloundra_gemm.toml $(SIGNOFF_ARGS) -j $(NUM_THREADS) --out $(BUILD)/signoff/caloundra_gemm \
	  > $(BUILD)/signoff/caloundra_gemm.log 2>&1 || true; \
	wait $$checks_run || true; \
	$(call signoff_verdict,caloundra_gemm)
	@if [ -s $(BUILD)/signoff/failed ]; then echo "signoff: not signed off: $$(tr '\n' ' ' < $(BUILD)/signoff/failed)"; exit 1; fi
	@echo "signoff: both levels and every project check passed"

# IR SOURCES
# Sign-off feeds the top at bumps on M9 and the tile at the via stacks that the top's M8 straps drop on
# its M5 straps. The points are written from both grids into committed files that the configurations
# include; rerun this after a change to either grid.
BUMP_PITCH ?= 57.6

.PHONY: ir-sources
ir-sources: $(TOP)/2_2_pdn.odb $(TILE)/2_2_pdn.odb
	$(OPENROAD) -python -exit -threads 1 -no_splash flow/ir_sources.py --top $(TOP)/2_2_pdn.odb --tile $(TILE)/2_2_pdn.odb \
	  --bump-pitch $(BUMP_PITCH) --top-out signoff/caloundra_gemm.sources.toml --tile-out signoff/gemm_tile.sources.toml
