set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# VIEW is "model" (default): each macro is the top's Liberty view; or "flat": each macro is the top's
# routed netlist with its extracted parasitics, and its sixteen tiles theirs, so that the link is
# timed through both macros' own clock trees. OpenSTA keeps one parasitic network for a net that
# crosses hierarchy, on the pair's own net, so the macro's SPEF read under its instance annotates no
# net at a macro port (2,142 drivers on r19's pair, the link wires among them). The flat run therefore
# also reads PAIR_SPEF, written by flow/pair_spef.py from the top's SPEF, which joins each pair net's
# macro port nets.
set view [expr {[info exists ::env(VIEW)] && $::env(VIEW) ne "" ? $::env(VIEW) : "model"}]

proc fail {message} {
  puts "abutment $::corner: FAIL $message"
  exit 1
}

if {$corner ni {ss tt ff}} {
  fail "CORNER must be ss, tt or ff"
}
if {$view ni {model flat}} {
  fail "VIEW must be model or flat"
}

set required {TOP_LEF TOP_LIB MEMORY_LIBS SDC OUTPUT_DIR}
set inputs_flat {}
if {$view eq "flat"} {
  set inputs_flat {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF PAIR_SPEF}
}
foreach name [concat $required $inputs_flat] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list {*}$::env(MEMORY_LIBS) $::env(SDC) {*}[lmap name $inputs_flat {set ::env($name)}]] {
  if {![file readable $file]} {
    fail "$file does not exist"
  }
}
foreach file [list $::env(TOP_LEF) $::env(TOP_LIB)] {
  if {![file readable $file]} {
    fail "$file does not exist, so the top's views are not built yet"
  }
}
file mkdir $::env(OUTPUT_DIR)
set output $::env(OUTPUT_DIR)/$corner

# The pins are checked on the LEF in the views run, which needs OpenROAD's database; the flat run is
# OpenSTA alone (sta), which keeps the netlists' hierarchy for each tile's SPEF.
if {$view eq "model"} {
  # ABSTRACT
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(TOP_LEF)
  set master [[ord::get_db] findMaster caloundra_gemm]
  if {$master eq "NULL"} {
    fail "$::env(TOP_LEF) holds no macro caloundra_gemm"
  }
  set width [$master getWidth]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]

  # Shapes of a pin as {layer low high edge}, with low and high along the edge in micrometres and edge
  # one of west, east or inside.
  proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set edge inside
        if {[$box xMin] == 0} {
          set edge west
        } elseif {[$box xMax] == $::width} {
          set edge east
        }
        lappend shapes [list [$layer getName] [format %.3f [expr {double([$box yMin]) / $::unit}]] \
          [format %.3f [expr {double([$box yMax]) / $::unit}]] $edge]
      }
    }
    return [lsort $shapes]
  }

  # PINS
  # Placed side by side, the east macro's link_in_X meets the west macro's link_out_X only if both
  # pins have the same shapes along the shared edge.
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^link_in_(.*)$} $name -> signal]} {
      dict set inputs $signal $mterm
    } elseif {[regexp {^link_out_(.*)$} $name -> signal]} {
      dict set outputs $signal $mterm
    }
  }

  set failures {}
  set channel [open $output.rpt w]
  puts $channel "abutment at $corner: caloundra_gemm from $::env(TOP_LEF) and $::env(TOP_LIB)"
  puts $channel [format "macro width %.3f um, %d link inputs, %d link outputs" \
    [expr {double($width) / $unit}] [dict size $inputs] [dict size $outputs]]

  set mismatched {}
  if {[dict size $inputs] == 0} {
    lappend failures "no link_in pins"
  }
  foreach signal [lsort -dictionary [lsort -unique [concat [dict keys $inputs] [dict keys $outputs]]]] {
    if {![dict exists $inputs $signal] || ![dict exists $outputs $signal]} {
      lappend mismatched "$signal has no partner"
      continue
    }
    set west [pin_shapes [dict get $inputs $signal]]
    set east [pin_shapes [dict get $outputs $signal]]
    set west_edge [lsort -unique [lmap shape $west {lindex $shape 3}]]
    set east_edge [lsort -unique [lmap shape $east {lindex $shape 3}]]
    if {$west_edge ne "west" || $east_edge ne "east"} {
      lappend mismatched "link_in_$signal on $west_edge, link_out_$signal on $east_edge"
      continue
    }
    set west_tracks [lmap shape $west {lrange $shape 0 2}]
    set east_tracks [lmap shape $east {lrange $shape 0 2}]
    if {$west_tracks ne $east_tracks} {
      lappend mismatched "link_in_$signal at {$west_tracks}, link_out_$signal at {$east_tracks}"
    }
  }
  puts $channel "pins that do not meet across the edge: [llength $mismatched]"
  foreach item [lrange $mismatched 0 19] {
    puts $channel "  $item"
  }
  if {[llength $mismatched] > 0} {
    lappend failures "link pins that do not meet: [llength $mismatched], first: [lindex $mismatched 0]"
  }
} else {
  set failures {}
  set channel [open $output.rpt w]
  puts $channel "abutment at $corner, flat: caloundra_gemm from $::env(TOP_NETLIST) and $::env(TOP_SPEF), tiles from $::env(TILE_NETLIST) and $::env(TILE_SPEF)"
  puts $channel "link pins' shapes: checked on the LEF in the views run"
}

