set check idle-power
source [file join [file dirname [info script]] power_load.tcl]

# POWER BY WINDOW
proc window_power {saif} {
  set annotated [read_activity $saif]
  lassign [standard_cell_power] internal switching leakage total
  set in_tiles 0.0
  foreach tile $::tiles {
    set in_tiles [expr {$in_tiles + [lindex [sta::instance_power $tile [sta::cmd_scene]] 3]}]
  }
  return [list $internal $switching $leakage $total $annotated $in_tiles]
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
