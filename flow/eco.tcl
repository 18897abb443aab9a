source flow/common.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_wire_rc -clock -layer M5

# ROUTED PARASITICS
foreach scene {ss tt ff} {
  read_spef -corner $scene $::env(SPEF_INPUT)
}

source flow/timing_summary.tcl
source flow/eco_common.tcl

proc hold_violators {margin} {
  set ends {}
  foreach scene {ff tt ss} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $ends $pin] || [get_property $path slack] < [dict get $ends $pin]} {
        dict set ends $pin [get_property $path slack]
      }
    }
  }
  return $ends
}


# HOLD VIOLATORS BEFORE
# Repair runs with scan_en free, as in the route stage, and the reports are in the functional mode.
set report $::env(REPORT_DIR)/6_eco_timing.rpt
set channel [open $report w]
set_case_analysis 0 [get_ports scan_en]
timing_summary $channel "$::env(DESIGN) before the ECO, functional scan_en, extracted parasitics"

# CLOCK BALANCE
# A level that names CLOCK_ECO balances its own clock tree here on the extracted parasitics, ahead of
# the swaps and hold repair, which then see the new clock arrivals. The plan comes from a run of
# flow/top_clock_eco.tcl with the slow corner alone. The port budgets count from the mean clock arrival,
# so the constraints are read again after the edits.
set ::clock_eco_cells {}
set ::eco_routing_started 0
set clock_edits 0
if {[info exists ::env(CLOCK_ECO)] && $::env(CLOCK_ECO) ne ""} {
  source $::env(CLOCK_ECO)
  set clock_edits [clock_eco::apply $::env(REPORT_DIR)/6_eco_clock.plan]
  if {$clock_edits > 0} {
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    timing_summary $channel "$::env(DESIGN) after the clock balance ($clock_edits delay cells added or removed), functional scan_en, routed parasitics where the nets kept them"
  }
}

# THRESHOLD SWAPS
# Endpoints under ECO_SETUP_TARGET_PS and pins over the slew limit are mended first by threshold swaps,
# which move no cell and no wire (flow/eco_vt_swap.tcl). On r16's routed top they took setup at SS from
# -26.5 to +5.2 ps with 66 cells and left hold as it was.
source flow/eco_vt_swap.tcl
set swaps [threshold_swaps $channel $::env(ECO_SETUP_TARGET_PS) [expr {2.0 * $::env(ECO_HOLD_MARGIN_PS)}] 3]
utl::info FLW 37 "threshold swaps: $swaps cells one flavour faster"
if {$swaps > 0} {
  timing_summary $channel "$::env(DESIGN) after the threshold swaps, functional scan_en, extracted parasitics"
}
unset_case_analysis [get_ports scan_en]

set margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1.0}]
set violators [hold_violators $margin]
set missing [hold_violators 0.0]
puts $channel "hold endpoints under $margin ps at any corner, scan_en free: [dict size $violators], under 0 ps: [dict size $missing]"
dict for {pin slack} $violators {
  puts $channel [format "  %7.1f ps  %s" $slack $pin]
}
close $channel

# NOTHING MORE TO MEND
# The routed database passes through with its threshold swaps only, which leave every net and wire as it
# was, so the route stage's parasitics stand.
if {[dict size $missing] == 0 && $clock_edits == 0} {
  utl::info FLW 30 "no hold endpoint misses at any corner, so the ECO routes nothing"
  set_case_analysis 0 [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
  write_db $::env(OUTPUT)
  write_def $::env(DEF_OUTPUT)
  write_verilog -remove_cells [physical_cells] $::env(NETLIST_OUTPUT)
  file copy -force $::env(SPEF_INPUT) $::env(SPEF_OUTPUT)
  exit
}

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# HOLD REPAIR
# Fill is taken out so that the buffers find room, and goes back in after legalization.
if {!$::eco_routing_started} {
  remove_fillers
  global_route -start_incremental
}
# Every wire is routed again below, and a long net can come out longer than it was: in r21's trials one
# BUFx8 with 53 loads went from 308.4 ps to 324.3 and 341.8 ps at FF, over the 320 ps limit, where no
# threshold swap could mend it. Pins within ECO_SLEW_MARGIN_PCT of their slew limit on the routed
# parasitics are repaired here, while their drivers can still be resized or buffered.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_MARGIN_PS) -verbose

# Where repair gives up (RSZ-0064), a delay cell goes in front of each endpoint that still misses.
set delay_cell HB1xp67_ASAP7_75t_R
set index 0
dict for {pin slack} [hold_violators 0.0] {
  if {[llength [get_pins -quiet $pin]] == 0} {
    utl::warn FLW 36 "hold still misses at port $pin ($slack ps), which takes no delay cell"
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold_$index \
    -net_name eco_hold_net_$index
  utl::info FLW 31 "delay cell eco_hold_$index in front of $pin ($slack ps)"
  incr index
}

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && $name ni $::clock_eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Every signal wire is taken out and the router starts again from the guides. Started from the
# database with only the touched nets open, the router assigned tracks for every net over the old
# wires, stood at 283,000 violations a third into its first pass, and crashed on thousands of untouched
# nets (pin not visited).
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_eco_congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set added 0
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
utl::info FLW 32 "$added cells added, [expr {[llength $changed] - $added}] moved or resized, [dict size $touched] nets touched, $destroyed wires removed"

# FILL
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
# Fill goes back ahead of the router, as in the route stage, because the decap cells carry M1 shapes.
set drc_report $::env(REPORT_DIR)/6_eco_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
utl::info FLW 33 "detailed route left $violations violations"
if {![design_is_routed -verbose]} {
  utl::error FLW 34 "some nets are not routed"
}
global_connect
check_supply_pins

# DATABASE, DEF AND NETLIST
# Written before extraction, which rewrites each routed wire and drops the router's patches, as in the route
# stage. r21's trial C wrote them after extraction: its GDS had 10 M2 wire ends of 3 nm with no extension,
# which failed LVS, and sign-off's routing check of its database found 34,272 markers, most of them minimum
# area on M2.
write_db $::env(OUTPUT)
write_def $::env(DEF_OUTPUT)
write_verilog -remove_cells [physical_cells] $::env(NETLIST_OUTPUT)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)

# Every wire was routed again, so a long net can come out longer than before: in the r21 trial six loads of
# one BUFx8 went over the slew limit (324.3 ps at FF). The threshold swaps therefore run again on the new
# extraction, in a run of their own (flow/eco_finish.tcl) that reads the database just written, so that no
# database with the patches dropped is ever written. The swaps move no cell and no wire, so this SPEF stays
# valid. The finishing run also reports the timing after the ECO.
set channel [open $report a]
puts $channel "ECO: $added cells added, [dict size $touched] nets rerouted, $violations router violations"
close $channel
set flag [open $::env(REPORT_DIR)/6_eco_rerouted w]
puts $flag "flow/eco_finish.tcl runs after this stage's reroute"
close $flag

if {$violations > 0} {
  utl::error FLW 35 "detailed route left $violations violations, listed in $drc_report"
}
