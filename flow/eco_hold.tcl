# ECO STAGE, LAST HOLD MISSES
# Runs on the database that flow/eco.tcl and flow/eco_finish.tcl wrote. Where an endpoint still misses
# hold at some corner on the extracted parasitics, a delay cell goes in front of it and every signal
# wire is routed again from the guides. Without a miss the database passes through unchanged. The ECO stage
# repairs hold with estimated wires on its new cells and then routes every wire again, so a few endpoints
# can still miss on the new extraction.
source flow/common.tcl
source flow/timing_summary.tcl
source flow/eco_common.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach scene {ss tt ff} {
  read_spef -corner $scene $::env(SPEF_INPUT)
}

set report $::env(REPORT_DIR)/6_eco_hold.rpt
set channel [open $report w]
set margin [expr {$::env(ECO_HOLD_MARGIN_PS) * 1.0}]

# MISSES
# scan_en is left free, so that both modes' paths count, as in the ECO stage's repair.
proc worst_hold {pin_name} {
  set worst ""
  foreach scene {ss tt ff} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin_name]] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

proc worst_setup {pin_name} {
  set path [lindex [find_timing_paths -path_delay max -scenes ss -to [get_pins $pin_name]] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

unset_case_analysis [get_ports scan_en]
set misses [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
  dict set misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts $channel "hold misses at any corner on the extracted parasitics, scan_en free: [dict size $misses]"

# SLOW CLOCK PINS
# At the top the ECO stage's clock buffers are placed from the routed parasitics before its own edits
# and reroute, which can leave another pin slow: in r32 clk_en[4] went from 46.6 to 77.7 ps at TT once
# the seven flops beside it on its leaf had a buffer of their own. The pins are measured again here on
# the ECO's extraction.
set slow_groups {}
if {[info exists ::env(CLOCK_ECO)] && $::env(CLOCK_ECO) ne ""} {
  source $::env(CLOCK_ECO)
  set slow_groups [clock_eco::slow_clock_pins]
  puts $channel "groups of clock pins over $::env(CLOCK_SLEW_TARGET_PS) ps of slew at TT: [llength $slow_groups]"
}

if {[dict size $misses] == 0 && [llength $slow_groups] == 0} {
  close $channel
  utl::info FLW 126 "no hold miss after the ECO, so the database passes through"
  foreach {input output} [list $::env(INPUT) $::env(OUTPUT) $::env(DEF_INPUT) $::env(DEF_OUTPUT) \
    $::env(SPEF_INPUT) $::env(SPEF_OUTPUT) $::env(NETLIST_INPUT) $::env(NETLIST_OUTPUT)] {
    file copy -force $input $output
  }
  exit
}

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# CLOCK BUFFERS
# Placed ahead of the delay cells, whose choice then sees the new clock arrivals.
if {[llength $slow_groups] > 0} {
  set buffers [clock_eco::buffer_slow_groups $slow_groups]
  puts $channel "clock buffers added: $buffers"
}

# DELAY CELLS
# The smallest delay cell that lifts the endpoint to the margin at every corner is kept, as long as
# setup at SS stays above SETUP_MARGIN_PS. New wires have no parasitics until they are routed, which
# leaves the estimate a little short of the delay that the routed cell adds.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set index 0
dict for {pin slack} $misses {
  if {[llength [get_pins -quiet $pin]] == 0} {
    utl::error FLW 127 "hold misses at port $pin ($slack ps), which takes no delay cell"
  }
  # insert_buffer appends a number to the names that it is given.
  set added [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin] \
    -buffer_name eco_last_hold_$index -net_name eco_last_hold_net_$index]
  set name [get_full_name $added]
  set inst [$block findInst $name]
  foreach cell $delay_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set hold [worst_hold $pin]
    set setup [worst_setup $pin]
    if {$hold ne "" && $hold >= $margin} {
      break
    }
  }
  if {$setup ne "" && $setup < $::env(SETUP_MARGIN_PS)} {
    utl::error FLW 128 "$cell in front of $pin leaves setup at [format %.1f $setup] ps at SS"
  }
  puts $channel [format "  %-60s %7.1f ps -> %7.1f ps with %s (setup at SS %s ps)" $pin $slack $hold $cell \
    [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]]
  utl::info FLW 129 "delay cell $name ([[$inst getMaster] getName]) in front of $pin"
  incr index
}

# LEGALIZATION
# Every cell that was there before is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Every signal wire is taken out, as in flow/eco.tcl. With only the touched nets open, the router
# stopped on r31's top with DRT-1231 at a scan enable pin beside a new delay cell, whose net was untouched.
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 130 "[dict size $misses] delay cells added on [dict size $touched] nets, $destroyed wires removed"

# FILL AND ROUTE
set fill_cells {}
foreach vt $::env(VT_LIST) {
  set tag [dict get $vt_tags $vt]
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

set drc_report $::env(REPORT_DIR)/6_eco_hold_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
set drc [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
if {$violations > 0} {
  utl::error FLW 131 "detailed route left $violations violations, listed in $drc_report"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 132 "some nets are not routed"
}
global_connect
check_supply_pins

# DATABASE, DEF, NETLIST AND EXTRACTION
# Written before extraction, as in flow/eco.tcl.
write_db $::env(OUTPUT)
write_def $::env(DEF_OUTPUT)
write_verilog -remove_cells [physical_cells] $::env(NETLIST_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)

foreach scene {ss tt ff} {
  read_spef -corner $scene $::env(SPEF_OUTPUT)
}
puts $channel "delay cells added: [dict size $misses], wires routed again: $destroyed, router violations: $violations"
timing_after $channel
