# Threshold swaps for the ECO stage: setup misses and pins over the slew limit on the routed database.
# Sourced by flow/eco.tcl with the route stage's parasitics read, in the functional mode.
#
# An ASAP7 cell has one footprint and the same pin shapes in each of its threshold flavours, so a swap moves
# no cell and no wire, and the route stage's parasitics stay valid: no routing is redone. Every pair is
# checked for that before a swap. Each round takes the cells on every path that misses setup (less the
# setup margin) at SS, TT or FF, and the driver of every pin over its slew limit, one flavour faster: RVT to
# LVT, and LVT to SLVT. A cell whose own hold slack is under twice the hold margin is left alone, and a
# round that makes any endpoint miss hold is taken back whole. Flops, clock cells and macros are not
# swapped. The SLVT share stays within MAX_SLVT_PCT.

set vt_speed_order {R L SL}

proc vt_parts {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master_name -> base tag]} {
    return {}
  }
  return [list $base $tag]
}

# Width, height and each pin's shapes must be equal, or the swap would need new routes.
proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return 0
    }
  }
  return [expr {[llength [$a getMTerms]] == [llength [$b getMTerms]]}]
}

# The next faster flavour of an instance's master, or "" where there is none or the instance is not a
# plain logic cell.
proc faster_master {inst} {
  global vt_speed_order vt_tags
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return ""
  }
  set parts [vt_parts [$master getName]]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base tag
  set allowed {}
  foreach vt $::env(VT_LIST) {
    lappend allowed [dict get $vt_tags $vt]
  }
  set position [lsearch $vt_speed_order $tag]
  foreach next [lrange $vt_speed_order [expr {$position + 1}] end] {
    if {$next ni $allowed} {
      continue
    }
    set candidate [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$candidate eq "NULL"} {
      continue
    }
    if {![same_footprint $master $candidate]} {
      utl::error FLW 40 "threshold swap: [$master getName] and [$candidate getName] differ in footprint or pins"
    }
    return $candidate
  }
  return ""
}

# The cell's hold slack: the least over its outputs, at every corner.
proc cell_hold_slack {name} {
  set least ""
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  return $least
}

proc swap_master {name master_name} {
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  if {$lib_cell eq ""} {
    utl::error FLW 43 "threshold swap: no library cell $master_name"
  }
  replace_cell [get_cells $name] $lib_cell
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells on the paths that miss setup at any corner.
proc setup_candidates {margin} {
  set block [ord::get_db_block]
  set names [dict create]
  set ends 0
  foreach scene {ss tt ff} {
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
      incr ends
      # The path's points are read before any other query, which may update timing and free the path.
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          dict set names [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
  }
  return [list $ends [dict keys $names]]
}

# The pins that report_check_types -max_slew -violators lists. A line that is not a heading, a rule or a
# violation stops the stage.
proc parse_slew_report {text} {
  set names {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin_name limit slew slack]} {
      utl::error FLW 41 "threshold swap: unparsed line in the slew report: $line"
    }
    lappend names $pin_name
  }
  return $names
}

# Drivers of the pins over their slew limit, read from the checker's own report.
proc slew_candidates {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000
  set text [sta::redirect_string_end]
  set drivers [dict create]
  set pins 0
  foreach pin_name [parse_slew_report $text] {
    incr pins
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      utl::error FLW 42 "threshold swap: slew report names $pin_name, which is neither pin nor port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [list $pins [dict keys $drivers]]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set parts [vt_parts [[$inst getMaster] getName]]
    if {$parts eq "" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[lindex $parts 1] eq "SL"} {
      incr slvt
    }
  }
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

proc hold_miss_count {} {
  set count 0
  foreach scene {ff tt ss} {
    incr count [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  return $count
}

proc threshold_swaps {channel setup_margin hold_guard max_rounds} {
  set block [ord::get_db_block]
  set total 0
  set hold_before [hold_miss_count]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign [setup_candidates $setup_margin] setup_ends setup_cells
    lassign [slew_candidates] slew_pins slew_cells
    puts $channel "threshold swap round $round: $setup_ends setup endpoints under $setup_margin ps, $slew_pins pins over the slew limit"
    if {$setup_ends == 0 && $slew_pins == 0} {
      break
    }
    set swapped {}
    foreach name [lsort -unique [concat $setup_cells $slew_cells]] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [is_clock_cell $inst]} {
        continue
      }
      set faster [faster_master $inst]
      if {$faster eq ""} {
        continue
      }
      set hold [cell_hold_slack $name]
      if {$hold ne "" && $hold < $hold_guard} {
        puts $channel [format "  kept   %-60s hold slack %.1f ps" $name $hold]
        continue
      }
      set old [[$inst getMaster] getName]
      swap_master $name [$faster getName]
      lappend swapped [list $name $old]
      puts $channel [format "  %-60s %s to %s" $name $old [$faster getName]]
    }
    if {[llength $swapped] == 0} {
      puts $channel "threshold swap round $round: no cell left to swap"
      break
    }
    set hold_after [hold_miss_count]
    set share [slvt_share]
    if {$hold_after > $hold_before || $share > $::env(MAX_SLVT_PCT)} {
      foreach entry $swapped {
        lassign $entry name old
        swap_master $name $old
      }
      puts $channel [format "threshold swap round %d taken back: hold misses %d (before %d), SLVT %.2f%%" \
        $round $hold_after $hold_before $share]
      break
    }
    incr total [llength $swapped]
    puts $channel [format "threshold swap round %d: %d cells swapped, SLVT share %.2f%%" $round [llength $swapped] $share]
  }
  return $total
}
