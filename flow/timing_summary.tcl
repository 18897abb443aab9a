# WNS, TNS and failing endpoints of one corner and side, from the worst path of each endpoint.
proc corner_slack {scene side} {
  set title [format "%-5s %-3s" [expr {$side eq "max" ? "setup" : "hold"}] $scene]
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return "$title no constrained path"
  }
  return [format "%s WNS %7.1f ps  TNS %9.1f ps  failing endpoints %d" $title [get_property [lindex $worst 0] slack] \
    $total [llength $paths]]
}
