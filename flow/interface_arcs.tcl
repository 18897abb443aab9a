# OpenSTA's model writer leaves a block's interface short of flat timing: its checks and clock-to-output
# arcs are taken at an ideal clock edge, its checks carry no derate (the top's derates do not reach check
# arcs), and its clock-to-output arcs hold the late arrival only. The checks are measured here over data
# and clock slew with the derates of the block's SDC and without CRPR, and clock-to-output as a late and
# an early arc over clock slew and load, without the unscoped derates, which the top applies. Arcs that a
# constant of the block's mode switches off inside (scan_out with scan_en low) get a when condition on
# that port.

namespace eval interface_arcs {
  variable clock_slews {10 30 60 120}
  variable data_slews {5 40 80 160 320 480}
  variable loads {0.5 2 5 10 20 40}
}

proc interface_arcs::settings {} {
  variable clock_slews
  variable data_slews
  variable loads
  foreach {name variable} {INTERFACE_CLOCK_SLEWS clock_slews INTERFACE_DATA_SLEWS data_slews INTERFACE_LOADS loads} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set $variable $::env($name)
    }
  }
}

# The SDC's derates as {early|late cell_delay|net_delay factor cells} lists, with cells empty where the
# derate is unscoped, its constants on ports as {port value} pairs and its bounds on ports as
# {ignore_latency value ports} lists. Collections held in variables are looked up by name. A derate,
# constant or bound in a form not read here stops the run, because leaving it out would change the arcs.
proc interface_arcs::sdc_settings {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set collections {}
  set derates {}
  set cases {}
  set bounds {}
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[(get_(?:ports|lib_cells)\s[^\]]*)\]\s*$} $line -> name query]} {
      dict set collections $name $query
    } elseif {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*(.*?)\s*$} $line -> side kind factor object]} {
      set cells [expr {$object eq "" ? "" : [collection $collections $object get_lib_cells $line]}]
      lappend derates [list $side $kind $factor $cells]
    } elseif {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$} $line -> value port]} {
      lappend cases [list $port $value]
    } elseif {[regexp {^\s*set_max_delay\s+(-ignore_clock_latency\s+)?([0-9.]+)\s+-from\s+(\$\w+|\[get_ports\s[^\]]*\])\s*$} $line -> ignore value object]} {
      lappend bounds [list [expr {$ignore ne ""}] $value [collection $collections $object get_ports $line]]
    } elseif {[regexp {^\s*set_max_delay\s.*-from\s+\[get_clocks\s+\w+\]\s+-to\s+\[get_clocks\s+\w+\]\s*$} $line]} {
      continue
    } elseif {[regexp {^\s*(set_timing_derate|set_case_analysis|set_max_delay)\s} $line -> command]} {
      utl::error FLW 97 "$sdc: $command in a form the interface arcs do not read: [string trim $line]"
    }
  }
  if {[llength [lsearch -all -index 3 -exact $derates ""]] == 0} {
    utl::error FLW 91 "$sdc sets no unscoped set_timing_derate"
  }
  return [list $derates $cases $bounds]
}

# The query behind a collection, from a variable or written in place.
proc interface_arcs::collection {collections object command line} {
  if {[regexp {^\$(\w+)$} $object -> name] && [dict exists $collections $name]} {
    set query [dict get $collections $name]
  } elseif {![regexp {^\[(.*)\]$} $object -> query]} {
    set query ""
  }
  if {[lindex $query 0] ne $command} {
    utl::error FLW 98 "$object is no $command collection of the SDC: [string trim $line]"
  }
  return $query
}

