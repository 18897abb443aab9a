# TIMING SCRIPTS
# Each script runs one tool run a corner, three runs at a time on one thread each, and writes a
# report under build/scripts that ends in its verdict. A run that stops early leaves a FAIL line
# in its log, which the verdict takes up.
SCRIPTS = $(BUILD)/scripts
SCRIPT_CORNERS = ss tt ff
SCRIPT_JOBS ?= 3
STA ?= sta
SCRIPT_SDC ?= constraints/caloundra_gemm_func.sdc
script_memory_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# OPENSTA'S SEQUENTIAL CELLS
# The scripts read the sequential cells from flow/sta_liberty.py's copy, so that the clock gates pass
# the clock in the shift mode.
STA_LIBERTY = $(SCRIPTS)/liberty
sta_liberty_sources = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
write_sta_liberty = $(PYTHON) flow/sta_liberty.py --out $(STA_LIBERTY) $(sta_liberty_sources) > $(SCRIPTS)/sta_liberty.log \
  || { cat $(SCRIPTS)/sta_liberty.log; exit 1; }

# INPUTS
# A level's final.v serves where the flow has written one, and otherwise a netlist is written here
# from its final.odb.
final_netlist = $(if $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/final.v,$(SCRIPTS)/netlists/$(1).v)
FLAT_TOP_NETLIST ?= $(call final_netlist,caloundra_gemm)
FLAT_TOP_SPEF ?= $(BUILD)/caloundra_gemm/final.spef
FLAT_TILE_NETLIST ?= $(call final_netlist,gemm_tile)
FLAT_TILE_SPEF ?= $(BUILD)/gemm_tile/final.spef
FLAT_TILE_VIEWS ?= $(BUILD)/gemm_tile/views/gemm_tile
TOP_MODEL_VIEWS ?= $(BUILD)/handoff/caloundra_gemm
script_netlists = $(filter $(SCRIPTS)/netlists/%,$(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST))

# Filler, decap and tap cells have no timing view and are left out. $(1) names the check that fails
# when a database is missing.
define write_netlists
rm -f $(SCRIPTS)/$(1).rpt; \
for netlist in $(script_netlists); do \
  database=$(BUILD)/$$(basename $$netlist .v)/final.odb; \
  if [ ! -f $$database ]; then \
    mkdir -p $(SCRIPTS); echo "$(1): FAIL $$database does not exist" | tee $(SCRIPTS)/$(1).rpt; exit 1; \
  fi; \
  if [ ! -f $$netlist ] || [ $$database -nt $$netlist ]; then \
    mkdir -p $$(dirname $$netlist); \
    printf '%s\n' "read_db $$database" "write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $$netlist.$$$$" \
      | $(OPENROAD) -no_init -no_splash -threads 1 > $$netlist.log 2>&1; \
    mv $$netlist.$$$$ $$netlist; \
  fi; \
done
endef

# Runs $(2), one line of words a run, SCRIPT_JOBS at a time with the words as $$0, $$1 and so on.
# A failed run is left to the verdict.
run_corners = printf '%s\n' $(1) | tr , ' ' | xargs -P $(SCRIPT_JOBS) -L 1 sh -c '$(2)' || true

# Prints the corners' reports, or their FAIL lines, and the verdict $(1): PASS when every corner
# passed. $(2) holds CORNER.rpt and CORNER.log, and $(3) is the report.
define corner_verdict
for corner in $(SCRIPT_CORNERS); do \
  [ -f $(2)/$$corner.rpt ] && cat $(2)/$$corner.rpt; \
  grep -h '^$(1) .*: FAIL' $(2)/$$corner.log 2>/dev/null \
    || [ -f $(2)/$$corner.rpt ] || echo "$(1) $$corner: FAIL no report, see $(2)/$$corner.log"; \
  echo; \
