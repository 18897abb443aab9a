set check power-breakdown

# UNITS
# A top-level cell takes the unit of the first pattern that matches its instance name. Many registers
# carry the name of the net they drive, and the flow's own cells the name the tool gave them. The tie
# cells are copies named after their synthesis cell or after the tile they feed (_123__45, u_tile_6).
# Cells that synthesis left with a bare number (_12345_) take the unit of the nearest named register or
# SRAM they drive, through any buffers.
set unit_patterns {
  {u_link_port.*}                 link_port
  {link_out_*}                    link_port
  {u_operand_buffer.*}            operand_buffer
  {buffer_state\[*}               operand_buffer
  {overrun$*}                     operand_buffer
  {u_sequencer.*}                 sequencer
  {clk_en\[*}                     sequencer
  {read_address\[*}               sequencer
  {read_enable\[*}                sequencer
  {read_buffer$*}                 sequencer
  {next_buffer$*}                 sequencer
  {data_valid$*}                  sequencer
  {data_last$*}                   sequencer
  {data_?_format\[*}              sequencer
  {u_a_feed.*}                    a_feed
  {a_data\[*}                     a_feed
  {a_valid*}                      a_feed
  {a_last*}                       a_feed
  {a_format_chain\[*}             a_feed
  {u_b_feed.*}                    b_feed
  {b_data\[*}                     b_feed
  {b_valid*}                      b_feed
  {b_last*}                       b_feed
  {b_format_chain\[*}             b_feed
  {g_merge\[0\].*}                {merge 0}
  {g_merge\[1\].*}                {merge 1}
  {g_merge\[2\].*}                {merge 2}
  {g_merge\[3\].*}                {merge 3}
  {u_result_port.*}               result_port
  {block_read_out$*}              result_port
  {u_register_port.*}             register_port
  {reg_rdata\[*}                  register_port
  {reg_ack$*}                     register_port
  {id\[*}                         register_port
  {id_valid$*}                    register_port
  {run$*}                         register_port
  {format\[*}                     register_port
  {u_core_reset.*}                resets
  {u_register_reset.*}            resets
  {u_handshake_reset.*}           resets
  {core_reset$*}                  resets
  {register_reset$*}              resets
  {handshake_reset$*}             resets
  {input[0-9]*}                   {flow-inserted buffers}
  {output[0-9]*}                  {flow-inserted buffers}
  {port_buffer_*}                 {flow-inserted buffers}
  {place[0-9]*}                   {flow-inserted buffers}
  {rebuffer[0-9]*}                {flow-inserted buffers}
  {split[0-9]*}                   {flow-inserted buffers}
  {clone[0-9]*}                   {flow-inserted buffers}
  {wire[0-9]*}                    {flow-inserted buffers}
  {max_length[0-9]*}              {flow-inserted buffers}
  {load_slew[0-9]*}               {flow-inserted buffers}
  {hold[0-9]*}                    {flow-inserted buffers}
  {eco_hold_*}                    {flow-inserted buffers}
  {clock_*}                       {flow-inserted buffers}
  {clkbuf_*}                      {flow-inserted buffers}
  {scan_*}                        {flow-inserted buffers}
  {_*__[0-9]*}                    {flow-inserted buffers}
  {g_tile_row\[*\].u_tile_[0-9]*} {flow-inserted buffers}
  {_*_}                           {driven unit}
  {*}                             other
}
set units {link_port operand_buffer sequencer a_feed b_feed merge result_port register_port resets
           {flow-inserted buffers} other}
set merges {{merge 0} {merge 1} {merge 2} {merge 3}}

source [file join [file dirname [info script]] power_load.tcl]

foreach {pattern unit} $unit_patterns {
  if {$unit ni $units && $unit ni $merges && $unit ne "driven unit"} {
    fail "pattern $pattern names no unit ($unit)"
  }
}

# CLOCK NETWORK
# Every cell that drives a pin in the fan-in of a register or SRAM clock pin. The tiles' registers stand
# for the tile clk pins, so the cone runs through each tile's root clock gate up to the top's ports.
# get_fanin stops at a register clock pin, so the cone starts from the drivers of the clock pins' nets.
set clock_sinks [concat [all_registers -clock_pins] [get_pins -of_objects $srams -filter is_clock]]
set clock_drivers {}
foreach sink $clock_sinks {
  set net [$sink net]
  if {$net eq "NULL" || [info exists clock_net($net)]} {
    continue
  }
  set clock_net($net) 1
  set connected [$sink connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_driver] && [$pin is_leaf] && ![$pin is_top_level_port]} {
      lappend clock_drivers $pin
    }
  }
  $connected finish
}
foreach pin [get_fanin -to $clock_drivers -flat] {
  if {[$pin is_driver] && [$pin is_leaf] && ![$pin is_top_level_port]} {
    set in_clock_network([$pin instance]) 1
  }
}
foreach cell [all_registers -cells] {
  set is_register($cell) 1
}
foreach sram $srams {
  set is_sram($sram) 1
}
foreach tile $tiles {
  set is_tile([get_full_name $tile]) 1
}

proc unit_of {name} {
  foreach {pattern unit} $::unit_patterns {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
}

# ROWS
# Each leaf instance has one row, and clock gates also count in a row of their own within the clock
# tree. SRAMs have a row outside the standard cells.
set leaves [sta::network_leaf_instances]
set unassigned {}
set driven {}
foreach inst $leaves {
  set name [get_full_name $inst]
  set slash [string first / $name]
  set gate [expr {[info exists in_clock_network($inst)] && [string match ICG* [get_property $inst ref_name]]}]
  if {[info exists is_sram($inst)]} {
    set rows($inst) [list srams]
  } elseif {$slash >= 0} {
    if {![info exists is_tile([string range $name 0 $slash-1])]} {
      lappend unassigned $name
      continue
    }
    if {[info exists in_clock_network($inst)]} {
      set rows($inst) [expr {$gate ? {{tile clock} {tile clock gates}} : {{tile clock}}}]
    } elseif {[info exists is_register($inst)]} {
      set rows($inst) [list {tile registers}]
    } else {
      set rows($inst) [list {tile logic}]
    }
  } elseif {[info exists in_clock_network($inst)]} {
    set rows($inst) [expr {$gate ? {{top clock} {top clock gates}} : {{top clock}}}]
  } else {
    set kind [expr {[info exists is_register($inst)] ? "registers" : "logic"}]
    set unit [unit_of $name]
    if {$unit eq ""} {
      lappend unassigned $name
      continue
    }
    if {$unit eq "driven unit"} {
      lappend driven $inst
      set unit other
    }
    set rows($inst) [list "$kind/$unit"]
    set unit_of_cell($inst) $unit
  }
}
if {[llength $unassigned] > 0} {
  fail "[llength $unassigned] cells in no row, first [lindex $unassigned 0]"
}

# DRIVEN UNITS
# A breadth-first walk back from the input pins of every named cell of a unit, so that a cell reached
# from two units takes the nearer one. The walk passes through the flow's buffers and stops at
# registers, SRAMs, tiles, ports and the clock network.
foreach inst $driven {
  set waiting($inst) 1
}
set front {}
foreach inst $leaves {
  if {[info exists is_sram($inst)]} {
    set unit [unit_of [get_full_name $inst]]
  } elseif {[info exists unit_of_cell($inst)] && ![info exists waiting($inst)]} {
    set unit $unit_of_cell($inst)
  } else {
    continue
  }
  if {$unit ni {other {flow-inserted buffers} {driven unit}}} {
    lappend front $inst $unit
  }
}
set by_load 0
while {[llength $front] > 0} {
  set next {}
  foreach {inst unit} $front {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load]} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL" || [info exists walked($net)]} {
        continue
      }
      set walked($net) 1
      set net_pins [$net pin_iterator]
      while {[$net_pins has_next]} {
        set driver [$net_pins next]
        if {![$driver is_driver] || ![$driver is_leaf]} {
          continue
        }
        set source [$driver instance]
        if {![info exists unit_of_cell($source)]} {
          continue
        }
        set register [info exists is_register($source)]
        if {[info exists waiting($source)]} {
          unset waiting($source)
          set rows($source) [list [expr {$register ? "registers" : "logic"}]/$unit]
          incr by_load
        }
        if {!$register} {
          lappend next $source $unit
        }
      }
      $net_pins finish
    }
    $pins finish
  }
  set front $next
}

set counts {}
foreach inst $leaves {
  foreach row $rows($inst) {
    dict incr counts $row
  }
}

# POWER BY WINDOW
# OpenSTA adds the instances in single precision, and that sum is replayed here in the same order to
# tell its rounding from a missing row.
proc single {value} {
  binary scan [binary format f $value] f rounded
  return $rounded
}

proc window_rows {saif} {
  set annotated [read_activity $saif]
  set scene [sta::cmd_scene]
  set reference [standard_cell_power]

  set powers {}
  lassign {0.0 0.0 0.0} internal switching leakage
  foreach inst $::leaves {
    set power [sta::instance_power $inst $scene]
    foreach row $::rows($inst) {
      if {[dict exists $powers $row]} {
        dict set powers $row [lmap sum [dict get $powers $row] value $power {expr {$sum + $value}}]
      } else {
        dict set powers $row $power
      }
    }
    lassign $power inst_internal inst_switching inst_leakage
    set internal [single [expr {$internal + $inst_internal}]]
    set switching [single [expr {$switching + $inst_switching}]]
    set leakage [single [expr {$leakage + $inst_leakage}]]
  }
  set replayed [expr {$internal + $switching + $leakage}]
  return [list $powers $reference $replayed $annotated]
}

set windows [list "full load" $::env(FULL_SAIF) "idle" $::env(IDLE_SAIF)]
if {$::env(WHOLE_SAIF) ne ""} {
  lappend windows "whole run" $::env(WHOLE_SAIF)
}
set results {}
foreach {label saif} $windows {
  dict set results $label [window_rows $saif]
}

# REPORT
# Rows at depth 0 make up the standard cells, and every deeper row is part of the one above it.
set layout [list {0 {top clock tree} {{top clock}}} {1 {top clock gates} {{top clock gates}}}]
foreach kind {registers logic} {
  set all {}
  foreach unit [concat [lsearch -all -inline -not $units merge] $merges] {
    lappend all $kind/$unit
  }
  lappend layout [list 0 "top $kind" $all]
  foreach unit $units {
    if {$unit eq "merge"} {
      lappend layout [list 1 merge [lmap merge $merges {string cat $kind/ $merge}]]
      foreach merge $merges {
        lappend layout [list 2 $merge [list $kind/$merge]]
      }
    } else {
      lappend layout [list 1 $unit [list $kind/$unit]]
    }
  }
}
lappend layout {0 {tile clock network} {{tile clock}}} {1 {tile clock gates} {{tile clock gates}}} \
  {0 {tile registers} {{tile registers}}} {0 {tile logic} {{tile logic}}}
set standard_rows {}
foreach entry $layout {
  if {[lindex $entry 0] == 0} {
    lappend standard_rows {*}[lindex $entry 2]
  }
}
lappend layout [list 0 "standard cells" $standard_rows] {0 {SRAMs (left out)} {srams}}

proc row_sum {powers keys} {
  set sum {0.0 0.0 0.0 0.0}
  foreach key $keys {
    if {[dict exists $powers $key]} {
      set sum [lmap total $sum value [dict get $powers $key] {expr {$total + $value}}]
    }
  }
  return $sum
}

proc row_cells {keys} {
  set cells 0
  foreach key $keys {
    if {[dict exists $::counts $key]} {
      incr cells [dict get $::counts $key]
    }
  }
  return $cells
}

proc row_label {depth label} {
  return "[string repeat {  } $depth]$label"
}

set failures {}
dict for {window result} $results {
  lassign $result powers reference replayed annotated
  set standard [lindex [row_sum $powers $standard_rows] 3]
  puts ""
  puts "$window"
  puts [format "%-26s %7s %10s %10s %10s %10s %8s" row cells internal switching leakage total share]
  puts [format "%-26s %7s %10s %10s %10s %10s %8s" "" "" mW mW mW mW %]
  foreach entry $layout {
    lassign $entry depth label keys
    lassign [row_sum $powers $keys] internal switching leakage total
    set share -
    if {$standard > 0 && $label ne "SRAMs (left out)"} {
      set share [format %.2f [expr {100.0 * $total / $standard}]]
    }
    puts [format "%-26s %7d %10.3f %10.3f %10.3f %10.3f %8s" [row_label $depth $label] [row_cells $keys] \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $share]
  }

  # The reference is the design's total less the SRAMs, as the idle-power check reports it.
  set design [lindex $reference 3]
  set sram_total [lindex [row_sum $powers srams] 3]
  set rounding [expr {abs($standard + $sram_total - $replayed)}]
  puts [format "rows %.3f mW, design less SRAMs %.3f mW, OpenSTA's single-precision rounding %.3f mW, %.1f%% of pins annotated" \
    [expr {$standard * 1e3}] [expr {$design * 1e3}] [expr {$rounding * 1e3}] $annotated]
  if {abs($replayed - $sram_total - $design) > 1e-7} {
    lappend failures [format "%s: the replayed sum gives %.6f mW against %.6f mW from OpenSTA" $window \
      [expr {($replayed - $sram_total) * 1e3}] [expr {$design * 1e3}]]
  }
  if {abs($standard - $design) > 1e-5 + $rounding} {
    lappend failures [format "%s: rows give %.3f mW against %.3f mW for the design less SRAMs" $window \
      [expr {$standard * 1e3}] [expr {$design * 1e3}]]
  }
  if {$annotated < $::env(MIN_ANNOTATED_PCT)} {
    lappend failures [format "%s: %.1f%% of pins annotated, below %s%%" $window $annotated $::env(MIN_ANNOTATED_PCT)]
  }
}

# IDLE AGAINST FULL LOAD
set full_powers [lindex [dict get $results "full load"] 0]
set idle_powers [lindex [dict get $results "idle"] 0]
puts ""
puts [format "%-26s %10s %10s %10s" row "full load" idle idle/full]
puts [format "%-26s %10s %10s %10s" "" mW mW %]
foreach entry $layout {
  lassign $entry depth label keys
  set full [lindex [row_sum $full_powers $keys] 3]
  set idle [lindex [row_sum $idle_powers $keys] 3]
  set ratio -
  if {$full > 0} {
    set ratio [format %.2f [expr {100.0 * $idle / $full}]]
  }
  puts [format "%-26s %10.3f %10.3f %10s" [row_label $depth $label] [expr {$full * 1e3}] [expr {$idle * 1e3}] $ratio]
}
puts ""
puts "top cells given the unit they drive: $by_load of [llength $driven], the rest in other"

if {[llength $failures] > 0} {
  puts "$check: FAIL [join $failures {, }]"
  exit 1
}
puts "$check: PASS"
