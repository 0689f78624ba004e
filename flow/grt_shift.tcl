# Hold repair of cte in shift mode on the global route

source flow/common.tcl
# layer RC fitted to the extraction
source flow/layer_rc.tcl
source flow/port_hold.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  utl::error FLW 62 "$::env(IN_ODB) holds no global route"
}

# The shift-hold stage repairs shift mode on the placement estimate, and the
# global route moves hold at FF by about 12 ps (in the rate modes on
# backend-5a). The route's own stage repairs the rate modes; this one repairs
# shift mode on the same routes, to a margin of 10 ps, since the extraction
# read 5.1 ps less hold than the route's estimate on backend-5a. The delay
# cells go on the scan inputs' branches, which the rate modes do not time.
set hold_margin 10
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
# The data inputs' paths to D pins were repaired in rate64 (flow/port_hold.tcl).
leave_port_hold
set pre_hold [sta::worst_slack -corner fast -min]
set pre_setup [sta::worst_slack -corner slow -max]
set overflow 0
if {$pre_hold < $hold_margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  # with the global route stage's slew margin and its reason (flow/grt.tcl)
  set overflow [repair_on_route {
    repair_timing -hold -hold_margin $hold_margin
    repair_electrical 1 -slew_margin 31
  } $report_dir/grt_shift_congestion.rpt]
}

set hold [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]
set setup [sta::worst_slack -corner slow -max]
set report [open $report_dir/grt_shift.txt w]
puts $report [format "overflow            %8d" $overflow]
puts $report [format "hold WNS at fast    %8.1f ps (before repair %.1f)" $hold $pre_hold]
puts $report [format "hold TNS at fast    %8.1f ps" $hold_tns]
puts $report [format "setup WNS at slow   %8.1f ps (before repair %.1f)" $setup $pre_setup]
check_electrical grt_shift 1 $report
close $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/grt_shift_hold_paths.txt

if {$overflow > 0} {
  write_db $::env(FLOW_DIR)/10_2_grt_shift_failed.odb
  utl::error FLW 63 "shift-mode hold repair on the global route left overflow $overflow"
}

write_stage
