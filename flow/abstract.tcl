set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)

read_db $::env(INPUT)

set cell [[ord::get_db_block] getName]

# ABSTRACT
# Every layer that the block routes on is blocked whole, so the top routes over it only from M6 up.
if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW)
  exit
}

# ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, OpenSTA gives the fast
# view the slow corner's clock-to-output, which would hide hold misses at the top.
set suffix [dict get {ss SS tt TT ff FF} $::env(CORNER)]
foreach vt $::env(VT_LIST) {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
  }
}
if {[info exists ::env(MACRO_LIBS_$suffix)]} {
  foreach lib $::env(MACRO_LIBS_$suffix) {
    read_liberty $lib
  }
}

# CLOCK
# Only the clock is defined. A driving cell on the clock port would enter every arc of the model
# (about 25 ps), and derates, uncertainty and case analysis are the top's to apply. Before the tree
# is built the clock stays ideal, as it does at the top.
foreach {port period} $::env(CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
if {$::env(CLOCK_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
# The library name carries the stage, so that a view of an unrouted block reads as an estimate wherever
# it is loaded.
write_timing_model -library_name ${cell}_$::env(VIEW_STAGE)_$::env(CORNER) -cell_name $cell $::env(VIEW)

# The writer's check and clock-to-output arcs are replaced by arcs measured at the slew and load index
# points, with the derates of the block's SDC inside the checks; flow/interface_arcs.tcl says why.
if {[info exists ::env(INTERFACE_ARCS)] && $::env(INTERFACE_ARCS)} {
  if {!$::env(CLOCK_PROPAGATED)} {
    utl::error FLW 96 "interface arcs are measured for propagated clocks"
  }
  source [file join [file dirname [info script]] interface_arcs.tcl]
  interface_arcs::characterise $::env(VIEW) $::env(CLOCKS)
}

# This OpenSTA writes clock tree path arcs for an ideal clock too, from the unbuffered clock net, and
# the top would add them (over 1.5 ns) to every path of the tile. They are taken out while the clock
# is ideal.
if {!$::env(CLOCK_PROPAGATED)} {
  set channel [open $::env(VIEW)]
  set lines [split [read $channel] \n]
  close $channel

  set kept {}
  set group {}
  set removed 0
  foreach line $lines {
    if {$group eq "" && [regexp {^ {6}timing\(\) \{$} $line]} {
      set group [list $line]
    } elseif {$group ne ""} {
      lappend group $line
      if {$line eq "      \}"} {
        if {[string match *_clock_tree_path* $group]} {
          incr removed
        } else {
          lappend kept {*}$group
        }
        set group {}
      }
    } else {
      lappend kept $line
    }
  }
  if {$removed != 2} {
    utl::error FLW 30 "$removed clock tree path arcs found in $::env(VIEW), expected 2"
  }

  set channel [open $::env(VIEW) w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
