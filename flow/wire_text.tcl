# Routed wires of a net as shapes and as text, for flow/clock_route.tcl and flow/clock_reroute.tcl
#
# The decoder's opcodes (odb's dbWireDecoder)
array set wire_op {path 0 junction 1 short 2 vwire 3 point 4 point_ext 5 via 6 tech_via 7 rect 8 iterm 9 bterm 10
  rule 11 end 12}

# A patch (RECT) holds its four offsets from the last point in the four data words from its own index on; the
# decoder's getRect takes output arguments that the Tcl binding cannot give, so they are read from the wire.
proc wire_rect_offsets {wire index} {
  return [list [$wire getData $index] [$wire getData [expr {$index + 1}]] [$wire getData [expr {$index + 2}]] \
    [$wire getData [expr {$index + 3}]]]
}

# Every shape of a wire: {rect LAYER X1 Y1 X2 Y2} for segments and patches, {via VIA X Y} for vias. Segments and
# vias come from odb's path iterator, which gives segments with their extensions; it skips patches, which the
# decoder gives.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $::wire_op(end)} {
    if {$op == $::wire_op(point) || $op == $::wire_op(point_ext)} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $::wire_op(rect)} {
      lassign $last x y
      lassign [wire_rect_offsets $wire [$decoder getJunctionId]] dx1 dy1 dx2 dy2
      lappend shapes [list rect [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
        [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

# A wire as a list of steps that wire_from_text builds again in another database: {path LAYER TYPE},
# {rule NDR}, {point X Y}, {point_ext X Y EXT}, {tech_via VIA}, {rect DX1 DY1 DX2 DY2}. A step of any other kind
# (junctions, shorts, block vias, terminals) stops the script, since the detailed router writes none.
proc wire_text {wire} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::wire_op(end)} {
    if {$op == $::wire_op(path)} {
      lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$op == $::wire_op(rule)} {
      lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
    } elseif {$op == $::wire_op(point)} {
      lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]
    } elseif {$op == $::wire_op(point_ext)} {
      lappend steps [list point_ext {*}[$decoder getPoint_ext]]
    } elseif {$op == $::wire_op(tech_via)} {
      lappend steps [list tech_via [[$decoder getTechVia] getName]]
    } elseif {$op == $::wire_op(rect)} {
      lappend steps [list rect {*}[wire_rect_offsets $wire [$decoder getJunctionId]]]
    } else {
      utl::error FLW 135 "net [[$wire getNet] getName]: wire step $op is not handled"
    }
  }
  return $steps
}

# The wire of net built from wire_text's steps; the net must have no wire.
proc wire_from_text {net steps} {
  set tech [[[$net getBlock] getDataBase] getTech]
  if {[$net getWire] != "NULL"} {
    utl::error FLW 136 "net [$net getName] still has a wire"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  for {set i 0} {$i < [llength $steps]} {incr i} {
    set step [lindex $steps $i]
    switch [lindex $step 0] {
      path {
        lassign $step - layer_name type
        set layer [$tech findLayer $layer_name]
        set next [lindex $steps [expr {$i + 1}]]
        if {[lindex $next 0] == "rule"} {
          set ndr [$tech findNonDefaultRule [lindex $next 1]]
          if {$ndr == "NULL"} {
            set ndr [[$net getBlock] findNonDefaultRule [lindex $next 1]]
          }
          if {$ndr == "NULL"} {
            utl::error FLW 137 "net [$net getName]: no non-default rule [lindex $next 1]"
          }
          $encoder newPath $layer $type [$ndr getLayerRule $layer]
          incr i
        } else {
          $encoder newPath $layer $type
        }
      }
      point {
        $encoder addPoint [lindex $step 1] [lindex $step 2]
      }
      point_ext {
        $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3]
      }
      tech_via {
        set via [$tech findVia [lindex $step 1]]
        if {$via == "NULL"} {
          utl::error FLW 138 "net [$net getName]: no via [lindex $step 1]"
        }
        $encoder addTechVia $via
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      default {
        utl::error FLW 139 "net [$net getName]: unknown wire step [lindex $step 0]"
      }
    }
  }
  $encoder end
}
