# Bad input for the ECO stage's wire guard (flow/eco.tcl), run by make check-eco-cases on the
# flow's routed database: the repair window is always entered, and the wires detached for it are
# not attached again, as when the router's callback destroyed them on backend-4i. The stage must
# stop with FLW-0083.
s/^if {\$pre_setup < 0 || .*} {$/if {1} {/
s/^  attach_wires \$detached$/  # not attached again/
