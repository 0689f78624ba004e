# Bad case for the detailed route's clock-gate pin access (flow/pin_access.tcl). The placed block is cut down
# to one clock gate and one flip-flop, the gate takes the ICGx8DC that the tree stage gives every gate and
# then its M2-access copy, and the router's pin access gives each pin its preferred access point, as in the
# detailed route. The flip-flop's clock pin is then given the point on the copy's GCLK pin, so it would keep
# a point on a pin whose library is deleted. The restore must stop with FLW 97 before it deletes the
# library. A fault in the case's own set-up is a plain error, which check-flow-cases counts as a failure.
read_db $::env(IN_ODB)
set ::env(FLOW_DIR) [file dirname $::env(IN_ODB)]/check_cases
source flow/pin_access.tcl
set block [ord::get_db_block]
set gate {}
set flop {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$gate == {} && [string match ICG* $name]} {
    set gate $inst
  } elseif {$flop == {} && [string match DFF* $name]} {
    set flop $inst
  } else {
    odb::dbInst_destroy $inst
  }
}
set sized [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
if {$gate == {} || $flop == {} || $sized == "NULL" || ![$gate swapMaster $sized]} {
  error "no clock gate sized to ICGx8DC_ASAP7_75t_SL beside a flip-flop"
}
set swapped [m2_access_swap $block]
pin_access
set point {}
foreach iterm [$gate getITerms] {
  if {[[$iterm getMTerm] getName] == "GCLK"} {
    set point [lindex [$iterm getPrefAccessPoints] 0]
  }
}
if {$point == {}} {
  error "pin access gave the gate's GCLK pin no access point"
}
[$flop findITerm CLK] setAccessPoint [$point getMPin] $point
m2_access_restore $swapped
