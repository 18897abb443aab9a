# The ECO stage's balance of the top's own clock tree, on the routed database's extracted parasitics.
# Run first on its own with CLOCK_ECO_PLAN set, with only the slow corner loaded, as sign-off times it:
# with several corners in one session, OpenSTA's early arrival of a pin is the fast corner's. That run
# writes the plan. flow/eco.tcl, where the level names this file in CLOCK_ECO, then sources it and
# applies the plan with clock_eco::apply, before the threshold swaps and hold repair.
#
# Why a third balance. The tree stage balances on placement estimates and the route stage on the global
# routes' estimate, both on each group's mean arrival and without derates. On r19 the flat measure after
# extraction still read 122.9 ps of skew at SS against 100 ps: the tile branches, balanced within 15 ps
# at global route, came 22.8 ps apart after extraction (one delay cell more on the south row, from the
# 15 ps step, and the estimate's error on the long branch wires), and the top's early flops (the B
# feed's lane 3 skew registers), the SRAM clock pins (which count as registers there) and the late
# tap (south-east) set the rest. Here the extracted parasitics
# are the estimate, and the figure balanced is the one that the flat check judges: the earliest early
# arrival and the latest late arrival, under the sign-off derates, with each tile's flops counted at
# its clock pin plus its view's shortest and longest internal clock paths, widened on each side by an
# allowance for what the view leaves out (on r19 the latest tile flop, timed flat, came 5.4 ps after
# its view's longest path).
#
# The plan is made once from the extracted arrivals, because an edit takes the parasitics off the nets
# that it touches: each tile branch and register tap may lose the delay cells that the earlier balances
# put in front of it, or gain more, and a leaf driver of the top's flops may gain delay cells in front
# of it where its flops are the earliest. One step is one delay cell, measured on the cells already in
# the tree.

set vt_tags [dict create LVT L RVT R SLVT SL]
set ::env(CLOCK_DELAY_CELL) BUFx2_ASAP7_75t_[dict get $vt_tags $::env(CLOCK_VT)]

namespace eval clock_eco {
  variable leaf_index 0
}

# The tile view's shortest and longest internal clock paths at SS.
proc clock_eco::tile_internal_range {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[-0-9.\]+)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 100 "clock ECO: no $kind arc in $liberty"
    }
    lappend values $value
  }
  return $values
}

proc clock_eco::arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    utl::error FLW 101 "clock ECO: no $kind arrival at [get_full_name $pin]"
  }
  return $value
}

# The tap or branch that a net's clock comes through, walking drivers up the tree.
proc clock_eco::group_of_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[regexp {^clock_(tap_\w+|branch_\w+)$} [$driver getName] -> group]} {
      return $group
    }
    set input [clock_input_iterm $driver]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Elements: each tile, each leaf driver of the top's flops and each SRAM clock pin, with its group,
# early minimum and late maximum at SS under the SDC's derates.
proc clock_eco::elements {internal_range} {
  global tree_block
  lassign $internal_range internal_min internal_max
  set elements [dict create]
  foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] getName] ne "gemm_tile"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set group [group_of_net [[$inst findITerm clk] getNet]]
    if {![string match branch_* $group]} {
      utl::error FLW 102 "clock ECO: tile [$inst getName] is not on a branch of the tree"
    }
    set allowance $::env(CLOCK_ECO_TILE_ALLOWANCE_PS)
    dict set elements tile:[$inst getName] [list $group \
      [expr {[arrival $pin min] + 0.95 * $internal_min - $allowance}] \
      [expr {[arrival $pin max] + 1.05 * $internal_max + $allowance}]]
  }
  # The tiles' views count as registers too and are taken above. The SRAMs' clock pins with checks
  # count as registers in the flat measure as well, so each is an element of its own tap.
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "gemm_tile"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[string match fake* $master]} {
      set group [group_of_net $net]
      if {![string match tap_memory_* $group]} {
        utl::error FLW 110 "clock ECO: the SRAM clock pin [get_full_name $pin] hangs on no SRAM tap"
      }
      dict set elements memory:[get_full_name $pin] [list $group [arrival $pin min] [arrival $pin max]]
      continue
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      utl::error FLW 103 "clock ECO: no driver on the clock net of [get_full_name $pin]"
    }
    set name leaf:[$driver getName]
    set early [arrival $pin min]
    set late [arrival $pin max]
    if {[dict exists $elements $name]} {
      lassign [dict get $elements $name] group lowest highest
      dict set elements $name [list $group [expr {min($lowest, $early)}] [expr {max($highest, $late)}]]
    } else {
      set group [group_of_net $net]
      if {$group eq "" || [string match tap_memory_* $group]} {
        utl::error FLW 104 "clock ECO: the flop [get_full_name $pin] hangs on no register tap"
      }
      dict set elements $name [list $group $early $late]
    }
  }
  return $elements
}

