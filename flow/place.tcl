source flow/common.tcl

# CONSTRAINTS
# The flow leaves scan_en free, so that repair buffers its tree and shift paths are timed as well.
read_constraints $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
check_constraints
check_supply_pins

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports takes the smallest buffer that repair may use, which is the hold delay cell HB3xp67 since
# those are freed in common.tcl. A level that names PORT_BUFFER gets that buffer at its ports instead.
if {$::env(PORT_BUFFER) ne ""} {
  buffer_ports -inputs -outputs -buffer_cell ${::env(PORT_BUFFER)}_ASAP7_75t_$first_tag
}
if {$::env(PORT_BUFFER) ne "" && $::env(PORT_BUFFER_ALL)} {
  # buffer_ports passes over a port whose wire already reaches only buffers (r19: 105 link_in_data and
  # 14 scan_in inputs of the top, and 22 reg_rdata outputs). With PORT_BUFFER_ALL, each such port gets
  # its port buffer here, so that every signal port of the level meets one buffer of the same kind, as
  # its views assume (trial r25).
  set added 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [get_full_name $port] in $clock_ports} {
      continue
    }
    set has_buffer 0
    foreach iterm [$net getITerms] {
      if {[string match ${::env(PORT_BUFFER)}_ASAP7_75t_* [[[$iterm getInst] getMaster] getName]]} {
        set has_buffer 1
      }
    }
    if {!$has_buffer && [llength [$net getITerms]] > 0} {
      insert_buffer -buffer_cell ${::env(PORT_BUFFER)}_ASAP7_75t_$first_tag -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$added
      incr added
    }
  }
  utl::info FLW 17 "$added ports given the port buffer that buffer_ports passed over"
}
if {$::env(PORT_BUFFER) eq ""} {
  buffer_ports -inputs -outputs
}

# A level that names PORT_BUFFER marks the wire from each port to its buffer as not to be touched, so
# that repair puts no cell between a port and its buffer; whether any buffer is taken out is read from
# the routed database. In r16, repair had taken the buffer off scan_in[13], which then drove 27.4 fF of wire
# straight into a BUFx6f, and the top's view, with its lumped pin load, missed flat timing on that port
# by 13.5 ps; in r18's trial a hold cell stood between link_in_data[8] and its buffer. The buffer itself
# stays free for resizing: marked as well, it stopped setup repair at r19's first start (RSZ-3006, no
# buffer may go in front of a load pin of a marked cell).
if {$::env(PORT_BUFFER) ne ""} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match ${::env(PORT_BUFFER)}_ASAP7_75t_* [$master getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
  utl::info FLW 15 "$kept port wires kept from repair, each with its port buffer"
  if {$kept == 0} {
    utl::error FLW 16 "no port buffer of $::env(PORT_BUFFER) found to keep"
  }
}

# DESIGN REPAIR
# A level that names MAX_WIRE_LENGTH_UM gets its long wires split at that length.
estimate_parasitics -placement
repair_design {*}[expr {$::env(MAX_WIRE_LENGTH_UM) ne "" ? [list -max_wire_length $::env(MAX_WIRE_LENGTH_UM)] : {}}]
foreach tie [list TIEHIx1_ASAP7_75t_$first_tag/H TIELOx1_ASAP7_75t_$first_tag/L] {
  repair_tie_fanout -separation 2 $tie
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
# Setup only, in the functional mode with scan_en low again. The margin covers the small moves of the
# second legalisation. Hold is repaired after the clock tree, against real latencies.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

# TIMING AT THE SLOW CORNER
set report $::env(REPORT_DIR)/3_place_timing.rpt
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1

# AREA AND VT MIX
report_design_area

set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
    dict incr counts $tag
    incr total
  }
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set mix [format "cells %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_share]
utl::info FLW 13 $mix

set channel [open $report a]
puts $channel $mix
close $channel

# SUMMARY
set channel [open $::env(REPORT_DIR)/3_place_summary.rpt w]
puts $channel "$::env(DESIGN) after placement, slow corner, estimated parasitics"
puts $channel $mix
puts $channel [format "cell area %.0f um2, utilisation %.1f%%" [expr {[rsz::design_area] * 1e12}] \
  [expr {100 * [rsz::utilization]}]]
puts $channel [format "WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel "worst endpoints (slack ps, startpoint, endpoint):"
foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "  %7.1f  %s  %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
close $channel

if {$slvt_share > $::env(MAX_SLVT_PCT)} {
  utl::error FLW 14 [format "SLVT share %.1f%% is above %s%%" $slvt_share $::env(MAX_SLVT_PCT)]
}

write_db $::env(OUTPUT)
