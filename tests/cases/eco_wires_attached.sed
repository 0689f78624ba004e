# Bad input for the ECO stage's wire guard (flow/eco.tcl): the wires stay attached to their nets
# during the repair, so the router's callback destroys those of the swapped cells' nets. On the
# routed database of backend-4i the stage must then stop with FLW-0083. It needs a routed
# database, so it runs by hand, not in CI:
#   sed -f tests/cases/eco_wires_attached.sed flow/eco.tcl > build/flow_k/eco_bad2.tcl
#   FLOW_DIR=build/flow_k IN_ODB=build/flow_i/11_drt.odb OUT_ODB=build/flow_k/eco2.odb openroad -exit build/flow_k/eco_bad2.tcl
# expect: FLW-0083
s/^      odb::dbWire_detach \$wire$/      # wire left attached/
s/^    odb::dbWire_attach \$wire \$net$/    # nothing to attach/
