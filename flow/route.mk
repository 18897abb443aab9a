export HOLD_MARGIN_PS ?= 20
export SCAN_HOLD_MARGIN_PS ?= 10

KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
cell_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_LIST:VT=),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
cell_gds_libraries = $(foreach tag,$(VT_LIST:VT=),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

gemm_tile_GDS_LIBRARIES =
caloundra_gemm_GDS_LIBRARIES = $(TILE)/final.gds

# Macros that the kit ships with a LEF and Liberty but no layout stay empty cells in the GDS.
gemm_tile_GDS_BLACK_BOXES =
caloundra_gemm_GDS_BLACK_BOXES = fakeram_256x128 fakeregfile_64x64

# CLOCK TREE
# The top's tree spans the whole die, so its buffers are SLVT to keep its insertion down, and its trunk
# and taps are our own (flow/top_clock_tree.tcl, r14).
gemm_tile_CLOCK_VT ?= $(firstword $(VT_LIST))
caloundra_gemm_CLOCK_VT ?= SLVT
gemm_tile_CLOCK_TREE ?= stock
caloundra_gemm_CLOCK_TREE ?= own

$(BUILD)/%/stamps/cts: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/scan_reorder.tcl flow/clock_root.tcl $(if $(filter own,$($*_CLOCK_TREE)),flow/top_clock_tree.tcl flow/top_clock_balance.tcl) flow/timing_summary.tcl flow/common.tcl $($*_SDC_FUNC) $($*_SDC_SOURCES) $($*_MACRO_LEFS) $($*_MACRO_LIBS_SS) \
	  $($*_MACRO_LIBS_TT) $($*_MACRO_LIBS_FF),$($*_TOP_LAYER) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(SCAN_HOLD_MARGIN_PS) $($*_CLOCK_VT) $($*_CLOCK_TREE))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts
	DESIGN=$* INPUT=$(@D)/3_place.odb OUTPUT=$@ SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports \
	TOP_LAYER=$($*_TOP_LAYER) CLOCK_VT=$($*_CLOCK_VT) CLOCK_TREE=$($*_CLOCK_TREE) $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/cts.tcl 2>&1 | tee $(@D)/logs/4_cts.log

# ROUTING
# One session routes, fills and extracts, and writes the stage's database, DEF, SPEF and netlist. The top's global routes are assigned to layers by their resistance, because
# its long wires across the die otherwise run on M2 and miss setup and slew (r11).
gemm_tile_GLOBAL_ROUTE_ARGS ?=
caloundra_gemm_GLOBAL_ROUTE_ARGS ?= -resistance_aware

# The top's clock groups are balanced again after global routing (r16: an SRAM tap balanced to 425 ps on
# placement estimates arrived at 339 ps at SS after routing, on upper layers).
gemm_tile_CLOCK_REBALANCE ?=
caloundra_gemm_CLOCK_REBALANCE ?= flow/top_clock_rebalance.tcl

# The top repairs slew on the global routes with a 20% margin (r18's trial: four pins at 352 ps came back
# on the routes made anew after each round of repair).
gemm_tile_ROUTE_REPAIR_DESIGN_ARGS ?=
caloundra_gemm_ROUTE_REPAIR_DESIGN_ARGS ?= -slew_margin 20

$(BUILD)/%/stamps/route: $(BUILD)/%/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/timing_summary.tcl flow/common.tcl $($*_SDC_FUNC) $($*_SDC_SOURCES) $($*_MACRO_LEFS) $($*_MACRO_LIBS_SS) \
	  $($*_MACRO_LIBS_TT) $($*_MACRO_LIBS_FF) $(if $($*_CLOCK_REBALANCE),$($*_CLOCK_REBALANCE) flow/top_clock_balance.tcl),$(if $($*_CLOCK_REBALANCE),$($*_CLOCK_VT)) \
	  $($*_TOP_LAYER) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS) $(SCAN_HOLD_MARGIN_PS) $(VT_LIST) $($*_GLOBAL_ROUTE_ARGS) repair=$($*_ROUTE_REPAIR_DESIGN_ARGS))

$(BUILD)/%/5_route.odb: $(BUILD)/%/stamps/route
	DESIGN=$* INPUT=$(@D)/4_cts.odb GRT_OUTPUT=$(@D)/5_1_grt.odb ROUTE_OUTPUT=$@ OUTPUT=$@ DEF_OUTPUT=$(@D)/5_route.def \
	SPEF_OUTPUT=$(@D)/5_route.spef NETLIST_OUTPUT=$(@D)/5_route.v SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports \
	TOP_LAYER=$($*_TOP_LAYER) GLOBAL_ROUTE_ARGS="$($*_GLOBAL_ROUTE_ARGS)" $(macro_env) \
	ROUTE_REPAIR_DESIGN_ARGS="$($*_ROUTE_REPAIR_DESIGN_ARGS)" CLOCK_REBALANCE=$($*_CLOCK_REBALANCE) CLOCK_VT=$($*_CLOCK_VT) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/route.tcl 2>&1 | tee $(@D)/logs/5_route.log

