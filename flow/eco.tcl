# Timing ECO of the routed cte: setup and hold that miss on the extracted layout are repaired,
# the changed cells legalised, their nets routed again by the incremental global route and the
# detailed router, and the timing read again on a new extraction. A routed database that meets
# both passes through unchanged.

source flow/common.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# the global route stage's layer adjustments, so that the rerouted nets see the same capacity
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
if {![grt::have_routes]} {
  utl::error FLW 80 "$::env(IN_ODB) holds no global route"
}

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

extract $::env(FLOW_DIR)/11_2_eco_in.spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
check_constraints
set_propagated_clock [all_clocks]
set pre_setup [sta::worst_slack -corner slow -max]
set pre_hold [sta::worst_slack -corner fast -min]

set violations 0
if {$pre_setup < 0 || $pre_hold < 0} {
  global_route -start_incremental
  if {$pre_setup < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  if {[sta::worst_slack -corner fast -min] < 0} {
    # delay cells for hold, as at the tree and global route stages
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin 5
  }
  detailed_placement -max_displacement {100 100}
  check_legal
  global_connect
  global_route -end_incremental -verbose

  set route_args {}
  if {$::env(DRT_END_ITERATION) != ""} {
    lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
  }
  # On a routed block the router can stop with DRT-1231, a pin without an access point, on a net
  # that the repair did not touch. That net's wires are taken up and the route is run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1 \
      {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 5 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      utl::error FLW 82 "ECO detailed route, attempt $attempt: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL" || [[$iterm getNet] getWire] == "NULL"} {
      utl::error FLW 83 "ECO detailed route: $pin_name has no access point and no wire to take up"
    }
    utl::info FLW 84 "ECO detailed route, attempt $attempt: $pin_name has no access point; the wires of\
      [[$iterm getNet] getName] are taken up"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  if {![file readable $report_dir/eco_drc.rpt]} {
    utl::error FLW 81 "the router wrote no violation report"
  }
  set drc [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# The database is written before extraction, which drops the router's patches.
write_stage

extract $::env(FLOW_DIR)/11_2_eco.spef
set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]

set report [open $report_dir/eco.txt w]
puts $report [format "router violations   %8d" $violations]
puts $report [format "setup WNS at slow   %8.1f ps (before the ECO %.1f)" $wns $pre_setup]
puts $report [format "setup TNS at slow   %8.1f ps" $tns]
puts $report [format "hold WNS at fast    %8.1f ps (before the ECO %.1f)" $hold $pre_hold]
puts $report [format "hold TNS at fast    %8.1f ps" $hold_tns]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco_hold_paths.txt
