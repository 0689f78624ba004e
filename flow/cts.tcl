# Clock trees of cte and the timing repair that follows them

source flow/common.tcl
# layer RC fitted to the extraction
source flow/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um, a mix of layers. The trees are
# routed mainly on M5 (19 ohm/um), and the tree builder sizes its levels from this.
set_wire_rc -clock -layer M5

set clock_buffer BUFx12f_ASAP7_75t_L
set root [[$block findInst u_clk_switch/u_root_or] findITerm Y]
set core_net [$root getNet]
set apb_net [[pin [$block findInst u_pclk_mux/u_mux] Y] getNet]

# Buffers, inverters and clock gates below a clock net, the nets between them,
# and the sink pins at the ends
proc tree_below {net} {
  set cells {}
  set sinks {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
        continue
      }
      lappend cells $inst
      if {$output != "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $cells $nets $sinks]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest arrival of a clock's rising edge at a pin, from its clock paths only
proc arrival {iterm clock} {
  # the path iterator reads arrivals as they stand, so bring timing up to date first
  sta::worst_slack -max
  set pin [get_pins [pin_name $iterm]]
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first " $clock ^ (clock prop)" [$path tag]] >= 0} {
      set value [sta::time_sta_ui [$path arrival]]
      if {$latest == {} || $value > $latest} {
        set latest $value
      }
    }
  }
  $paths finish
  if {$latest == {}} {
    utl::error FLW 50 "no $clock arrival at [pin_name $iterm]"
  }
  return $latest
}

proc mean_arrival {iterms clock} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival $iterm $clock]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# switch gates sized for the clock
# On backend-4i the link clock took 74 ps at SS from its pin to the root OR's
# output, of 358 ps to the latest register (limit 350). The gates take the x4
# cells of the same function: on the same placement the AND3x4 took 33.6 ps
# where the AND3x1 took 41.0. Their gating checks stay on the same pins.
foreach {name master} {u_clk_switch/u_hi_gate AND3x4_ASAP7_75t_SL u_clk_switch/u_lo_gate AND3x4_ASAP7_75t_SL
    u_clk_switch/u_root_or OR3x4_ASAP7_75t_SL} {
  [$block findInst $name] swapMaster [$db findMaster $master]
}
legalize

# switch at the link-clock pins
# Placement drew the switch 50 um north of the link-clock pins, towards its
# reset and test inputs, and the wire from the pin buffer added some 20 ps to
# the insertion delay at SS. Its cells, the scan gate aside, go beside the pins.
lassign [[$block findBTerm lclk_hi] getFirstPinLocation] found pin_x pin_y
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_switch/u_(hi|lo|root|test)_} [$inst getName]]} {
    $inst setLocation [expr {$pin_x - [dbu 8.0]}] $pin_y
  }
}
legalize

