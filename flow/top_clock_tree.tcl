# The top's core clock tree. The tile pins sit at the south edge of each tile, and the tiles leave
# channels between them, so a symmetric H-tree reaches all sixteen pins through the channels alone. The
# top's registers hang on taps of that tree at the array's edges, one tap for each row on the west
# strip and two each on the south strip and the north band, and the tree builder grows a tree under
# each tap only. Each tap then gets delay cells in front of it until its flops are clocked with the
# tiles' own flops.

# ARRAY
set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDbUnitsPerMicron]
set tile_columns {}
set tile_rows {}
set tile_insts {}
foreach inst [$tree_block getInsts] {
  if {[[$inst getMaster] getName] eq "gemm_tile"} {
    lappend tile_insts $inst
    lappend tile_columns [[$inst getBBox] xMin]
    lappend tile_rows [[$inst getBBox] yMin]
  }
}
set tile_columns [lsort -integer -unique $tile_columns]
set tile_rows [lsort -integer -unique $tile_rows]
if {[llength $tile_columns] != 4 || [llength $tile_rows] != 4} {
  utl::error FLW 80 "clock tree: the tiles do not form a 4 x 4 array"
}
set tile_size [[[lindex $tile_insts 0] getMaster] getWidth]
set tile_pitch [expr {[lindex $tile_columns 1] - [lindex $tile_columns 0]}]
set channel [expr {$tile_pitch - $tile_size}]
proc channel_x {left_column} {
  global tile_columns tile_size channel
  return [expr {[lindex $tile_columns $left_column] + $tile_size + $channel / 2}]
}
proc branch_y {row} {
  global tile_rows channel
  return [expr {[lindex $tile_rows $row] - $channel / 2}]
}

