set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {CORNER VIEW ANALYSIS MODE} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
set corner $::env(CORNER)
set view $::env(VIEW)
set analysis $::env(ANALYSIS)
set mode [expr {$::env(MODE) eq "" ? "func" : $::env(MODE)}]
if {![info exists check_name]} {
  set check_name flat_timing
}

proc fail {message} {
  puts "$::check_name $::corner: FAIL $message"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
    foreach file $::env($name) {
      if {![file readable $file]} {
        fail "$name: $file does not exist"
      }
    }
  }
}

if {$corner ni {ss tt ff}} {
  fail "CORNER must be ss, tt or ff"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}
if {$analysis ni {both compare load} || ($analysis ne "compare" && $view eq "top_model") || ($analysis eq "load" && $view ne "flat")} {
  fail "no $analysis analysis of the $view view"
}
if {![info exists ::env(OUTPUT_DIR)]} {
  fail "OUTPUT_DIR is not set"
}
file mkdir $::env(OUTPUT_DIR)
set slacks $::env(OUTPUT_DIR)/compare_${view}_$corner
set report $::env(OUTPUT_DIR)/${view}_$corner

switch $view {
  flat { require {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF MEMORY_LIBS SDC STA_LIBERTY} }
  tile_model { require {TOP_NETLIST TOP_SPEF TILE_LIB MEMORY_LIBS SDC STA_LIBERTY} }
  top_model { require {TOP_LIB MEMORY_LIBS SDC STA_LIBERTY} }
  default { fail "unknown view $view" }
}

# CELLS
# The sequential cells come from flow/sta_liberty.py's copy, in which the clock gates pass the clock with
# their test enable held at 1.
set suffix [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    set library $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
    if {$kind eq "SEQ"} {
      set library $::env(STA_LIBERTY)/[file tail $library]
    }
    if {![file readable $library]} {
      fail "$library does not exist"
    }
    read_liberty $library
  }
}

# The SRAM views are read in every view, so that the SDC's derate on them finds its cells.
foreach lib $::env(MEMORY_LIBS) {
  read_liberty $lib
}

# The written models list the supply pins as plain inputs.
set supplies {VDD VSS}

# NETLIST
# The top model is timed inside a shell whose ports are the model's own, so that the mode's SDC
# applies unchanged.
if {$view eq "top_model"} {
  read_liberty $::env(TOP_LIB)
  set model [lindex [get_lib_cells */caloundra_gemm] 0]
  if {$model eq ""} {
    fail "$::env(TOP_LIB) holds no cell caloundra_gemm"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$model liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output} || $name in $supplies} {
      continue
    }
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
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set shell $::env(OUTPUT_DIR)/caloundra_gemm_shell_$corner.v
  set channel [open $shell w]
  puts $channel "module caloundra_gemm_shell ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  caloundra_gemm macro ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $shell
  link_design caloundra_gemm_shell
} else {
  if {$view eq "tile_model"} {
    read_liberty $::env(TILE_LIB)
  }
  read_verilog $::env(TOP_NETLIST)
  if {$view eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
  }
  link_design caloundra_gemm
}

# TILES
set tiles [get_cells -quiet -hierarchical -filter "ref_name == gemm_tile" *]
if {$view ne "top_model" && [llength $tiles] != 16} {
  fail "[llength $tiles] instances of gemm_tile found, expected 16"
}

# PARASITICS
# The top's SPEF holds the top's wires up to the tile pins, and each tile copy gets the tile's own
# extraction under its instance path. Every corner reads the one extraction.
if {$view ne "top_model"} {
  read_spef $::env(TOP_SPEF)
}
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# ANNOTATION
# A driver without parasitics counts only if its net has a load. Unused outputs of the edge tiles
# and unused port bits have no wire in the SPEF.
set unannotated {}
if {$view ne "top_model"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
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
}

# CONSTRAINTS
# OpenSTA only warns when a query of the SDC matches nothing, so the warnings are caught here.
set ::clock_tree_built 1

proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "reading $sdc: $message"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $misses] > 0} {
    fail "$sdc queries objects that do not exist: [lindex $misses 0]"
  }
  set_propagated_clock [all_clocks]
}