proc clock_eco::spread {elements} {
  set lowest 1e30
  set highest -1e30
  dict for {name entry} $elements {
    lassign $entry group early late
    set lowest [expr {min($lowest, $early)}]
    set highest [expr {max($highest, $late)}]
  }
  return [list $lowest $highest [expr {$highest - $lowest}]]
}

# Delay cells in front of a group's tap or branch, nearest the tap first, each as {early late slvt}: its
# own early and late delay, and whether it is still of the tree's own flavour and so free for a trim.
proc clock_eco::chain_cells {group} {
  global tree_block
  set cells {}
  set pin [[$tree_block findInst clock_$group] findITerm A]
  while {1} {
    set driver [[$pin getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![string match clock_delay_${group}_* [$driver getName]]} {
      return $cells
    }
    set name [$driver getName]
    lappend cells [list [expr {[arrival [get_pins $name/Y] min] - [arrival [get_pins $name/A] min]}] \
      [expr {[arrival [get_pins $name/Y] max] - [arrival [get_pins $name/A] max]}] \
      [expr {[[$driver getMaster] getName] eq $::env(CLOCK_DELAY_CELL)}]]
    set pin [$driver findITerm A]
  }
}

# Early and late delay of one delay cell in each threshold flavour, measured on the cells already in the
# tree: each is timed as it stands, and a sample of them is swapped to the slower flavours and back,
# which changes no connection.
proc clock_eco::step_delays {} {
  global tree_block
  set cells {}
  foreach inst [$tree_block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 105 "clock ECO: no delay cell in the tree to measure a step on"
  }
  set base_name $::env(CLOCK_DELAY_CELL)
  set steps [dict create]
  foreach tag {SL L R} {
    set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} $base_name _$tag]]
    if {$master eq "NULL"} {
      utl::error FLW 111 "clock ECO: no [regsub {_[A-Z]+$} $base_name _$tag] in the libraries"
    }
    set early {}
    set late {}
    set own {}
    foreach inst $cells {
      if {[[$inst getMaster] getName] eq $base_name} {
        lappend own $inst
      }
    }
    set sample [expr {$tag eq "SL" ? $own : [lrange $own 0 15]}]
    if {[llength $sample] == 0} {
      utl::error FLW 105 "clock ECO: no $base_name left in the tree to measure a step on"
    }
    foreach inst $sample {
      set original [$inst getMaster]
      if {$tag ne "SL"} {
        $inst swapMaster $master
      }
      set input [get_pins [$inst getName]/A]
      set output [get_pins [$inst getName]/Y]
      lappend early [expr {[arrival $output min] - [arrival $input min]}]
      lappend late [expr {[arrival $output max] - [arrival $input max]}]
      if {$tag ne "SL"} {
        $inst swapMaster $original
      }
    }
    dict set steps $tag [list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  }
  return $steps
}

# For a lower bound on the early arrivals, each group takes the shift (in delay cells, no lower than the
# removal of all its own cells), with up to two of the cells left in its chain made one or two
# flavours slower as a trim, that gives the lowest late maximum; its leaves below the bound are raised
# by the least delay of one or two delay cells of any flavour. Returns the latest late arrival, the
# group shifts with their trims and the leaf cells.
proc clock_eco::leaf_options {steps max_cells} {
  set options {{0 0 {}}}
  foreach first {SL L R} {
    lassign [dict get $steps $first] early late
    lappend options [list $early $late [list $first]]
    if {$max_cells >= 2} {
      foreach second {SL L R} {
        if {[lsearch {SL L R} $second] < [lsearch {SL L R} $first]} {
          continue
        }
        lassign [dict get $steps $second] early_2 late_2
        lappend options [list [expr {$early + $early_2}] [expr {$late + $late_2}] [list $first $second]]
      }
    }
  }
  return [lsort -real -index 0 $options]
}

