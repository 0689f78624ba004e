# Scan chains of cte ordered by clock net after the clock tree
#
# The scan stitch orders each chain by place, before the tree exists, so two flops that follow each other on a
# chain are often on different clock nets: a leaf buffer and a clock gate, or two gates. On backend-5b's tree 8,423
# of the 11,615 links joined different clock nets, and 3,970 of them took delay cells for shift-mode hold on
# backend-5d's route, against 1 of the 3,178 links within one net; about 530 of those cells stood in the west edge's
# pin band, where the detailed router could not finish. This stage orders each run of a chain between its lockup
# latches by clock net, the nets in the order in which the stitch meets them and the flops of each net in the
# stitch's order, so that a run changes clock net about once per net. A synchronizer's flops stay together in their
# order, and the last flop of each run stays last, so that the lockup latch keeps its clock and no chain ends on a
# synchronizer's first stage. On backend-5b's tree this took the links between nets from 8,423 to 822 and the scan
# flops' SI pins with less than 8 ps of shift-mode hold slack at FF from 3,015 to 239. The chains keep their
# lengths, ports and lockup latches. Design repair and setup repair in rate64 follow, since the longer links load
# the flops' functional outputs (four nets over the slew limit and -53.9 ps of setup there before the repair).

source flow/common.tcl
# layer RC fitted to the extraction
source flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

set chains 8

# The chain loads of a net: scan flop SI pins, lockup latch D pins and the scan_out buffers' inputs, found through
# the buffers that repairs put on the links. The buffers passed are added to the list named by buffers_var.
proc chain_loads {net buffers_var} {
  upvar 1 $buffers_var buffers
  set found {}
  set through {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set mterm [[$iterm getMTerm] getName]
    if {$mterm == "SI" || ([string match scan_lockup_* $name] && $mterm == "D")
        || ([string match scan_out_buffer_* $name] && $mterm == "A")} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend through $inst
    }
  }
  if {[llength $found] == 0} {
    foreach inst $through {
      set loads [chain_loads [[pin $inst Y] getNet] buffers]
      if {[llength $loads] > 0} {
        lappend buffers $inst
        set found [concat $found $loads]
      }
    }
  }
  return $found
}

proc clock_net {inst} {
  return [[[pin $inst CLK] getNet] getName]
}

proc sync_path {inst} {
  lassign [owner [$inst getName]] module path
  return [expr {$module == "cte_sync" ? $path : ""}]
}

# links between flops on different clock nets
proc net_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[clock_net [lindex $flops $i]] != [clock_net [lindex $flops [expr {$i - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set pre_setup [sta::worst_slack -corner slow -max]

set order_file [open $report_dir/scan_chains_reordered.txt w]
puts $order_file "# scan chain order after the clock tree, scan_in to scan_out; each SDFH inverts (QN)"
set changes_before 0
set changes_after 0
set reconnected 0
set link_buffers {}
for {set k 0} {$k < $chains} {incr k} {
  set net [port_net "scan_in\[$k\]"]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[pin [[lindex $loads 0] getInst] Y] getNet]
  }
  # runs between lockup latches: the net that starts each, its flops and the load that ends it
  set runs {}
  set start $net
  set flops {}
  while {1} {
    set loads [chain_loads $net link_buffers]
    if {[llength $loads] != 1} {
      utl::error FLW 100 "chain $k: [llength $loads] chain loads on [$net getName]"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      lappend runs [list $start $flops $load]
      break
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend runs [list $start $flops $load]
      set start [[pin $inst Q] getNet]
      set net $start
      set flops {}
      continue
    }
    if {[llength $flops] > 20000} {
      utl::error FLW 101 "chain $k does not end"
    }
    lappend flops $inst
    set net [[pin $inst QN] getNet]
  }

  foreach run $runs {
    lassign $run start flops end_load
    incr changes_before [net_changes $flops]
    # units: one flop, or a synchronizer's flops in their order
    set units {}
    set unit {}
    set unit_sync ""
    foreach flop $flops {
      set sync [sync_path $flop]
      if {$sync != "" && $sync == $unit_sync} {
        lappend unit $flop
        continue
      }
      if {[llength $unit] > 0} {
        lappend units $unit
      }
      set unit [list $flop]
      set unit_sync $sync
    }
    if {[llength $unit] > 0} {
      lappend units $unit
    }
    # the last unit stays last; the others go by clock net, in the order met
    set nets {}
    set by_net [dict create]
    foreach unit [lrange $units 0 end-1] {
      set key [clock_net [lindex $unit 0]]
      if {![dict exists $by_net $key]} {
        lappend nets $key
      }
      dict lappend by_net $key $unit
    }
    set ordered {}
    foreach key $nets {
      foreach unit [dict get $by_net $key] {
        lappend ordered {*}$unit
      }
    }
    if {[llength $units] > 0} {
      lappend ordered {*}[lindex $units end]
    }
    if {[llength $ordered] != [llength $flops]} {
      utl::error FLW 102 "chain $k: [llength $ordered] flops ordered of [llength $flops]"
    }
    incr changes_after [net_changes $ordered]

    set net $start
    foreach flop $ordered {
      set si [pin $flop SI]
      if {[$si getNet] != $net} {
        $si connect $net
        incr reconnected
      }
      set net [[pin $flop QN] getNet]
      puts $order_file "$k flop [$flop getName]"
    }
    if {[$end_load getNet] != $net} {
      $end_load connect $net
    }
    set end_inst [$end_load getInst]
    puts $order_file "$k [expr {[string match scan_lockup_* [$end_inst getName]] ? "lockup" : "buffer"}] [$end_inst getName]"
  }
}
close $order_file

# The buffers that drove only links now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach buffer [lsort -unique $link_buffers] {
    if {[lsearch -exact $link_buffers $buffer] < 0} {
      continue
    }
    set out [[pin $buffer Y] getNet]
    set used [expr {$out != "NULL" && [llength [$out getBTerms]] > 0}]
    if {$out != "NULL"} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          set used 1
        }
      }
    }
    if {!$used} {
      set link_buffers [lsearch -all -inline -not -exact $link_buffers $buffer]
      odb::dbInst_destroy $buffer
      if {$out != "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
  }
}

# repair of the functional nets that the links load, with the test inputs free
estimate_parasitics -placement
set reordered_setup [sta::worst_slack -corner slow -max]
repair_electrical 0
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100
}
legalize
check_legal
estimate_parasitics -placement

set report [open $report_dir/scan_reorder.txt w]
puts $report [format "links between clock nets %6d (stitch order %d)" $changes_after $changes_before]
puts $report [format "SI pins reconnected     %6d" $reconnected]
puts $report [format "link buffers removed    %6d" $removed]
puts $report [format "setup WNS at slow       %6.1f ps (before %.1f, after the new order %.1f)" \
  [sta::worst_slack -corner slow -max] $pre_setup $reordered_setup]
puts $report [format "hold WNS at fast        %6.1f ps" [sta::worst_slack -corner fast -min]]
check_electrical scan_reorder 0 $report
close $report

write_stage
