# Hold ECO of the routed cte in shift mode, by Vt swaps of the cells that only the scan chains use

source flow/common.tcl
set_dont_use $::env(DONT_USE_CELLS)

source flow/vt_swap.tcl
# the timing ECO's extraction: the swaps here change no wire
read_extracted_timing $::env(FLOW_DIR)/11_2_eco.spef $::env(SHIFT_SDC)
set pre_setup [sta::worst_slack -corner slow -max]
set pre_hold [sta::worst_slack -corner fast -min]
set pre_hold_slow [sta::worst_slack -corner slow -min]

record_layout

# Cells that only the chains use: buffers and delay cells whose loads are all scan inputs (SI) of
# flops or other such cells. The rate modes hold scan_en low and time no SI pin, so a swap of one
# of these cannot cost them setup or hold, and the rate-mode ECO before this one stays as it was.
set chain_cells [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $chain_cells [$inst getName]]
        || ![regexp {^(HB[0-9]xp67|BUFx[0-9a-z]+)_ASAP7_75t_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set only_chain 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      if {!([[$iterm getMTerm] getName] == "SI" || [dict exists $chain_cells [$load getName]])} {
        set only_chain 0
        break
      }
    }
    if {$only_chain && $loads > 0} {
      dict set chain_cells [$inst getName] 1
      set changed 1
    }
  }
}
puts "cells that only the chains use: [dict size $chain_cells]"

set hold_target 2.0
set hold_setup_margin 2.0
set swaps 0
if {[sta::worst_slack -min] < $hold_target && [dict size $chain_cells] > 0} {
  # wires detached during the swaps, as in the timing ECO
  set detached [detach_wires]
  set swaps [hold_vt_swaps $hold_target $hold_setup_margin 10 $chain_cells]
  attach_wires $detached
}
set swapped [layout_kept]

write_stage

set hold [sta::worst_slack -corner fast -min]
set hold_tns [sta::total_negative_slack -corner fast -min]
set hold_slow [sta::worst_slack -corner slow -min]
set setup [sta::worst_slack -corner slow -max]
set report [open $report_dir/eco_shift.txt w]
puts $report [format "chain-only cells    %8d" [dict size $chain_cells]]
puts $report [format "Vt swaps            %8d" [llength $swapped]]
puts $report [format "hold WNS at fast    %8.1f ps (before the ECO %.1f)" $hold $pre_hold]
puts $report [format "hold TNS at fast    %8.1f ps" $hold_tns]
puts $report [format "hold WNS at slow    %8.1f ps (before the ECO %.1f)" $hold_slow $pre_hold_slow]
puts $report [format "setup WNS at slow   %8.1f ps (before the ECO %.1f)" $setup $pre_setup]
foreach line $swapped {
  puts $report "swapped $line"
}
close $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/eco_shift_hold_paths.txt