done > $(3).tmp; \
passed=$$(grep -c '^$(1) [a-z]*: PASS$$' $(3).tmp || true); \
if [ "$$passed" -eq $(words $(SCRIPT_CORNERS)) ]; then \
  echo "$(1): PASS" >> $(3).tmp; \
else \
  reasons=$$(grep -h '^$(1) [a-z]*: FAIL' $(3).tmp | sed 's/^$(1) \([a-z]*\): FAIL /\1: /' | awk 'NR > 1 {printf "; "} {printf "%s", $$0}' || true); \
  echo "$(1): FAIL $${reasons:-a corner has no verdict}" >> $(3).tmp; \
fi; \
mv $(3).tmp $(3); \
cat $(3); \
tail -n 1 $(3) | grep -q ': PASS$$'
endef

# FLAT TIMING
# Each flat run writes the slacks at the tile pins and the top's ports and then reports timing
# under the mode's SDC. The model runs write the same slacks with the tile's and the top's
# Liberty views, and flow/flat_timing.py compares them. Both modes are compared: the scan arcs of
# the views are off in the functional mode, where scan_en is held low.
FLAT = $(SCRIPTS)/flat_timing
FLAT_MODES ?= func shift
MATCH_LIMIT_PS ?= 10
TOP_MODELS ?= required

flat_environment = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  TILE_SPEF=$(FLAT_TILE_SPEF) MEMORY_LIBS="$(script_memory_libs)" SDC=$(SCRIPT_SDC) STA_LIBERTY=$(STA_LIBERTY)
flat_run = VIEW=$$0 ANALYSIS=$$1 CORNER=$$2 MODE=$$3 SDC=constraints/caloundra_gemm_$$3.sdc OUTPUT_DIR=$(FLAT)/$$3 \
  TILE_LIB=$(FLAT_TILE_VIEWS)_$$2.lib TOP_LIB=$(TOP_MODEL_VIEWS)_$$2.lib \
  $(STA) -no_splash -threads 1 -exit flow/flat_timing.tcl > $(FLAT)/$$3/$$0_$$1_$$2.log 2>&1
flat_jobs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(SCRIPT_CORNERS),flat,both,$(corner),$(mode)))
model_jobs = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(SCRIPT_CORNERS),tile_model,both,$(corner),$(mode) \
  $(if $(filter skip,$(TOP_MODELS)),,top_model,compare,$(corner),$(mode))))

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	$(call write_netlists,flat_timing)
	rm -rf $(FLAT)
	mkdir -p $(addprefix $(FLAT)/,$(FLAT_MODES))
	$(write_sta_liberty)
	export $(flat_environment); \
	$(call run_corners,$(flat_jobs),$(flat_run)); \
	$(call run_corners,$(model_jobs),$(flat_run))
	$(PYTHON) flow/flat_timing.py --dir $(FLAT) --modes $(FLAT_MODES) --limit $(MATCH_LIMIT_PS) \
	  --top-views $(TOP_MODELS) --out $(SCRIPTS)/flat_timing.rpt

# The tile's FF view against flat timing at SS must fail the comparison, a run without the tile's SPEF
# must stop, and the shift comparison must fail when its runs read the functional SDC, which switches
# the scan paths off in both views, and when they read the platform's own clock gates, which leave
# the gated registers unclocked. sta_liberty.py must refuse a library that it has already changed.
# Every case but the missing SPEF and the library needs the data of an earlier make flat-timing.
FLAT_SELFTEST = $(SCRIPTS)/selftest/flat_timing
selftest_run = $(STA) -no_splash -threads 1 -exit flow/flat_timing.tcl

