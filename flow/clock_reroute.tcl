# Clock nets of the routed cte routed again where a clock pin's slew is near the clock-pin limit
#
# The timer of the flow's stages does not apply the SDC's clock-path transition limit at clock pins: on
# backend-10's routed layout, with the rate64 SDC and the ECO's extraction, it counted no slew miss while a
# clock gate's CLK pin read 140.7 ps against the 60 ps limit. So no repair after the tree stage saw the clock
# pins, and the global route took one leaf net (clknet_leaf_20_core_clk, a BUFx24 and eight loads in a 19.7 x
# 9.2 um box) 30 um south and back, with 18.9 fF of wire where backend-9 had 7.1 fF.
#
# This stage reads the slew at every pin of each clock's network at both corners on the ECO's extraction,
# as the clock tree check does, and takes each net that drives a pin over the limit less a margin. Those nets
# lose their wires and are routed again by flow/clock_route.tcl in an openroad of its own, with every other wire
# held; flow/clock_route_check.tcl checks the new wires among all the others, and the nets are routed again
# away from what it finds. Their new wires come back into this database. Then the stage extracts the layout again
# and judges the new route, first net by net and then as a whole. A net whose route put one of its own pins over
# the limit is rejected (flow/clock_reroute_verdict.tcl), even where the count of pins over the limit fell. Where a
# net is rejected, the stage's make rule runs it again from its input layout, with the rejected nets held as they
# are, for up to three rounds. Where the third round still rejects a net, it keeps its input layout and warns with
# FLW-0127. Where the count of clock pins over the limit did not fall, or setup or hold
# in rate64 is negative, it keeps its input layout and the ECO's extraction too, and warns with FLW-0117 or
# FLW-0118. Either way it writes the counts, each routed net's worst pin and the layout it kept to
# clock_reroute_results.txt, which make check-clock-reroute judges among the own checks of make signoff, so that a
# route that did not help is a listed miss and the flow still goes on to the final layout and its sign-off. A
# layout with no pin over the margin passes through unchanged, with the new extraction.

source flow/common.tcl
# the layout and extraction that the stage keeps where its route does not help
set input_odb $::env(IN_ODB)
set input_spef $::env(FLOW_DIR)/11_2_eco.spef
source flow/vt_swap.tcl
source flow/wire_text.tcl
source flow/clock_network.tcl
source flow/clock_reroute_verdict.tcl
foreach variable {FLOW_SDC REROUTE_SPEF} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 110 "$variable is not set"
  }
}
# The free place for a cell nearest a point, within a window round it: {distance x y orient}, or {} where none
# is free. Cells, macros and placement blockages take up their boxes; each row's free gaps are searched.
proc free_place {block master x y window} {
  set width [$master getWidth]
  set height [$master getHeight]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window \
        && [$box yMin] < $y + $window} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set bottom [$row_box yMin]
    if {[$row_box yMax] - $bottom != $height || abs($bottom + $height / 2 - $y) > $window} {
      continue
    }
    set step [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set gaps {}
    foreach box $taken {
      lassign $box left - right top
      if {[lindex $box 1] < $bottom + $height && $top > $bottom} {
        lappend gaps [list $left $right]
      }
    }
    set from [expr {max([$row_box xMin], $x - $window)}]
    set to [expr {min([$row_box xMax], $x + $window)}]
    foreach box [lsort -integer -index 0 $gaps] {
      lassign $box left right
      if {$left > $from} {
        set best [nearest_in_gap $best $from [expr {min($left, $to)}] $origin $step $width $height $x $y \
          $bottom [$row getOrient]]
      }
      set from [expr {max($from, $right)}]
    }
    set best [nearest_in_gap $best $from $to $origin $step $width $height $x $y $bottom [$row getOrient]]
  }
  return $best
}

