# Bad input for the placement check: the first M6 pin pair of the transmit stream (ll_tx_data[k]
# on the west edge, phy_tx_data[k] on the east edge) moved together onto the nearest M6 supply
# strap, in whole M6 track pitches, so that the pair stays level and on its tracks.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc first_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  error "[$bterm getName] has no pin shape"
}

proc move_pin {bterm dy} {
  set box [first_box $bterm]
  set layer [$box getTechLayer]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  lassign $rect x1 y1 x2 y2
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $dy}] $x2 [expr {$y2 + $dy}]
  $bpin setPlacementStatus PLACED
}

# M6 strap centres
set centres {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] == "M6"} {
        lappend centres [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      }
    }
  }
}
if {$centres == {}} {
  error "no M6 straps in the database"
}

set pitch [expr {round(0.064 * $dbu)}]
for {set k 0} {$k < 512} {incr k} {
  set west [$block findBTerm "ll_tx_data\[$k\]"]
  if {$west == "NULL" || [[[first_box $west] getTechLayer] getName] != "M6"} {
    continue
  }
  set box [first_box $west]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach c $centres {
    if {$best == {} || abs($c - $y) < abs($best - $y)} {
      set best $c
    }
  }
  set dy [expr {round(double($best - $y) / $pitch) * $pitch}]
  move_pin $west $dy
  move_pin [$block findBTerm "phy_tx_data\[$k\]"] $dy
  puts "moved ll_tx_data\[$k\] and phy_tx_data\[$k\] by [expr {double($dy) / $dbu}] um onto an M6 strap"
  write_db $::env(OUT_ODB)
  exit 0
}
error "no M6 pin on ll_tx_data"
