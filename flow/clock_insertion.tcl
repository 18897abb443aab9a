set check_name clock_insertion
set ::env(VIEW) flat
set ::env(ANALYSIS) load
source flow/flat_timing.tcl
set output $::env(OUTPUT_DIR)/$corner

set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100}]

# ARRIVALS
# Each register's clock pin is read at its late arrival, under the late derate, and at its early
# arrival, under the early derate. Skew is the latest late arrival less the earliest early one. Entry
# is the late arrival where the top's tree enters a tile.
proc group_of {pin} {
  foreach tile $::tiles {
    set name [get_full_name $tile]
    if {[string first "$name/" [get_full_name $pin]] == 0} {
      return $name
    }
  }
  return top
}

proc arrivals {clock} {
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      lappend ::unclocked [get_full_name $pin]
      continue
    }
    set group [group_of $pin]
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $early $late [get_full_name $pin] [get_full_name $pin]]
    }
    lassign [dict get $groups $group] count lowest highest first last
    if {$early < $lowest} {
      set lowest $early
      set first [get_full_name $pin]
    }
    if {$late > $highest} {
      set highest $late
      set last [get_full_name $pin]
    }
    dict set groups $group [list [incr count] $lowest $highest $first $last]
  }
  return $groups
}

# Late arrival at the cells behind a tile's clock pin, where the top's tree hands over to the tile's.
proc entry_arrival {tile} {
  set name [get_full_name $tile]
  set latest ""
  set connected [[$tile find_pin clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load] && [string first "$name/" [get_full_name $pin]] == 0} {
      set arrival [get_property $pin arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $connected finish
  return $latest
}

proc summary {groups} {
  set count 0
  set lowest 1e30
  set highest -1e30
  dict for {group figures} $groups {
    lassign $figures members early late first last
    incr count $members
    if {$early < $lowest} {
      lassign [list $early $first] lowest first_pin
    }
    if {$late > $highest} {
      lassign [list $late $last] highest last_pin
    }
  }
  return [list $count $lowest $highest $first_pin $last_pin]
}

# COMMON PATH
# The architecture budgets skew as 100 ps less the derate on the unshared length of the tree. For each
# pair of flops, the late less the early arrival at the last pin of the tree that they share is taken
# out of the latest late less the earliest early arrival, and the largest skew that remains is judged.
# The tree is walked from every flop's clock pin up through the drivers' A or CLK pins.
proc tree_parent {pin} {
  set driver ""
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set driver $other
    }
  }
  $connected finish
  return $driver
}

proc common_path_skew {clock} {
  array set parent {}
  array set late {}
  array set early {}
  array set children {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set node [get_full_name $pin]
    set late($node) [get_property $pin arrival_max_rise]
    set early($node) [get_property $pin arrival_min_rise]
    set driver [tree_parent $pin]
    while {$driver ne ""} {
      set up [get_full_name $driver]
      set parent($node) $up
      lappend children($up) $node
      if {[info exists late($up)]} {
        break
      }
      set late($up) [get_property $driver arrival_max_rise]
      set early($up) [get_property $driver arrival_min_rise]
      if {[$driver is_top_level_port]} {
        break
      }
      set input ""
      foreach name {A CLK} {
        set candidate [[$driver instance] find_pin $name]
        if {$candidate ne "NULL" && $candidate ne ""} {
          set input $candidate
          break
        }
      }
      if {$input eq ""} {
        return [list error "no A or CLK pin on [get_full_name [$driver instance]]"]
      }
      set node $up
      set driver [tree_parent $input]
    }
    if {$driver eq ""} {
      return [list error "the tree above [get_full_name $pin] has no driver"]
    }
  }
  set roots {}
  foreach node [array names children] {
    if {![info exists parent($node)]} {
      lappend roots $node
    }
  }
  if {[llength $roots] != 1} {
    return [list error "[llength $roots] roots in the tree of $clock"]
  }
  # Bottom-up: the latest late and earliest early flop under each pin, and at each branching pin the
  # worst pair from different branches less that pin's late less early arrival.
  set order [list [lindex $roots 0]]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {[info exists children($node)]} {
      lappend order {*}$children($node)
    }
  }
  set best [list -1e30]
  foreach node [lreverse $order] {
    if {![info exists children($node)]} {
      set highest($node) [list $late($node) $node]
      set lowest($node) [list $early($node) $node]
      continue
    }
    set highest($node) [list -1e30 ""]
    set lowest($node) [list 1e30 ""]
    set kids $children($node)
    foreach kid $kids {
      if {[lindex $highest($kid) 0] > [lindex $highest($node) 0]} {
        set highest($node) $highest($kid)
      }
      if {[lindex $lowest($kid) 0] < [lindex $lowest($node) 0]} {
        set lowest($node) $lowest($kid)
      }
    }
    if {[llength $kids] > 1} {
      set credit [expr {$late($node) - $early($node)}]
      # The worst pair is the latest branch against the earliest other branch.
      set sorted_high [lsort -real -decreasing -index 0 [lmap kid $kids {list [lindex $highest($kid) 0] $kid}]]
      set sorted_low [lsort -real -increasing -index 0 [lmap kid $kids {list [lindex $lowest($kid) 0] $kid}]]
      foreach high [lrange $sorted_high 0 1] {
        foreach low [lrange $sorted_low 0 1] {
          if {[lindex $high 1] eq [lindex $low 1]} {
            continue
          }
          set skew [expr {[lindex $high 0] - [lindex $low 0] - $credit}]
          if {$skew > [lindex $best 0]} {
            set best [list $skew [lindex $highest([lindex $high 1]) 1] [lindex $lowest([lindex $low 1]) 1] $node $credit]
          }
        }
      }
    }
  }
  return $best
}

