# Timing of the layout that flow/clock_reroute.tcl wrote, on its new extraction. The clock pins near the limit go
# to its report. Every clock pin's slew with its net, and the count over the limit with setup and hold in rate64,
# go to files for that stage to judge.

set ::env(IN_ODB) $::env(CHECK_IN_ODB)
source flow/common.tcl
source flow/vt_swap.tcl
source flow/clock_network.tcl
read_extracted_timing $::env(REROUTE_SPEF) $::env(FLOW_SDC)
set limit $::clock_slew_limit
set margin $::env(REROUTE_MARGIN)
set report [open $report_dir/clock_reroute.txt a]
set after [clock_pin_slews]
set over 0
foreach entry $after {
  lassign $entry slew iterm
  if {$slew <= $limit - $margin} {
    break
  }
  puts $report [format "after  %8.1f ps at %s" $slew [iterm_name $iterm]]
  if {$slew > $limit} {
    incr over
  }
}
set wns [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
puts $report [format "worst clock pin     %8.1f ps at %s" [lindex $after 0 0] [iterm_name [lindex $after 0 1]]]
puts $report [format "pins over the limit %8d" $over]
puts $report [format "setup WNS at slow   %8.1f ps" $wns]
puts $report [format "hold WNS at fast    %8.1f ps" $hold]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/clock_reroute_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/clock_reroute_hold_paths.txt

# every clock pin's slew, then the counts, which the stage reads as the sign that this run ended
set channel [open $::env(REROUTE_SLEWS) w]
foreach entry $after {
  lassign $entry slew iterm
  puts $channel "[iterm_name $iterm] $slew [[$iterm getNet] getName]"
}
close $channel
set channel [open $::env(FLOW_DIR)/clock_reroute_results.txt w]
puts $channel [list $over $wns $hold]
close $channel
