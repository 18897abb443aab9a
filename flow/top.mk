TOP := $(BUILD)/caloundra_gemm
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# TILE VIEWS
# The tile's abstract and timing views are written from the routed tile, with its extracted parasitics,
# into the tile's own folder, where sign-off reads them too. TILE_VIEW_SOURCE = 3_place writes estimate
# views of the placed tile instead, under the top, with the stage in their file and library names.
TILE_VIEW_SOURCE ?= final
tile_view_db = $(BUILD)/gemm_tile/$(TILE_VIEW_SOURCE).odb
ifeq ($(TILE_VIEW_SOURCE),final)
tile_view_stage = final
tile_views = $(BUILD)/gemm_tile/views/gemm_tile
tile_view_spef = $(BUILD)/gemm_tile/final.spef
else
tile_view_stage = $(lastword $(subst _, ,$(TILE_VIEW_SOURCE)))
tile_views = $(TOP)/views/gemm_tile_$(tile_view_stage)
tile_view_spef =
endif
tile_libs = $(foreach corner,ss tt ff,$(tile_views)_$(corner).lib)

$(tile_views).stamp: $(tile_view_db) $(tile_view_spef) FORCE
	$(call stamp,$< $(tile_view_spef) flow/abstract.tcl flow/interface_arcs.tcl $(gemm_tile_SDC_FUNC),$(VT_LIST) $(call json_period_ps,$(gemm_tile_JSON)))

$(tile_views).lef: $(tile_views).stamp
	mkdir -p $(@D) $(TOP)/logs
	INPUT=$(tile_view_db) VIEW=$@ \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash -log $(TOP)/logs/tile_view.log flow/abstract.tcl

# Each corner is written in a session of its own. Before the tile's clock tree is built its clock stays
# ideal, as the top's does. Views of the routed tile get their check and clock-to-output arcs measured
# at slew and load index points, with the derates and mode of the tile's functional SDC
# (flow/interface_arcs.tcl).
$(tile_views)_%.lib: $(tile_views).stamp
	mkdir -p $(@D) $(TOP)/logs
	INPUT=$(tile_view_db) VIEW=$@ CORNER=$* VIEW_STAGE=$(tile_view_stage) CLOCKS="clk $(call json_period_ps,$(gemm_tile_JSON))" CLOCK_PROPAGATED=$(if $(filter place,$(tile_view_stage)),0,1) \
	$(if $(tile_view_spef),SPEF=$(tile_view_spef) INTERFACE_ARCS=1 BLOCK_SDC=$(gemm_tile_SDC_FUNC)) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash -log $(TOP)/logs/tile_view_$*.log flow/abstract.tcl

# MACROS OF THE TOP
# The tile is a black box in synthesis. The SRAMs' Liberty is typical only and stands for every corner,
# under the SDC's larger derate.
memory_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

caloundra_gemm_SYNTH_BLACKBOXES = gemm_tile
caloundra_gemm_SYNTH_MACRO_LIBS = $(memory_libs)
caloundra_gemm_MACRO_VIEWS = $(tile_views).lef $(tile_libs)
caloundra_gemm_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(tile_views).lef
caloundra_gemm_MACRO_LIBS_SS = $(memory_libs) $(tile_views)_ss.lib
caloundra_gemm_MACRO_LIBS_TT = $(memory_libs) $(tile_views)_tt.lib
caloundra_gemm_MACRO_LIBS_FF = $(memory_libs) $(tile_views)_ff.lib