flat-timing-selftest:
	$(call write_netlists,flat_timing_selftest)
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)/swapped/func $(FLAT_SELFTEST)/unswitched/shift $(FLAT_SELFTEST)/ungated/shift
	$(write_sta_liberty)
	if $(PYTHON) flow/sta_liberty.py --out $(FLAT_SELFTEST)/twice $(STA_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  > $(FLAT_SELFTEST)/twice.log; then \
	  echo "selftest: sta_liberty.py passed a library without the clock gates' conditions"; exit 1; fi
	grep '^sta_liberty: FAIL .*: 10 clock gates, 0 falling CLK to GCLK conditions' $(FLAT_SELFTEST)/twice.log
	if env $(flat_environment) TILE_SPEF=$(FLAT_SELFTEST)/missing.spef OUTPUT_DIR=$(FLAT_SELFTEST) VIEW=flat \
	  ANALYSIS=both CORNER=ss $(selftest_run) > $(FLAT_SELFTEST)/missing.log 2>&1; then \
	  echo "selftest: flat timing ran without the tile's SPEF"; exit 1; fi
	grep '^flat_timing ss: FAIL TILE_SPEF: .*missing.spef does not exist' $(FLAT_SELFTEST)/missing.log
	for mode in func shift; do \
	  [ -f $(FLAT)/$$mode/compare_flat_ss.csv ] && [ -f $(FLAT)/$$mode/flat_ss.rpt ] \
	    || { echo "selftest: FAIL no $$mode flat data at SS, run make flat-timing first"; exit 1; }; \
	done
	cp $(FLAT)/func/compare_flat_ss.csv $(FLAT)/func/flat_ss.rpt $(FLAT)/func/tile_model_ss.rpt $(FLAT_SELFTEST)/swapped/func/
	env $(flat_environment) TILE_LIB=$(FLAT_TILE_VIEWS)_ff.lib OUTPUT_DIR=$(FLAT_SELFTEST)/swapped/func VIEW=tile_model \
	  ANALYSIS=compare CORNER=ss $(selftest_run) > $(FLAT_SELFTEST)/swapped/func/swapped.log 2>&1
	if $(PYTHON) flow/flat_timing.py --dir $(FLAT_SELFTEST)/swapped --modes func --corners ss --limit $(MATCH_LIMIT_PS) \
	  --top-views skip --out $(FLAT_SELFTEST)/swapped.rpt > /dev/null; then \
	  echo "selftest: flat timing passed the FF tile view at SS"; exit 1; fi
	tail -n 1 $(FLAT_SELFTEST)/swapped.rpt
	grep -q '^  func tile pins at ss: [0-9]* setup slacks differ' $(FLAT_SELFTEST)/swapped.rpt \
	  || { echo "selftest: flat timing failed without the expected message"; exit 1; }
	cp $(FLAT)/shift/flat_ss.rpt $(FLAT)/shift/tile_model_ss.rpt $(FLAT_SELFTEST)/unswitched/shift/
	for view in flat tile_model; do \
	  env $(flat_environment) TILE_LIB=$(FLAT_TILE_VIEWS)_ss.lib OUTPUT_DIR=$(FLAT_SELFTEST)/unswitched/shift VIEW=$$view \
	    ANALYSIS=compare CORNER=ss MODE=shift SDC=constraints/caloundra_gemm_func.sdc $(selftest_run) \
	    > $(FLAT_SELFTEST)/unswitched/shift/$$view.log 2>&1; \
	done
	if $(PYTHON) flow/flat_timing.py --dir $(FLAT_SELFTEST)/unswitched --modes shift --corners ss --limit $(MATCH_LIMIT_PS) \
	  --top-views skip --out $(FLAT_SELFTEST)/unswitched.rpt > /dev/null; then \
	  echo "selftest: the shift comparison passed with scan_en held low"; exit 1; fi
	tail -n 1 $(FLAT_SELFTEST)/unswitched.rpt
	grep -q '^  tile scan_out\*: 16 items, 16 not timed' $(FLAT_SELFTEST)/unswitched.rpt \
	  && grep -q '^  shift ss: 16 tile items scan_out\* untimed' $(FLAT_SELFTEST)/unswitched.rpt \
	  || { echo "selftest: the shift comparison failed without the expected message"; exit 1; }
	cp $(FLAT)/shift/compare_flat_ss.csv $(FLAT)/shift/flat_ss.rpt $(FLAT_SELFTEST)/ungated/shift/
	env $(flat_environment) STA_LIBERTY=$(FLOW_HOME)/platforms/asap7/lib/NLDM TILE_LIB=$(FLAT_TILE_VIEWS)_ss.lib \
	  OUTPUT_DIR=$(FLAT_SELFTEST)/ungated/shift VIEW=tile_model ANALYSIS=both CORNER=ss MODE=shift \
	  SDC=constraints/caloundra_gemm_shift.sdc $(selftest_run) > $(FLAT_SELFTEST)/ungated/shift/tile_model.log 2>&1
	if $(PYTHON) flow/flat_timing.py --dir $(FLAT_SELFTEST)/ungated --modes shift --corners ss --limit $(MATCH_LIMIT_PS) \
	  --top-views skip --out $(FLAT_SELFTEST)/ungated.rpt > /dev/null; then \
	  echo "selftest: the shift comparison passed with the platform's clock gates"; exit 1; fi
	tail -n 1 $(FLAT_SELFTEST)/ungated.rpt
	grep -q '^  shift tile model ss: [1-9][0-9]* register clock pins without a clock' $(FLAT_SELFTEST)/ungated.rpt \
	  || { echo "selftest: the shift comparison failed without the expected message"; exit 1; }
	echo "selftest: flat timing caught a library without the gates' conditions, the missing SPEF, the FF tile view" \
	  "at SS, the scan paths switched off and the platform's clock gates in the shift mode"

# CLOCK INSERTION
CLOCK_INSERTION = $(SCRIPTS)/clock_insertion
INSERTION_LIMIT_PS ?= 595
SKEW_LIMIT_PS ?= 100
clock_run = CORNER=$$0 $(STA) -no_splash -threads 1 -exit flow/clock_insertion.tcl > $$OUTPUT_DIR/$$0.log 2>&1

.PHONY: clock-insertion clock-insertion-selftest
clock-insertion:
	$(call write_netlists,clock_insertion)
	rm -rf $(CLOCK_INSERTION)
	mkdir -p $(CLOCK_INSERTION)
	$(write_sta_liberty)
	export $(flat_environment) OUTPUT_DIR=$(CLOCK_INSERTION) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS); \
	$(call run_corners,$(SCRIPT_CORNERS),$(clock_run))
	@$(call corner_verdict,clock_insertion,$(CLOCK_INSERTION),$(SCRIPTS)/clock_insertion.rpt)