proc interface_arcs::value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Measures the block, given clocks as {port period} pairs, and rewrites the arcs of the view at path.
proc interface_arcs::characterise {path clocks} {
  variable clock_slews
  variable data_slews
  variable loads
  settings
  if {[llength $data_slews] != [llength $loads]} {
    utl::error FLW 92 "INTERFACE_DATA_SLEWS and INTERFACE_LOADS must have as many points"
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $clocks $name] || $name in {VDD VSS}} {
      continue
    }
    switch [get_property $port direction] {
      input { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  lassign [sdc_settings $::env(BLOCK_SDC)] derates cases bounds
  set conditions {}
  foreach case $cases {
    lassign $case port value
    lappend conditions [expr {$value ? "!$port" : $port}]
  }

  # Each arc names one clock, and the clocks of a block with more than one are asynchronous, with
  # false paths or bounds between them in the SDC. Each clock is measured alone.
  if {[dict size $clocks] > 1} {
    set groups {}
    foreach clock [dict keys $clocks] {
      lappend groups -group [get_clocks $clock]
    }
    set_clock_groups -asynchronous -name interface_arcs {*}$groups
  }

  # OUTPUT DERATES
  # The top applies its own derates to the clock-to-output arcs. A derate that the SDC sets on library
  # cells (the typical-only SRAMs) is applied here as its ratio to the unscoped one, so that the top's
  # derate on the arc yields the SDC's derate on those cells.
  set unscoped {}
  foreach derate $derates {
    lassign $derate side kind factor cells
    if {$cells eq ""} {
      dict set unscoped $side,$kind $factor
    }
  }
  foreach derate $derates {
    lassign $derate side kind factor cells
    if {$cells ne ""} {
      set base [expr {[dict exists $unscoped $side,$kind] ? [dict get $unscoped $side,$kind] : 1.0}]
      set_timing_derate -$side -$kind [expr {$factor / $base}] [uplevel #0 $cells]
    }
  }

  # CLOCK TO OUTPUT: at each clock slew and load, the late and early arrival and slew at every
  # output. An output delay of 0 turns the arrivals into slacks.
  set out {}
  set when {}
  dict for {clock period} $clocks {
    set clock_port [get_ports $clock]
    set_output_delay 0 -clock $clock $outputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach load $loads {
        set_load $load $outputs
        foreach port $outputs {
          set name [get_full_name $port]
          foreach rf {rise fall} {
            set late [value $port slack_max_$rf]
            set early [value $port slack_min_$rf]
            dict lappend out $clock,$name,$rf,late [expr {$late eq "" ? "" : $period - $late}]
            dict lappend out $clock,$name,$rf,early $early
            dict lappend out $clock,$name,$rf,late_slew [value $port slew_max_$rf]
            dict lappend out $clock,$name,$rf,early_slew [value $port slew_min_$rf]
          }
        }
      }
    }
    set_input_transition [lindex $clock_slews 0] $clock_port
    set_load [lindex $loads 0] $outputs

    # MODE: the outputs whose clocked arrivals all vanish under the SDC's constants.
    set outputs_free {}
    foreach port $outputs {
      if {[value $port slack_max] ne "" || [value $port slack_min] ne ""} {
        lappend outputs_free $port
      }
    }
    foreach case $cases {
      lassign $case port value
      set_case_analysis $value [get_ports $port]
    }
    foreach port $outputs_free {
      if {[llength $conditions] > 0 && [value $port slack_max] eq "" && [value $port slack_min] eq ""} {
        dict set when $clock,[get_full_name $port] [join $conditions " & "]
      }
    }
    foreach case $cases {
      unset_case_analysis [get_ports [lindex $case 0]]
    }
    unset_output_delay -clock $clock $outputs
    set_load 0 $outputs
  }
  unset_timing_derate

  # CHECKS, with the SDC's derates and without CRPR: at each data and clock slew, setup margin
  # period - setup slack and hold margin - hold slack at every input, per data edge.
  foreach derate $derates {
    lassign $derate side kind factor cells
    set_timing_derate -$side -$kind $factor {*}[expr {$cells eq "" ? {} : [list [uplevel #0 $cells]]}]
  }

  # A port that the SDC bounds with set_max_delay (the resets into their synchronisers) is measured
  # under the bound, and its setup arc is the bound less the slack. With -ignore_clock_latency that arc
  # leaves the clock latency out, which a check arc cannot otherwise express. It is exact where the top
  # keeps the bound, and pessimistic by the capturing clock's latency where a port delay times it.
  set bounded {}
  foreach bound $bounds {
    lassign $bound ignore limit query
    set ports [uplevel #0 $query]
    set_max_delay {*}[expr {$ignore ? "-ignore_clock_latency" : ""}] $limit -from $ports
    foreach port $ports {
      dict set bounded [get_full_name $port] $limit
    }
  }

  sta::set_crpr_enabled 0
  set in {}
  dict for {clock period} $clocks {
    set clock_port [get_ports $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_port
        foreach port $inputs {
          set name [get_full_name $port]
          set limit [expr {[dict exists $bounded $name] ? [dict get $bounded $name] : $period}]
          foreach rf {rise fall} {
            set setup [value $port slack_max_$rf]
            set hold [value $port slack_min_$rf]
            dict lappend in $clock,$name,$rf,setup [expr {$setup eq "" ? "" : $limit - $setup}]
            dict lappend in $clock,$name,$rf,hold [expr {$hold eq "" ? "" : -$hold}]
          }
        }
      }
    }

    # MODE: the inputs whose checks all vanish under the SDC's constants, at the first index point.
    set_input_transition [lindex $data_slews 0] $inputs
    set_input_transition [lindex $clock_slews 0] $clock_port
    set free {}
    foreach port $inputs {
      if {[value $port slack_max] ne "" || [value $port slack_min] ne ""} {
        lappend free $port
      }
    }
    foreach case $cases {
      lassign $case port value
      set_case_analysis $value [get_ports $port]
    }
    if {[llength $conditions] > 0} {
      foreach port $free {
        if {[value $port slack_max] eq "" && [value $port slack_min] eq ""} {
          dict set when $clock,[get_full_name $port] [join $conditions " & "]
        }
      }
      foreach case $cases {
        unset_case_analysis [get_ports [lindex $case 0]]
      }
    }
    unset_input_delay -clock $clock $inputs
  }
  sta::set_crpr_enabled 1
  unset_timing_derate

  rewrite $path $clocks $in $out $when
}

proc interface_arcs::row {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# A table of the values, rows along index_1. Empty when a point has no path.
proc interface_arcs::table {indent group template values columns} {
  if {"" in $values} {
    return {}
  }
  set lines [list "$indent$group\($template\) \{"]
  set rows {}
  for {set i 0} {$i < [llength $values]} {incr i $columns} {
    lappend rows "\"[row [lrange $values $i [expr {$i + $columns - 1}]]]\""
  }
  lappend lines "$indent  values([join $rows ", \\\n$indent         "]);"
  lappend lines "$indent\}"
  return $lines
}

proc interface_arcs::check_group {clock type in name when} {
  variable clock_slews
  set side [expr {$type eq "setup_rising" ? "setup" : "hold"}]
  set body {}
  foreach rf {rise fall} {
    lappend body {*}[table "        " ${rf}_constraint interface_check [dict get $in $clock,$name,$rf,$side] [llength $clock_slews]]
  }
  if {$body eq {}} {
    return {}
  }
  set condition [expr {[dict exists $when $clock,$name] ? [list "        when : \"[dict get $when $clock,$name]\";"] : {}}]
  return [list "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : $type;" {*}$condition {*}$body "      \}"]
}

proc interface_arcs::output_group {clock side out name when} {
  variable loads
  set body {}
  foreach rf {rise fall} {
    set delays [dict get $out $clock,$name,$rf,$side]
    set slews [dict get $out $clock,$name,$rf,${side}_slew]
    if {"" in $delays || "" in $slews} {
      continue
    }
    lappend body {*}[table "        " cell_$rf interface_delay $delays [llength $loads]]
    lappend body {*}[table "        " ${rf}_transition interface_delay $slews [llength $loads]]
  }
  if {$body eq {}} {
    return {}
  }
  # OpenSTA keeps one of two arcs that differ in nothing but their tables; the early arc's own
  # sdf_cond keeps it apart, and disables nothing.
  set label [expr {$side eq "early" ? [list "        sdf_cond : \"early\";"] : {}}]
  set condition [expr {[dict exists $when $clock,$name] ? [list "        when : \"[dict get $when $clock,$name]\";"] : {}}]
  return [list "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : rising_edge;" {*}$condition {*}$label {*}$body "      \}"]
}

# Replaces each pin's setup, hold and clock-to-output groups on the clocks with the measured ones and
# adds the two templates after the writer's own.
proc interface_arcs::rewrite {path clocks in out when} {
  variable clock_slews
  variable data_slews
  variable loads
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set templates [list \
    "  lu_table_template(interface_check) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1(\"[row $data_slews]\");" \
    "    index_2(\"[row $clock_slews]\");" \
    "  \}" \
    "  lu_table_template(interface_delay) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"[row $clock_slews]\");" \
    "    index_2(\"[row $loads]\");" \
    "  \}"]

  set kept {}
  set pin ""
  set group {}
  set placed 0
  set replaced 0
  set dropped {}
  foreach line $lines {
    if {!$placed && [regexp {^  lu_table_template\(} $line]} {
      lappend kept {*}$templates
      set placed 1
    }
    if {$group eq "" && [regexp {^    pin\("(.*)"\) \{$} $line -> pin]} {
      lappend kept $line
    } elseif {$group eq "" && [regexp {^ {6}timing\(\) \{$} $line]} {
      set group [list $line]
    } elseif {$group ne ""} {
      lappend group $line
      if {$line eq "      \}"} {
        set text [join $group \n]
        set related [expr {[regexp {related_pin : "([^"]+)";} $text -> clock] && [dict exists $clocks $clock]}]
        if {$related && [regexp {timing_type : (setup_rising|hold_rising);} $text -> type]} {
          set measured [check_group $clock $type $in $pin $when]
          if {$measured eq {}} {
            lappend dropped "$pin $type"
          }
          lappend kept {*}$measured
          incr replaced
        } elseif {$related && [regexp {timing_type : rising_edge;} $text]} {
          set late [output_group $clock late $out $pin $when]
          set early [output_group $clock early $out $pin $when]
          if {$late eq {} || $early eq {}} {
            lappend dropped "$pin rising_edge"
          }
          lappend kept {*}$late {*}$early
          incr replaced
        } else {
          lappend kept {*}$group
        }
        set group {}
      }
    } else {
      lappend kept $line
    }
  }
  if {!$placed} {
    utl::error FLW 93 "$path has no table template to place the interface templates after"
  }
  if {[llength $dropped] > 0} {
    utl::error FLW 94 "[llength $dropped] arcs of $path found no path at an index point, first [lindex $dropped 0]"
  }
  set channel [open $path w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  set conditioned [lsort -unique [lmap key [dict keys $when] {lindex [split $key ,] 1}]]
  utl::info FLW 95 "$replaced arcs of $path measured at [llength $clock_slews] clock slews, [llength $data_slews] data slews and [llength $loads] loads; arcs of [llength $conditioned] pins under a when condition: $conditioned"
}
