# Route of chosen clock nets on the routed cte, every other wire held, in an openroad without the timing
# libraries (flow/pin_access.tcl says why). It writes the new wires of those nets to a file, and
# flow/clock_reroute.tcl puts them into the routed database.
#
# The detailed router cannot route a few nets of a routed block alone: given the whole block it builds its
# windows over the whole die and keeps a quarter of them at once, so that a route of a few nets needs as
# much memory as the first route (runs/eco_memory.rst), and it moves the wires of other nets near the ones
# it routes. Here every other net is made special, with its wires as special wires of the same shapes, so
# that the router sees them as fixed shapes and routes the chosen nets alone. This database is thrown
# away; only the chosen nets' wires leave it.

foreach variable {IN_ODB FLOW_DIR REROUTE_NETS REROUTE_WIRES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 130 "$variable is not set"
  }
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set report_dir $::env(FLOW_DIR)/reports
source flow/pin_access.tcl
source flow/wire_text.tcl

set channel [open $::env(REROUTE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set chosen [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 131 "net $name is not in $::env(IN_ODB)"
  }
  dict set chosen $name $net
}
if {[dict size $chosen] == 0} {
  utl::error FLW 132 "$::env(REROUTE_NETS) names no net"
}

# every other net held: its wire becomes special wires of the same shapes
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $chosen [$net getName]]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    # The tree's double-spacing rule left shorts on M6 against held wires in every round of a trial route of the
    # root net (backend-10); the net takes the default rule.
    $net setNonDefaultRule NULL
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] == "rect"} {
        lassign $shape - layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      } else {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
  incr held
}
puts "held nets: $held with $held_shapes shapes; nets to route: [dict size $chosen]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Access points that the database holds from the first route: with them, the router crashed at its end, in
# writing its own access points back (odb::dbITerm::setAccessPoint, three trial routes of backend-10); with them
# deleted it ended normally. The router finds its access points again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
set swapped [m2_access_swap $block]
# The global route sets the grid of the detailed router, but its guides for the chosen nets are not used: the
# global router does not count the held wires, so its guides crossed places that they fill, and the detailed
# router, which starts from its guides, left shorts there (1 to 12 violations after 20 rounds in five trial
# routes of backend-10). Each chosen net's guides are instead, on every layer, a box 2 um larger than each of
# its cells, and on the top two layers, whose wires have the least resistance, the box of all its cells 8 um
# larger on every side, all held to the die. The router then finds a way round the held wires.
global_route -verbose
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set guide_layers {}
set top_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend guide_layers $layer
    if {[$layer getRoutingLevel] >= $top_level - 1} {
      lappend top_layers $layer
    }
  }
}
proc guide_box {xs ys margin} {
  set die $::die
  return [odb::new_Rect [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
}
dict for {name net} $chosen {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set cell_box [guide_box [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]] [expr {2 * $dbu}]]
    foreach layer $guide_layers {
      odb::dbGuide_create $net $layer $layer $cell_box 0
    }
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set net_box [guide_box $xs $ys [expr {8 * $dbu}]]
  foreach layer $top_layers {
    odb::dbGuide_create $net $layer $layer $net_box 0
  }
}

# Blockages that flow/clock_reroute.tcl sets where the check of an earlier route of these nets found a violation
# against another net: one a line, the layer and the box in um.
if {[info exists ::env(REROUTE_BLOCKAGES)] && [file exists $::env(REROUTE_BLOCKAGES)]} {
  set channel [open $::env(REROUTE_BLOCKAGES)]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {$line == ""} {
      continue
    }
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer == "NULL" || [llength $line] != 5} {
      utl::error FLW 125 "unreadable blockage in $::env(REROUTE_BLOCKAGES): $line"
    }
    odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    puts "blockage at a violation of an earlier route: $line um"
  }
}

set drc $report_dir/clock_route_drc.rpt
file delete -force $drc
# The router stops after 20 rounds; one that has not converged by then leaves violations, and the script stops.
detailed_route -output_drc $drc -verbose 1 -droute_end_iter 20
puts "clock gates back on the kit's masters: [m2_access_restore $swapped]"

# The router writes its report only where violations are left.
if {[file exists $drc] && [file size $drc] > 0} {
  utl::error FLW 133 "the route of the chosen nets left violations, see $drc"
}
set channel [open $::env(REROUTE_WIRES).tmp w]
dict for {name net} $chosen {
  if {[$net getWire] == "NULL"} {
    utl::error FLW 134 "net $name has no wire after the route"
  }
  puts $channel [list $name [wire_text [$net getWire]]]
}
close $channel
file rename -force $::env(REROUTE_WIRES).tmp $::env(REROUTE_WIRES)