# PAIR OF MACROS
# The west macro takes the pair's inputs and drives the east macro's link inputs, and the east macro
# takes every other input and drives the pair's outputs. The pair's ports are the macro's own, so
# the functional SDC reads unchanged. Both clock pins hang on the one clk port, so the pair carries
# no skew between neighbours.
set suffix [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
  }
}
foreach lib $::env(MEMORY_LIBS) {
  read_liberty $lib
}
# PORTS
# From the view's cell, or in the flat run from the netlist's port declarations, so that the Liberty
# cell and the Verilog module of one name never meet in one session.
set port_list {}
if {$view eq "model"} {
  read_liberty $::env(TOP_LIB)
  set model [lindex [get_lib_cells */caloundra_gemm] 0]
  if {$model eq ""} {
    fail "$::env(TOP_LIB) holds no cell caloundra_gemm"
  }
  set iterator [$model liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend port_list [list [get_name $port] $direction $range]
  }
  $iterator finish
} else {
  set netlist [open $::env(TOP_NETLIST)]
  set in_module 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module caloundra_gemm\M} $line]} {
      set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend port_list [list $name $direction $range]
    } elseif {$in_module && [regexp {^\s*(wire|endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $port_list] == 0} {
    fail "no ports of module caloundra_gemm in $::env(TOP_NETLIST)"
  }
}

# The model lists the supply pins as plain inputs, and they are left out.
set ports {}
set declarations {}
set wires {}
set west_pins {}
set east_pins {}
foreach entry $port_list {
  lassign $entry name direction range
  if {$direction ni {input output} || $name in {VDD VSS}} {
    continue
  }
  lappend ports $name
  lappend declarations "  $direction $range$name;"
  if {[regexp {^link_out_(.*)$} $name -> signal]} {
    lappend wires "  wire ${range}link_$signal;"
    lappend west_pins ".$name\(link_$signal\)"
    lappend east_pins ".$name\($name\)"
  } elseif {[regexp {^link_in_(.*)$} $name -> signal]} {
    lappend west_pins ".$name\($name\)"
    lappend east_pins ".$name\(link_$signal\)"
  } elseif {$direction eq "input"} {
    lappend west_pins ".$name\($name\)"
    lappend east_pins ".$name\($name\)"
  } else {
    lappend east_pins ".$name\($name\)"
  }
}

set pair $output.v
set netlist [open $pair w]
puts $netlist "module caloundra_gemm_pair ([join $ports {, }]);"
puts $netlist [join $declarations \n]
puts $netlist [join $wires \n]
puts $netlist "  caloundra_gemm west ([join $west_pins {, }]);"
puts $netlist "  caloundra_gemm east ([join $east_pins {, }]);"
puts $netlist "endmodule"
close $netlist

if {$view eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $pair
link_design caloundra_gemm_pair

# PARASITICS
# Each macro gets the top's extraction under its instance, and each of the 32 tiles the tile's. The
# wire between the two macros has no length, since their link pins meet at the shared edge.
if {$view eq "flat"} {
  set tiles [get_cells -quiet -hierarchical -filter "ref_name == gemm_tile" *]
  if {[llength $tiles] != 32} {
    fail "[llength $tiles] instances of gemm_tile found in the pair, expected 32"
  }
  foreach macro {west east} {
    read_spef -path $macro $::env(TOP_SPEF)
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
  read_spef $::env(PAIR_SPEF)
  # A driver without parasitics counts only if its net has a load, as in flow/flat_timing.tcl.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set driver [sta::find_pin [string trim $line]]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        lappend unannotated [get_full_name $driver]
        break
      }
    }
    $connected finish
  }
  set listing [open $output.unannotated w]
  puts $listing [join $unannotated \n]
  close $listing
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded drivers without parasitics in the pair, first: [lindex $unannotated 0]"
  }
}
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed} {
  fail "reading $::env(SDC): $message"
}
set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_log]
if {[llength $misses] > 0} {
  fail "$::env(SDC) queries objects that do not exist in the pair: [lindex $misses 0]"
}
set_propagated_clock [all_clocks]