$(BUILD)/%/5_route.def $(BUILD)/%/5_route.spef $(BUILD)/%/5_route.v: $(BUILD)/%/5_route.odb ;

# ECO
# Every build passes the routed database through the ECO stage, which writes the final database, DEF,
# SPEF and netlist. It first swaps cells on setup misses, and drivers of pins over the slew limit, to a
# faster threshold flavour of the same footprint, which needs no routing (flow/eco_vt_swap.tcl, MAX_SLVT_PCT
# kept). Where no endpoint then misses hold at any corner it routes nothing. Otherwise it repairs hold with
# a margin, puts delay cells where repair gives up, and routes again.
export ECO_HOLD_MARGIN_PS ?= 10
# Setup endpoints under this slack take faster threshold flavours. Release 1.0 swapped only under the
# 5 ps setup margin; a routed tile with BUFx4f port buffers (r27) then ended 7.2 ps below r24's +23.5 ps
# on an internal path that the port buffers do not touch.
export ECO_SETUP_TARGET_PS ?= 30
# Where the ECO routes again, pins within this share of their slew limit are repaired first.
export ECO_SLEW_MARGIN_PCT ?= 15

# The top's own clock tree is balanced once more in the ECO stage, on the extracted parasitics, before the
# swaps and hold repair (flow/top_clock_eco.tcl); caloundra_gemm_CLOCK_ECO= turns it off. It met the flat
# skew on r19's routed top (r21 trial C). That trial's database failed sign-off's routing and LVS checks
# because it was written after extraction, which drops the router's patches; flow/eco.tcl now writes it
# before extraction and runs the late threshold swaps in flow/eco_finish.tcl.
gemm_tile_CLOCK_ECO ?=
caloundra_gemm_CLOCK_ECO ?= flow/top_clock_eco.tcl
# A leaf driver takes at most this many delay cells, and each tile's flops are counted this much wider
# than its view's internal clock paths (r19: the latest tile flop came 5.4 ps after its view's longest path).
export CLOCK_ECO_MAX_LEAF_STEPS ?= 2
export CLOCK_ECO_TILE_ALLOWANCE_PS ?= 6
# Of the plans within this much of the least spread, the one with the fewest leaf delay cells is taken.
export CLOCK_ECO_SPREAD_SLACK_PS ?= 3
# Passes of the plan, each on the arrivals that the edits before it left.
export CLOCK_ECO_PASSES ?= 3
# Clock pins over this slew at TT, 80% of sign-off's 60 ps, get a buffer beside them, one for each group
# of such pins on a net within this distance of each other. The full reroute after the ECO can lengthen
# a wire, so the target keeps a margin.
export CLOCK_SLEW_TARGET_PS ?= 48
export CLOCK_SLEW_GROUP_UM ?= 30

$(BUILD)/%/stamps/eco: $(BUILD)/%/5_route.odb $(BUILD)/%/5_route.spef FORCE
	$(call stamp,$< $(BUILD)/$*/5_route.spef flow/eco.tcl flow/eco_finish.tcl flow/eco_common.tcl flow/eco_vt_swap.tcl flow/timing_summary.tcl flow/common.tcl $($*_SDC_FUNC) $($*_SDC_SOURCES) \
	  $($*_MACRO_LEFS) $($*_MACRO_LIBS_SS) $($*_MACRO_LIBS_TT) $($*_MACRO_LIBS_FF) \
	  $(if $($*_CLOCK_ECO),$($*_CLOCK_ECO) flow/top_clock_balance.tcl),$($*_TOP_LAYER) $(SETUP_MARGIN_PS) \
	  $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_TARGET_PS) $(ECO_SLEW_MARGIN_PCT) $(VT_LIST) $(if $($*_CLOCK_ECO),$($*_CLOCK_VT) $(CLOCK_ECO_MAX_LEAF_STEPS) $(CLOCK_ECO_TILE_ALLOWANCE_PS) $(CLOCK_ECO_SPREAD_SLACK_PS) $(CLOCK_ECO_PASSES) $(CLOCK_SLEW_TARGET_PS) $(CLOCK_SLEW_GROUP_UM)))