# the site in a row's free gap nearest the point, where it is nearer than the best so far
proc nearest_in_gap {best from to origin step width height x y bottom orient} {
  set first [expr {$origin + int(ceil(double($from - $origin) / $step)) * $step}]
  set last [expr {$origin + int(floor(double($to - $width - $origin) / $step)) * $step}]
  if {$last < $first} {
    return $best
  }
  set left [expr {$origin + int(round(double($x - $width / 2 - $origin) / $step)) * $step}]
  set left [expr {min(max($left, $first), $last)}]
  set distance [expr {abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
  if {$best == {} || $distance < [lindex $best 0]} {
    return [list $distance $left $bottom $orient]
  }
  return $best
}

# margin below the limit (ps) at which a net is routed again
set margin 5.0

read_extracted_timing $::env(FLOW_DIR)/11_2_eco.spef $::env(FLOW_SDC)
if {![info exists ::clock_slew_limit]} {
  utl::error FLW 111 "$::env(FLOW_SDC) sets no clock_slew_limit"
}
set limit $::clock_slew_limit

# this round, and the nets that earlier rounds rejected, {net pin before after} each, which it leaves as they are
set round [expr {[info exists ::env(REROUTE_ROUND)] ? $::env(REROUTE_ROUND) : 1}]
set held_file $::env(FLOW_DIR)/clock_reroute_held.txt
set held {}
if {$round > 1} {
  if {![file readable $held_file]} {
    utl::error FLW 128 "round $round of the clock reroute has no $held_file"
  }
  set channel [open $held_file]
  set held [read $channel]
  close $channel
}
set held_names [lmap record $held {lindex $record 0}]

set report [open $report_dir/clock_reroute.txt [expr {$round == 1 ? "w" : "a"}]]
set before [clock_pin_slews]
puts $report "round               $round, nets held [llength $held_names]: $held_names"
puts $report [format "clock pins          %8d, limit %.1f ps, nets routed again above %.1f ps" [llength $before] \
  $limit [expr {$limit - $margin}]]
set slew_before [dict create]
foreach entry $before {
  lassign $entry slew iterm
  dict set slew_before [iterm_name $iterm] $slew
}
set chosen {}
set over_before 0
foreach entry $before {
  if {[lindex $entry 0] > $limit} {
    incr over_before
  }
}
foreach entry $before {
  lassign $entry slew iterm
  if {$slew <= $limit - $margin} {
    break
  }
  set net [$iterm getNet]
  set is_held [expr {[lsearch -exact $held_names [$net getName]] >= 0}]
  puts $report [format "before %8.1f ps at %s on %s%s" $slew [iterm_name $iterm] [$net getName] \
    [expr {$is_held ? ", held" : ""}]]
  if {$is_held} {
    continue
  }
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] == "NULL"} {
    utl::error FLW 113 "[$net getName] is not a routed signal net"
  }
  if {[lsearch -exact $chosen [$net getName]] < 0} {
    lappend chosen [$net getName]
  }
}
puts $report "nets routed again   [llength $chosen]: $chosen"

