proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}

# INPUTS
foreach {name what} {TILE_NETLIST "tile netlist" TOP_NETLIST "top netlist" TILE_SPEF "tile parasitics"
                     SDC_FUNC "constraints" FULL_SAIF "full-load activity" IDLE_SAIF "idle activity"} {
  if {![file isfile $::env($name)]} {
    fail "no $what $::env($name)"
  }
}
if {$::env(WHOLE_SAIF) ne "" && ![file isfile $::env(WHOLE_SAIF)]} {
  fail "no whole-run activity $::env(WHOLE_SAIF)"
}
# The top's parasitics are left out only when asked for by name, for runs on a top that is not routed yet.
set top_spef $::env(TOP_SPEF)
if {$top_spef ne "none" && ![file isfile $top_spef]} {
  fail "no top parasitics $top_spef"
}

# TYPICAL CORNER
foreach library $::env(LIBERTY) {
  if {![file isfile $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

set tiles [get_cells -filter "ref_name == $::env(TILE_DESIGN)" *]
if {[llength $tiles] != $::env(TILE_COPIES)} {
  fail "[llength $tiles] instances of $::env(TILE_DESIGN) in $::env(DESIGN), expected $::env(TILE_COPIES)"
}
set srams [get_cells -filter "ref_name =~ fake*" *]

# CONSTRAINTS
# The functional mode gives the clocks, the port drivers and the loads. Its budget procedures expect a
# built clock tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction of the tile serves every copy.
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# ACTIVITY
proc read_activity {saif} {
  read_saif -scope $::env(SAIF_SCOPE) $saif

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> left]} {
    fail "no activity annotation from $saif"
  }
  return [expr {100.0 * $annotated / ($annotated + $left)}]
}

# STANDARD CELLS
# The design's total less the SRAM instances.
proc standard_cell_power {} {
  set scene [sta::cmd_scene]
  lassign [sta::design_power $scene] internal switching leakage total
  foreach sram $::srams {
    lassign [sta::instance_power $sram $scene] sram_internal sram_switching sram_leakage sram_total
    set internal [expr {$internal - $sram_internal}]
    set switching [expr {$switching - $sram_switching}]
    set leakage [expr {$leakage - $sram_leakage}]
    set total [expr {$total - $sram_total}]
  }
  return [list $internal $switching $leakage $total]
}