# An insertion limit of 1 ps and a skew limit of 10 ps must fail at SS, and a run without the tile's SPEF
# must stop.
CLOCK_SELFTEST = $(SCRIPTS)/selftest/clock_insertion

clock-insertion-selftest:
	$(call write_netlists,clock_insertion_selftest)
	rm -rf $(CLOCK_SELFTEST)
	mkdir -p $(CLOCK_SELFTEST)
	$(write_sta_liberty)
	if env $(flat_environment) TILE_SPEF=$(CLOCK_SELFTEST)/missing.spef OUTPUT_DIR=$(CLOCK_SELFTEST)/missing CORNER=ss \
	  $(STA) -no_splash -threads 1 -exit flow/clock_insertion.tcl > $(CLOCK_SELFTEST)/missing.log 2>&1; then \
	  echo "selftest: clock insertion ran without the tile's SPEF"; exit 1; fi
	grep '^clock_insertion ss: FAIL TILE_SPEF: .*missing.spef does not exist' $(CLOCK_SELFTEST)/missing.log
	env $(flat_environment) INSERTION_LIMIT_PS=1 SKEW_LIMIT_PS=10 OUTPUT_DIR=$(CLOCK_SELFTEST) CORNER=ss \
	  $(STA) -no_splash -threads 1 -exit flow/clock_insertion.tcl > $(CLOCK_SELFTEST)/ss.log 2>&1
	tail -n 1 $(CLOCK_SELFTEST)/ss.rpt
	tail -n 1 $(CLOCK_SELFTEST)/ss.rpt | grep -q '^clock_insertion ss: FAIL.*insertion [0-9.]* ps over 1 ps' \
	  || { echo "selftest: clock insertion passed an insertion limit of 1 ps"; exit 1; }
	tail -n 1 $(CLOCK_SELFTEST)/ss.rpt | grep -q 'skew [0-9.]* ps over 10 ps' \
	  || { echo "selftest: clock insertion passed a skew limit of 10 ps"; exit 1; }
	echo "selftest: clock insertion caught the missing SPEF, a limit below the insertion and one below the skew"

