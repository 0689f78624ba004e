# Detailed route of cte, in an openroad without the timing libraries (flow/pin_access.tcl says why);
# flow/drt.tcl then reads the routed database for its extraction and timing.

foreach variable {IN_ODB OUT_ODB FLOW_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 72 "$variable is not set"
  }
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
source flow/pin_access.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  utl::error FLW 70 "$::env(IN_ODB) holds no global route"
}

set swapped [m2_access_swap $block]
puts "clock gates routed with M2 access to CLK and GCLK: [llength $swapped]"

# A set end iteration stops the router early, with what violations are left.
set route_args {}
if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) != ""} {
  lappend route_args -droute_end_iter $::env(DRT_END_ITERATION)
}
file delete -force $report_dir/drt_drc.rpt
detailed_route -output_drc $report_dir/drt_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$route_args

# The technology has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $report_dir/drt_antennas.txt

puts "clock gates back on the kit's masters: [m2_access_restore $swapped]"
write_db $::env(OUT_ODB)
