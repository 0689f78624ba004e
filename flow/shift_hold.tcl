# Hold repair of cte in shift mode, after the clock trees

source flow/common.tcl
# layer RC fitted to the extraction
source flow/layer_rc.tcl
source flow/port_hold.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set ::clock_tree_built 1
# The flow's constraint check is written for the rate modes, whose SDC the
# other stages read, so it is not run on this one.
read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
# The data inputs' paths to D pins are left to the rate-mode repairs (flow/port_hold.tcl).
leave_port_hold
estimate_parasitics -placement

# Worst hold slack at FF from the registers of one set to those of the other,
# or an empty string when shift mode times no such path
proc hold_slack {from to} {
  set paths [find_timing_paths -path_delay min -corner fast -from $from -to $to]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set pre_hold [sta::worst_slack -corner fast -min]
set pre_setup [sta::worst_slack -corner slow -max]

# APB tree delay
# While shifting, scan_clk reaches the APB registers through the APB clock mux
# and a small tree, and the core registers through the switch and the core
# tree, some 300 ps later. A chain link from an APB register to a core
# register then misses hold by about that much. We delay the APB tree at its
# root with hold buffers until the two trees meet, which costs a few cells
# where repair would string several on every such link. Shift mode times no
# D pin of a scan flop, so only chain links count here.
set apb_root [[pin [$block findInst u_pclk_mux/u_mux] Y] getNet]
lassign [[pin [$block findInst u_pclk_mux/u_mux] Y] getAvgXY] found root_x root_y
set apb_registers {}
set core_registers {}
foreach register [all_registers] {
  if {[string match u_apb/* [get_full_name $register]]} {
    lappend apb_registers $register
  } else {
    lappend core_registers $register
  }
}
# With no link from the core to the APB registers, nothing bounds the delay
# from that side; with none from the APB registers, nothing needs it.
proc link_slacks {apb_registers core_registers} {
  set to_core [hold_slack $apb_registers $core_registers]
  set to_apb [hold_slack $core_registers $apb_registers]
  if {$to_apb eq ""} {
    set to_apb 1e9
  }
  if {$to_core eq ""} {
    set to_core 1e9
  }
  return [list $to_core $to_apb]
}
lassign [link_slacks $apb_registers $core_registers] to_core to_apb
puts [format "chain links at FF before the APB tree delay: APB to core %.1f ps, core to APB %.1f ps" $to_core $to_apb]
# The delay cells go between the mux and a clock buffer that drives the
# tree's long first wire. An HB4 on that wire gave the APB tree 118 ps of
# clock slew at TT on backend-4i.
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$apb_root getName] \
  -location [list [um $root_x] [um $root_y]] -buffer_name apb_tree_driver -net_name apb_tree_driver_net
# insert_buffer keeps the net on the load side, so the delay cells go on the
# mux's new output net each time.
foreach iterm [$apb_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set delays 0
while {$to_core < 10.0 && $to_apb > 40.0 && $delays < 40} {
  incr delays
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [[[pin [$block findInst u_pclk_mux/u_mux] Y] getNet] getName] \
    -location [list [um $root_x] [um $root_y]] -buffer_name apb_tree_delay_$delays \
    -net_name apb_tree_delay_net_$delays
  estimate_parasitics -placement
  lassign [link_slacks $apb_registers $core_registers] to_core to_apb
}
puts [format "APB tree delayed by %d buffers: hold APB to core %.1f ps, core to APB %.1f ps" $delays $to_core $to_apb]

# The driver takes the smallest size whose loads see at most 54 ps at SS. If
# none does, a repeater halfway to the farthest load splits the wire (at the
# mux, a BUFx24 left 114.6 ps at the tree's first buffer on backend-5a).
proc worst_load_slew {driver} {
  estimate_parasitics -placement
  set worst {0.0 {}}
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
      if {[string is double -strict $slew] && $slew > [lindex $worst 0]} {
        set worst [list $slew $iterm]
      }
    }
  }
  return $worst
}

foreach size {BUFx12f BUFx16f BUFx24} {
  $driver swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
  lassign [worst_load_slew $driver] worst far
  if {$worst <= 54.0} {
    break
  }
}
if {$worst > 54.0} {
  lassign [$driver getLocation] x1 y1
  lassign [$far getAvgXY] found x2 y2
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [[[$driver findITerm Y] getNet] getName] \
    -location [list [um [expr {($x1 + $x2) / 2}]] [um [expr {($y1 + $y2) / 2}]]] -buffer_name apb_tree_repeater
  set before $worst
  lassign [worst_load_slew $driver] worst far
  puts [format "APB tree repeater: %.1f ps at the driver's loads, %.1f before" $worst $before]
}
puts [format "APB tree driver %s, %.1f ps at its loads" [[$driver getMaster] getName] $worst]

# chains and the rest
# delay cells for hold, as at the tree stage. The margin is 8 ps: the
# global-route stage repairs shift mode again on the routes, to 10 ps, and the
# ECO stage swaps Vt after the detailed route. At 20 ps (backend-5c) this stage
# put 9,908 delay cells on the chain links, and that run's detailed route
# left 8,321 violations after four rounds where backend-5a's, without them,
# left 1,511; at 8 ps, on the same tree, it put 3,383 cells and ended at
# +6.9 ps.
set hold_margin 8
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement
repair_electrical 1
legalize

# Legalisation can leave a repair's cell at the far end of a long wire: on backend-9 a hold buffer on chain 3's
# link to scan_out_buffer_3 read 362 ps after it, where design repair had seen none. So design repair runs again on
# the legal placement, at most three times, and the stage check below still fails on what is left.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  lassign [electrical_misses 1] slew capacitance
  if {$slew == 0 && $capacitance == 0} {
    break
  }
  puts "design repair again after legalisation: $slew slew and $capacitance capacitance misses"
  repair_electrical 1
  legalize
}
optimize_mirroring
check_legal
global_connect
check_supplies

estimate_parasitics -placement
set hold [sta::worst_slack -corner fast -min]
set setup [sta::worst_slack -corner slow -max]
set report [open $report_dir/shift_hold.txt w]
puts $report [format "APB tree delay      %8d buffers" $delays]
puts $report [format "hold WNS at fast    %8.1f ps (before repair %.1f)" $hold $pre_hold]
puts $report [format "setup WNS at slow   %8.1f ps (before repair %.1f)" $setup $pre_setup]
check_electrical shift_hold 1 $report
close $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/shift_hold_paths.txt

write_stage