set routed_nets {}
set halves [dict create]
if {[llength $chosen] > 0} {
  # A long net with one load is not mended by its route alone. The core tree's root net, 105 um from the clock
  # switch's buffer to the tree's first buffer before the tree stage took a repeater, read 64.6 ps at its load when
  # routed again on its M4 track (backend-10r); held to M6 and M7 by blockages below, the wire ran among held
  # wires with 20.6 fF of coupling for 3.4 and the load read 104.2 ps (trial on backend-10). So a chosen net
  # with one load more than 80 um from its driver gets a repeater, a copy of the load's cell, at the free place
  # in the rows nearest the midpoint, and both halves are routed. The route below reads the database with them.
  set dbu [$block getDbUnitsPerMicron]
  set repeated {}
  foreach name $chosen {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    lassign $iterms driver load
    if {![$driver isOutputSignal]} {
      lassign $iterms load driver
    }
    set box [[$driver getInst] getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    set box [[$load getInst] getBBox]
    set x2 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y2 [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x1 - $x2) + abs($y1 - $y2) <= 80 * $dbu} {
      continue
    }
    set master [[$load getInst] getMaster]
    set place [free_place $block $master [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {20 * $dbu}]]
    if {$place == {}} {
      utl::error FLW 126 "no free place for a repeater within 20 um of the middle of $name"
    }
    lassign $place - x y orient
    set repeater [odb::dbInst_create $block $master ${name}_repeater]
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set half [odb::dbNet_create $block ${name}_repeated]
    $half setSigType [$net getSigType]
    foreach mterm [$master getMTerms] {
      set iterm [$repeater findITerm [$mterm getName]]
      switch [$mterm getSigType] {
        POWER {$iterm connect [$block findNet VDD]}
        GROUND {$iterm connect [$block findNet VSS]}
        default {
          if {[$mterm getIoType] == "INPUT"} {
            $iterm connect $net
          } else {
            $iterm connect $half
          }
        }
      }
    }
    $load disconnect
    $load connect $half
    puts $report [format "repeater %s (%s) at %.3f %.3f um, %s, on %s; its load on %s" [$repeater getName] \
      [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $name [$half getName]]
    lappend repeated [$half getName]
    dict set halves $name [$half getName]
  }
  if {$repeated != {}} {
    set ::env(IN_ODB) $::env(FLOW_DIR)/11_4_repeated.odb
    write_db $::env(IN_ODB)
  }

  # The route, in an openroad of its own (flow/clock_route.tcl), then the check of its wires among all the others
  # (flow/clock_route_check.tcl), in another. Where the route leaves violations, the other nets that they name are
  # routed again too. Where the check finds a violation, the next route gets a blockage on the violation's layer
  # over its box and 0.03 um round it, so that the routed net keeps the spacing there from the held wire (M3's
  # corner spacing is 0.02 um). Routing the held nets of the check's violations too did not end: on backend-10's
  # route, the two held nets of the leaf net's corner spacings, routed with it, left corner spacings against
  # three more held nets. The route runs up to three times.
  set nets_file $::env(FLOW_DIR)/clock_reroute_nets.txt
  set wires_file $::env(FLOW_DIR)/clock_reroute_wires.txt
  set blockages_file $::env(FLOW_DIR)/clock_reroute_blockages.txt
  set drc_file $report_dir/clock_route_drc.rpt
  set check_file $report_dir/clock_route_check.rpt
  set ::env(REROUTE_NETS) $nets_file
  set ::env(REROUTE_WIRES) $wires_file
  set ::env(REROUTE_BLOCKAGES) $blockages_file
  set ::env(ROUTE_CHECK_REPORT) $check_file
  set routed_nets [concat $chosen $repeated]
  set blockages {}
  set bloat 0.03
  for {set attempt 1} {1} {incr attempt} {
    set channel [open $nets_file w]
    puts $channel [join $routed_nets \n]
    close $channel
    set channel [open $blockages_file w]
    foreach blockage $blockages {
      puts $channel $blockage
    }
    close $channel
    file delete -force $wires_file $drc_file $check_file
    set log $::env(FLOW_DIR)/logs/11_4_round${round}_clock_route_$attempt.log
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $log \
      flow/clock_route.tcl > [file rootname $log].out 2>@1} message]
    puts $report "route $attempt: [llength $routed_nets] nets, [llength $blockages] blockages,\
      [expr {$failed ? "failed" : "clean"}]"
    if {$failed} {
      set added {}
      if {[file exists $drc_file] && $attempt < 3} {
        set channel [open $drc_file]
        set text [read $channel]
        close $channel
        # the reports give the database's names, brackets escaped as findNet takes them
        foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
          set net [$block findNet $name]
          if {$net != "NULL" && ![$net isSpecial] && [lsearch -exact $routed_nets $name] < 0 \
              && [lsearch -exact $added $name] < 0 && [lsearch -exact $held_names $name] < 0} {
            lappend added $name
          }
        }
      }
      if {$added == {}} {
        utl::error FLW 114 "the route of the chosen clock nets failed, see $log: $message"
      }
      puts $report "  held nets in its violations, routed again too: $added"
      lappend routed_nets {*}$added
      continue
    }
    set check_log $::env(FLOW_DIR)/logs/11_4_round${round}_clock_route_check_$attempt.log
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $check_log \
        flow/clock_route_check.tcl > [file rootname $check_log].out 2>@1} message] \
        || ![file readable $check_file]} {
      utl::error FLW 121 "the check of the route's wires failed, see $check_log: $message"
    }
    set channel [open $check_file]
    set text [string trim [read $channel]]
    close $channel
    if {![regexp {violations naming a routed net: (\d+)$} $text - found]} {
      utl::error FLW 122 "$check_file does not end in its count"
    }
    puts $report "check $attempt: $found violations naming a routed net"
    if {$found == 0} {
      break
    }
    set boxes [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
    if {[llength $boxes] != 6 * $found} {
      utl::error FLW 124 "[expr {[llength $boxes] / 6}] boxes read from $check_file for $found violations"
    }
    if {$attempt >= 3} {
      utl::error FLW 123 "the route of the chosen clock nets left violations after route $attempt, see $check_file"
    }
    foreach {- x1 y1 x2 y2 layer} $boxes {
      set blockage [list $layer {*}[lmap value [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] \
        [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]] {format %.3f $value}]]
      puts $report "  blockage for the next route: $blockage um"
      lappend blockages $blockage
    }
  }
  set channel [open $wires_file]
  set wires [read $channel]
  close $channel
  set routed {}
  foreach entry [split [string trim $wires] \n] {
    lassign $entry name steps
    set net [$block findNet $name]
    if {$net == "NULL" || [lsearch -exact $routed_nets $name] < 0} {
      utl::error FLW 115 "$wires_file names $name, which was not chosen"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # routed with the default rule (flow/clock_route.tcl)
    $net setNonDefaultRule NULL
    wire_from_text $net $steps
    lappend routed $name
  }
  if {[lsort $routed] != [lsort $routed_nets]} {
    utl::error FLW 116 "$wires_file holds wires for [llength $routed] of [llength $routed_nets] nets"
  }
}