# TARGETS
.PHONY: top top-views top-synth top-floorplan top-pdn top-scan top-place clean-top
top-views: $(caloundra_gemm_MACRO_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-scan: $(TOP)/2_3_scan.odb
top-place: $(TOP)/3_place.odb
top: top-place

clean-top:
	rm -rf $(TOP)

# FLOORPLAN CHECK
# The top is floorplanned through its power grid with the placed tile's views, as CI has them, in a
# folder of its own, so that the top's own stages keep the routed tile's views and do not rerun after a
# check. The rules match the main stages with the folder changed.
TOP_ESTIMATE := $(TOP)/estimate

$(TOP_ESTIMATE)/stamps/floorplan: $(BUILD)/%/estimate/stamps/floorplan: $(BUILD)/%/1_synth.v $$($$*_MACRO_VIEWS) FORCE
	$(call stamp,$< $($*_FLOORPLAN) flow/floorplan.tcl flow/common.tcl $($*_SDC_FUNC) $($*_SDC_SOURCES) $($*_MACRO_LEFS) \
	  $($*_MACRO_LIBS_SS) $($*_MACRO_LIBS_TT) $($*_MACRO_LIBS_FF),\
	  $($*_UTILIZATION) $($*_CORE_SIDE) $(TAP_DISTANCE) $(STRAP_WIDTH) $(STRAP_SPACING) $(STRAP_PITCH) $(STRAP_OFFSET))

$(TOP_ESTIMATE)/2_1_floorplan.odb: $(BUILD)/%/estimate/2_1_floorplan.odb: $(BUILD)/%/estimate/stamps/floorplan
	mkdir -p $(@D)/logs $(@D)/reports
	DESIGN=$* NETLIST=$(BUILD)/$*/1_synth.v OUTPUT=$(@D)/2_1_outline.odb UTILIZATION=$($*_UTILIZATION) CORE_SIDE=$($*_CORE_SIDE) $(macro_env) \
	  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash $($*_FLOORPLAN) 2>&1 | tee $(@D)/logs/2_1_outline.log
	DESIGN=$* INPUT=$(@D)/2_1_outline.odb OUTPUT=$@ SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/floorplan.tcl 2>&1 | tee $(@D)/logs/2_1_floorplan.log

$(TOP_ESTIMATE)/stamps/pdn: $(BUILD)/%/estimate/stamps/pdn: $(BUILD)/%/estimate/2_1_floorplan.odb FORCE
	$(call stamp,$< $($*_PDN) flow/common.tcl,$(STRAP_WIDTH) $(STRAP_SPACING) $(STRAP_PITCH) $(STRAP_OFFSET))

$(TOP_ESTIMATE)/2_2_pdn.odb: $(BUILD)/%/estimate/2_2_pdn.odb: $(BUILD)/%/estimate/stamps/pdn
	DESIGN=$* INPUT=$(@D)/2_1_floorplan.odb OUTPUT=$@ REPORT_DIR=$(@D)/reports $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash $($*_PDN) 2>&1 | tee $(@D)/logs/2_2_pdn.log

$(TOP)/stamps/check_estimate: $(TOP_ESTIMATE)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/check_floorplan.py,$(caloundra_gemm_TOP_LAYER))

$(TOP)/reports/2_2_check_floorplan.rpt: $(TOP)/stamps/check_estimate
	mkdir -p $(@D)
	DESIGN=caloundra_gemm INPUT=$(TOP_ESTIMATE)/2_2_pdn.odb TOP_LAYER=$(caloundra_gemm_TOP_LAYER) \
	  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash flow/check_floorplan.py 2>&1 | tee $@.tmp
	mv $@.tmp $@

# The self-test checks two copies of the database, one with a result pin moved to the north edge and
# one with an operand SRAM turned back to R0, and each must fail on that alone.
TOP_SELFTEST := $(TOP)/selftest
TOP_SELFTEST_PORT := res_valid
TOP_SELFTEST_SRAM := u_operand_buffer.g_buffer\[0\].g_operand\[1\].g_half\[0\].u_ram.u_macro
top_selftest_pin_message := pins on their edges and layers: $(TOP_SELFTEST_PORT) (north, M5)
top_selftest_sram_message := operand SRAMs mirrored (MY) with their pins facing east: $(subst \,,$(TOP_SELFTEST_SRAM)) (R0, pins west)