# ABUTMENT
ABUTMENT = $(SCRIPTS)/abutment
abutment_run = CORNER=$$0 TOP_LIB=$${TOP_VIEWS}_$$0.lib \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/abutment.tcl > $$OUTPUT_DIR/$$0.log 2>&1

# The pair is timed twice at each corner: with the top's hand-off views, and flat, each macro from its
# routed netlist and SPEF with its sixteen tiles', and the pair's own nets from flow/pair_spef.py. The
# flat runs are OpenSTA alone, with both macros and their 32 tiles in one run, and take about 11 GB
# each (SS, on the pair of r21 trial C's database), so they run ABUTMENT_FLAT_JOBS at a time. Both must
# pass.
ABUTMENT_FLAT_JOBS ?= 1
abutment_flat_run = VIEW=flat CORNER=$$0 TOP_LIB=$${TOP_VIEWS}_$$0.lib \
  $(STA) -no_splash -threads 1 -exit flow/abutment.tcl > $$OUTPUT_DIR/$$0.log 2>&1

.PHONY: abutment abutment-selftest
abutment:
	rm -rf $(ABUTMENT) $(SCRIPTS)/abutment.rpt $(SCRIPTS)/abutment_flat.rpt
	mkdir -p $(ABUTMENT)/flat
	$(call write_netlists,abutment)
	$(PYTHON) flow/pair_spef.py --spef $(FLAT_TOP_SPEF) --out $(ABUTMENT)/pair.spef > $(ABUTMENT)/pair_spef.log 2>&1 \
	  || cat $(ABUTMENT)/pair_spef.log
	export TOP_VIEWS=$(TOP_MODEL_VIEWS) TOP_LEF=$(TOP_MODEL_VIEWS).lef MEMORY_LIBS="$(script_memory_libs)" \
	  SDC=$(SCRIPT_SDC) OUTPUT_DIR=$(ABUTMENT); \
	$(call run_corners,$(SCRIPT_CORNERS),$(abutment_run))
	export TOP_VIEWS=$(TOP_MODEL_VIEWS) TOP_LEF=$(TOP_MODEL_VIEWS).lef $(flat_environment) \
	  PAIR_SPEF=$(ABUTMENT)/pair.spef OUTPUT_DIR=$(ABUTMENT)/flat; \
	printf '%s\n' $(SCRIPT_CORNERS) | xargs -P $(ABUTMENT_FLAT_JOBS) -L 1 sh -c '$(abutment_flat_run)' || true
	@failed=0; \
	$(call corner_verdict,abutment,$(ABUTMENT),$(SCRIPTS)/abutment.rpt) || failed=1; \
	$(call corner_verdict,abutment,$(ABUTMENT)/flat,$(SCRIPTS)/abutment_flat.rpt) || failed=1; \
	exit $$failed

# A run without the top's LEF must stop, and one on a copy of the LEF with link_out_valid moved to
# M2 must fail the pin check. The pair's SPEF must not be written from a top SPEF in which no net
# reaches link_out_valid, and a flat run without the pair's SPEF must stop.
ABUTMENT_SELFTEST = $(SCRIPTS)/selftest/abutment