# The builder moves the driver of each root toward its sinks, which would take
# the root OR away from the link clock pins. The switch and the APB clock mux
# stay where placement put them.
foreach inst [$block getInsts] {
  if {[string match u_clk_switch/* [$inst getName]] || [string match u_pclk_mux/* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SRAM clock pins off the tree
# The builder puts SRAMs on a tree of their own and clocks them well before the
# registers. They are taken off here and come back behind buffers of their own.
set srams {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    $iterm disconnect
  }
}
if {[llength $srams] != 18} {
  utl::error FLW 51 "[llength $srams] SRAM clock pins on [$core_net getName], 18 expected"
}

# Cut a list of {pin x y} into groups of at most size pins, each within span um
# (half perimeter), by halving the longer side of the bounding box so that the
# groups come out near equal in count
proc clusters {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count == 1 || ($count <= $size && [um [expr {$width + $height}]] <= $span)} {
    return [list $sinks]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [clusters [lrange $sorted $cut end] $size $span]]
}

# The builder drops one of two sinks at the same point without a message, so
# a leaf that lands on another moves along by a site.
proc place_at {inst x y} {
  set x [expr {$x - $x % [dbu 0.054]}]
  set y [expr {$y - $y % [dbu 0.27]}]
  while {[info exists ::leaf_taken($x,$y)]} {
    incr x [dbu 0.054]
  }
  set ::leaf_taken($x,$y) 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_at_centre {inst cluster} {
  set x 0
  set y 0
  foreach sink $cluster {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  place_at $inst [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
}

proc sink_list {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# clock gates at the leaves
# A gate as synthesis gives it drives all registers of its enable, up to 2,048
# across half the die. The builder puts a tree below each gate and balances the
# gates against the free registers, so gated registers sit below two trees in
# series. Instead each gate is cloned, with the same enable and test enable,
# into one gate for every cluster of its registers, placed at the cluster's
# centre. A gate then takes the place of a leaf buffer, and one tree reaches
# every leaf. ICGx8DC has about the delay of a BUFx12f leaf at this load.
# With leaves of 32 registers within 40 um, 189 clock pins of backend-4i
# were over the 60 ps clock-path slew limit at SS, the logger's read
# registers first, so leaves are smaller.
set leaf_size 24
set leaf_span 32.0
# ICG* is on the dont-use list so that the resizer never brings in a clock
# gate of its own. The swap here keeps the kit's gate with the same pins and
# function (ENA and SE latched while CLK is low), only stronger, and every
# clone keeps its gate's ENA and SE nets, so each clone's gating check is
# timed like the original's in every mode.
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_R]
set gates {}
foreach iterm [$core_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set clones 0
set leaf_inputs {}
foreach gate $gates {
  lappend leaf_inputs [$gate findITerm CLK]
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [clusters [sink_list $gated_net] $leaf_size $leaf_span]
  $gate swapMaster $gate_master
  place_at_centre $gate [lindex $groups 0]
  for {set k 1} {$k < [llength $groups]} {incr k} {
    set clone [odb::dbInst_create $block $gate_master [$gate getName]_$k]
    set net [odb::dbNet_create $block [$gated_net getName]_$k]
    $net setSigType CLOCK
    foreach name {CLK ENA SE} {
      [$clone findITerm $name] connect [[$gate findITerm $name] getNet]
    }
    [$clone findITerm GCLK] connect $net
    lappend leaf_inputs [$clone findITerm CLK]
    foreach sink [lindex $groups $k] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    place_at_centre $clone [lindex $groups $k]
    incr clones
  }
}

# leaf buffers for the free registers
set free {}
foreach sink [sink_list $core_net] {
  if {![string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
    lappend free $sink
  }
}
set leaves 0
foreach group [clusters $free $leaf_size $leaf_span] {
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] core_leaf_$leaves]
  set net [odb::dbNet_create $block core_leaf_net_$leaves]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $core_net
  lappend leaf_inputs [$buffer findITerm A]
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  place_at_centre $buffer $group
  incr leaves
}
puts "clock gates: [llength $gates] cloned into [expr {[llength $gates] + $clones}]; leaf buffers: $leaves"

# leaf buffers for the APB registers
# Left to the builder, one leaf of the APB tree spanned 150 um across the north
# macro band, and its clock pins saw 118 ps of slew at TT on backend-4i (limit
# 60). Clusters as in the core tree keep every leaf within 40 um.
set apb_leaves 0
foreach group [clusters [sink_list $apb_net] $leaf_size $leaf_span] {
  set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] apb_leaf_$apb_leaves]
  set net [odb::dbNet_create $block apb_leaf_net_$apb_leaves]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $apb_net
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  place_at_centre $buffer $group
  incr apb_leaves
}
puts "APB leaf buffers: $apb_leaves"

# trees
# Only the builder sees these clocks. The core tree starts at the switch's root
# OR, so the link clock nets up to the switch stay as they are. Its sinks are
# the leaf gates and buffers alone, so nothing below them is rebuilt and no
# insertion delay is balanced. BUFx12f has the least delay at the tree's loads.
# The builder ends its H-tree once a branch has fewer than 15 sinks and then
# wires the last branches to clusters up to 100 um away. A fanout limit of 8
# during the build gives it one level more. OpenSTA cannot remove a limit, so
# it is raised out of reach afterwards. Dummy loads, which the builder adds to
# even out the loads of a level, gained nothing here.
create_clock -name core_tree -period 1000 [get_pins u_clk_switch/u_root_or/Y]
create_clock -name apb_tree -period 10000 [get_pins u_pclk_mux/u_mux/Y]
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
clock_tree_synthesis -clk_nets [list [$core_net getName] [$apb_net getName]] -root_buf $clock_buffer \
  -buf_list $clock_buffer -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
  -no_insertion_delay -dont_use_dummy_load -repair_clock_nets
set_max_fanout 1000000 [current_design]

# Buffers between a pin and the root OR
proc depth {iterm} {
  set count 0
  if {[$iterm getNet] == "NULL"} {
    utl::error FLW 57 "the tree builder left [pin_name $iterm] unconnected"
  }
  while {[set driver [driver_of [$iterm getNet]]] != {} && [$driver getName] != "u_clk_switch/u_root_or"} {
    incr count
    set iterm [$driver findITerm A]
    if {$iterm == "NULL"} {
      utl::error FLW 56 "[$driver getName] ([[$driver getMaster] getName]) is not a buffer, above a leaf of the tree"
    }
  }
  return $count
}

# The pin of a net nearest a point
proc nearest_pin {x y net} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  return [lindex $best 1]
}

# Of some nets, the one with a pin nearest a point
proc nearest_net {x y nets} {
  set best {}
  foreach net $nets {
    lassign [[nearest_pin $x $y $net] getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# lower levels
# The builder gives most leaves the same number of buffers above them, and
# that is taken as the tree's full depth. A leaf that it left out of every
# cluster hangs one level up and runs early, so it joins the nearest cluster.
set levels [lmap iterm $leaf_inputs {depth $iterm}]
set count [dict create]
foreach level $levels {
  dict incr count $level
}
set full [lindex [lsort -integer -stride 2 -index 1 -decreasing $count] 0]
set cluster_nets {}
set branch_nets {}
foreach iterm $leaf_inputs level $levels {
  if {$level == $full && [lsearch -exact $cluster_nets [$iterm getNet]] < 0} {
    lappend cluster_nets [$iterm getNet]
    set branch [[[driver_of [$iterm getNet]] findITerm A] getNet]
    if {[lsearch -exact $branch_nets $branch] < 0} {
      lappend branch_nets $branch
    }
  }
}
set joined 0
foreach iterm $leaf_inputs level $levels {
  if {$level < $full} {
    lassign [$iterm getAvgXY] found x y
    move_to $iterm [nearest_net $x $y $cluster_nets]
    incr joined
  }
}
puts "tree depth $full: [llength $cluster_nets] clusters on [llength $branch_nets] branches,\
  $joined leaves joined a cluster"

# SRAMs on the tree
# Each SRAM gets a buffer of its own just outside its pin edge, fed from the
# branch with a pin nearest to it among those that drive leaf clusters. One
# level above the leaves, that takes the SRAM some 30 ps ahead of the
# registers, and the buffer's size trims it below. A branch takes two SRAMs at
# most, since each one adds a stub to every cluster that the branch feeds. The
# clock gates are all leaves, so no branch, and no SRAM clock, is gated.
set sram_load [dict create]
foreach inst $srams {
  lassign [[pin $inst clk] getAvgXY] found x y
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] [$inst getName]_clock_buffer]
  set net [odb::dbNet_create $block [$inst getName]_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [pin $inst clk] connect $net
  set open [lmap branch $branch_nets {
    expr {[dict exists $sram_load $branch] && [dict get $sram_load $branch] >= 2 ? [continue] : $branch}
  }]
  set branch [nearest_net $x $y $open]
  dict incr sram_load $branch
  [$buffer findITerm A] connect $branch
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    place_at $buffer [expr {[$box xMin] - [dbu 1.0]}] $y
  } else {
    place_at $buffer [expr {[$box xMax] + [dbu 1.0]}] $y
  }
}

# root driver
# The tree's top starts mid-die, a long wire from the root OR at the east edge.
# A strong buffer beside the OR drives it.
lassign [$root getAvgXY] found x y
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[$root getNet] getName] -location [list [um $x] [um $y]] \
  -buffer_name core_clock_root
set core_net [$root getNet]

# The builder puts the tree's top at the sinks' centre, 105 um from the root buffer, and that wire read 68.9 ps
# at the top's input on this estimate. The top moves 40% of the way toward the root buffer instead of taking a
# repeater. On the tree of backend-11's placement this took the latest register from 335.6 ps, with a repeater
# halfway, to 307.9 ps on the clock tree check's estimate, and moves of 30% and 50% read within 1.1 ps of it.
foreach iterm [$core_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set top_pins [lmap iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
  expr {[$iterm isOutputSignal] ? [continue] : $iterm}
}]
if {[llength $top_pins] != 1} {
  utl::error FLW 146 "the root buffer drives [llength $top_pins] pins, not the tree's top alone"
}
set top [[lindex $top_pins 0] getInst]
lassign [$top getLocation] top_x top_y
lassign [$root_buffer getLocation] root_x root_y
place_at $top [expr {$top_x + int(0.4 * ($root_x - $top_x))}] [expr {$top_y + int(0.4 * ($root_y - $top_y))}]

# The APB clock mux, an AO22x2 at the north edge beside the pclk and scan_clk pins, drove the 85 um to the
# APB tree's first buffer on backend-5g's second tree, and that buffer's input read 151 ps at SS
# (clock-pin limit 60). A strong buffer beside the mux drives the wire, as at the core tree's root.
set apb_mux_output [pin [$block findInst u_pclk_mux/u_mux] Y]
lassign [$apb_mux_output getAvgXY] found x y
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [[$apb_mux_output getNet] getName] \
  -location [list [um $x] [um $y]] -buffer_name apb_clock_root
set apb_net [$apb_mux_output getNet]

# scan branch
# In shift mode scan_clk reaches the root OR from its gate by the north edge. The
# wire runs down the channel beside the log SRAMs and then east along the centre
# band, and we buffer it in even steps, working back from the OR.
set scan_driver [pin [$block findInst u_clk_switch/u_scan_gate] Y]
set scan_load [pin [$block findInst u_clk_switch/u_root_or] C]
lassign [$scan_driver getAvgXY] found x1 y1
lassign [$scan_load getAvgXY] found x2 y2
set down [expr {abs($y2 - $y1)}]
set across [expr {abs($x2 - $x1)}]
set steps [expr {int(ceil([um [expr {$down + $across}]] / 60.0))}]
for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
  set along [expr {($down + $across) * double($step) / $steps}]
  if {$along <= $down} {
    set x $x1
    set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * $along}]
  } else {
    set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * ($along - $down)}]
    set y $y2
  }
  insert_buffer -buffer_cell $clock_buffer -net [[$scan_driver getNet] getName] \
    -location [list [um $x] [um $y]] -buffer_name scan_clock_buffer_$step
}
# The gate itself, an AND2x2, drove the wire to the first of them, 51 um, and its output read 67.5 ps at
# SS in shift mode on backend-5g's first tree (clock-pin limit 60). A buffer beside the gate takes the wire.
insert_buffer -buffer_cell $clock_buffer -net [[$scan_driver getNet] getName] \
  -location [list [um $x1] [um $y1]] -buffer_name scan_clock_buffer_0

# SLVT trees
# The trees are built in the main Vt and swapped to SLVT here, cell for cell on
# the same footprint, the leaf gates and SRAM buffers with them. Registers keep
# their Vt.
set tree_cells [concat [lindex [tree_below $core_net] 0] [lindex [tree_below [$scan_driver getNet]] 0] \
  [lindex [tree_below $apb_net] 0]]
set swapped 0
foreach inst $tree_cells {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL fast] && $fast != $name} {
    $inst swapMaster [$db findMaster $fast]
    incr swapped
  }
}
puts "clock cells swapped to SLVT: $swapped"

# SRAM arrivals
# Each SRAM buffer takes the size that brings its SRAM nearest 40 ps before the
# mean register. Every SRAM input needs 50 ps of hold at every corner, and an
# early SRAM clock spares the macros' pin channels most of the hold buffers.
# The latest registers sit about 30 ps after the mean, so 40 ps early stays
# inside the 80 ps skew. A buffer drives only its SRAM, so all of them try a
# size at once, and the timer sees the swap at the next parasitics estimate.
# An SRAM far from the branches stays late at every size. It is then fed from
# the level above, through a buffer of its own beside that level's nearest pin
# so that the long wire to the SRAM does not load the upper branch, and its
# sizes are tried again.
proc size_sram_buffers {srams target} {
  set best [dict create]
  foreach size {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    foreach inst $srams {
      [$::block findInst [$inst getName]_clock_buffer] swapMaster [$::db findMaster ${size}_ASAP7_75t_SL]
    }
    estimate_parasitics -placement
    foreach inst $srams {
      set error [expr {[arrival [pin $inst clk] core_tree] - $target}]
      if {![dict exists $best $inst] || abs($error) < abs([lindex [dict get $best $inst] 0])} {
        dict set best $inst [list $error $size]
      }
    }
  }
  foreach inst $srams {
    [$::block findInst [$inst getName]_clock_buffer] swapMaster \
      [$::db findMaster [lindex [dict get $best $inst] 1]_ASAP7_75t_SL]
  }
  estimate_parasitics -placement
  return $best
}

estimate_parasitics -placement
lassign [tree_below $core_net] core_cells core_nets core_sinks
set register_mean [mean_arrival $core_sinks core_tree]
set sram_early 40.0
set target [expr {$register_mean - $sram_early}]
set best [size_sram_buffers $srams $target]
set late {}
foreach inst $srams {
  if {[lindex [dict get $best $inst] 0] > 10.0} {
    set input [[$block findInst [$inst getName]_clock_buffer] findITerm A]
    set upper [[[driver_of [$input getNet]] findITerm A] getNet]
    lassign [$input getAvgXY] found x y
    set tap [nearest_pin $x $y $upper]
    set feed [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] [$inst getName]_clock_feed]
    set net [odb::dbNet_create $block [$inst getName]_clock_feed_net]
    $net setSigType CLOCK
    [$feed findITerm A] connect $upper
    [$feed findITerm Y] connect $net
    move_to $input $net
    lassign [$tap getAvgXY] found tx ty
    place_at $feed $tx $ty
    # A repeater halfway splits the wire from the feed to the SRAM's own
    # buffer: driven whole, the buffers' inputs saw up to 101 ps at SS, and
    # with the buffer itself moved halfway its SRAM's clock pin saw 123.
    set repeater [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] [$inst getName]_clock_repeater]
    set repeated [odb::dbNet_create $block [$inst getName]_clock_repeater_net]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    move_to $input $repeated
    lassign [[$block findInst [$inst getName]_clock_buffer] getLocation] bx by
    place_at $repeater [expr {($tx + $bx) / 2}] [expr {($ty + $by) / 2}]
    lappend late $inst
  }
}
if {$late != {}} {
  size_sram_buffers $late $target
}
foreach inst $srams {
  puts [format "%s clk %.1f ps, target %.1f, %s" [$inst getName] [arrival [pin $inst clk] core_tree] $target \
    [[[$block findInst [$inst getName]_clock_buffer] getMaster] getName]]
}

# clock drivers sized for slew
# The specification's clock-pin limit is 60 ps, and the builder's leaf-level
# buffers reached 77 ps at SS on the placement estimate, the SRAM feed
# buffers 101. Each buffer of the trees whose loads see more than 54 ps takes
# the next larger size, up to three times. The cells placed above go to legal
# sites first, since a buffer that the legaliser moves out of a macro's area
# can gain a long wire.
legalize
set clock_sizes {BUFx12f BUFx16f BUFx24}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [concat [lindex [tree_below $core_net] 1] [lindex [tree_below $apb_net] 1] \
      [lindex [tree_below [$scan_driver getNet]] 1]] {
    set driver [driver_of $net]
    if {$driver == {} || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName] -> size vt]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property [get_pins [pin_name $iterm]] $property]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    set next [lsearch -exact $clock_sizes $size]
    if {$worst > 54.0 && $next >= 0 && $next < [llength $clock_sizes] - 1} {
      $driver swapMaster [$db findMaster [lindex $clock_sizes [expr {$next + 1}]]_ASAP7_75t_$vt]
      incr resized
    }
  }
  puts "clock drivers upsized for slew, round $round: $resized"
  if {$resized == 0} {
    break
  }
}


# Tree clocks off; the mode's own constraints follow, against the built tree.
delete_clock [get_clocks {core_tree apb_tree}]
global_connect
legalize
check_legal
estimate_parasitics -placement

# timing repair against the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
check_constraints
set_propagated_clock [all_clocks]

# clock nets split for slew
# Sizing ends at BUFx24. On backend-5f's final extraction 20 clock pins were still over the 60 ps limit at
# SS, worst 125.6 ps at an APB leaf buffer 150 um north of its BUFx24 driver, the others on nets of five to
# nine loads up to 60 um apart and on two SRAM feed wires. The placement estimate, read on that final
# layout, gave 203 ps at the APB leaf and read at or above the extraction at 16 of the 20 pins, so the
# estimate here sees these nets. Each tree net whose loads still read more than 50 ps then takes a step:
# - a driver below BUFx24 takes the next size;
# - a BUFx24 with two or more loads has them cut in two at the widest gap along the longer side of their
#   box, and the half farther from it moves to a clone, fed from the driver's input net and placed at that
#   half's centre, or halfway to it when the centre is more than 60 um away. A clone keeps its loads'
#   depth in the tree, so their insertion delay and skew stay close. The driver stays where it is: on
#   backend-5g's first tree, moved to its nearer half, the APB tree's first buffer went 54 um from the mux
#   that drives it, whose output then read 229 ps. Where the driver's input comes from a gate rather than
#   a buffer (the clock mux, the switch), a gate's wire would grow, so the far half takes a repeater
#   driven by the driver instead, one level lower;
# - a BUFx24 with one load takes a repeater of its own size halfway along the wire.
# The step runs against the mode's own constraints, so that its slews are the ones that the clock tree
# check reads: with the builder's clocks from the tree's root, backend-5g's first tree read 50 ps or less
# where the check read 64.
# The core tree's root net, from the buffer beside the root OR to the tree's top, takes a step like any other.
proc load_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [load_pins $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property [get_pins [pin_name $iterm]] $property]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}
set split_limit 50.0
set split_reach [dbu 60.0]
set split_rounds 6
set clones_made 0
set repeaters_made 0
# One step on a clock net whose driver is a buffer: the next size, else a split as above. Returns 1 where it took
# a step.
proc split_step {net} {
  set driver [driver_of $net]
  if {$driver == {} || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName] -> size vt]} {
    return 0
  }
  set next [lsearch -exact $::clock_sizes $size]
  if {$next >= 0 && $next < [llength $::clock_sizes] - 1} {
    $driver swapMaster [$::db findMaster [lindex $::clock_sizes [expr {$next + 1}]]_ASAP7_75t_$vt]
    return 1
  }
  if {$size != "BUFx24"} {
    return 0
  }
  lassign [inst_centre $driver] dx dy
  set sinks [sink_list $net]
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] iterm sx sy
    set repeater [odb::dbInst_create $::block [$driver getMaster] clock_repeater_$::repeaters_made]
    set repeated [odb::dbNet_create $::block clock_repeater_net_$::repeaters_made]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    move_to $iterm $repeated
    place_at $repeater [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]
    incr ::repeaters_made
    return 1
  }

  # the widest gap along the longer side of the loads' box
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set gap -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set halves [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  set distances [lmap half $halves {
    lassign [group_centre $half] cx cy
    expr {abs($cx - $dx) + abs($cy - $dy)}
  }]
  set near [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
  set far [expr {1 - $near}]
  set upper [driver_of [[$driver findITerm A] getNet]]
  set from_buffer [expr {$upper != {} && [regexp {^BUFx} [[$upper getMaster] getName]]}]
  set clone [odb::dbInst_create $::block [$driver getMaster] [$driver getName]_split_$::clones_made]
  set cloned [odb::dbNet_create $::block [$net getName]_split_$::clones_made]
  $cloned setSigType CLOCK
  if {$from_buffer} {
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
  } else {
    [$clone findITerm A] connect $net
  }
  [$clone findITerm Y] connect $cloned
  foreach sink [lindex $halves $far] {
    move_to [lindex $sink 0] $cloned
  }
  lassign [group_centre [lindex $halves $far]] cx cy
  if {[lindex $distances $far] > $::split_reach} {
    set cx [expr {($dx + $cx) / 2}]
    set cy [expr {($dy + $cy) / 2}]
  }
  place_at $clone $cx $cy
  incr ::clones_made
  return 1
}

for {set round 0} {$round < $split_rounds} {incr round} {
  estimate_parasitics -placement
  set steps 0
  foreach net [concat [lindex [tree_below $core_net] 1] [lindex [tree_below $apb_net] 1] \
      [lindex [tree_below [$scan_driver getNet]] 1]] {
    if {[worst_load_slew $net] > $split_limit} {
      incr steps [split_step $net]
    }
  }
  puts "clock nets split for slew, round $round: $steps steps"
  if {$steps == 0} {
    break
  }
  legalize
}
estimate_parasitics -placement
set left [lmap net [concat [lindex [tree_below $core_net] 1] [lindex [tree_below $apb_net] 1] \
  [lindex [tree_below [$scan_driver getNet]] 1]] {
  expr {[worst_load_slew $net] > $split_limit ? [$net getName] : [continue]}
}]
puts "clock nets split for slew: $clones_made clones or repeaters of a half, $repeaters_made repeaters;\
  [llength $left] nets still over $split_limit ps on the estimate: [lrange $left 0 9]"

# clock drivers sized down for delay
# At the tree's loads of 15 to 50 fF the kit's BUFx24 is slower than BUFx16f (24.0 against 21.8 ps at 23 fF
# and SS in its tables), and its input loads the level above twice as much. On the tree of backend-11's
# placement, every BUFx24 of the block swapped to BUFx16f took the latest register from 345.4 to 331.6 ps on
# the clock tree check's estimate. So each BUFx24 of the trees takes BUFx16f, and goes back where its loads
# then read more than 54 ps, the sizing limit above. The SRAM buffers keep the sizes that set their arrivals.
set smaller {}
foreach net [concat [lindex [tree_below $core_net] 1] [lindex [tree_below $apb_net] 1] \
    [lindex [tree_below [$scan_driver getNet]] 1]] {
  set driver [driver_of $net]
  if {$driver != {} && ![string match *_clock_buffer [$driver getName]]
      && [regexp {^BUFx24_ASAP7_75t_(SL|L|R)$} [[$driver getMaster] getName] -> vt]} {
    $driver swapMaster [$db findMaster BUFx16f_ASAP7_75t_$vt]
    lappend smaller $net $driver $vt
  }
}
estimate_parasitics -placement
set restored 0
foreach {net driver vt} $smaller {
  if {[worst_load_slew $net] > 54.0} {
    $driver swapMaster [$db findMaster BUFx24_ASAP7_75t_$vt]
    incr restored
  }
}
estimate_parasitics -placement
puts "clock drivers sized down to BUFx16f: [expr {[llength $smaller] / 3 - $restored}] of [expr {[llength $smaller] / 3}]"

set pre_setup [sta::worst_slack -corner slow -max]
set pre_hold [sta::worst_slack -corner fast -min]
puts [format "after the tree: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $pre_setup $pre_hold]

repair_electrical 0
repair_timing -setup -setup_margin 10 -repair_tns 100
# The platform bars the kit's delay cells (HB*xp67) with its other weak
# cells. Freed for hold repair, they cut the hold cells at the tree stage from
# about 4,900 buffers to 1,500, most of them at the stream input ports.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
estimate_parasitics -placement
repair_electrical 0
legalize
optimize_mirroring
check_legal
global_connect
check_supplies

# reports
estimate_parasitics -placement
set wns [sta::worst_slack -corner slow -max]
set tns [sta::total_negative_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
lassign [tree_below $core_net] core_cells core_nets core_sinks
lassign [tree_below $apb_net] apb_cells apb_nets apb_sinks
lassign [tree_below [$scan_driver getNet]] scan_cells scan_nets scan_sinks

# insertion budget
# The clock tree check allows 350 ps from either link-clock pin to the latest core sink at SS, and the tree must
# leave room for the routes. This estimate, with the fitted layer RC, read a tree 7.1 ps later than the clock
# tree check's estimate, and backend-11's final extraction read 10.3 ps above the check's estimate of the same
# tree with its root repeater. lclk_lo runs 1.4 ps behind lclk_hi through the switch. The stage fails where the
# latest register reads over 340 ps here, which leaves about 5 ps.
set insertion_budget 340.0
set insertion 0.0
foreach iterm $core_sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set insertion [expr {max($insertion, [arrival $iterm lclk_hi])}]
  }
}

set report [open $report_dir/cts.txt w]
puts $report [format "setup WNS at slow   %8.1f ps (before repair %.1f)" $wns $pre_setup]
puts $report [format "setup TNS at slow   %8.1f ps" $tns]
puts $report [format "hold WNS at fast    %8.1f ps (before repair %.1f)" $hold $pre_hold]
set gate_count [llength [lsearch -all -glob [lmap inst $core_cells {[$inst getMaster] getName}] ICG*]]
puts $report [format "core tree cells     %8d for %d sinks, %d of them clock gates" [llength $core_cells] \
  [llength $core_sinks] $gate_count]
puts $report [format "APB tree cells      %8d for %d sinks" [llength $apb_cells] [llength $apb_sinks]]
puts $report [format "scan branch cells   %8d" [llength $scan_cells]]
puts $report [format "cells               %8d (taps included)" $cells]
puts $report [format "SLVT cells          %8d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "insertion at slow  %8.1f ps from lclk_hi to the latest register (budget %.0f)" $insertion \
  $insertion_budget]
check_electrical cts 0 $report
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $report_dir/cts_hold_paths.txt

if {$insertion > $insertion_budget} {
  write_db $::env(FLOW_DIR)/9_cts_failed.odb
  utl::error FLW 145 [format "the tree's latest register reads %.1f ps from lclk_hi at slow, over its budget of\
    %.0f ps" $insertion $insertion_budget]
}

write_stage
