# Hold repair of cte in rate64 on the global route, for the data inputs' paths that shift mode times too

source flow/common.tcl
# layer RC fitted to the extraction
source flow/layer_rc.tcl
source flow/port_hold.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  utl::error FLW 91 "$::env(IN_ODB) holds no global route"
}

# The data inputs change port_hold_offset early (flow/port_hold.tcl), and
# hold is repaired to the margin of the shift-mode stage that follows, so that
# shift mode reads these paths as that stage leaves its own.
set hold_margin 10
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set pre_hold [sta::worst_slack -corner fast -min]
shift_port_hold lclk_hi
set pre_port_hold [sta::worst_slack -corner fast -min]
set pre_setup [sta::worst_slack -corner slow -max]
# The stage also repairs the slew that the global-route stage leaves after its
# last sizings (flow/grt.tcl). The incremental route moves hold again (-7.1 ps
# after a repair to 10 ps on backend-5a's route), so a second pass follows a
# miss of either.
set overflow 0
set passes 0
set pre_slew [lindex [electrical_misses 0] 0]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
while {$passes < 2 && $overflow == 0
    && ([sta::worst_slack -corner fast -min] < ($passes == 0 ? $hold_margin : 0.0)
        || [lindex [electrical_misses 0] 0] > 0)} {
  incr passes
  # with the global route stage's slew margin and its reason (flow/grt.tcl)
  set overflow [repair_on_route {
    repair_timing -hold -hold_margin $hold_margin
    repair_electrical 0 -slew_margin 31
  } $report_dir/grt_port_hold_congestion.rpt]
  puts [format "pass %d: hold WNS at fast %.1f ps with the inputs early" $passes [sta::worst_slack -corner fast -min]]
}
set port_hold [sta::worst_slack -corner fast -min]
shift_port_hold lclk_hi 1

set hold [sta::worst_slack -corner fast -min]
set setup [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set report [open $report_dir/grt_port_hold.txt w]
puts $report [format "overflow            %8d" $overflow]
puts $report [format "repair passes       %8d" $passes]
puts $report [format "slew misses before  %8d" $pre_slew]
puts $report [format "hold WNS at fast    %8.1f ps with the inputs %.0f ps early (before repair %.1f)" \
  $port_hold $port_hold_offset $pre_port_hold]
puts $report [format "hold WNS at fast    %8.1f ps (before repair %.1f)" $hold $pre_hold]
puts $report [format "setup WNS at slow   %8.1f ps (before repair %.1f)" $setup $pre_setup]
puts $report [format "setup TNS at slow   %8.1f ps" $tns]
check_electrical grt_port_hold 0 $report
close $report

if {$overflow > 0} {
  write_db $::env(FLOW_DIR)/10_1_grt_port_hold_failed.odb
  utl::error FLW 92 "rate-mode hold repair of the input paths on the global route left overflow $overflow"
}

write_stage