# $(1) case, $(2) damage settings, $(3) the expected failure
define top_check_selftest
INPUT=$(TOP_ESTIMATE)/2_2_pdn.odb OUTPUT=$(TOP_SELFTEST)/$(1).odb $(2) \
  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash flow/damage_floorplan.py 2>&1 | tee $(TOP_SELFTEST)/$(1)_damage.log
if DESIGN=caloundra_gemm INPUT=$(TOP_SELFTEST)/$(1).odb TOP_LAYER=$(caloundra_gemm_TOP_LAYER) \
  $(OPENROAD) -python -exit -threads $(NUM_THREADS) -no_splash flow/check_floorplan.py > $(TOP_SELFTEST)/$(1)_check.log 2>&1; then \
  cat $(TOP_SELFTEST)/$(1)_check.log; echo "selftest: the floorplan check passed the top with $(1)"; exit 1; fi
cat $(TOP_SELFTEST)/$(1)_check.log
grep -F '$(3)' $(TOP_SELFTEST)/$(1)_check.log | grep -q '^check_floorplan: FAIL' \
  || { echo "selftest: the floorplan check failed the top with $(1) without the expected message"; exit 1; }
[ "$$(grep -c FAIL $(TOP_SELFTEST)/$(1)_check.log)" -eq 1 ] || { echo "selftest: the check failed more than $(1)"; exit 1; }
echo "selftest: the floorplan check caught the top with $(1)"
endef

.PHONY: top-check top-check-selftest
top-check:
	$(MAKE) $(TOP)/reports/2_2_check_floorplan.rpt TILE_VIEW_SOURCE=3_place

top-check-selftest:
	$(MAKE) $(TOP_ESTIMATE)/2_2_pdn.odb TILE_VIEW_SOURCE=3_place
	mkdir -p $(TOP_SELFTEST)
	$(call top_check_selftest,moved_pin,PORT='$(TOP_SELFTEST_PORT)',$(top_selftest_pin_message))
	$(call top_check_selftest,turned_sram,INSTANCE='$(TOP_SELFTEST_SRAM)',$(top_selftest_sram_message))

# HAND-OFF VIEWS
# The views for chip integration, from the routed top: GDS, abstract, Liberty at each corner (one session
# each), netlist, SPEF, the constraints of both modes with their port delays as numbers at each corner, and
# the pin order. The tile's GDS, abstract and Liberty go with them.
HANDOFF := $(BUILD)/handoff
top_period_ps = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(c["port"] + " " + str(round(c["period_ns"] * 1000)) for c in json.load(open(sys.argv[1]))["clocks"]))' $(caloundra_gemm_JSON))
handoff_modes = func shift
handoff_corners = ss tt ff
handoff_files = $(addprefix $(HANDOFF)/caloundra_gemm,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef .pins) \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(HANDOFF)/caloundra_gemm_$(mode)_$(corner).sdc)) \
  $(addprefix $(HANDOFF)/gemm_tile,.gds .lef _ss.lib _tt.lib _ff.lib)

# The top's abstract leaves M8 and M9 to the chip's router between its straps: those layers carry only
# the supply straps, which stand in the abstract as the supply pins' shapes (flow/lef_open_layers.py
# checks that in the routed DEF).
OPEN_LAYERS := M8 M9

$(HANDOFF)/caloundra_gemm.lef: $(TOP)/final.odb $(TOP)/final.def flow/abstract.tcl flow/lef_open_layers.py
	mkdir -p $(@D)
	INPUT=$< VIEW=$@.bloated \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash -log $(TOP)/logs/handoff_lef.log flow/abstract.tcl
	$(PYTHON) flow/lef_open_layers.py --def $(TOP)/final.def --lef $@.bloated --layers $(OPEN_LAYERS) --out $@
	rm -f $@.bloated

