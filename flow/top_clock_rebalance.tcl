# The route stage's second balance of the top's own clock tree, on the global routes' estimate.
# Sourced by flow/route.tcl where the level names it in CLOCK_REBALANCE, after global routing and
# estimate_parasitics -global_routing.
#
# The tree stage balances on placement estimates, which count every clock wire at M5's resistance. The
# global router puts the long feeds to the SRAM taps on M6 and M7, and in r16 one SRAM tap that had
# been balanced to 425 ps arrived at 339 ps at SS after routing. Here every group is measured again,
# without derates as in the tree stage, and brought back to the flops' latest group with delay cells.
# The constraints are read again afterwards, since the port budgets count from the mean clock arrival.

set ::env(CLOCK_DELAY_CELL) BUFx2_ASAP7_75t_[dict get $vt_tags $::env(CLOCK_VT)]
set tree_block [ord::get_db_block]
source flow/top_clock_balance.tcl

set tile_view [lsearch -inline -glob $::env(MACRO_LIBS_SS) *gemm_tile*]
set internal [tile_internal_delay $tile_view]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

foreach round {1 2} {
  rebalance_clock_tree $internal 15
  detailed_placement
  estimate_parasitics -global_routing
}
dict for {group mean} [group_means $internal] {
  utl::info FLW 86 [format "clock tree: %s balanced at %.1f ps after global routing" $group $mean]
}

read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