# BUFFERS
# Each buffer is centred on its point and left for legalisation.
set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
proc tree_buffer {name x y input_net} {
  global tree_block tree_master
  set inst [odb::dbInst_create $tree_block $tree_master $name]
  $inst setLocation [expr {int($x - [$tree_master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $tree_block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# ROOT NET
set root_port [$tree_block findBTerm clk]
set root_net [$root_port getNet]
set root_box [$root_port getBBox]
set middle_x [channel_x 1]
set low_y [branch_y 0]
set high_y [branch_y 3]

# TRUNK
set trunk_net [tree_buffer clock_trunk_root $middle_x [expr {[$root_box yMax] + 2 * $channel}] $root_net]
set centre_y [expr {($low_y + $high_y) / 2}]
set trunk_net [tree_buffer clock_trunk_repeater $middle_x [expr {$centre_y / 2}] $trunk_net]
set centre_net [tree_buffer clock_trunk_centre $middle_x $centre_y $trunk_net]
set row_nets {}
foreach {half first second} {0 0 1 1 2 3} {
  set half_y [expr {([branch_y $first] + [branch_y $second]) / 2}]
  set half_net [tree_buffer clock_trunk_half_$half $middle_x $half_y $centre_net]
  foreach row [list $first $second] {
    dict set row_nets $row [tree_buffer clock_trunk_row_$row $middle_x [branch_y $row] $half_net]
  }
}

# BRANCHES TO THE TILES
# Each branch buffer in a side channel drives the clock pins of the two tiles beside it.
set branch_nets [dict create]
dict for {row row_net} $row_nets {
  foreach {side column} {west 0 east 2} {
    set net [tree_buffer clock_branch_${row}_$side [channel_x $column] [branch_y $row] $row_net]
    dict set branch_nets $row $side $net
  }
}
set tile_pins {}
foreach inst $tile_insts {
  set column [lsearch $tile_columns [[$inst getBBox] xMin]]
  set row [lsearch $tile_rows [[$inst getBBox] yMin]]
  set pin [$inst findITerm clk]
  $pin disconnect
  $pin connect [dict get $branch_nets $row [expr {$column < 2 ? "west" : "east"}]]
  lappend tile_pins $pin
}

# REGISTER TAPS
# The top's flops are shared among regions by their nearest anchor: one a row at the west strip and
# two each below and above the array. Each region's tap
# buffer sits on the trunk beside its row's buffer, so that the row nets stay short and alike, and
# the tree builder carries the clock from there to the region.
set west_x [expr {[lindex $tile_columns 0] - 2 * $channel}]
set array_top [expr {[lindex $tile_rows 3] + $tile_size}]
set south_y [expr {[lindex $tile_rows 0] / 2}]
set north_y [expr {$array_top + 2 * $channel}]
set anchors {}
for {set row 0} {$row < 4} {incr row} {
  lappend anchors [list west_$row flop $west_x [branch_y $row] $row]
}
foreach {side column} {west 0 east 2} {
  lappend anchors [list south_$side flop [channel_x $column] $south_y 0]
  lappend anchors [list north_$side flop [channel_x $column] $north_y 3]
}

set tap_nets [dict create]
set offset 0
foreach anchor $anchors {
  lassign $anchor name kind x y row
  set tap_x [expr {$middle_x + ($offset % 2 ? 1 : -1) * (1 + $offset / 2) * [$tree_master getWidth]}]
  set net [tree_buffer clock_tap_$name $tap_x [branch_y $row] [dict get $row_nets $row]]
  dict set tap_nets $name [list $net $kind $x $y]
  incr offset
}

# GATE TAPS
# Each clock gate of the top is moved beside the trunk onto a tap of its own, fed from the row buffer
# nearest its registers, and the tree builder grows its group's tree from the gate's output. The balance
# then treats each gate's tap as a group of its own. Gates at the middle of their registers, with an
# unbuffered wire from the tap, set the flops' target to 623.9 ps at the tree stage (r28), beyond what
# the 595 ps insertion limit leaves.
set gate_pins {}
foreach iterm [$root_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gate_pins $iterm
  }
}
set clock_tree_gate_nets {}
set gate_insts {}
set row_height [[[lindex [$tree_block getRows] 0] getSite] getHeight]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [$gated_net getITerms] {
    if {[$load isInputSignal]} {
      set box [[$load getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 120 "clock tree: the gate [$gate getName] clocks nothing"
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set row 0
  for {set candidate 1} {$candidate < 4} {incr candidate} {
    if {abs([branch_y $candidate] - $mean_y) < abs([branch_y $row] - $mean_y)} {
      set row $candidate
    }
  }
  set name gate_[llength $gate_insts]
  set tap_x [expr {$middle_x + ($offset % 2 ? 1 : -1) * (1 + $offset / 2) * [$tree_master getWidth]}]
  set net [tree_buffer clock_tap_$name $tap_x [branch_y $row] [dict get $row_nets $row]]
  $iterm disconnect
  $iterm connect $net
  $gate setLocation [expr {int($tap_x)}] [expr {int([branch_y $row] + $row_height)}]
  $gate setPlacementStatus PLACED
  # The tree builder looks its nets up by name, which must not need escapes.
  $gated_net rename clock_${name}_gated_net
  lappend gate_insts $gate
  lappend clock_tree_gate_nets [$gated_net getName]
  utl::info FLW 121 [format "clock tree: tap %s beside row %d clocks the gate %s of %d clock pins centred at (%.1f, %.1f) um" \
    $name $row [$gate getName] $count [expr {1.0 * $mean_x / $tree_dbu}] [expr {1.0 * $mean_y / $tree_dbu}]]
  incr offset
}

set tap_loads [dict create]
set memory_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_trunk_root" || ![$iterm isInputSignal]} {
    continue
  }
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend memory_pins $iterm
    continue
  }
  set kind flop
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {name entry} $tap_nets {
    lassign $entry net tap_kind tap_x tap_y
    if {$tap_kind ne $kind} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect [lindex [dict get $tap_nets $best] 0]
  dict incr tap_loads $best
}
dict for {name count} $tap_loads {
  utl::info FLW 81 "clock tree: tap $name takes $count clock pins"
}

# SRAM BRANCHES
# Each SRAM clock pin gets a tap of its own beside the pin, fed from a spine buffer in the middle of its
# strip, which a feed buffer at the centre drives. A tree that the tree builder grew over several SRAM
# pins spread them over 193 ps, whereas one tap a pin can be balanced pin by pin.
set strips [dict create]
foreach iterm $memory_pins {
  set box [[$iterm getInst] getBBox]
  set strip [expr {[$box xMax] < [lindex $tile_columns 0] ? "west" : "south"}]
  dict lappend strips $strip $iterm
}
set memory_index 0
dict for {strip iterms} $strips {
  set sum_x 0
  set sum_y 0
  set points {}
  foreach iterm $iterms {
    set inst_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {2 * $tree_dbu}]
    if {$x <= [$inst_box xMin] + $gap} {
      set x [expr {[$inst_box xMin] - $gap}]
    } elseif {$x >= [$inst_box xMax] - $gap} {
      set x [expr {[$inst_box xMax] + $gap}]
    } elseif {$y <= [$inst_box yMin] + $gap} {
      set y [expr {[$inst_box yMin] - $gap}]
    } else {
      set y [expr {[$inst_box yMax] + $gap}]
    }
    lappend points [list $iterm $x $y]
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  set feed_x [expr {$middle_x + ($offset % 2 ? 1 : -1) * (1 + $offset / 2) * [$tree_master getWidth]}]
  incr offset
  set feed_net [tree_buffer clock_feed_memory_$strip $feed_x $centre_y $centre_net]
  set spine_net [tree_buffer clock_spine_memory_$strip [expr {$sum_x / $count}] [expr {$sum_y / $count}] $feed_net]
  foreach point $points {
    lassign $point iterm x y
    set name memory_$memory_index
    $iterm disconnect
    set net [tree_buffer clock_tap_$name $x $y $spine_net]
    $iterm connect $net
    utl::info FLW 87 "clock tree: tap $name clocks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr memory_index
  }
}
if {[llength [$root_net getITerms]] != 1} {
  utl::error FLW 82 "clock tree: [llength [$root_net getITerms]] pins left on the root net"
}

# LEGALISATION
# The trunk and taps are legalised once and then held, so that the tree builder and later repair
# leave them where the tree's symmetry needs them.
detailed_placement
foreach inst [$tree_block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]]
      || [string match clock_tap_* [$inst getName]] || [string match clock_feed_* [$inst getName]]
      || [string match clock_spine_* [$inst getName]] || $inst in $gate_insts} {
    $inst setPlacementStatus FIRM
  }
}

# The tree builder grows a tree under each register tap and under each gate's output.
set clock_tree_tap_nets $clock_tree_gate_nets
dict for {name entry} $tap_nets {
  lappend clock_tree_tap_nets [[lindex $entry 0] getName]
}

# BALANCE
# The procedures that bring each group to one arrival are shared with the route stage's second balance.
source flow/top_clock_balance.tcl
