set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)

# ONE CORNER
# The mean clock arrival at the registers differs by corner, so each corner has a session and a file.
set suffix [dict get {ss SS tt TT ff FF} $::env(CORNER)]
foreach vt $::env(VT_LIST) {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_$release
  }
}
foreach lib $::env(MACRO_LIBS_$suffix) {
  read_liberty $lib
}
read_db $::env(INPUT)
source $platform/setRC.tcl
read_spef $::env(SPEF)

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(SDC)
write_sdc -digits 3 $::env(OUTPUT).raw

# PORT DELAYS AS NUMBERS
# OpenSTA writes each budget against the register that stands for the mean clock arrival. Here that
# register's arrival at this corner is added to the budget instead, late for -max and early for -min,
# so that the file needs neither the register nor the sign-off helpers. The banner of write_sdc, which
# carries the date, is left out so that a rebuild gives the same file.
set channel [open $::env(OUTPUT).raw]
set lines [split [read $channel] \n]
close $channel

set arrivals [dict create]
set written {}
set changed 0
set cell_derates {}
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  # OpenSTA writes the derates of library cells in an order that changes from run to run (r23: the two
  # SRAMs' lines swapped at SS and FF), so they are gathered and written sorted where the first stood.
  if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
    if {$cell_derates eq ""} {
      lappend written "@CELL_DERATES@"
    }
    lappend cell_derates $line
    continue
  }
  if {![string match "set_*put_delay *" $line]} {
    lappend written $line
    continue
  }
  if {[string first -reference_pin $line] < 0} {
    lappend written $line
    continue
  }
  if {![regexp {^(set_(?:in|out)put_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
        -> command delay before pin after]} {
    error "handoff_sdc: unparsed port delay: $line"
  }
  set sides [regexp -all -inline -- {-m(?:in|ax)\M} $line]
  if {[llength $sides] != 1} {
    error "handoff_sdc: port delay without exactly one of -min and -max: $line"
  }
  set side [string range [lindex $sides 0] 1 end]
  if {![dict exists $arrivals $pin,$side]} {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "handoff_sdc: no clock arrival at $pin"
    }
    dict set arrivals $pin,$side $arrival
  }
  set total [format %.1f [expr {$delay + [dict get $arrivals $pin,$side]}]]
  lappend written "$command $total $before $after"
  incr changed
}
if {$changed == 0} {
  error "handoff_sdc: no port delay against a reference register in $::env(SDC)"
}
if {[llength $cell_derates] == 0} {
  error "handoff_sdc: no derate on a library cell in $::env(SDC)"
}
set at [lsearch -exact $written "@CELL_DERATES@"]
set written [lreplace $written $at $at {*}[lsort $cell_derates]]

set channel [open $::env(OUTPUT) w]
puts $channel "# Written by flow/handoff_sdc.tcl from the final database at $::env(CORNER), with $::env(SDC)."
puts $channel "# Port delays include the clock's arrival at the macro's registers at this corner:"
dict for {key arrival} $arrivals {
  lassign [split $key ,] pin side
  puts $channel [format "#   %s %.1f ps (%s)" $side $arrival $pin]
}
puts -nonewline $channel [join $written \n]
close $channel
file delete $::env(OUTPUT).raw
utl::info FLW 90 "handoff_sdc: $changed port delays written as numbers at $::env(CORNER)"