# INTERFACE SLACKS
# The comparison counts port delays from the clock port's edge, because the mean register arrival
# that the SDC counts them from moves with what a view exposes (every register flat, the top's alone
# with tile models, none in the top model), and a reference register would also bring a clock
# reconvergence credit that the models can't give. The mode's own SDC is read over this one
# afterwards for the report.
proc slack_value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc worst_of {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

if {$analysis in {compare both}} {
  set channel [open $::env(SDC)]
  set text [read $channel]
  close $channel
  if {[regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text] == 0} {
    fail "$::env(SDC) sets no port delay from at_mean_arrival"
  }
  set channel [open $slacks.edge.sdc w]
  puts -nonewline $channel $text
  close $channel
  read_constraints $slacks.edge.sdc

  # A tile pin's slack is that of the paths crossing it. Flat, those are the paths through the leaf
  # pins on the far side of the pin: the tile's own loads for an input and the loads outside the tile
  # for an output. With the models, the tile pin is itself a leaf pin.
  # The slacks are read with CRPR off. With it on, OpenSTA 3.1.0's pin slack is not that of the paths
  # through the pin: at an endpoint that also captures a path launched inside the same tile, the
  # large credit of that path's common tile clock reaches the pin slacks upstream. On r12 at SS,
  # a_in_last of tile 0,0 read 421.8 ps hold flat, while its worst path (report_checks -through) has
  # 367.0 ps with its own 6.2 ps credit, and both read 360.8 ps with CRPR off. Interface paths share
  # only the top's clock tree, which both views hold alike, so the views lose the same credit.
  sta::set_crpr_enabled 0
  set channel [open $slacks.csv w]
  puts $channel "kind,instance,pin,direction,setup_ps,hold_ps"
  foreach tile $tiles {
    set tile_name [get_full_name $tile]
    set pins [$tile pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      set name [get_property $pin name]
      set direction [get_property $pin direction]
      if {$name eq "clk" || $name in $supplies || $direction ni {input output}} {
        continue
      }
      if {$view eq "flat" && $direction eq "input"} {
        # An input's loads are those on the tile's own net behind this pin. Where the top joins two tile
        # inputs on one net (tile 0,0's a_in_last and b_in_last), the flat net reaches the loads of both,
        # and the worse of the two pins was read at each (r16: 42.9 ps against the views).
        # The instance's name holds brackets of its own; a bus bit's index is matched as it stands.
        set escaped [string map {[ \\[ ] \\]} $tile_name]
        set inner [get_nets -quiet "$escaped/$name"]
        if {[llength $inner] != 1} {
          set inner [get_nets -quiet "$escaped/[string map {[ \\[ ] \\]} $name]"]
        }
        if {[llength $inner] != 1} {
          fail "no single net inside $tile_name behind its pin $name"
        }
        set far {}
        foreach other [get_pins -quiet -of_objects $inner] {
          if {[$other is_leaf] && [$other is_load]
              && [string first "$tile_name/" [get_full_name $other]] == 0} {
            lappend far $other
          }
        }
        set setup [worst_of [lmap other $far {slack_value $other slack_max}]]
        set hold [worst_of [lmap other $far {slack_value $other slack_min}]]
      } elseif {$view eq "flat"} {
        set far {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {![$other is_leaf] || ![$other is_load]} {
            continue
          }
          if {[string first "$tile_name/" [get_full_name $other]] != 0} {
            lappend far $other
          }
        }
        $connected finish
        set setup [worst_of [lmap other $far {slack_value $other slack_max}]]
        set hold [worst_of [lmap other $far {slack_value $other slack_min}]]
      } else {
        set setup [slack_value $pin slack_max]
        set hold [slack_value $pin slack_min]
      }
      puts $channel "tile,$tile_name,$name,$direction,$setup,$hold"
    }
    $pins finish
  }

  # An input port without loads (the unused bits of reg_wdata) has no path, yet OpenSTA gives it the
  # negative of its input delay as slack. It is written as untimed, as a tile pin without loads is.
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[llength [get_clocks -quiet $name]] > 0 || $name in $supplies || $direction ni {input output}} {
      continue
    }
    set loads 0
    set connected [[sta::find_pin $name] connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$direction eq "input" && $loads == 0} {
      puts $channel "port,,$name,$direction,,"
    } else {
      puts $channel "port,,$name,$direction,[slack_value $port slack_max],[slack_value $port slack_min]"
    }
  }
  close $channel
  sta::set_crpr_enabled 1
}

# The clock insertion check reads the design up to here.
if {$analysis in {both load}} {
  read_constraints $::env(SDC)
}

# REPORT
if {$analysis eq "both"} {
  set channel [open $report.rpt w]
  puts $channel "$view timing at $corner, $mode mode"
  puts $channel "drivers with loads and no parasitics: [llength $unannotated] [lrange $unannotated 0 4]"
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts $channel "register clock pins without a clock: [llength $unclocked] [lrange $unclocked 0 4]"
  foreach {side label} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    puts $channel [format "%-5s %-3s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $label $corner $worst $total $count]
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.paths
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report.paths
}