proc clock_eco::plan_for {elements chains bound steps max_leaf_steps} {
  lassign [dict get $steps SL] step_early step_late
  lassign [dict get $steps L] l_early l_late
  lassign [dict get $steps R] r_early r_late
  set options [leaf_options $steps $max_leaf_steps]
  set by_group [dict create]
  dict for {name entry} $elements {
    dict lappend by_group [lindex $entry 0] $name
  }
  set shifts [dict create]
  set leaf_cells [dict create]
  set highest -1e30
  dict for {group names} $by_group {
    set best ""
    # The cell farthest from the tap stays: it is the load of the long net from the trunk, whose
    # parasitics this run would otherwise lose (in r21's trial B the tiles came 20 ps later than the
    # plan run read, after every branch had lost its last cell).
    set chain [dict get $chains $group]
    for {set shift [expr {-max(0, [llength $chain] - 1)}]} {$shift <= 6} {incr shift} {
      # A removal takes the cells nearest the tap, at their own measured delays.
      if {$shift < 0} {
        set removed [lrange $chain 0 [expr {-$shift - 1}]]
        set base_early [expr {-[tcl::mathop::+ 0 {*}[lmap cell $removed {lindex $cell 0}]]}]
        set base_late [expr {-[tcl::mathop::+ 0 {*}[lmap cell $removed {lindex $cell 1}]]}]
        set left [llength [lsearch -all -index 2 [lrange $chain [expr {-$shift}] end] 1]]
      } else {
        set base_early [expr {$shift * $step_early}]
        set base_late [expr {$shift * $step_late}]
        set left [expr {$shift + [llength [lsearch -all -index 2 $chain 1]]}]
      }
      foreach {slow_l slow_r} {0 0 1 0 0 1 2 0 1 1 0 2} {
        if {$slow_l + $slow_r > $left} {
          continue
        }
        set move_early [expr {$base_early + $slow_l * ($l_early - $step_early) + $slow_r * ($r_early - $step_early)}]
        set move_late [expr {$base_late + $slow_l * ($l_late - $step_late) + $slow_r * ($r_late - $step_late)}]
        set group_high -1e30
        set cells [dict create]
        set feasible 1
        foreach name $names {
          lassign [dict get $elements $name] - early late
          set moved [expr {$early + $move_early}]
          set raise_late 0
          if {$moved < $bound} {
            if {![string match leaf:* $name]} {
              set feasible 0
              break
            }
            set chosen ""
            foreach option $options {
              if {$moved + [lindex $option 0] >= $bound} {
                set chosen $option
                break
              }
            }
            if {$chosen eq ""} {
              set feasible 0
              break
            }
            set raise_late [lindex $chosen 1]
            dict set cells $name [lindex $chosen 2]
          }
          set group_high [expr {max($group_high, $late + $move_late + $raise_late)}]
        }
        if {!$feasible} {
          continue
        }
        # Ties go to fewer leaf cells, then to fewer trims.
        set count [tcl::mathop::+ 0 {*}[lmap value [dict values $cells] {llength $value}]]
        set cost [list $group_high $count [expr {$slow_l + $slow_r}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0] - 0.5
            || ([lindex $cost 0] < [lindex $best 0] + 0.5 && ([lindex $cost 1] < [lindex $best 1]
                || ([lindex $cost 1] == [lindex $best 1] && [lindex $cost 2] < [lindex $best 2])))} {
          set best [list {*}$cost [list $shift $slow_l $slow_r] $cells]
        }
      }
    }
    if {$best eq ""} {
      return ""
    }
    lassign $best group_high - - shift cells
    dict set shifts $group $shift
    set leaf_cells [dict merge $leaf_cells $cells]
    set highest [expr {max($highest, $group_high)}]
  }
  return [list $highest $shifts $leaf_cells]
}