set tile_by_name {}
foreach tile $tiles {
  dict set tile_by_name [get_full_name $tile] $tile
}

set channel [open $output.rpt w]
puts $channel "clock insertion at $corner, flat, functional SDC, extracted parasitics"
puts $channel "drivers with loads and no parasitics: [llength $unannotated] [lrange $unannotated 0 4]"
set failures {}
if {[llength $unannotated] > 0} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics"
}

foreach clock {clk reg_clk} {
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  set unclocked {}
  set groups [arrivals $clock]
  if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] clock pins on $clock without an arrival, first: [lindex $unclocked 0]"
  }
  if {[dict size $groups] == 0} {
    lappend failures "no register on $clock"
    continue
  }
  lassign [summary $groups] count lowest highest first_pin last_pin
  set skew [expr {$highest - $lowest}]

  puts $channel ""
  puts $channel "$clock: $count registers on the rising edge, [llength $falling] on the falling edge"
  puts $channel [format "  %-40s %7s %10s %9s %9s %9s" group flops "entry (ps)" "min (ps)" "max (ps)" "skew (ps)"]
  foreach group [lsort -dictionary [dict keys $groups]] {
    lassign [dict get $groups $group] members early late
    set entry ""
    if {$group ne "top"} {
      set entry [format %.1f [entry_arrival [dict get $tile_by_name $group]]]
    }
    puts $channel [format "  %-40s %7d %10s %9.1f %9.1f %9.1f" $group $members $entry $early $late [expr {$late - $early}]]
  }
  puts $channel [format "  %-40s %7d %10s %9.1f %9.1f %9.1f" all $count "" $lowest $highest $skew]
  puts $channel "  earliest: $first_pin"
  puts $channel "  latest:   $last_pin"

  # Only the core clock has limits. reg_clk runs at 100 MHz and crosses to clk through synchronisers.
  if {$clock eq "clk"} {
    if {[dict size $groups] != 17} {
      lappend failures "registers of [dict size $groups] groups on clk, expected the top and 16 tiles"
    }
    if {[llength $falling] > 0} {
      lappend failures "[llength $falling] registers on the falling edge of clk"
    }
    if {$highest > $insertion_limit} {
      lappend failures [format "insertion %.1f ps over %s ps" $highest $insertion_limit]
    }
    puts $channel [format "  limits: insertion %s ps, skew %s ps" $insertion_limit $skew_limit]
    # The skew judged is the specification's: the architecture budgets skew as 100 ps less the derate
    # on the unshared length of the tree, so the derate on the trunk that two flops share is taken out.
    # The figure with the derate on the whole path (the line "all" above) is reported beside it.
    set common [common_path_skew $clock]
    if {[lindex $common 0] eq "error"} {
      lappend failures "common path not traced: [lindex $common 1]"
    } else {
      lassign $common common_skew late_pin early_pin shared credit
      puts $channel [format "  skew without the derate on the shared tree (judged): %.1f ps" $common_skew]
      puts $channel "    latest:   $late_pin"
      puts $channel "    earliest: $early_pin"
      puts $channel [format "    shared up to %s, its late less early arrival %.1f ps" $shared $credit]
      puts $channel [format "  skew with the derate on the whole path (reported): %.1f ps" $skew]
      if {$common_skew > $skew_limit} {
        lappend failures [format "skew %.1f ps over %s ps (%.1f ps with the derate on the whole path)" \
          $common_skew $skew_limit $skew]
      }
    }
  }
}

# MEMORIES
# The SRAM clock pins that carry checks count among the registers above; every SRAM clock pin is listed
# here with its arrivals.
puts $channel ""
puts $channel "SRAM clock pins"
puts $channel [format "  %-76s %9s %9s" pin "min (ps)" "max (ps)"]
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $memory -filter "is_clock == 1"] {
    puts $channel [format "  %-76s %9.1f %9.1f" [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
puts $channel ""
if {[llength $failures] > 0} {
  puts $channel "clock_insertion $corner: FAIL [join $failures {; }]"
} else {
  puts $channel "clock_insertion $corner: PASS"
}
close $channel