abutment-selftest:
	rm -rf $(ABUTMENT_SELFTEST)
	mkdir -p $(ABUTMENT_SELFTEST)
	if CORNER=ss TOP_LEF=$(ABUTMENT_SELFTEST)/missing.lef TOP_LIB=$(TOP_MODEL_VIEWS)_ss.lib MEMORY_LIBS="$(script_memory_libs)" \
	  SDC=$(SCRIPT_SDC) OUTPUT_DIR=$(ABUTMENT_SELFTEST)/missing \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/abutment.tcl > $(ABUTMENT_SELFTEST)/missing.log 2>&1; then \
	  echo "selftest: abutment ran without the top's LEF"; exit 1; fi
	grep "^abutment ss: FAIL .*missing.lef does not exist, so the top's views are not built yet" $(ABUTMENT_SELFTEST)/missing.log
	[ -f $(TOP_MODEL_VIEWS).lef ] || { echo "selftest: FAIL $(TOP_MODEL_VIEWS).lef does not exist"; exit 1; }
	sed '/^ *PIN link_out_valid$$/,/^ *END link_out_valid$$/ s/LAYER M[0-9]* /LAYER M2 /' $(TOP_MODEL_VIEWS).lef \
	  > $(ABUTMENT_SELFTEST)/moved.lef
	! cmp -s $(TOP_MODEL_VIEWS).lef $(ABUTMENT_SELFTEST)/moved.lef
	CORNER=ss TOP_LEF=$(ABUTMENT_SELFTEST)/moved.lef TOP_LIB=$(TOP_MODEL_VIEWS)_ss.lib MEMORY_LIBS="$(script_memory_libs)" \
	  SDC=$(SCRIPT_SDC) OUTPUT_DIR=$(ABUTMENT_SELFTEST) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/abutment.tcl > $(ABUTMENT_SELFTEST)/ss.log 2>&1
	tail -n 1 $(ABUTMENT_SELFTEST)/ss.rpt
	tail -n 1 $(ABUTMENT_SELFTEST)/ss.rpt | grep -q '^abutment ss: FAIL.*link pins that do not meet: 1, first: link_in_valid' \
	  || { echo "selftest: abutment passed a moved link pin"; exit 1; }
	[ -f $(FLAT_TOP_SPEF) ] || { echo "selftest: FAIL $(FLAT_TOP_SPEF) does not exist"; exit 1; }
	sed '/^\*P link_out_valid O$$/d' $(FLAT_TOP_SPEF) > $(ABUTMENT_SELFTEST)/no_link_out.spef
	! cmp -s $(FLAT_TOP_SPEF) $(ABUTMENT_SELFTEST)/no_link_out.spef
	if $(PYTHON) flow/pair_spef.py --spef $(ABUTMENT_SELFTEST)/no_link_out.spef --out $(ABUTMENT_SELFTEST)/pair.spef \
	  > $(ABUTMENT_SELFTEST)/pair_spef.log 2>&1; then \
	  echo "selftest: pair_spef.py passed a SPEF in which no net reaches link_out_valid"; exit 1; fi
	grep '^pair_spef: FAIL no net in .* reaches output port link_out_valid' $(ABUTMENT_SELFTEST)/pair_spef.log
	[ ! -f $(ABUTMENT_SELFTEST)/pair.spef ]
	if VIEW=flat CORNER=ss TOP_LEF=$(TOP_MODEL_VIEWS).lef TOP_LIB=$(TOP_MODEL_VIEWS)_ss.lib $(flat_environment) \
	  OUTPUT_DIR=$(ABUTMENT_SELFTEST)/flat $(STA) -no_splash -threads 1 -exit flow/abutment.tcl \
	  > $(ABUTMENT_SELFTEST)/flat.log 2>&1; then \
	  echo "selftest: the flat abutment ran without the pair's SPEF"; exit 1; fi
	grep '^abutment ss: FAIL PAIR_SPEF is not set' $(ABUTMENT_SELFTEST)/flat.log
	echo "selftest: abutment caught the missing LEF, a link pin on the wrong layer, a SPEF without a link net and a flat run without the pair's SPEF"
