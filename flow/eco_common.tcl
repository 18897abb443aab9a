# Procedures shared by the ECO stage's two runs (flow/eco.tcl and flow/eco_finish.tcl).

# The six corner and side summaries under one title.
proc timing_summary {channel title} {
  puts $channel $title
  foreach {scene side} {ss max tt max ff max ss min tt min ff min} {
    puts $channel [corner_slack $scene $side]
  }
}

# Taps, fill and decap cells carry no logic and are left out of the netlist.
proc physical_cells {} {
  set cells {}
  foreach vt $::env(VT_LIST) {
    set tag [dict get $::vt_tags $vt]
    foreach name {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend cells ${name}_ASAP7_75t_$tag
    }
  }
  return $cells
}

# Timing after the ECO in both scan_en modes, the electrical violators and the worst hold paths at FF.
# The database is left in the functional mode.
proc timing_after {channel} {
  foreach {mode scan_enable} {functional 0 shift-enabled free} {
    if {$scan_enable eq "free"} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis 0 [get_ports scan_en]
    }
    timing_summary $channel "$::env(DESIGN) after the ECO, $mode scan_en, extracted parasitics"
  }
  close $channel
  set_case_analysis 0 [get_ports scan_en]
  set report $::env(REPORT_DIR)/6_eco_timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
  report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_design_area
}
