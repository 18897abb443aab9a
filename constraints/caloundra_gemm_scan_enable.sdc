source constraints/caloundra_gemm_shift.sdc

# MODE
# The shift constraints hold scan_en high. The case analysis is lifted here so that scan_en's own paths, to
# the scan flops' SE pins, the tiles' scan_en pins and the scan_out gates, are timed at the shift period.
unset_case_analysis [get_ports scan_en]

# SCAN ENABLE INTO CHAIN 16
# scan_en's budget is on clk, so its path to the SE pins of chain 16, which shifts on reg_clk, is a crossing
# that the shift constraints bound by one core period. The tester switches scan_en once per shift period on
# both clocks, so that path is bounded by one shift period instead. Its hold is not timed, as for every path
# between the two asynchronous clocks. Those SE pins exist only once the layout's scan insertion has run, so
# the bound is set only where they exist.
set chain_enables [get_pins -quiet -of_objects [all_registers -clock reg_clk] -filter "lib_pin_name == SE"]
if {[llength $chain_enables] > 0} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
}
