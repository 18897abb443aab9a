# FUNCTIONAL CONSTRAINTS
source constraints/caloundra_gemm_func.sdc

# SCAN ENABLE IN THE FLOW
# The flow stages lift the case analysis on scan_en, so that repair sees the shift paths from each flop to
# the next scan input. scan_en itself changes only between shift and capture, paced by the 10 ns shift
# clock, so its paths are bounded by one shift period rather than the core period. Their hold is timed
# and repaired, because sign-off's scan_enable mode checks it.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
