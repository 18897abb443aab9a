# FUNCTIONAL CONSTRAINTS
source constraints/caloundra_gemm_func.sdc

# SCAN ENABLE IN THE FLOW
# The flow stages lift the case analysis on scan_en, so that repair sees the shift paths from each flop to
# the next scan input. scan_en itself changes only between shift and capture, paced by the 10 ns shift
# clock, so its paths are bounded by one shift period rather than the core period, and their hold is not
# timed. Sign-off holds scan_en by case analysis in both modes, where these paths do not exist.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
