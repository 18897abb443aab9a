proc fail {message} {
  puts "idle-power: FAIL $message"
  exit 1
}

# INPUTS
foreach {name what} {TILE_NETLIST "tile netlist" TOP_NETLIST "top netlist" TILE_SPEF "tile parasitics"
                     SDC_FUNC "constraints" FULL_SAIF "full-load activity" IDLE_SAIF "idle activity"} {
  if {![file isfile $::env($name)]} {
    fail "no $what $::env($name)"
  }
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

# POWER BY WINDOW
# Standard-cell power is the design's total less the SRAM instances.
proc window_power {saif} {
  global srams tiles
  read_saif -scope $::env(SAIF_SCOPE) $saif

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> left]} {
    fail "no activity annotation from $saif"
  }

  set scene [sta::cmd_scene]
  lassign [sta::design_power $scene] internal switching leakage total
  foreach sram $srams {
    lassign [sta::instance_power $sram $scene] sram_internal sram_switching sram_leakage sram_total
    set internal [expr {$internal - $sram_internal}]
    set switching [expr {$switching - $sram_switching}]
    set leakage [expr {$leakage - $sram_leakage}]
    set total [expr {$total - $sram_total}]
  }
  set in_tiles 0.0
  foreach tile $tiles {
    set in_tiles [expr {$in_tiles + [lindex [sta::instance_power $tile $scene] 3]}]
  }
  return [list $internal $switching $leakage $total [expr {100.0 * $annotated / ($annotated + $left)}] $in_tiles]
}

set windows [list "full load" $::env(FULL_SAIF) "idle" $::env(IDLE_SAIF)]
if {$::env(WHOLE_SAIF) ne ""} {
  lappend windows "whole run" $::env(WHOLE_SAIF)
}
set powers {}
foreach {label saif} $windows {
  dict set powers $label [window_power $saif]
}

# REPORT
puts [format "%-12s %10s %10s %10s %10s %10s %10s %11s" window internal switching leakage total tiles top annotated]
puts [format "%-12s %10s %10s %10s %10s %10s %10s %11s" "" mW mW mW mW mW mW "% of pins"]
dict for {label values} $powers {
  lassign $values internal switching leakage total share in_tiles
  puts [format "%-12s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %11.1f" $label [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {$in_tiles * 1e3}] \
    [expr {($total - $in_tiles) * 1e3}] $share]
}
puts "SRAM instances left out: [llength $srams]"

set failures {}
dict for {label values} $powers {
  if {[lindex $values 4] < $::env(MIN_ANNOTATED_PCT)} {
    lappend failures [format "%s: %.1f%% of pins annotated, below %s%%" $label [lindex $values 4] $::env(MIN_ANNOTATED_PCT)]
  }
}
set full [lindex [dict get $powers "full load"] 3]
set idle [lindex [dict get $powers "idle"] 3]
if {$full <= 0} {
  fail "no full-load power"
}
set share [expr {100.0 * $idle / $full}]
puts [format "idle %.3f mW against full load %.3f mW: %.2f%% (limit %s%%)" [expr {$idle * 1e3}] [expr {$full * 1e3}] \
  $share $::env(MAX_IDLE_PCT)]
if {$share > $::env(MAX_IDLE_PCT)} {
  lappend failures [format "idle power is %.2f%% of full load, above %s%%" $share $::env(MAX_IDLE_PCT)]
}

if {[llength $failures] > 0} {
  puts "idle-power: FAIL [join $failures {, }]"
  exit 1
}
puts "idle-power: PASS"
