# Bad input for the placement check: the lower flip-mask table turned from R180 to MX,
# so that its pins face the pattern table behind it instead of the east channel
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_regs/u_flip_low/u_macro]
# The box follows the instance, so its corner is read before the turn.
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "turned [$inst getName] to MX"
write_db $::env(OUT_ODB)
