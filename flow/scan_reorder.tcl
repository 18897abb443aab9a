# After the clock tree, every chain keeps its flops and its last flop but is linked again leaf by leaf:
# the leaves in the order in which the stitched chain first reaches them, and within a leaf the nearest
# flop next. A hop between two leaves carries their skew (r26's top before hold repair: 1,915 of 4,076
# hops crossed leaves, with a median hold slack of 13.1 ps at FF against 17.6 ps on one leaf). The leaves
# keep the stitch's sweep, since a tour of the leaves by distance left a few hops across the die.
set reorder_block [ord::get_db_block]

proc reorder_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc reorder_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc reorder_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan inputs that a net reaches directly or through buffers.
proc reorder_scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[reorder_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[reorder_is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The first driver behind a net that is not a buffer.
proc reorder_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![reorder_is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc reorder_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy nearest-neighbour order of items {name x y}, from the point start.
proc reorder_nearest {items start} {
  set ordered {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $items]} {incr index} {
      set distance [reorder_distance $here [lrange [lindex $items $index] 1 2]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend ordered [lindex $item 0]
    set here [lrange $item 1 2]
    set items [lreplace $items $best $best]
  }
  return $ordered
}

proc reorder_leaf {flop} {
  set driver [[[$flop findITerm CLK] getNet] getFirstDriverInst]
  return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
}

# CHAINS
# A chain starts at a scan input whose source is not a flop, such as a port buffer or a tile's scan_out.
set chains {}
foreach inst [$reorder_block getInsts] {
  if {![reorder_is_flop $inst]} {
    continue
  }
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net eq "NULL"} {
    utl::error FLW 125 "scan reorder: [$inst getName] has no scan input"
  }
  set source [reorder_source $scan_net]
  if {$source ne "NULL" && [reorder_is_flop $source]} {
    continue
  }
  set flops [list $inst]
  set current $inst
  while {1} {
    set next [reorder_scan_loads [[$current findITerm QN] getNet]]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 122 "scan reorder: [$current getName] reaches [llength $next] scan inputs"
    }
    set current [[lindex $next 0] getInst]
    if {$current in $flops} {
      utl::error FLW 123 "scan reorder: the chain through [$current getName] loops"
    }
    lappend flops $current
  }
  lappend chains $flops
}

# RELINK
set channel [open $::env(REPORT_DIR)/4_scan_reorder.rpt w]
puts $channel "chain head, flops, leaves, hops across leaves before and after"
set total_before 0
set total_after 0
set total_hops 0
set orphans {}
foreach flops $chains {
  set count [llength $flops]
  set before 0
  for {set index 1} {$index < $count} {incr index} {
    if {[reorder_leaf [lindex $flops $index]] ne [reorder_leaf [lindex $flops [expr {$index - 1}]]]} {
      incr before
    }
  }
  set last [lindex $flops end]
  set leaves [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [reorder_leaf $flop] $flop
  }
  set first [lindex $flops 0]
  set start [reorder_centre $first]
  set order {}
  foreach leaf [dict keys $leaves] {
    set items {}
    foreach flop [dict get $leaves $leaf] {
      lappend items [concat [list $flop] [reorder_centre $flop]]
    }
    set ordered [reorder_nearest $items $start]
    set order [concat $order $ordered]
    set start [reorder_centre [lindex $ordered end]]
  }
  lappend order $last

  # A hop whose flops stay neighbours keeps its wire and any buffer that repair put on it.
  set head_net [[$first findITerm SI] getNet]
  set previous ""
  foreach flop $order {
    set pin [$flop findITerm SI]
    set old [$pin getNet]
    set source [reorder_source $old]
    if {$previous eq "" ? $flop ne $first : $source ne $previous} {
      $pin disconnect
      $pin connect [expr {$previous eq "" ? $head_net : [[$previous findITerm QN] getNet]}]
      lappend orphans $old
    }
    set previous $flop
  }

  set after 0
  for {set index 1} {$index < $count} {incr index} {
    if {[reorder_leaf [lindex $order $index]] ne [reorder_leaf [lindex $order [expr {$index - 1}]]]} {
      incr after
    }
  }
  puts $channel [format "%-60s %5d %4d %5d %5d" [$first getName] $count [dict size $leaves] $before $after]
  incr total_before $before
  incr total_after $after
  incr total_hops [expr {$count - 1}]
}

# BUFFERS LEFT WITHOUT LOADS
# Repair may have buffered a scan input's branch; a buffer whose loads have all moved away is removed.
set removed 0
while {[llength $orphans] > 0} {
  set orphans [lassign $orphans net]
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || ![reorder_is_buffer $driver]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend orphans $input
  incr removed
}

puts $channel "chains [llength $chains], hops $total_hops, across leaves $total_before before and $total_after after, $removed buffers removed"
close $channel
utl::info FLW 124 "scan reorder: [llength $chains] chains, $total_hops hops, $total_before across leaves before and $total_after after, $removed buffers removed"
