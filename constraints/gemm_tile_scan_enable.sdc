source constraints/gemm_tile_shift.sdc

# MODE
# The shift constraints hold scan_en high. The case analysis is lifted here so that scan_en's own paths, to
# the scan flops' SE pins, the root clock gate's test enable and the scan_out gate, are timed at the shift period.
unset_case_analysis [get_ports scan_en]
