# Global route of cte, with overflow and timing on the global route's parasitics

source flow/common.tcl
# layer RC fitted to the extraction
source flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# A quarter of M2 to M4 is kept back, as the platform does for every layer.
# With 0.15 there the global route came out clean, but the detailed router
# started from about 57,000 violations and still had 22,000 after two hours.
# M5 to M7 keep 0.10: the last overflow lies on M6 over macros, where no other
# horizontal layer is free, and by the tables' channels. A route with 0.15
# there left 1,558 units after five rip-up rounds where 0.25 left 5,158 (run
# backend-2), and on backend-4e's database 0.10 left 16 after twenty rounds
# where 0.15 left 86 (run backend-4f).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10

# route
# Congestion is allowed here so that the stage can report it. It fails below
# when any overflow is left, before detailed routing is started. A congestion
# map is kept every five rip-up rounds, since the router's log shows none. Up
# to 100 rounds: the router stops at the first round without overflow, and on
# backend-4a the overflow still fell between rounds 30 and 50.
pin_access
set first_overflow [route_overflow [list global_route -congestion_report_file $report_dir/grt_congestion.rpt \
  -congestion_report_iter_step 5 -congestion_iterations 100 -allow_congestion -verbose]]

# Everything after the route runs under one catch: a stage that stops there
# keeps its route and repairs in 10_grt_failed.odb, as backend-5b's did not
# when EST-0104 stopped it after 67 minutes of routing.
if {[catch {
  # timing on the global route
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  check_constraints
  set_propagated_clock [all_clocks]
  set pre_setup [sta::worst_slack -corner slow -max]
  set pre_hold [sta::worst_slack -corner fast -min]

  # repair on the global route's parasitics
  # Slew on the route's long nets, then setup and hold where they miss. Hold at
  # the fast corner reads worse here than on the placement estimate that the
  # tree stage repaired against: -93.5 ps at an SRAM's write data on run
  # backend-4f. repair_design ran for over an hour without finishing its first
  # pass on backend-4a, whose route had not cleared, and took 13 minutes with
  # the hold repair on backend-4f, whose route had. There a buffer that it put on
  # a long net of the upper pattern table found no site within the legaliser's
  # default reach of 27 um (DPL-0036), so the reach is raised to 100 um.
  # The global route's estimate reads less slew than the extraction: backend-5a's
  # route met the 320 ps limit on it, and sign-off read 376 pins over at SS on
  # the extraction, up to 415 ps. On backend-9, at the pins that this estimate
  # put above 200 ps, the extraction read a median of 1.07 times the estimate,
  # 1.33 at the 99th percentile and up to 1.44 (238 ps here, 340 ps extracted,
  # on a BUFx6f net of 31 loads in u_regs), and three pins ended over 320 ps.
  # 320 ps / 1.44 is 222 ps, so design repair here keeps a margin of 31%, and
  # the later route stages (port hold, shift hold) keep the same.
  set slew_margin 31
  # Hold at FF read 5.1 ps worse on the extraction than on this estimate on
  # backend-5a (-6.1 here, -11.2 at sign-off), and 12.4 ps worse here than on the
  # tree stage's placement estimate, so hold is repaired here to a 15 ps margin.
  set hold_margin 15
  set overflow [repair_on_route {
    repair_electrical 0 -slew_margin $slew_margin
    if {[sta::worst_slack -corner slow -max] < 0} {
      repair_timing -setup -setup_margin 5 -repair_tns 100
    }
    if {[sta::worst_slack -corner fast -min] < $hold_margin} {
      # delay cells for hold, as at the tree stage
      unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
      repair_timing -hold -hold_margin $hold_margin
    }
  } $report_dir/grt_congestion_repaired.rpt]

  # slew after the repairs' reroute
  # Setup and hold repair, legalisation and the reroute left 94 slew misses at SS
  # on backend-5a (up to 418 ps), so design repair runs once more on the new
  # routes.
  lassign [electrical_misses 0] slew capacitance
  if {$slew > 0 || $capacitance > 0} {
    puts "after the reroute: $slew slew and $capacitance capacitance misses"
    set overflow [repair_on_route {
      repair_electrical 0 -slew_margin $slew_margin
    } $report_dir/grt_congestion_electrical.rpt]
  }

  # hold after the design repair's second pass
  # On backend-5a the design repair's second pass and the port buffers came after
  # the hold repair, and the stage ended at -6.1 ps. Hold is repaired once more
  # here, to the same margin, and design repair follows its delay cells.
  if {[sta::worst_slack -corner fast -min] < $hold_margin} {
    set overflow [repair_on_route {
      repair_timing -hold -hold_margin $hold_margin
      repair_electrical 0 -slew_margin $slew_margin
    } $report_dir/grt_congestion_hold.rpt]
  }

  # clock drivers sized on the route
  # The tree stage sizes its drivers on the placement estimate, and backend-5a's
  # extraction still read 33 clock pins over the 60 ps limit at SS, worst 103.8
  # ps at a leaf buffer's input whose BUFx12f driver has six loads in a 38 x 21
  # um box: the route runs longer than the estimate's box. Each driver of a
  # clock net whose loads read more than 48 ps on the route takes the next size,
  # or two sizes above 70 ps (the extraction read up to 1.7 times the tree
  # stage's figure).
  # The sizings come last. After a swap of clock drivers outside the resizer,
  # legalisation and a new estimate, the resizer's next call stops with
  # EST-0104 (inconsistent parasitics state), whether the swap came before or
  # inside the incremental route and by swapMaster or replace_cell: backend-5b's
  # stage stopped so at its last hold repair, and three trials on backend-5a's
  # route did the same.
  set clock_sizes {BUFx12f BUFx16f BUFx24}
  set clock_swaps {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    if {$driver == {} || $worst <= 48.0
        || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName] -> size vt]} {
      continue
    }
    set index [lsearch -exact $clock_sizes $size]
    if {$index >= 0 && $index < [llength $clock_sizes] - 1} {
      set step [expr {$worst > 70.0 && $index < [llength $clock_sizes] - 2 ? 2 : 1}]
      lappend clock_swaps $driver [$db findMaster [lindex $clock_sizes [expr {$index + $step}]]_ASAP7_75t_$vt]
    }
  }
  set resized_clock [expr {[llength $clock_swaps] / 2}]
  puts "clock drivers upsized on the route: $resized_clock"

  # output port buffers
  # Design repair leaves the net from an output's port buffer to its pin alone,
  # and a buffer that placement left far from its pin drives that whole wire (two
  # BUFx2 at 347 and 367 ps on backend-5a, against the cells' 320 ps). Such a
  # buffer takes the next size until its output is within 290 ps, read as the
  # slew check reads it, with the test inputs free. Each size is read after the
  # swap, so this runs before the incremental route, as on backend-5a.
  set port_sizes {BUFx2 BUFx4f BUFx6f BUFx8 BUFx12f}
  set resized_ports 0
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "OUTPUT" || $net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} \
          [[$buffer getMaster] getName] -> size vt]} {
        continue
      }
      set pin [get_pins "[$buffer getName]/Y"]
      set index [lsearch -exact $port_sizes $size]
      while {$index >= 0 && $index < [llength $port_sizes] - 1
          && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 290.0} {
        incr index
        $buffer swapMaster [$db findMaster [lindex $port_sizes $index]_ASAP7_75t_$vt]
        incr resized_ports
      }
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Both sizings are legalised and routed again in one incremental route.
  set overflow [repair_on_route {
    foreach {driver master} $clock_swaps {
      $driver swapMaster $master
    }
  } $report_dir/grt_congestion_sizes.rpt]
  puts "output port buffers upsized: $resized_ports steps"

} message options]} {
  write_db $::env(FLOW_DIR)/10_grt_failed.odb
  return -options $options $message
}

