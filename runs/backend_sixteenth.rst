Root clock net repeated on backend-10 (backend-10s)
===================================================

Backend-10r left one clock pin over the 60 ps limit, ``clkbuf_0_core_clk/A`` at 64.6 ps at SS, and its own
reroute made two M3 corner-to-corner spacing violations that failed sign-off's ``routing`` and ``drc`` checks
(``runs/backend_fifteenth.rst``). Backend-10s is backend-10's routed layout taken on by the clock reroute stage of
commit e42c8c6, then the final stage, ``make signoff`` and every own check. As for backend-10r, every stage before
the reroute kept its stamp, so its input is backend-10's ``11_3_eco_shift.odb``. All runs at 8 threads.

Causes read
-----------

* The root net ``core_clk`` is one 105 um wire from the clock switch's BUFx24 to its only load. On backend-10's
  extraction it has 17.4 fF and about 2.19 kOhm of wire (the sum of its SPEF resistors), so its load sees a slow
  ramp whatever the layer, as long as the wire stays whole.
* The two corner spacings were between the new leaf wire and held wires. The stage's router saw those wires as
  special wires and did not flag them. The detailed router's own check, run on the layout with every wire in it,
  finds both.

Trials
------

We first held each long two-pin net to M6 and M7 with M3 to M5 blockages under its path (commit ef2c153). The
trial ran the stage on backend-10's ``11_3_eco_shift.odb`` and read its extraction. The root net's coupling to
other wires rose sixfold, and its resistance stayed about the same:

=================================== ================ ====================
``core_clk`` on each SPEF           backend-10 (ECO) M6/M7 blockage trial
=================================== ================ ====================
total capacitance                   17.4 fF          31.7 fF
coupling part of it                 3.4 fF           20.6 fF
wire resistance (sum)               2.19 kOhm        2.29 kOhm
slew at ``clkbuf_0_core_clk/A``     63.9 ps          104.2 ps
=================================== ================ ====================

So the blockages were taken out again, and the stage instead cuts a single-load net longer than 80 um (Manhattan)
in two. It places a copy of the load's cell (here BUFx12f) on the free row site nearest the midpoint, within 20 um,
and routes both halves with the other chosen nets.

For the spacing, the stage now checks its route against every wire with the detailed router's DRC, in a box round
each routed net, and routes again with a small obstruction over each violation that names a routed net (up to
three routes). The case ``make check-clock-route-case`` puts backend-10r's leaf wire back and must find the two
violations; it does.

Result
------

The stage took 29 minutes (peak 12.7 GB). It placed ``core_clk_repeater`` at (164.322, 131.760) um, with
``clkbuf_0_core_clk`` now on ``core_clk_repeated``, and its report reads:

.. code-block:: text

   route 1: 4 nets, 0 blockages, failed
     held nets in its violations, routed again too: net18221
   route 2: 5 nets, 0 blockages, clean
   check 2: 2 violations naming a routed net
   route 3: 5 nets, 2 blockages, clean
   check 3: 0 violations naming a routed net
   worst clock pin         55.0 ps at u_regs/g_stage\[4\].u_stage_gate/u_icg_3/CLK
   pins over the limit        0

The first route left one M2 short against the held net ``net18221``, which the second route mended by routing that
net too. Check 2 found the same two M3 corner spacings as on backend-10r, and route 3 went round them. On the final
extraction the two halves of the root net have 14.3 fF and 1.32 kOhm (``core_clk``) and 13.0 fF and 1.08 kOhm
(``core_clk_repeated``).

=============================================== ================= =================
Figure (``rate64``, SS unless noted)            backend-10r       backend-10s
=============================================== ================= =================
``clkbuf_0_core_clk/A`` slew, SS / FF           64.6 / 63.2 ps    33.3 / 28.4 ps
``core_clk_repeater/A`` slew, SS / FF           \-                37.3 / 34.1 ps
clock pins over 60 ps                           1                 0
worst clock pin, SS / FF                        64.6 / 63.2 ps    55.0 / 51.2 ps
skew from ``lclk_hi`` / ``lclk_lo``             56.9 / 56.9 ps    56.9 / 56.9 ps
insertion from ``lclk_hi`` / ``lclk_lo``        330.0 / 331.7 ps  347.5 / 349.2 ps
setup at SS / hold at FF                        +7.7 / +4.5 ps    +7.8 / +4.5 ps
sign-off                                        FAIL (2 checks)   PASS (29 checks)
=============================================== ================= =================

The two slews of ``clkbuf_0_core_clk/A`` and the repeater's input were read on the final extraction with the
clock tree check's setup; the other clock figures are the check's own lines in ``make signoff``.

``make signoff`` at commit e42c8c6 read:

* Sign-off: SIGNOFF PASS, 29 checks passed, with frozen, antenna, rebuilt, levels and faults not applicable
  (``runs/signoff_backend_10s.txt``). ``runs/signoff.csv`` now holds backend-10s's figures.
* Own checks: all passed. The clock tree check passes in every mode at both corners, and its bad cases fail as
  they must. The scan flush, the gate-level four-state and reset tests, the gate cases, the saturation proof and
  count, the placement check on the final layout (74,597 cells, 25.1% SLVT), the views with their bad cases (worst
  model error 23.0 ps), the ECO bad cases, the reroute stage's bad case (stopped with FLW-0117), the route check's
  case (2 violations found) and the switch's gating report (357.3 ps setup and 30.4 ps hold at the worst half)
  passed.

Not done
--------

* The repeater adds about 17.5 ps to every core sink. The insertion delay is now 349.2 ps from ``lclk_lo`` against
  the limit of 350 ps, a margin of 0.8 ps.
* The stage was run on backend-10's route only; it was not run in a flow from global placement.
* The stage's check reads only violations that name a routed net. A violation between two held nets is left to
  sign-off's ``routing`` and ``drc`` checks.
