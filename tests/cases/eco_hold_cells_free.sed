# Bad input for the ECO stage's Vt-variant guard (flow/eco.tcl): the hold cells are left free, so
# the resizer may swap an HB4xp67 for a BUFx4, which shares its outline but not its pins. On the
# routed database of backend-4i the stage must then stop with FLW-0082. It needs a routed
# database, so it runs by hand, not in CI:
#   sed -f tests/cases/eco_hold_cells_free.sed flow/eco.tcl > build/flow_k/eco_bad.tcl
#   FLOW_DIR=build/flow_k IN_ODB=build/flow_i/11_drt.odb OUT_ODB=build/flow_k/eco.odb openroad -exit build/flow_k/eco_bad.tcl
# expect: FLW-0082
/set_dont_touch \[get_cells -quiet -filter "ref_name =~ HB\*"\]/d