set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]

set report [open $report_dir/grt.txt w]
puts $report [format "overflow            %8d (before repair %d)" $overflow $first_overflow]
puts $report [format "clock drivers upsized %6d" $resized_clock]
puts $report [format "setup WNS at slow   %8.1f ps (before repair %.1f)" $wns $pre_setup]
puts $report [format "setup TNS at slow   %8.1f ps" $tns]
puts $report [format "hold WNS at fast    %8.1f ps (before repair %.1f)" $hold $pre_hold]
puts $report [format "hold TNS at fast    %8.1f ps" $hold_tns]
# Slew and capacitance misses are reported here and repaired by the next stage,
# whose resizer runs in a session of its own: here the sizings above would stop
# it with EST-0104. Backend-5c's route left 19 slew misses after them.
lassign [electrical_misses 0] slew capacitance
puts $report [format "slew misses         %8d (repaired by the next stage)" $slew]
puts $report [format "capacitance misses  %8d" $capacitance]
close $report
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators > $report_dir/grt_electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/grt_setup_paths.txt
report_checks -path_delay max -corner slow -fields {cap slew fanout} > $report_dir/grt_worst_path.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/grt_hold_paths.txt
report_clock_skew > $report_dir/grt_skew.txt

# congestion map
set ::env(LAYOUT_IMAGE) $report_dir/grt_congestion.png
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(LAYOUT_IMAGE)
} false

# Detailed routing starts only from a global route without overflow and with
# setup about met, since it gains 20 to 45 ps over the global route's estimate.
if {$overflow > 0 || $wns < $::env(GRT_SETUP_FLOOR)} {
  write_db $::env(FLOW_DIR)/10_grt_failed.odb
  utl::error FLW 61 [format "global route: overflow %d, setup WNS %.1f ps at slow (floor %s ps)" \
    $overflow $wns $::env(GRT_SETUP_FLOOR)]
}

write_stage
