# Bad input for the clock reroute stage's closing check (flow/clock_reroute.tcl), run by make
# check-clock-reroute-case on the flow's database before that stage: the stage chooses its nets but routes
# none of them, so the clock pins that it found near the limit keep their slew. On a layout with a clock pin
# over the limit the stage must warn with FLW-0117 and keep its input layout, and check-clock-reroute must
# fail on its results.
s/^if {\[llength \$chosen\] > 0} {$/if {0} {/
