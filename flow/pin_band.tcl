# Cells spread out of the west edge's pin band before the detailed route, shared by the stages on the global route
#
# The west edge carries about 155 signal pins per 12 um on M4 and M6 from 84 to 171 um, and the port buffers,
# the pass-through registers and the input paths' delay cells sit beside them. On backend-5d's route stages the
# strip within 3 um of the edge was filled to 101-107% of its area (cells counted by origin in 3 x 6 um bins),
# and 258 of the 297 violations left after the detailed route's 10th round lay in it (M2 and M3 spacing and
# end-of-line rules at the cells' pins, beside the edge's supply rails), so the route's last rounds ran on one
# thread there and passed the stage's time limit. The cells within pin_band_depth of the edge, over the pins'
# span, take pin_band_padding sites of padding on each side and are legalised again. On backend-5d's database
# (after its route stages) a padding of 2 sites over 6 um took the strip at 114-126 um from 101-107% to 78-88%,
# and 3 sites to 74-81%; 4 sites over 6 um from 100 to 145 um left 70-88% and filled the bins above its span.
# The padding holds for the rest of the stage, so that the delay cells of its later repairs find no site
# between those cells either.
set pin_band_depth 6.0
set pin_band_padding 3

# the movable core cells within pin_band_depth of the west edge, over the span of its signal pins
proc pin_band_cells {} {
  set y_min {}
  set y_max {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMin] == [[$::block getDieArea] xMin]} {
        set y_min [expr {$y_min eq {} ? [$box yMin] : min($y_min, [$box yMin])}]
        set y_max [expr {$y_max eq {} ? [$box yMax] : max($y_max, [$box yMax])}]
      }
    }
  }
  if {$y_min eq {}} {
    utl::error FLW 95 "no signal pin on the west edge"
  }
  set x_max [expr {[[$::block getDieArea] xMin] + [dbu $::pin_band_depth]}]
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x_max && $y >= $y_min && $y < $y_max} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# Pads the band's cells for the legaliser and returns their count.
proc pad_pin_band {} {
  set cells [pin_band_cells]
  set_placement_padding -instances [get_cells $cells] -left $::pin_band_padding -right $::pin_band_padding
  puts "pin band: [llength $cells] cells padded by $::pin_band_padding sites"
  return [llength $cells]
}

# Pads the band's cells, legalises them on the global route and returns the overflow.
proc spread_pin_band {congestion_report} {
  pad_pin_band
  return [repair_on_route {} $congestion_report]
}