write_stage

# timing on a new extraction, read in an openroad of its own (flow/clock_reroute_check.tcl): read again into
# this session, the extraction left every clock pin's slew as before the route (backend-10, where the new
# extraction gave the leaf net 8.7 fF for 18.9)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REROUTE_SPEF)
close $report
set results $::env(FLOW_DIR)/clock_reroute_results.txt
set slews_file $::env(FLOW_DIR)/clock_reroute_slews.txt
file delete -force $results $slews_file
set ::env(CHECK_IN_ODB) $::env(OUT_ODB)
set ::env(REROUTE_MARGIN) $margin
set ::env(REROUTE_SLEWS) $slews_file
set check_log $::env(FLOW_DIR)/logs/11_4_round${round}_clock_reroute_check.log
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $check_log \
    flow/clock_reroute_check.tcl > [file rootname $check_log].out 2>@1} message] || ![file readable $results] \
    || ![file readable $slews_file]} {
  utl::error FLW 119 "the timing of the rerouted layout failed, see $check_log: $message"
}
set channel [open $results]
lassign [read $channel] over wns hold
close $channel
if {![string is integer -strict $over] || ![string is double -strict $wns] || ![string is double -strict $hold]} {
  utl::error FLW 120 "unreadable results in $results"
}

# slews after the route
set channel [open $slews_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set slew_after [dict create]
foreach line $lines {
  # split on blanks, not as a Tcl list, so that the backslashes of escaped names stay
  if {![regexp {^(\S+) (\S+) (\S+)$} $line - pin slew net] || ![string is double -strict $slew]} {
    utl::error FLW 129 "unreadable line in $slews_file: $line"
  }
  dict set slew_after $pin [list $slew $net]
}

# load pins of each routed net
# A repeated net is judged by its name before the route, with the loads of its second half and the repeater's
# input, which is a new pin. A net routed only for a violation of the route has no clock pin and no verdict.
set routes [dict create]
foreach name $routed_nets {
  if {$name in [dict values $halves]} {
    continue
  }
  set nets [list $name]
  if {[dict exists $halves $name]} {
    lappend nets [dict get $halves $name]
  }
  set pins {}
  foreach net_name $nets {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [iterm_name $iterm]
      set was [expr {[dict exists $slew_before $pin] ? [dict get $slew_before $pin] : {}}]
      if {![dict exists $slew_after $pin]} {
        if {$was ne {}} {
          utl::error FLW 129 "$pin of $name read $was ps before the route and has no slew after it"
        }
        continue
      }
      lassign [dict get $slew_after $pin] slew on
      if {$on ne $net_name} {
        utl::error FLW 129 "$slews_file puts $pin on $on, this layout on $net_name"
      }
      lappend pins [list $pin $was $slew]
    }
  }
  if {[llength $pins] > 0} {
    dict set routes $name $pins
  } elseif {$name in $chosen} {
    utl::error FLW 129 "no load of the chosen net $name has a slew after the route"
  }
}