# The opener must refuse a layer that signal nets use: M7 carries the top's upper routing.
.PHONY: handoff-lef-selftest
handoff-lef-selftest: $(HANDOFF)/caloundra_gemm.lef
	mkdir -p $(BUILD)/selftest
	if $(PYTHON) flow/lef_open_layers.py --def $(TOP)/final.def --lef $(HANDOFF)/caloundra_gemm.lef --layers M7 \
	  --out $(BUILD)/selftest/open_m7.lef > $(BUILD)/selftest/open_m7.log; then \
	  echo "selftest: the LEF opener opened M7, which carries signal wires"; exit 1; fi
	grep -q '^lef_open_layers: FAIL signal net .* on M7$$' $(BUILD)/selftest/open_m7.log
	echo "selftest: the LEF opener refused M7: $$(cat $(BUILD)/selftest/open_m7.log)"

# The Liberty views get check and clock-to-output arcs measured on both clocks with the derates, port
# bounds and mode of the functional SDC (flow/interface_arcs.tcl), as the tile's do.
$(HANDOFF)/caloundra_gemm_%.lib: $(TOP)/final.odb $(TOP)/final.spef $(caloundra_gemm_MACRO_VIEWS) flow/abstract.tcl \
  flow/interface_arcs.tcl constraints/caloundra_gemm_func.sdc
	mkdir -p $(@D)
	INPUT=$< VIEW=$@ CORNER=$* VIEW_STAGE=final CLOCKS="$(top_period_ps)" CLOCK_PROPAGATED=1 SPEF=$(TOP)/final.spef \
	INTERFACE_ARCS=1 BLOCK_SDC=constraints/caloundra_gemm_func.sdc \
	MACRO_LIBS_SS="$(caloundra_gemm_MACRO_LIBS_SS)" MACRO_LIBS_TT="$(caloundra_gemm_MACRO_LIBS_TT)" \
	MACRO_LIBS_FF="$(caloundra_gemm_MACRO_LIBS_FF)" \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash -log $(TOP)/logs/handoff_$*.log flow/abstract.tcl

# The constraints of each mode at each corner, for one session each.
define handoff_sdc_rule
$(HANDOFF)/caloundra_gemm_$(1)_$(2).sdc: $(TOP)/final.odb $(TOP)/final.spef $(caloundra_gemm_MACRO_VIEWS) constraints/caloundra_gemm_$(1).sdc flow/handoff_sdc.tcl
	mkdir -p $$(@D)
	INPUT=$$< OUTPUT=$$@ CORNER=$(2) SPEF=$(TOP)/final.spef SDC=constraints/caloundra_gemm_$(1).sdc \
	MACRO_LIBS_SS="$(caloundra_gemm_MACRO_LIBS_SS)" MACRO_LIBS_TT="$(caloundra_gemm_MACRO_LIBS_TT)" \
	MACRO_LIBS_FF="$(caloundra_gemm_MACRO_LIBS_FF)" \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash -log $(TOP)/logs/handoff_$(1)_$(2).log flow/handoff_sdc.tcl
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(HANDOFF)/caloundra_gemm.pins: $(TOP)/final.odb flow/pin_order.py
	mkdir -p $(@D)
	$(OPENROAD) -python -exit -threads 1 -no_splash flow/pin_order.py --odb $< --out $@

$(HANDOFF)/caloundra_gemm.%: $(TOP)/final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gemm_tile.gds: $(TILE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/gemm_tile%: $(tile_views)%
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff
handoff: $(handoff_files)

# RELEASED VIEWS
# The abstract, Liberty, constraints and pin order of the top are committed under handoff/, and sign-off
# holds them equal to a rebuild ([[rebuilt]] in signoff/caloundra_gemm.toml).
released_views = $(addprefix caloundra_gemm,.lef _ss.lib _tt.lib _ff.lib .pins) \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),caloundra_gemm_$(mode)_$(corner).sdc))

.PHONY: release-views
release-views: $(addprefix $(HANDOFF)/,$(released_views))
	mkdir -p handoff
	cp $^ handoff/
