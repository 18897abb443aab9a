# Self-test of the threshold swap's guards (flow/eco_vt_swap.tcl): the footprint check must refuse cells
# whose outline or pins differ, and the slew report's parser must stop on a line that it cannot read.
# Run by make eco-swap-selftest, which fails unless each bad input is refused.

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags [dict create LVT L RVT R SLVT SL]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
source flow/eco_vt_swap.tcl

set failures 0
proc expect {what got wanted} {
  global failures
  if {$got ne $wanted} {
    puts "eco-swap-selftest: FAIL $what: got $got, wanted $wanted"
    incr failures
  } else {
    puts "eco-swap-selftest: ok   $what"
  }
}

set db [ord::get_db]
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    puts "eco-swap-selftest: FAIL no master $name in the kit's LEF"
    exit 1
  }
  return $found
}

# Good pairs: one function and drive in two flavours.
expect "BUFx2 R and SL share a footprint" [same_footprint [master BUFx2_ASAP7_75t_R] [master BUFx2_ASAP7_75t_SL]] 1
expect "NAND2xp5 L and R share a footprint" [same_footprint [master NAND2xp5_ASAP7_75t_L] [master NAND2xp5_ASAP7_75t_R]] 1
# Bad pairs: another drive (other width), and another function of the same width (other pins).
expect "BUFx2 and BUFx4 are refused" [same_footprint [master BUFx2_ASAP7_75t_R] [master BUFx4_ASAP7_75t_R]] 0
expect "NAND2x1 and NOR2x1 are refused" [same_footprint [master NAND2x1_ASAP7_75t_R] [master NOR2x1_ASAP7_75t_R]] 0

set good "max slew\n\nPin                                    Limit    Slew   Slack\n------------------------------------------------------------\noutput12334/A                         320.00  453.31 -133.31 (VIOLATED)\n_20623_/Y                             320.00  395.55  -75.55 (VIOLATED)\n"
expect "a slew report is read" [parse_slew_report $good] {output12334/A _20623_/Y}
set bad "${good}place9218/A                           320.00  446.44 -126.44 (MET)\n"
expect "an unreadable slew line stops the stage" [catch {parse_slew_report $bad}] 1
set truncated "${good}wire6468/A   320.00\n"
expect "a truncated slew line stops the stage" [catch {parse_slew_report $truncated}] 1

if {$failures > 0} {
  puts "eco-swap-selftest: FAIL, $failures cases"
  exit 1
}
puts "eco-swap-selftest: PASS"
exit 0
