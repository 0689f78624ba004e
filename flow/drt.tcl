# Timing of cte's detailed route on the extracted layout. The route itself runs before, in an openroad of
# its own without the timing libraries (flow/drt_route.tcl), and this stage reads its database.

source flow/common.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {![file readable $report_dir/drt_drc.rpt]} {
  utl::error FLW 71 "the router wrote no violation report"
}
set drc [open $report_dir/drt_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc

# The database is written before extraction, which drops the router's patches.
write_stage

# timing on extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/11_drt.spef
read_spef -corner slow $::env(FLOW_DIR)/11_drt.spef
read_spef -corner fast $::env(FLOW_DIR)/11_drt.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
check_constraints
set_propagated_clock [all_clocks]

set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]
# Routed signal and clock nets. A wire's length comes to Tcl as a pointer, not a number, so none is summed.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL"} {
    incr routed
  }
}

set report [open $report_dir/drt.txt w]
puts $report [format "router violations   %8d" $violations]
puts $report [format "setup WNS at slow   %8.1f ps" $wns]
puts $report [format "setup TNS at slow   %8.1f ps" $tns]
puts $report [format "hold WNS at fast    %8.1f ps" $hold]
puts $report [format "hold TNS at fast    %8.1f ps" $hold_tns]
puts $report [format "routed nets         %8d" $routed]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/drt_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/drt_hold_paths.txt
report_clock_skew > $report_dir/drt_skew.txt