# LINK TIMING
# Each east link input is driven by its west partner alone, so its slack is the link's.
proc slack_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set setup_worst ""
set hold_worst ""
set unconstrained {}
set setup_failing {}
set hold_failing {}
# In the flat pair the link pins are hierarchical, and each one's slack is the worst at the leaf loads
# of its net inside the east macro, which only the west partner drives, as flow/flat_timing.tcl reads a
# tile input. A search for the worst path through each of the 276 pins in turn had not finished after
# 35 minutes at SS on the pair of r21 trial C's database. The slacks are read with CRPR off, as in
# flow/flat_timing.tcl: the two macros share no clock tree, only the pair's clk port, so a link path
# has no credit to lose.
if {$view eq "flat"} {
  sta::set_crpr_enabled 0
}
proc link_slack {pin side} {
  if {$::view eq "model"} {
    return [slack_value $pin slack_$side]
  }
  set values {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load] && [string first "east/" [get_full_name $other]] == 0} {
      set value [slack_value $other slack_$side]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  $connected finish
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

foreach pin [get_pins east/link_in_*] {
  set name [get_full_name $pin]
  set setup [link_slack $pin max]
  set hold [link_slack $pin min]
  if {$setup eq "" || $hold eq ""} {
    lappend unconstrained $name
    continue
  }
  if {$setup_worst eq "" || $setup < $setup_worst} {
    set setup_worst $setup
    set setup_pin $name
  }
  if {$hold_worst eq "" || $hold < $hold_worst} {
    set hold_worst $hold
    set hold_pin $name
  }
  if {$setup < 0} {
    lappend setup_failing $name
  }
  if {$hold < 0} {
    lappend hold_failing $name
  }
}

set out_max ""
set out_min ""
foreach pin [expr {$view eq "model" ? [get_pins west/link_out_*] : {}}] {
  foreach edge {rise fall} {
    set late [slack_value $pin arrival_max_$edge]
    set early [slack_value $pin arrival_min_$edge]
    if {$late ne "" && ($out_max eq "" || $late > $out_max)} {
      set out_max $late
    }
    if {$early ne "" && ($out_min eq "" || $early < $out_min)} {
      set out_min $early
    }
  }
}

puts $channel "link pins timed: [expr {[llength [get_pins east/link_in_*]] - [llength $unconstrained]}], without a check: [llength $unconstrained]"
if {$out_max ne ""} {
  puts $channel [format "west clock to link_out: %.1f to %.1f ps" $out_min $out_max]
}
if {$setup_worst ne ""} {
  puts $channel [format "setup: worst slack %.1f ps at %s, %d pins failing" $setup_worst $setup_pin [llength $setup_failing]]
  puts $channel [format "hold:  worst slack %.1f ps at %s, %d pins failing" $hold_worst $hold_pin [llength $hold_failing]]
}
close $channel

if {[llength [get_pins east/link_in_*]] == 0} {
  lappend failures "no link pins in the pair"
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] link inputs without a setup or hold check, first: [lindex $unconstrained 0]"
}
if {[llength $setup_failing] > 0} {
  lappend failures [format "setup misses by %.1f ps at %s" [expr {-$setup_worst}] $setup_pin]
}
if {[llength $hold_failing] > 0} {
  lappend failures [format "hold misses by %.1f ps at %s" [expr {-$hold_worst}] $hold_pin]
}

if {$view eq "model"} {
  report_checks -path_delay max -through [get_pins west/link_out_*] -to [get_pins east/link_in_*] \
    -fields {slew cap} -digits 1 > $output.paths
  report_checks -path_delay min -through [get_pins west/link_out_*] -to [get_pins east/link_in_*] \
    -fields {slew cap} -digits 1 >> $output.paths
} else {
  report_checks -path_delay max -through [get_pins west/link_out_*] -through [get_pins east/link_in_*] \
    -fields {slew cap} -digits 1 > $output.paths
  report_checks -path_delay min -through [get_pins west/link_out_*] -through [get_pins east/link_in_*] \
    -fields {slew cap} -digits 1 >> $output.paths
}

set channel [open $output.rpt a]
if {[llength $failures] > 0} {
  puts $channel "abutment $corner: FAIL [join $failures {; }]"
} else {
  puts $channel "abutment $corner: PASS"
}
close $channel
