Clock nets routed again on backend-10 (backend-10r)
===================================================

Backend-10 read SIGNOFF PASS, but the project's clock tree check failed on seven clock pins at SS and five at FF
(``runs/backend_fourteenth.rst``). Backend-10r is backend-10's routed layout taken on by the flow of the commit that
adds this record: a new stage after the ECOs, ``11_4_clock_reroute`` (``flow/clock_reroute.tcl``), routes again
the clock nets whose pins read within 5 ps of the 60 ps limit, and the final stage and sign-off follow. Every stage
before it kept its stamp, so its input is backend-10's ``11_3_eco_shift.odb``. All runs at 8 threads.

Causes read
-----------

* The worst pins hang on ``clknet_leaf_20_core_clk``, a BUFx24 leaf of eight loads in a 19.7 x 9.2 um box. Its
  guides on backend-10 run from the box to y = 112 um and back, so the detour comes from the global route, not
  from the detailed route: the wire was 47.7 um on M5 and 17.5 um on M4 against 1.8 and 14.1 um on backend-9.
* The flow's stages never saw it. With the rate64 SDC, two corners and the ECO's extraction, OpenSTA's
  ``sta::max_slew_violation_count`` and ``report_check_types -max_slew`` report no miss while the gate's CLK pin
  reads 140.7 ps; they apply the data limit of 320 ps there and not the ``set_max_transition -clock_path`` limit
  of 60 ps. The same holds with one corner loaded. So no repair after the tree stage looked at clock pins, and the
  ECO's count of 0 slew misses was true of the data limit only.
* The root net ``core_clk`` (the switch's BUFx24 to ``clkbuf_0_core_clk``, 105 um) ran 98 um on M4 on backend-10
  and 58 um on M6 on backend-9 (63.9 ps against 58.7 ps at the load). The upper register table's clock feed
  (``u_regs/u_flip_high/u_macro_clock_feed_net``, 73 um, mostly M5) has nearly the same wire on both layouts.

The stage
---------

The stage reads the slew at every pin of each clock's network on the ECO's extraction, as the clock tree check
does, and chooses the nets that drive a pin over 55 ps: the leaf net, the root net and the table's feed. In an
openroad of its own (``flow/clock_route.tcl``) every other net is made special, its wires turned into special
wires of the same shapes, so that the detailed router holds them and routes the three nets alone; their new wires
come back into the routed database as text (``flow/wire_text.tcl``). The stage then extracts the layout again and
reads its timing in another openroad (``flow/clock_reroute_check.tcl``). What the trial routes showed:

==================================================== ==============================================================
Trial (backend-10's ``11_3_eco_shift.odb``)          Result
==================================================== ==============================================================
global router's guides, three nets, 8 threads        12 violations after 64 rounds (shorts against held wires on
                                                     M6), then a crash at the router's end (1 h 27 min, 15.9 GB)
the same, leaf net and table feed, 20 rounds         1 short on M6 left, crash at the end
the same, root net alone, 7 threads                  0 violations in round 6, crash at the end
access points of the first route deleted first       ended normally (1 short left at 4 threads)
guides: each net's cell box plus 8 um, every layer   0 violations, ended normally (6 threads, 6 min)
==================================================== ==============================================================

The crash is in the router's write-back of access points (``odb::dbITerm::setAccessPoint``); with the access points
that the database holds from the first route deleted, the router ended normally. The global router does not count
the held wires, so its guides crossed places that they fill; with boxes for guides the router found its way round
them. The box on every layer left the root net on M4 (64.6 ps at its load in a fresh session), so the stage gives
each net a box 2 um larger than each cell on every layer and the whole box on M6 and M7 only.

One more fault was found on the way: read again into the stage's own session, the new extraction left every clock
pin's slew as before the route (141.0 ps at the worst pin, while the new SPEF gives the leaf net 8.7 fF for 18.9),
so the stage reads the new timing in a fresh openroad.

Result
------

The stage (679 s, peak 13.2 GB) chose the three nets; its route was clean after 4 rounds and its report reads:

======================================================= ============== ==============
Clock pin (largest of both corners)                     backend-10     backend-10r
======================================================= ============== ==============
``u_regs/g_stage[4].u_stage_gate/u_icg_3/CLK``          141.0 ps       under 55 ps
``u_regs/g_stage[3].u_stage_gate/u_icg_2/CLK``          140.9 ps       under 55 ps
``core_leaf_100/A``, ``core_leaf_99/A``                 73.0, 69.1 ps  under 55 ps
``clkbuf_0_core_clk/A`` (the root net's load)           63.9 ps        64.6 ps
``u_regs/u_flip_high/u_macro_clock_repeater/A``         62.8 ps        under 55 ps
``u_regs/g_stage[4].u_stage_gate/u_icg/CLK``            61.7 ps        under 55 ps
rate64 setup at SS / hold at FF                         +7.7 / +4.5 ps +7.7 / +4.5 ps
======================================================= ============== ==============

The leaf net's extracted wire fell from 18.9 to 8.7 fF; the table's feed now runs on M5, M6 and M7. The root net's
new wire took the same 98 um M4 track as before, off its M6 and M7 guide, and reads 0.7 ps more without the tree's
double-spacing rule. The clock tree check of ``make signoff`` reads, in every mode: 1 pin over the limit,
``clkbuf_0_core_clk/A`` at 64.6 ps at SS and 63.2 ps at FF; skew 56.9 ps and insertion 330.0 ps from ``lclk_hi``
at SS (56.9 and 331.7 ps from ``lclk_lo``), against 71.0 and 343.9 ps on backend-10, whose latest sink sat behind
the detoured leaf.

``make signoff`` at commit 9fabe1a then read:

* Sign-off: SIGNOFF FAIL, 27 checks passed, ``routing`` and ``drc`` failed (``runs/signoff_backend_10r.txt``). The
  routing check finds two M3 corner-to-corner spacing violations on the rerouted leaf net, against
  ``history_write_data[947]`` at (67.815, 144.461) um and against ``u_regs/g_stage[13].stage_clk_1`` at (65.475,
  138.180) um; the DRC deck reads the second as M3.S.6. The stage's router, which saw the other nets as special
  wires, reported no violation there. Setup is +7.7 ps at SS and hold +4.5 ps at FF, as on backend-10; the record
  passed with backend-10's figures, and ``runs/signoff.csv`` now holds backend-10r's.
* Own checks: all passed but the clock tree check (above): the scan flush, the gate-level four-state and reset
  tests, the gate cases, the rate-switch and four-state tests, the saturation proof and count, the clock tree
  check's bad cases, the placement check on the final layout, the views with their bad cases (worst model error
  23.0 ps), the ECO bad cases and the clock reroute stage's bad case (stopped with FLW-0117). The switch's gating
  report, which ``make signoff`` left out after the sign-off run failed, was run after it on the same reports and
  passed with backend-10's figures.

Not done
--------

* The root net's load is still over the limit. A repeater halfway along the 105 um wire, or a route held to M6 and
  M7 (the router left the guide for an M4 track), was not tried.
* The stage's retry, which routes the held nets named in the route's violations too, did not run on backend-10r
  (its first route was clean); it ran in the trials before the box guides, where it did not converge in time and
  was stopped.
* The stage was run on backend-10's route only; it was not run in a flow from global placement.