proc clock_eco::flavour_master {tag} {
  set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} $::env(CLOCK_DELAY_CELL) _$tag]]
  if {$master eq "NULL"} {
    utl::error FLW 112 "clock ECO: no delay cell of flavour $tag"
  }
  return $master
}

proc clock_eco::leaf_delay {driver_name tag} {
  global tree_block
  variable leaf_index
  set inst [$tree_block findInst $driver_name]
  set pin [clock_input_iterm $inst]
  set net [$pin getNet]
  set master [flavour_master $tag]
  lassign [$inst getLocation] x y
  while {[$tree_block findInst clock_eco_leaf_$leaf_index] ne "NULL"
         || [$tree_block findNet clock_eco_leaf_${leaf_index}_net] ne "NULL"} {
    incr leaf_index
  }
  set name clock_eco_leaf_$leaf_index
  set cell [odb::dbInst_create $tree_block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set new_net [odb::dbNet_create $tree_block ${name}_net]
  $new_net setSigType CLOCK
  [$cell findITerm Y] connect $new_net
  $pin disconnect
  $pin connect $new_net
}

# One pass: the elements as they stand, and the plan with the least spread, or of the plans within
# CLOCK_ECO_SPREAD_SLACK_PS of it the one with the fewest leaf cells. Returns the spread before, the
# planned spread and the actions, and writes the pass to the report.
proc clock_eco::plan_pass {channel pass internal_range} {
  set elements [elements $internal_range]
  set steps [step_delays]
  set step_early [lindex [dict get $steps SL] 0]
  set chains [dict create]
  dict for {name entry} $elements {
    set group [lindex $entry 0]
    if {![dict exists $chains $group]} {
      dict set chains $group [chain_cells $group]
    }
  }
  lassign [spread $elements] lowest highest skew

  # The lower bound runs from the earliest arrival up in half picoseconds.
  set plans {}
  for {set bound $lowest} {$bound <= $lowest + 3 * $step_early} {set bound [expr {$bound + 0.5}]} {
    set plan [plan_for $elements $chains $bound $steps $::env(CLOCK_ECO_MAX_LEAF_STEPS)]
    if {$plan eq ""} {
      continue
    }
    lassign $plan planned_high shifts leaf_cells
    set cells [tcl::mathop::+ 0 {*}[lmap value [dict values $leaf_cells] {llength $value}]]
    lappend plans [list [expr {$planned_high - $bound}] $bound $cells $shifts $leaf_cells]
  }
  set best ""
  if {[llength $plans] > 0} {
    set least [lindex [lsort -real -index 0 $plans] 0 0]
    foreach plan [lsort -integer -index 2 [lsort -real -index 0 $plans]] {
      if {[lindex $plan 0] <= $least + $::env(CLOCK_ECO_SPREAD_SLACK_PS)} {
        set best $plan
        break
      }
    }
  }
  puts $channel ""
  puts $channel "pass $pass"
  dict for {tag figures} $steps {
    puts $channel [format "  delay cell %s: early %.1f ps, late %.1f ps" [[flavour_master $tag] getName] {*}$figures]
  }
  puts $channel [format "  as it stands: earliest early %.1f ps, latest late %.1f ps, spread %.1f ps" $lowest $highest $skew]
  set actions {}
  if {$best eq "" || [lindex $best 0] > $skew - 1.0} {
    puts $channel "  no plan narrows the spread by 1 ps or more"
    return [list $skew $skew {}]
  }
  lassign $best planned_skew bound cells shifts leaf_cells
  puts $channel [format "  plan: earliest early %.1f ps, spread %.1f ps, %d leaf delay cells" $bound $planned_skew $cells]
  dict for {group change} $shifts {
    lassign $change shift slow_l slow_r
    if {$shift != 0 || $slow_l > 0 || $slow_r > 0} {
      puts $channel [format "    %-20s %+d delay cells (had %d), %d made LVT and %d RVT" $group $shift \
        [llength [dict get $chains $group]] $slow_l $slow_r]
      lappend actions [list group $group $shift $slow_l $slow_r]
    }
  }
  dict for {name tags} $leaf_cells {
    set driver [string range $name 5 end]
    lassign [dict get $elements $name] group early late
    puts $channel [format "    leaf %-44s of %-16s early %.1f ps: %s" $driver $group $early $tags]
    lappend actions [list leaf $driver $tags]
  }
  return [list $skew $planned_skew $actions]
}

# The plan run: passes on the plan run's own copy of the database, each planned on the arrivals that
# the edits before it left, since a removed or added cell also changes the load on the stage before it
# (in r21's trial the first plan missed by up to 13 ps at a leaf). The actions of every pass are written
# in order, and the ECO session repeats them on the routed database.
proc clock_eco::plan {report plan_file} {
  set tile_view [lsearch -inline -glob $::env(MACRO_LIBS_SS) *gemm_tile*]
  set internal_range [tile_internal_range $tile_view]
  set channel [open $report w]
  puts $channel "clock ECO plan at SS alone on the extracted parasitics, sign-off derates, tiles by their view's internal paths"
  puts $channel "tile allowance: $::env(CLOCK_ECO_TILE_ALLOWANCE_PS) ps on each side; at most $::env(CLOCK_ECO_PASSES) passes"
  set all_actions {}
  set first ""
  for {set pass 1} {$pass <= $::env(CLOCK_ECO_PASSES)} {incr pass} {
    lassign [plan_pass $channel $pass $internal_range] skew planned actions
    if {$first eq ""} {
      set first $skew
    }
    if {[llength $actions] == 0} {
      break
    }
    apply_actions $actions 0
    lappend all_actions {*}$actions
  }
  set elements [elements $internal_range]
  lassign [spread $elements] lowest highest skew
  puts $channel ""
  puts $channel [format "after %d actions, in this run (new short nets without parasitics): earliest early %.1f ps, latest late %.1f ps, spread %.1f ps" \
    [llength $all_actions] $lowest $highest $skew]
  close $channel
  utl::info FLW 108 [format "clock ECO: spread %.1f ps at SS, %.1f ps after %d actions in the plan run" \
    $first $skew [llength $all_actions]]
  set channel [open $plan_file w]
  puts $channel [join $all_actions \n]
  close $channel
}

# Carries out actions on the database in memory and returns the number of cells added, removed or
# swapped.
proc clock_eco::apply_actions {actions announce} {
  global tree_block
  set edits 0
  foreach action $actions {
    set kind [lindex $action 0]
    if {$kind eq "group"} {
      lassign $action - name count slow_l slow_r
      if {$count < 0} {
        set removed [remove_delay_in_front $name [expr {-$count}]]
        if {$removed != -$count} {
          utl::error FLW 107 "clock ECO: $removed of [expr {-$count}] delay cells removed in front of $name"
        }
      } elseif {$count > 0} {
        delay_in_front $name $count
      }
      incr edits [expr {abs($count)}]
      # The trims: the cells nearest the tap that are still of the tree's own flavour become slower.
      set pin [[$tree_block findInst clock_$name] findITerm A]
      foreach tag [concat [lrepeat $slow_l L] [lrepeat $slow_r R]] {
        while {1} {
          set driver [[$pin getNet] getFirstDriverInst]
          if {$driver eq "NULL" || ![string match clock_delay_${name}_* [$driver getName]]} {
            utl::error FLW 113 "clock ECO: too few delay cells in front of $name for its trims"
          }
          set pin [$driver findITerm A]
          if {[[$driver getMaster] getName] eq $::env(CLOCK_DELAY_CELL)} {
            break
          }
        }
        $driver swapMaster [flavour_master $tag]
        incr edits
      }
    } elseif {$kind eq "leaf"} {
      lassign $action - name tags
      foreach tag $tags {
        leaf_delay $name $tag
        incr edits
      }
    } else {
      utl::error FLW 109 "clock ECO: unknown action '$action'"
    }
  }
  return $edits
}

# SLOW CLOCK PINS
# The tree builder spreads a gate's buffers over the bounding box of all its flops, so a leaf can end far
# from the flops that it clocks. In r31 two leaves of the sequencer's gate ran 177 um and 165 um to 19
# flops, at up to 128.9 ps of clock slew at TT against sign-off's 60 ps. Clock pins over
# CLOCK_SLEW_TARGET_PS at TT, on the routed parasitics, are gathered by net into groups whose pins lie
# within CLOCK_SLEW_GROUP_UM of another pin of the group, each pin with its position.
proc clock_eco::slow_clock_pins {} {
  set groups {}
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner tt $pin
    set text [sta::redirect_string_end]
    set values [lmap {- value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {set value}]
    if {[llength $values] == 0} {
      utl::error FLW 133 "clock ECO: no slew at TT at [get_full_name $pin]: $text"
    }
    if {[tcl::mathfunc::max {*}$values] > $::env(CLOCK_SLEW_TARGET_PS)} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set reach [expr {$::env(CLOCK_SLEW_GROUP_UM) * [$::tree_block getDefUnits]}]
  dict for {net pins} $slow {
    set points [lmap pin $pins {lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y; list $pin $x $y}]
    while {[llength $points] > 0} {
      set group [list [lindex $points 0]]
      set points [lrange $points 1 end]
      for {set index 0} {$index < [llength $group]} {incr index} {
        lassign [lindex $group $index] - x y
        set rest {}
        foreach point $points {
          if {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y) <= $reach} {
            lappend group $point
          } else {
            lappend rest $point
          }
        }
        set points $rest
      }
      lappend groups $group
    }
  }
  return $groups
}

# Each group gets a buffer of its net's own driver type at its centre, which then drives its pins.
proc clock_eco::buffer_slow_groups {groups} {
  set dbu [$::tree_block getDefUnits]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach point $group {
      lassign $point pin x y
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set net [[sta::sta_to_db_pin [lindex $group 0 0]] getNet]
    set driver [$net getFirstDriverInst]
    set x [expr {1.0 * $sum_x / [llength $group] / $dbu}]
    set y [expr {1.0 * $sum_y / [llength $group] / $dbu}]
    set net_name [$net getName]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins -location [list $x $y] \
      -buffer_name clock_slew_$index -net_name clock_slew_${index}_net
    set buffer [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstDriverInst]
    utl::info FLW 134 [format "clock ECO: buffer %s at (%.1f, %.1f) um takes %d clock pins of %s from %s" \
      [$buffer getName] $x $y [llength $group] $net_name [$driver getName]]
    incr index
  }
  return $index
}

# Applies the plan file in the ECO session, then buffers the slow clock pins, and returns the number of
# cells added, removed or swapped.
proc clock_eco::apply {plan_file} {
  global tree_block
  set channel [open $plan_file]
  set actions [split [string trim [read $channel]] \n]
  close $channel
  set slow_groups [slow_clock_pins]
  if {[llength $actions] == 0 && [llength $slow_groups] == 0} {
    return 0
  }

  # Fill comes out so that the new cells find room, and the global routes follow the edits.
  remove_fillers
  global_route -start_incremental
  set ::eco_routing_started 1
  set before [dict create]
  foreach inst [$tree_block getInsts] {
    dict set before [$inst getName] 1
  }
  set edits [apply_actions $actions 1]
  utl::info FLW 99 "clock ECO: $edits delay cells added, removed or swapped by $plan_file"
  set buffers [buffer_slow_groups $slow_groups]
  utl::info FLW 135 "clock ECO: $buffers buffers for clock pins over $::env(CLOCK_SLEW_TARGET_PS) ps of slew at TT"
  foreach inst [$tree_block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::clock_eco_cells [$inst getName]
    }
  }
  return [expr {$edits + $buffers}]
}

if {[info exists ::env(CLOCK_ECO_PLAN)]} {
  # PLAN RUN
  # The routed database with the slow corner alone, its extraction and the functional SDC.
  set platform $::env(FLOW_HOME)/platforms/asap7
  set_thread_count $::env(NUM_THREADS)
  read_db $::env(INPUT)
  set tree_block [ord::get_db_block]
  foreach vt $::env(VT_LIST) {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind release
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_$release
    }
  }
  foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty $lib
  }
  read_spef $::env(SPEF_INPUT)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  source flow/top_clock_balance.tcl
  clock_eco::plan $::env(REPORT_DIR)/6_eco_clock.rpt $::env(CLOCK_ECO_PLAN)
} else {
  set tree_block [ord::get_db_block]
  source flow/top_clock_balance.tcl
}
