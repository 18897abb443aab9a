source flow/common.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Signals route on M2 to M5 and reach the cells' M1 pins through vias. The router stops with GRT-0116
# on any overflow that its congestion iterations leave.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# TIMING REPAIR ON ROUTED ESTIMATES
# scan_en is left free during repair, as after the tree, so that shift paths keep their hold repair.
# The routing is redone whole after repair: incremental global routing ran a top's edge usage below
# zero during repair (GRT-0228).
estimate_parasitics -global_routing

# CLOCK BALANCE ON ROUTED ESTIMATES
# A level that names CLOCK_REBALANCE brings its clock groups back to one arrival here, on the global
# routes' layers, since the placement estimate after the tree counts every clock wire at M5's resistance.
# The balance moves cells and adds delay cells, so the global routes are made again before repair reads
# them.
if {$::env(CLOCK_REBALANCE) ne ""} {
  source $::env(CLOCK_REBALANCE)
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_balance.rpt \
    -verbose {*}$::env(GLOBAL_ROUTE_ARGS)
  # The balance's edits mark nets for new parasitics, and only an estimate for every net clears those
  # marks: with them left, repair stopped with EST-0104 even on fresh routes (r17's fourth and fifth starts).
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Long wires are split at placement only. A level that names ROUTE_REPAIR_DESIGN_ARGS passes them to
# repair_design: the top repairs slew with a margin, since in r18's trial both rounds mended four pins on
# their own estimate and the routes made anew after each round brought four back, at 352 ps against 320.
# Repair runs twice, each time on fresh global routes. After one round, r17's trial was met at +5.1 ps with
# no slew miss on the repair's own estimate, and the legalisation of 283 hold buffers and the routes made
# anew left -10.6 ps at SS and four pins over the slew limit, with 13 buffers taken out by setup repair.
unset_case_analysis [get_ports scan_en]
foreach round {1 2} {
  if {$round == 2} {
    # As after the clock balance: a placement estimate of every net first clears any net that the first
    # round's edits left marked (EST-0104).
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  }
  repair_design {*}$::env(ROUTE_REPAIR_DESIGN_ARGS)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  repair_hold
  detailed_placement
  if {$round == 2} {
    optimize_mirroring
  }
  check_placement -verbose
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repair_$round.rpt \
    -verbose {*}$::env(GLOBAL_ROUTE_ARGS)
}

# TIMING ON THE GLOBAL ROUTES
# The figures that judge a change before detailed routing, in the functional mode.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
source flow/timing_summary.tcl
set report $::env(REPORT_DIR)/5_1_global_route_timing.rpt
set channel [open $report w]
puts $channel "$::env(DESIGN) after global routing and repair, functional mode, global routes' estimate"
foreach {scene side} {ss max tt max ff max ss min tt min ff min} {
  puts $channel [corner_slack $scene $side]
}
close $channel
foreach scene {ss tt ff} {
  report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
unset_case_analysis [get_ports scan_en]

# The database after global routing and repair, from which a change to detailed routing restarts.
write_db $::env(GRT_OUTPUT)

# ANTENNAS
# The ASAP7 technology LEF defines no antenna rules, so check_antennas has nothing to judge and no
# diodes are inserted. It runs all the same, so that a kit update with rules is noticed.
check_antennas -report_file $::env(REPORT_DIR)/5_1_antennas.rpt

# FILL
# Fill goes in ahead of detailed routing because the decap cells carry M1 shapes that routed wires
# must keep clear of.
set fill_cells {}
foreach vt $::env(VT_LIST) {
  set tag [dict get $vt_tags $vt]
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# DETAILED ROUTE
set drc_report $::env(REPORT_DIR)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
utl::info FLW 20 "detailed route left $violations violations"
if {![design_is_routed -verbose]} {
  utl::error FLW 21 "some nets are not routed"
}

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $::env(ROUTE_OUTPUT)
write_db $::env(OUTPUT)
write_def $::env(DEF_OUTPUT)

# NETLIST
# Taps, fill and decap cells carry no logic and are left out.
set physical_cells {}
foreach vt $::env(VT_LIST) {
  set tag [dict get $vt_tags $vt]
  foreach name {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${name}_ASAP7_75t_$tag
  }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUTPUT)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
foreach scene {ss tt ff} {
  read_spef -corner $scene $::env(SPEF_OUTPUT)
}

# TIMING AT EVERY CORNER
source flow/timing_summary.tcl

set report $::env(REPORT_DIR)/5_route_timing.rpt
foreach {mode scan_enable} {functional 0 shift-enabled free} {
  if {$scan_enable eq "free"} {
    unset_case_analysis [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
  set channel [open $report [expr {$mode eq "functional" ? "w" : "a"}]]
  puts $channel "$::env(DESIGN) after detailed routing, $mode scan_en, extracted parasitics"
  foreach {scene side} {ss max tt max ff max ss min tt min ff min} {
    puts $channel [corner_slack $scene $side]
  }
  close $channel
}

set_case_analysis 0 [get_ports scan_en]
foreach scene {ss tt ff} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $report
  report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_design_area

if {$violations > 0} {
  utl::error FLW 22 "detailed route left $violations violations, listed in $drc_report"
}
