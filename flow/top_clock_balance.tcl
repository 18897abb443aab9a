# Balance of the top's own clock tree: the tile branches, the flop taps and the SRAM taps are brought to
# one mean arrival with delay cells in front of them. Sourced by the clock tree stage after the trees below
# the taps are built, and by the route stage after global routing (flow/top_clock_rebalance.tcl).

if {![info exists tree_block]} {
  set tree_block [ord::get_db_block]
}

# CLOCK INPUT
# A clock gate passes the clock from its CLK pin, every buffer and delay cell from A.
proc clock_input_iterm {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# BALANCE
# Run after the trees below the taps are built, with parasitics estimated. Every tile branch and every
# tap is brought to the latest group's mean flop arrival with delay cells in front of it. A tile's
# flops are counted at its clock pin's arrival plus the middle of its view's internal clock paths.
proc tile_internal_delay {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[-0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 83 "clock tree: no $kind arc in $liberty"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc group_arrivals {scene internal} {
  global tree_block
  set groups [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set group ""
    for {set depth 0} {$depth < 40 && $group eq ""} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[regexp {^clock_(tap_\w+|branch_\w+)$} [$driver getName] -> group]} {
        break
      }
      set input [clock_input_iterm $driver]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$group eq "" || [string match tap_memory_* $group]} {
      continue
    }
    if {[string match branch_* $group]} {
      set arrival [expr {$arrival + $internal}]
    }
    dict lappend groups $group $arrival
  }

  # The register file's write clock has no check of its own in the view, so every SRAM pin is read
  # at its tap's load.
  foreach inst [$tree_block getInsts] {
    if {![regexp {^clock_(tap_memory_\d+)$} [$inst getName] -> group]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
      if {[get_property $pin direction] ne "input"
          || ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        dict lappend groups $group $arrival
      }
    }
  }
  return $groups
}

proc delay_in_front {group count} {
  global tree_block
  set inst [$tree_block findInst clock_$group]
  set pin [$inst findITerm A]
  set net [$pin getNet]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  lassign [$inst getLocation] x y
  set index 0
  for {set step 0} {$step < $count} {incr step} {
    # A name is taken only where neither the cell nor its net exists, since repair may leave one of them.
    while {[$tree_block findInst clock_delay_${group}_$index] ne "NULL"
           || [$tree_block findNet clock_delay_${group}_${index}_net] ne "NULL"} {
      incr index
    }
    set name clock_delay_${group}_$index
    set cell [odb::dbInst_create $tree_block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $tree_block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
  }
  $pin disconnect
  $pin connect $net
}

proc group_means {internal} {
  set means [dict create]
  dict for {group arrivals} [group_arrivals ss $internal] {
    dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc balance_clock_tree {internal unit target} {
  set means [group_means $internal]
  dict for {group mean} $means {
    set count [expr {max(0, int(round(($target - $mean) / $unit)))}]
    utl::info FLW 84 [format "clock tree: %s mean %.1f ps, %d delay cells" $group $mean $count]
    if {$count > 0} {
      delay_in_front $group $count
    }
  }
}

proc remove_delay_in_front {group count} {
  global tree_block
  # The chain is walked back from the tap: each delay cell that drives it is taken out in turn.
  set tap_pin [[$tree_block findInst clock_$group] findITerm A]
  set removed 0
  while {$removed < $count} {
    set net [$tap_pin getNet]
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match clock_delay_${group}_* [$driver getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
    $tap_pin disconnect
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    $tap_pin connect $feed
    incr removed
  }
  return $removed
}

# A second balance on a later estimate: groups that arrive early get delay cells, and groups that arrive
# late by a whole cell or more lose their own delay cells. The flops' latest group sets the target again.
proc rebalance_clock_tree {internal unit} {
  set means [group_means $internal]
  set target [tcl::mathfunc::max {*}[dict values [dict filter $means script {group mean} \
    {expr {![string match tap_memory_* $group]}}]]]
  set late_groups [dict filter $means script {group mean} {expr {$mean - $target > $unit}}]
  if {[dict size $late_groups] > 0} {
    # Only SRAM taps can be late, since the target is the latest flop group; they lose their own cells.
    dict for {group mean} $late_groups {
      set removed [remove_delay_in_front $group [expr {int(round(($mean - $target) / $unit))}]]
      utl::info FLW 88 [format "clock tree: %s mean %.1f ps, %d delay cells removed" $group $mean $removed]
    }
  }
  utl::info FLW 85 [format "clock tree: target %.1f ps at the flops, tiles' internal %.1f ps" $target $internal]
  balance_clock_tree $internal $unit $target
  return $target
}
