set_thread_count $::env(NUM_THREADS)

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags [dict create LVT L RVT R SLVT SL]
set first_tag [dict get $vt_tags [lindex $::env(VT_LIST) 0]]

# TECHNOLOGY AND CELLS
# A stage that starts from the netlist reads the kit's LEF views, and later stages find them in the database.
if {[info exists ::env(NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
} else {
  read_db $::env(INPUT)
}

# CORNERS
source $platform/liberty_suppressions.tcl
define_corners ss tt ff
foreach {corner suffix} {ss SS tt TT ff FF} {
  foreach vt $::env(VT_LIST) {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind release
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
    }
  }
  if {[info exists ::env(MACRO_LIBS_$suffix)]} {
    foreach lib $::env(MACRO_LIBS_$suffix) {
      read_liberty -corner $corner $lib
    }
  }
}

# NETLIST
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# WIRE PARASITICS
source $platform/setRC.tcl

# CELLS KEPT OUT OF REPAIR
# The platform's list without SDF*, because every flop is a scan flop once swapped and may be resized.
# The hold buffers HB1xp67 to HB4xp67 are freed again: the SRAMs want 50 ps of hold at every input, and
# in plain buffers that took about five cells an input at the top.
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*} {
  set_dont_use [get_lib_cells $pattern]
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]

# HOLD REPAIR
# Scan inputs are repaired to SCAN_HOLD_MARGIN_PS and every other endpoint to HOLD_MARGIN_PS. A hop from
# one flop's QN to the next one's SI on the same clock leaf has 17.6 ps of hold at FF (r26's top before
# repair), so the larger margin put a hold cell on nearly every hop: 3,844 of r24's 5,025 at the top's
# tree stage drove one scan input alone. The false path lasts only for the first repair.
proc repair_hold {} {
  set scan_inputs {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    lappend scan_inputs [get_pins [get_full_name $cell]/SI]
  }
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS)
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS)
}

# CONSTRAINT CHECKS
# OpenSTA only warns when a get_* query of the SDC matches nothing, so the warnings are caught here.
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $output]
  if {[llength $misses] > 0} {
    utl::error FLW 2 "$sdc queries objects that do not exist ([llength $misses] warnings), first: [lindex $misses 0]"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set output [sta::redirect_string_end]

  # check_setup knows no asynchronous inputs. A port that set_max_delay -ignore_clock_latency bounds and
  # set_false_path -hold releases is constrained without an input delay, and so are the endpoints that
  # only such ports reach (the first stages of the reset synchronisers).
  set bounded [asynchronous_inputs]
  set unexplained {}
  set accepted {}
  foreach section [regexp -all -inline {[^\n]+(?:\n[ \t]+[^\n]*)*} $output] {
    set lines [split $section \n]
    set heading [lindex $lines 0]
    set items [lmap line [lrange $lines 1 end] {string trim $line}]
    if {[string match "*input ports missing set_input_delay*" $heading]} {
      set kind port
    } elseif {[string match "*unconstrained endpoints*" $heading]} {
      set kind endpoint
    } else {
      lappend unexplained $section
      continue
    }
    set rest {}
    foreach item $items {
      if {($kind eq "port" && $item in $bounded) || ($kind eq "endpoint" && [reached_only_from $item $bounded])} {
        lappend accepted $item
      } else {
        lappend rest "  $item"
      }
    }
    if {[llength $rest] > 0} {
      lappend unexplained [join [list $heading {*}$rest] \n]
    }
  }

  if {[llength $accepted] > 0} {
    utl::info FLW 15 "asynchronous inputs bounded by set_max_delay, with their endpoints: [join $accepted {, }]"
  }
  if {[llength $unexplained] > 0} {
    puts [join $unexplained \n]
    utl::error FLW 3 "check_setup reports unconstrained or unclocked paths"
  }
  utl::info FLW 4 "check_setup is clean"
}

# Ports with both exceptions, read back from the constraints as OpenSTA holds them.
proc asynchronous_inputs {} {
  close [file tempfile file .sdc]
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list \\\n " "] [read $channel]]
  close $channel
  file delete $file

  set bounded {}
  set released {}
  foreach line [split $text \n] {
    if {[regexp {\s-(?:to|through)\s} $line] || ![regexp {\s-from\s(.*)$} $line -> from]} {
      continue
    }
    set ports [regexp -all -inline {get_ports \{[^\}]*\}} $from]
    set ports [lmap port $ports {string range $port 11 end-1}]
    if {[string match "set_max_delay -ignore_clock_latency*" $line]} {
      lappend bounded {*}$ports
    } elseif {[string match "set_false_path -hold*" $line]} {
      lappend released {*}$ports
    }
  }
  set both {}
  foreach port $bounded {
    if {$port in $released} {
      lappend both $port
    }
  }
  return $both
}

proc reached_only_from {pin_name ports} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return 0
  }
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_full_name $start] ni $ports} {
      return 0
    }
  }

  # Only constrained paths are searched here. With -unconstrained the option stays set in the search,
  # and a later repair_timing counts every register of the top as violating and makes no move.
  set ends [find_timing_paths -to $pin -path_delay max]
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# SUPPLY AND MACRO CHECKS
proc check_supply_pins {} {
  set unconnected {}
  set wrong_kind {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind != "POWER" && $kind != "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[$net getSigType] != $kind} {
        lappend wrong_kind [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected] > 0} {
    utl::error FLW 5 "[llength $unconnected] supply pins are unconnected, first: [lrange $unconnected 0 4]"
  }
  if {[llength $wrong_kind] > 0} {
    utl::error FLW 6 "[llength $wrong_kind] supply pins are on a net of the other kind, first: [lrange $wrong_kind 0 4]"
  }
  utl::info FLW 7 "every supply pin is connected"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      utl::error FLW 8 "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 9 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::error FLW 10 "macro $name is off the manufacturing grid"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        utl::error FLW 11 "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  utl::info FLW 12 "[llength $macros] macros placed legally"
}