$(BUILD)/%/6_1_eco.odb: $(BUILD)/%/stamps/eco
	$(if $($*_CLOCK_ECO),DESIGN=$* INPUT=$(@D)/5_route.odb SPEF_INPUT=$(@D)/5_route.spef SDC_FUNC=$($*_SDC_FUNC) \
	  REPORT_DIR=$(@D)/reports CLOCK_ECO_PLAN=$(@D)/reports/6_eco_clock.plan CLOCK_VT=$($*_CLOCK_VT) $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash $($*_CLOCK_ECO) 2>&1 | tee $(@D)/logs/6_eco_clock.log)
	rm -f $(@D)/reports/6_eco_rerouted
	DESIGN=$* INPUT=$(@D)/5_route.odb OUTPUT=$@ DEF_OUTPUT=$(@D)/6_1_eco.def SPEF_INPUT=$(@D)/5_route.spef \
	SPEF_OUTPUT=$(@D)/6_1_eco.spef NETLIST_OUTPUT=$(@D)/6_1_eco.v SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports \
	TOP_LAYER=$($*_TOP_LAYER) CLOCK_ECO=$($*_CLOCK_ECO) CLOCK_VT=$($*_CLOCK_VT) $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/eco.tcl 2>&1 | tee $(@D)/logs/6_eco.log
	if [ -f $(@D)/reports/6_eco_rerouted ]; then \
	  DESIGN=$* INPUT=$@ OUTPUT=$@ DEF_OUTPUT=$(@D)/6_1_eco.def SPEF_OUTPUT=$(@D)/6_1_eco.spef \
	  NETLIST_OUTPUT=$(@D)/6_1_eco.v SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports $(macro_env) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/eco_finish.tcl 2>&1 \
	  | tee $(@D)/logs/6_eco_finish.log; fi

$(BUILD)/%/6_1_eco.def $(BUILD)/%/6_1_eco.spef $(BUILD)/%/6_1_eco.v: $(BUILD)/%/6_1_eco.odb ;

# LAST HOLD MISSES
# A delay cell in front of each endpoint that still misses hold on the ECO's extraction, and at the top a
# buffer beside each group of clock pins over the slew target, then every wire routed again
# (flow/eco_hold.tcl). Without a miss the files are copied unchanged, and they are
# touched here since a copy keeps the old file times.
$(BUILD)/%/stamps/eco_hold: $(BUILD)/%/6_1_eco.odb $(BUILD)/%/6_1_eco.spef FORCE
	$(call stamp,$< $(BUILD)/$*/6_1_eco.spef $(BUILD)/$*/6_1_eco.def $(BUILD)/$*/6_1_eco.v flow/eco_hold.tcl \
	  flow/eco_common.tcl flow/timing_summary.tcl flow/common.tcl $($*_SDC_FUNC) $($*_SDC_SOURCES) $($*_MACRO_LEFS) \
	  $($*_MACRO_LIBS_SS) $($*_MACRO_LIBS_TT) $($*_MACRO_LIBS_FF) $(if $($*_CLOCK_ECO),$($*_CLOCK_ECO) flow/top_clock_balance.tcl),$($*_TOP_LAYER) \
	  $(SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(VT_LIST) $(if $($*_CLOCK_ECO),$($*_CLOCK_VT) $(CLOCK_SLEW_TARGET_PS) $(CLOCK_SLEW_GROUP_UM)))

$(BUILD)/%/final.odb: $(BUILD)/%/stamps/eco_hold
	DESIGN=$* INPUT=$(@D)/6_1_eco.odb OUTPUT=$@ DEF_INPUT=$(@D)/6_1_eco.def DEF_OUTPUT=$(@D)/final.def \
	  SPEF_INPUT=$(@D)/6_1_eco.spef SPEF_OUTPUT=$(@D)/final.spef NETLIST_INPUT=$(@D)/6_1_eco.v \
	  NETLIST_OUTPUT=$(@D)/final.v SDC_FUNC=$($*_SDC_FUNC) REPORT_DIR=$(@D)/reports TOP_LAYER=$($*_TOP_LAYER) $(macro_env) \
	  CLOCK_ECO=$($*_CLOCK_ECO) CLOCK_VT=$($*_CLOCK_VT) \
	  $(OPENROAD) -exit -threads $(NUM_THREADS) -no_init -no_splash flow/eco_hold.tcl 2>&1 | tee $(@D)/logs/6_eco_hold.log
	touch $@ $(@D)/final.def $(@D)/final.spef $(@D)/final.v

$(BUILD)/%/final.def $(BUILD)/%/final.spef $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# GDS
$(BUILD)/%/stamps/gds: $(BUILD)/%/final.def $$($$*_GDS_LIBRARIES) FORCE
	$(call stamp,$< flow/stream_gds.py $(KLAYOUT_TECH) $(cell_lefs) $(cell_gds_libraries) $($*_MACRO_LEFS) \
	  $($*_GDS_LIBRARIES),$($*_GDS_BLACK_BOXES))

$(BUILD)/%/final.gds: $(BUILD)/%/stamps/gds
	$(PYTHON) flow/stream_gds.py --def $(@D)/final.def --top $* --tech $(KLAYOUT_TECH) \
	  --lef $(cell_lefs) $($*_MACRO_LEFS) --gds $(cell_gds_libraries) $($*_GDS_LIBRARIES) \
	  $(if $($*_GDS_BLACK_BOXES),--black-box $($*_GDS_BLACK_BOXES)) --out $@.tmp 2>&1 \
	  | tee $(@D)/logs/6_gds.log
	mv $@.tmp $@

# TARGETS
.PHONY: tile-cts tile-route tile-gds tile-eco top-cts top-route top-gds top-eco
tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-gds: $(TILE)/final.gds
tile-eco: $(TILE)/final.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-gds: $(TOP)/final.gds
top-eco: $(TOP)/final.odb
