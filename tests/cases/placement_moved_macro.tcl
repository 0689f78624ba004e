# Bad input for the placement check: one mirrored history macro turned back to R0
read_db $::env(IN_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128" && [$inst getOrient] == "MY"} {
    # The box follows the instance, so its corner is read before the turn.
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R0"
    break
  }
}
write_db $::env(OUT_ODB)
