# Timing ECO of the routed cte. Setup and hold that miss on the extracted layout are repaired by Vt
# swaps alone: the kit's Vt variants of a cell share its outline and pins, so the routed wires stay
# as they are and no net is routed again. Setup takes faster variants (the resizer's Vt swap), hold
# slower ones on the failing paths where setup allows. The timing is then read on a new
# extraction. A routed database that meets both passes through unchanged.
#
# Why no buffers and no detailed route: on backend-4i the ECO's detailed route of the routed block
# grew past the machine's 47 GB in its first round and was killed, at 14 and at 8 threads, where
# the first detailed route had peaked at 42.6 GB.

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
# Hold by Vt swaps: on each path that misses hold at FF by less than the target, from its end
# back, the first cell that has a slower Vt variant (SLVT to LVT, LVT to RVT) takes it, and keeps
# it if no slack at its pins falls, setup below the margin and hold at all. Paths are read
# again after each round, so a cell can step twice. On backend-5a's routed database this took
# the worst hold at FF from -11.2 to -3.8 ps with 28 swaps and setup unchanged; the path left
# over ends in an RVT inverter between two flops.
set hold_target 2.0
set hold_setup_margin 2.0
proc vt_variant {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> cell old]} {
    return NULL
  }
  return [$::db findMaster ${cell}_ASAP7_75t_$vt]
}
proc worst_pin_slack {cell property} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
proc hold_vt_swaps {target setup_margin rounds} {
  set slower [dict create SL L L R]
  set refused [dict create]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The timer's paths are gone after the first swap, so their cells are listed first.
    set path_cells {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $target -group_path_count 10000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set cells {}
      foreach point [lreverse [get_property $path points]] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set inst [sta::sta_to_db_inst $cell]
        if {[lsearch -exact $cells $inst] < 0} {
          lappend cells $inst $cell
        }
      }
      lappend path_cells $cells
    }
    set count 0
    foreach cells $path_cells {
      foreach {inst cell} $cells {
        set master [$inst getMaster]
        if {[dict exists $refused [$inst getName]] || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> vt]} {
          continue
        }
        set variant [vt_variant $master [dict get $slower $vt]]
        if {$variant == "NULL"} {
          dict set refused [$inst getName] 1
          continue
        }
        set hold_before [worst_pin_slack $cell slack_min]
        set setup_before [worst_pin_slack $cell slack_max]
        $inst swapMaster $variant
        if {[worst_pin_slack $cell slack_max] < min($setup_before, $setup_margin)
            || [worst_pin_slack $cell slack_min] < $hold_before} {
          $inst swapMaster $master
          dict set refused [$inst getName] 1
          continue
        }
        incr count
        break
      }
    }
    incr swaps $count
    puts [format "hold Vt swaps, round %d: %d, hold WNS at fast %.1f ps" $round $count \
      [sta::worst_slack -corner fast -min]]
    if {$count == 0} {
      break
    }
  }
  return $swaps
}

if {$pre_setup < 0 || $pre_hold < $hold_target} {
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
  if {$pre_setup < 0} {
    # The hold cells stay as they are: the resizer takes BUFx4 as a faster variant of HB4xp67,
    # which shares its outline but not its pins (seen on backend-4i).
    set_dont_touch [get_cells -quiet -filter "ref_name =~ HB*"]
    repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap
  }
  if {[sta::worst_slack -corner fast -min] < $hold_target} {
    hold_vt_swaps $hold_target $hold_setup_margin 10
  }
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
