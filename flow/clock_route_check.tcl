# Design-rule check of the wires that flow/clock_route.tcl wrote, in the routed cte with every other wire as it is,
# in an openroad without the timing libraries. It reads the input database, puts the new wires of the routed nets
# in place of their old ones, and runs the detailed router's check in a box around each routed net's wires. It
# writes each violation that names a routed net to ROUTE_CHECK_REPORT, in the router's report format, and the
# count of them on its last line; flow/clock_reroute.tcl routes the other nets that they name again too.
#
# The router of flow/clock_route.tcl sees every other net as special wires, and does not check corner spacing
# against them: backend-10r's clock reroute left two M3 corner-to-corner spacings between the rerouted leaf net
# and two held nets, which its route reported clean and this check, with those nets as wires, finds.

foreach variable {IN_ODB REROUTE_NETS REROUTE_WIRES ROUTE_CHECK_REPORT} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 140 "$variable is not set"
  }
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/wire_text.tcl

set channel [open $::env(REROUTE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set channel [open $::env(REROUTE_WIRES)]
set wires [read $channel]
close $channel
set placed {}
foreach entry [split [string trim $wires] \n] {
  # a bad case's wires file opens with comment lines
  if {[string match "#*" $entry]} {
    continue
  }
  lassign $entry name steps
  set net [$block findNet $name]
  if {$net == "NULL" || [lsearch -exact $names $name] < 0} {
    utl::error FLW 141 "$::env(REROUTE_WIRES) names $name, which is not in $::env(REROUTE_NETS)"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule NULL
  wire_from_text $net $steps
  lappend placed $name
}
if {[llength $placed] == 0 || [lsort $placed] != [lsort $names]} {
  utl::error FLW 142 "$::env(REROUTE_WIRES) holds wires for [llength $placed] of [llength $names] nets"
}

# The check of a box: 1 um round the wires, so that no shape of a routed net is cut at its edge. A box of 35 x 30
# um took 36 s and one of 120 x 20 um 69 s on backend-10r; one box round all the nets would take the area between.
set margin $dbu
set found {}
set index 0
foreach name $names {
  set xs {}
  set ys {}
  foreach shape [wire_shapes [[$block findNet $name] getWire]] {
    if {[lindex $shape 0] == "rect"} {
      lappend xs [lindex $shape 2] [lindex $shape 4]
      lappend ys [lindex $shape 3] [lindex $shape 5]
    } else {
      lappend xs [lindex $shape 2]
      lappend ys [lindex $shape 3]
    }
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  incr index
  set file $::env(ROUTE_CHECK_REPORT).$index
  file delete -force $file
  drt::check_drc -box $box -output_file $file -marker_name clock_route_check_$index
  set category [$block findMarkerCategory clock_route_check_$index]
  if {$category == "NULL"} {
    utl::error FLW 143 "the check of $name's box made no marker category"
  }
  set text ""
  if {[file readable $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
  }
  # one violation a paragraph: its type, its sources, its box
  set items [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text]
  if {[llength $items] != [$category getMarkerCount]} {
    utl::error FLW 144 "[llength $items] violations read from $file, [$category getMarkerCount] markers"
  }
  foreach item $items {
    foreach {- source} [regexp -all -inline {net:(\S+)} $item] {
      if {[lsearch -exact $names $source] >= 0} {
        if {[lsearch -exact $found $item] < 0} {
          lappend found $item
        }
        break
      }
    }
  }
}
set channel [open $::env(ROUTE_CHECK_REPORT) w]
foreach item $found {
  puts $channel $item
}
puts $channel "violations naming a routed net: [llength $found]"
close $channel
