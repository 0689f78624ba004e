# Vt swaps for hold on a routed database, shared by the ECO stages. A swap keeps the cell's outline
# and pins, so no wire changes. hold_vt_swaps takes, on each path that misses hold at either corner
# by less than the target, from its end back, the first cell that has a slower Vt variant (SLVT to LVT,
# LVT to RVT), and keeps the swap if no slack at the cell's pins falls, setup below the margin and
# hold at all. Paths are read again after each round, so a cell can step twice. With a dict of
# instance names as allowed, only those cells are swapped.

# An extraction for both corners, and a mode's constraints against the built trees.
proc read_extracted_timing {spef sdc} {
  if {![file readable $spef]} {
    utl::error FLW 81 "$spef, the extraction that the ECO reads, is missing"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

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
proc hold_vt_swaps {target setup_margin rounds {allowed {}}} {
  set slower [dict create SL L L R]
  set refused [dict create]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The timer's paths are gone after the first swap, so their cells are listed first.
    set path_cells {}
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 10000 \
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
        if {[dict exists $refused [$inst getName]] || ![regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> vt]
            || ($allowed != {} && ![dict exists $allowed [$inst getName]])} {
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
    puts [format "hold Vt swaps, round %d: %d, hold WNS %.1f ps" $round $count [sta::worst_slack -min]]
    if {$count == 0} {
      break
    }
  }
  return $swaps
}


# Every wire off its net during the swaps, and back after them (see the timing ECO for why).
proc detach_wires {} {
  set detached {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_detach $wire
      lappend detached $wire $net
    }
  }
  return $detached
}

proc attach_wires {detached} {
  foreach {wire net} $detached {
    odb::dbWire_attach $wire $net
  }
}

# The masters and routed nets before the swaps, for layout_kept.
proc record_layout {} {
  set ::layout_masters [dict create]
  foreach inst [$::block getInsts] {
    dict set ::layout_masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::layout_routed {}
  foreach net [$::block getNets] {
    if {[$net getWire] != "NULL"} {
      lappend ::layout_routed [$net getName]
    }
  }
}

# Every net that was routed must still be, and every change of master must be to the same cell
# in another Vt (the name up to its _ASAP7_75t_ suffix), with the same outline, or the routed wires
# would no longer fit its pins. Returns the swaps, one "instance before after" each.
proc layout_kept {} {
  set lost {}
  foreach net_name $::layout_routed {
    set net [$::block findNet $net_name]
    if {$net == "NULL" || [$net getWire] == "NULL"} {
      lappend lost $net_name
    }
  }
  if {[llength $lost] > 0} {
    utl::error FLW 83 "ECO: [llength $lost] nets lost their wires, first [lrange $lost 0 4]"
  }
  set swapped {}
  foreach inst [$::block getInsts] {
    set before [dict get $::layout_masters [$inst getName]]
    set master [$inst getMaster]
    if {[$master getName] == $before} {
      continue
    }
    set old [$::db findMaster $before]
    regsub {_ASAP7_75t_[A-Z]+$} $before {} old_cell
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} new_cell
    if {$old_cell != $new_cell || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      utl::error FLW 82 "ECO: [$inst getName] changed from $before to [$master getName], not a Vt variant"
    }
    lappend swapped "[$inst getName] $before [$master getName]"
  }
  return $swapped
}
