# Bad input for the flow's macro check: one macro moved up by 10 nm, which takes its pins off the M4 tracks
source flow/common.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 10}]
    puts "moved [$inst getName] up by 10 nm"
    break
  }
}
check_macros
