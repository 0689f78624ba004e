# Timing ECO of the routed cte. Setup that misses on the extracted layout is repaired by Vt swaps
# alone: the kit's Vt variants of a cell share its outline and pins, so the routed wires stay as
# they are and no net is routed again. The timing is then read on a new extraction. A routed
# database that meets setup passes through unchanged.
#
# Why no buffers and no detailed route: on backend-4i the ECO's detailed route of the routed block
# grew past the machine's 47 GB in its first round and was killed, at 14 and at 8 threads, where
# the first detailed route had peaked at 42.6 GB. Hold misses are only reported here.

source flow/common.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  utl::error FLW 80 "$::env(IN_ODB) holds no global route"
}

# the detailed-route stage's extraction, read for each corner
set drt_spef $::env(FLOW_DIR)/11_drt.spef
if {![file readable $drt_spef]} {
  utl::error FLW 81 "$drt_spef, the detailed-route stage's extraction, is missing"
}
read_spef -corner slow $drt_spef
read_spef -corner fast $drt_spef
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
check_constraints
set_propagated_clock [all_clocks]
set pre_setup [sta::worst_slack -corner slow -max]
set pre_hold [sta::worst_slack -corner fast -min]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    dict set routed [$net getName] 1
  }
}
if {$pre_setup < 0} {
  # The resizer marks the swapped cells' nets for the global router, which must be started for it
  # (without it the swap crashed in the router's callback). That callback also destroys the
  # detailed wires of each net that it marks: on backend-4i, 12 nets were left without wires. So
  # every wire is detached from its net during the repair and attached again after it.
  global_route -start_incremental
  set detached {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_detach $wire
      lappend detached $wire $net
    }
  }
  # The hold cells stay as they are: the resizer takes BUFx4 as a faster variant of HB4xp67,
  # which shares its outline but not its pins (seen on backend-4i).
  set_dont_touch [get_cells -quiet -filter "ref_name =~ HB*"]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap
  foreach {wire net} $detached {
    odb::dbWire_attach $wire $net
  }
}

# Every net that was routed must still be.
set lost {}
foreach net_name [dict keys $routed] {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    lappend lost $net_name
  }
}
if {[llength $lost] > 0} {
  utl::error FLW 83 "ECO: [llength $lost] nets lost their wires, first [lrange $lost 0 4]"
}

# Every swap must be to the same cell in another Vt (the name up to its _ASAP7_75t_ suffix), with
# the same outline, or the routed wires would no longer fit its pins.
set swapped {}
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] == $before} {
    continue
  }
  set old [$db findMaster $before]
  regsub {_ASAP7_75t_[A-Z]+$} $before {} old_cell
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} new_cell
  if {$old_cell != $new_cell || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 82 "ECO: [$inst getName] changed from $before to [$master getName], not a Vt variant"
  }
  lappend swapped "[$inst getName] $before [$master getName]"
}

write_stage

# timing on a new extraction of the same wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/11_2_eco.spef
read_spef -corner slow $::env(FLOW_DIR)/11_2_eco.spef
read_spef -corner fast $::env(FLOW_DIR)/11_2_eco.spef
set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]

set report [open $report_dir/eco.txt w]
puts $report [format "Vt swaps            %8d" [llength $swapped]]
puts $report [format "setup WNS at slow   %8.1f ps (before the ECO %.1f)" $wns $pre_setup]
puts $report [format "setup TNS at slow   %8.1f ps" $tns]
puts $report [format "hold WNS at fast    %8.1f ps (before the ECO %.1f)" $hold $pre_hold]
puts $report [format "hold TNS at fast    %8.1f ps" $hold_tns]
foreach line $swapped {
  puts $report "swapped $line"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco_hold_paths.txt
report_checks -path_delay max -corner slow -fields {cap slew fanout} > $report_dir/eco_worst_path.txt
