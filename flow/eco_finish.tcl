# ECO STAGE, FINISHING RUN
# Runs after flow/eco.tcl where that run routed again. It reads the database that flow/eco.tcl wrote before
# extraction, with the SPEF of that extraction, runs the threshold swaps again on the new wires, and reports
# the timing after the ECO. The database, DEF and netlist are written again only where a cell was swapped;
# a swap keeps the footprint and moves no wire, so the SPEF stands.
source flow/common.tcl
source flow/timing_summary.tcl
source flow/eco_common.tcl
source flow/eco_vt_swap.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach scene {ss tt ff} {
  read_spef -corner $scene $::env(SPEF_OUTPUT)
}

# THRESHOLD SWAPS AFTER THE ROUTE
set channel [open $::env(REPORT_DIR)/6_eco_timing.rpt a]
set_case_analysis 0 [get_ports scan_en]
set late_swaps [threshold_swaps $channel $::env(ECO_SETUP_TARGET_PS) [expr {2.0 * $::env(ECO_HOLD_MARGIN_PS)}] 3]
utl::info FLW 114 "threshold swaps after the route: $late_swaps cells one flavour faster"
if {$late_swaps > 0} {
  write_db $::env(OUTPUT)
  write_def $::env(DEF_OUTPUT)
  write_verilog -remove_cells [physical_cells] $::env(NETLIST_OUTPUT)
}

# TIMING AFTER
timing_after $channel
