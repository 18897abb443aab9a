source flow/common.tcl

read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# The platform estimates clock wires at 51 ohm/um, a mean over all layers. The tree is routed on M4 and
# M5, so it is estimated with M5's resistance instead.
set_wire_rc -clock -layer M5

source flow/clock_root.tcl

set block [ord::get_db_block]
set clock_tag [dict get $vt_tags $::env(CLOCK_VT)]
set clock_buffer BUFx12f_ASAP7_75t_$clock_tag
set clock_buffers [list $clock_buffer BUFx8_ASAP7_75t_$clock_tag]

if {$::env(CLOCK_TREE) eq "own"} {
  # OWN TREE
  # The trunk, the tile branches and the taps are built first, and the tree builder grows only the
  # trees below the taps and the register port's tree. The tiles' internal delay comes from their SS view.
  set ::env(CLOCK_TREE_BUFFER) $clock_buffer
  set ::env(CLOCK_DELAY_CELL) BUFx2_ASAP7_75t_$clock_tag
  source flow/top_clock_tree.tcl
  repair_clock_inverters
  clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load -clk_nets [concat $clock_tree_tap_nets [[[$block findBTerm reg_clk] getNet] getName]]

  # BALANCE
  # Nominal delays at SS on placement parasitics, without the derates. The flops set the target, and
  # each SRAM pin's own tap is brought to it like a flop group. Two rounds, the second for what the
  # first's estimate of a delay cell (15 ps) left over.
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set tile_view [lsearch -inline -glob $::env(MACRO_LIBS_SS) *gemm_tile*]
  set internal [tile_internal_delay $tile_view]
  estimate_parasitics -placement
  set target [tcl::mathfunc::max {*}[dict values [dict filter [group_means $internal] script {group mean} \
    {expr {![string match tap_memory_* $group]}}]]]
  utl::info FLW 85 [format "clock tree: target %.1f ps at the flops, tiles' internal %.1f ps" $target $internal]
  foreach round {1 2} {
    balance_clock_tree $internal 15 $target
    detailed_placement
    estimate_parasitics -placement
  }
  dict for {group mean} [group_means $internal] {
    utl::info FLW 86 [format "clock tree: %s balanced at %.1f ps" $group $mean]
  }
} else {
  # MEMORY CLOCK PINS
  # The tree builder would put the memories on the tiles' macro tree, which is balanced to the flops
  # inside the tiles and clocks a memory well before the top's own flops. Their clock pins are taken
  # off the tree here and hung on the register tree's nearest leaf afterwards.
  set memory_pins {}
  foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {clk wclk rclk}} {
        lappend memory_pins [list $pin [[$pin getNet] getName]]
        $pin disconnect
      }
    }
  }

  # CLOCK TREE
  # Dummy loads are left out because the tree builder stops with CTS-0118 on the inverter it picks for
  # them (CKINVDCx9p33), although the database holds that master.
  repair_clock_inverters
  clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load

  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $leaves $net]} {
        dict set leaves $net [list [clock_root_port $net] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
      }
    }
  }
  foreach entry $memory_pins {
    lassign $entry pin root
    set memory_box [[$pin getInst] getBBox]
    set memory_x [expr {([$memory_box xMin] + [$memory_box xMax]) / 2}]
    set memory_y [expr {([$memory_box yMin] + [$memory_box yMax]) / 2}]
    set best ""
    dict for {net leaf} $leaves {
      lassign $leaf leaf_root x y
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs($x - $memory_x) + abs($y - $memory_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 40 "no leaf of the $root tree for [[$pin getInst] getName]"
    }
    $pin connect $best
    utl::info FLW 41 "[[$pin getInst] getName] clocked from [$best getName]"
  }
}

# SCAN CHAINS BY CLOCK LEAF
# The new hops between leaves can be long, so their wires are repaired as at placement.
source flow/scan_reorder.tcl
estimate_parasitics -placement
repair_design

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# TIMING REPAIR
# scan_en is left free here, as in global placement, so that the shift paths from each flop to the next
# one's scan input get hold repair and the scan enable tree keeps its setup.
unset_case_analysis [get_ports scan_en]
check_constraints
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_hold

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
write_db $::env(OUTPUT)

# TIMING AT EVERY CORNER
# The report is in the functional mode, with scan_en held low again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

source flow/timing_summary.tcl

set report $::env(REPORT_DIR)/4_cts_timing.rpt
set channel [open $report w]
puts $channel "$::env(DESIGN) after the clock tree, functional mode, estimated parasitics"
foreach {scene side} {ss max tt max ff max ss min tt min ff min} {
  puts $channel [corner_slack $scene $side]
}
close $channel

foreach scene {ss tt ff} {
  report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $report
  report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_design_area
