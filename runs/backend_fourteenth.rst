Layout of the repaired RTL, second run (backend-10)
=================================================

Backend-9's sign-off failed on two data pins over the slew limit, on an unbounded crossing into the port reset
flops' set pins, and on the record (``runs/backend_thirteenth.rst``). Backend-10 is the flow of commit 713aef6:
backend-9's RTL and flow, with the set pins bounded by a maximum delay in the clock constraints (263c523) and a slew
margin of 31% in the global route stages (713aef6). The constraints are an input from global placement on, so the
run took synthesis to the scan insertion from backend-9's folder (their inputs had not changed) and ran every stage
from global placement, at the Makefile's 8 threads.

Stages
------

From the stage reports in ``FLOW_DIR/reports``:

======================== ===================== =====================
Stage                    backend-10            backend-9
======================== ===================== =====================
placement, setup at SS   -15.5 ps              -15.5 ps
placement, cells         76,209, 23.3% SLVT    76,209, 23.3% SLVT
tree, setup / hold       +38.6 / +3.4 ps       +38.6 / +3.4 ps
tree, cells              78,396                78,396
shift hold at FF         -15.2 ps (from -54.0) -15.2 ps (from -54.0)
global route, overflow   0                     0
global route, setup      +23.3 ps (from -66.3) -12.0 ps (from -66.3)
global route, hold       +12.4 ps              +10.8 ps
global route, slew       1 miss left           14 misses left
port hold, setup / hold  +9.9 / +12.4 ps       +4.9 / +10.8 ps
shift hold on the routes +10.0 ps (from -48.9) +10.0 ps (from -31.3)
======================== ===================== =====================

The stages up to the global route gave the same figures as backend-9's: the new maximum delay bounds two short
wires, and placement and the tree came out alike. The global route's larger slew margin left one slew miss for the
port hold stage instead of 14 and took setup from -12.0 to +23.3 ps, at 4,600 s for the stage against 3,503 s.
Run times: global placement 505 s, detailed placement 525 s, tree 420 s, shift hold 234 s, port hold 165 s, shift
hold on the routes 133 s.

Detailed route and sign-off
---------------------------

The detailed route ended with no violation after 17 rounds, in 8,144 s at a peak of 40.1 GB. Its extraction read
setup -7.5 ps at SS (seven SRAM address pins in the logger) and hold +4.5 ps at FF. The ECO swapped seven AO21 cells
to SLVT and took setup to +7.7 ps, with no slew miss before or after it. ``make signoff`` then read:

* Sign-off: 28 checks passed and ``record`` failed, because ``runs/signoff.csv`` still held backend-8's figures
  (exceptions 26, setup +59.2 ps). With the record set to backend-10's figures, the sign-off run was repeated on the
  same database: SIGNOFF PASS with 29 checks (``runs/signoff_backend_10.txt``). Setup is +7.7 ps at SS in
  ``rate64`` and hold +4.5 ps at FF in every mode. The static drop is 1.63% on VDD at 136.8 mW, and sign-off's
  clock-pin slew, read at TT, is 36.8 ps at worst.
* Own checks: the scan flush, the gate-level four-state reset test, the reset sweep, the gate cases, the
  rate-switch test, the RTL four-state test, the saturation proof and the count to saturation, the clock tree
  check's bad cases, the placement check on the final layout (25.1% SLVT of 74,596 cells) and the views with their
  bad cases (worst model error 22.1 ps at SS and 23.0 ps at FF, within tolerance) passed.
* The clock tree check failed: 7 pins over the 60 ps limit at SS and 5 at FF in each mode, worst 133.3 ps at SS and
  141.0 ps at FF at ``u_regs/g_stage[4].u_stage_gate/u_icg_3/CLK``. Skew is 71.0 ps and insertion 343.9 ps from
  ``lclk_hi`` at SS (limits 80 and 350).
* The ECO bad cases failed on one case: the setup repair, which ran here and not on backend-9, marks the hold cells
  dont_touch, so the case's swap stopped on ODB-0368 before the guard. The cases were mended (commit 09ea780) and
  both stop with their messages on this routed database.
* The switch's gating report, run on the passing sign-off run's reports, meets setup and hold on both halves, at
  worst +30.4 ps of hold at FF (``runs/switch_gating_backend_10.txt``).

The clock pins over the limit are not a new tree. The worst is on ``clknet_leaf_20_core_clk``, a BUFx24 leaf net of
eight loads in a 19.7 x 9.2 um box, with the same cells and pins as on backend-9. The extraction gives it 18.9 fF of
wire against 7.1 fF on backend-9, so the detailed route took a much longer path for it (41.1 ps there, 133.3 ps
here). The root net (``clkbuf_0_core_clk/A``, 63.7 ps against 58.7 ps) and the upper register table's feed
(62.8 ps against 57.8 ps) read about 5 ps more on almost the same wire. The flow's own timing counted no clock-path
slew miss after the ECO, which reads the same extraction; that difference was not read. Why the router lengthened
the leaf net was not read either.