# verdict on each net
if {[catch {clock_reroute_verdict $limit $routes} rejected]} {
  utl::error FLW 129 "no verdict on the routed nets: $rejected"
}
set report [open $report_dir/clock_reroute.txt a]
dict for {name pins} $routes {
  lassign [clock_reroute_worst_pin $limit $pins] pin was slew
  puts $report [format "net %s, worst pin %s: %s before, %.2f ps after, route %s" $name $pin \
    [expr {$was eq {} ? "new" : [format "%.2f ps" $was]}] $slew \
    [expr {[dict exists $rejected $name] ? "rejected" : "passed"}]]
}

# next round, from the input layout
# The stage's make rule starts it in a new openroad once this one has ended, so that two rounds never hold the
# layout in memory at once (a round peaked at 20.7 GB on backend-11). This round's output is written again there.
if {[dict size $rejected] > 0 && $round < 3} {
  dict for {name record} $rejected {
    lappend held [list $name {*}$record]
  }
  close $report
  set channel [open $held_file w]
  puts $channel $held
  close $channel
  set channel [open $::env(FLOW_DIR)/clock_reroute_round.txt w]
  puts $channel [expr {$round + 1}]
  close $channel
  exit
}

# last round's verdict, then the whole layout
# Pins left over the limit on a kept route are for the clock tree check to judge.
set reasons {}
if {[dict size $rejected] > 0} {
  utl::warn FLW 127 "the route of [dict keys $rejected] put a pin over the $limit ps limit in round $round, the\
    last, see clock_reroute.txt; the input layout is kept"
  lappend reasons "the route of [dict keys $rejected] put a pin over the limit in round $round"
} else {
  if {$over > 0 && $over >= $over_before} {
    utl::warn FLW 117 "$over clock pins over the $limit ps limit after the reroute, $over_before before it,\
      see clock_reroute.txt; the input layout is kept"
    lappend reasons "$over clock pins over the limit after the reroute, $over_before before it"
  }
  if {$wns < 0 || $hold < 0} {
    utl::warn FLW 118 [format "rate64 setup %.1f ps or hold %.1f ps negative after the reroute; the input layout\
      is kept" $wns $hold]
    lappend reasons [format "rate64 setup %.1f ps, hold %.1f ps after the reroute" $wns $hold]
  }
}
set kept [expr {[llength $chosen] > 0 ? "rerouted" : "unchanged"}]
if {$reasons != {}} {
  set kept input
  file copy -force $input_odb $::env(OUT_ODB)
  file copy -force $input_spef $::env(REROUTE_SPEF)
}
puts $report "layout kept         $kept[expr {$reasons == {} ? "" : ": [join $reasons {; }]"}]"
close $report

# results
# Written as plain words, not as Tcl lists, so that a pin name keeps its backslashes for the check.
set channel [open $results w]
puts $channel "rounds $round limit $limit over_before $over_before over_after $over setup_after $wns\
  hold_after $hold kept $kept"
foreach record $held {
  lassign $record name pin was slew
  puts $channel "net $name pin $pin before [expr {$was eq {} ? "-" : $was}] after $slew route rejected"
}
dict for {name pins} $routes {
  lassign [clock_reroute_worst_pin $limit $pins] pin was slew
  if {[dict exists $rejected $name]} {
    set route rejected
  } elseif {$kept eq "rerouted"} {
    set route kept
  } else {
    set route dropped
  }
  puts $channel "net $name pin $pin before [expr {$was eq {} ? "-" : $was}] after $slew route $route"
}
close $channel
