Sixth closure pass (backend-5f)
===============================

Backend-5f (``build/flow_n``) reruns backend-5d's folder from a new stage after the clock tree, which orders the scan
chains by clock net (``9_1``, ``flow/scan_reorder.tcl``), with the flow of commit 867eec7. The clock tree and every
stage before it are backend-5b's databases, kept with ``make -o`` as backend-5d's record says. Every stage ran at 8
threads.

Why the chain order
-------------------

About half of the delay cells within 12 um of the west edge on backend-5d's route were on scan-chain links (529 of
1,101, a flop's ``QN`` to the next flop's ``SI``; ``runs/backend_ninth.rst``). Over the whole block, on backend-5d's
database after its route stages:

================================= ========== ================ ===================
Links (flop to next flop's SI)    Links      With delay cells Share
================================= ========== ================ ===================
both flops on one clock net       3,178      1                0.03%
flops on different clock nets     8,383      3,970            47%
================================= ========== ================ ===================

The stitch orders each chain by place before the tree exists (eight strips, each run down and back up by y), so
consecutive flops are often on different leaf buffers or clock gates. A typical link at the west edge runs from a
logger counter flop behind a cloned clock gate, whose clock arrives at 319.5 ps at FF in ``shift``, to a receive
pass-through flop one tree level deeper, at 377.8 ps.

A probe on backend-5b's tree (``9_cts``) ordered each run between lockup latches by clock net, the nets in the order
in which the stitch meets them, and read the scan flops' SI pins in ``shift`` at FF on the placement estimate:

================================= ============== ==============
SI pins, shift-mode hold at FF    stitch order   by clock net
================================= ============== ==============
links between clock nets          8,423          822
slack below 8 ps (the stage's     3,015          229
margin)
slack below 0                     1,331          109
================================= ============== ==============

The new links load the flops' functional outputs: before design repair 10 pins on four nets were over the slew limit
and setup in ``rate64`` at SS read -53.9 ps (+71.7 before); design repair put 8 buffers on those nets and setup read
+69.4 ps.

The stage
---------

``flow/scan_reorder.tcl`` traces each chain from its port through the buffers on its links, orders each run between
lockup latches by clock net (a synchronizer's flops stay together in their order, and the last flop of each run
stays last, so that the lockup latch keeps its launching clock and no chain ends on a synchronizer's first stage),
reconnects the SI pins, removes the link buffers left without a load, repairs slew and capacitance with the test
inputs free and setup in ``rate64`` where it misses, legalises, and writes the new order to
``reports/scan_chains_reordered.txt``. The placement check of the final layout reads that order (``make
check-final``); the placed database keeps the stitch's.

On backend-5b's tree:

=================================== ============== ==============
Stage                               backend-5d     backend-5f
=================================== ============== ==============
9_1 links between clock nets        8,423          824
9_1 SI pins reconnected             \-             8,379
9_1 link buffers removed            \-             50
9_1 setup WNS at SS, ``rate64``     +71.7 (tree)   +75.5 ps (-43.2 before its repair)
9_1 hold WNS at FF, ``rate64``      -27.1 (tree)   -37.6 ps
9_1 time                            \-             79 s, 1.8 GB
9_2 endpoints repaired, ``shift``   3,643          850
9_2 hold cells                      3,383          771
9_2 hold WNS at FF, ``shift``       +6.9 ps        +5.6 ps (-37.6 before)
9_2 time                            \-             168 s
links with delay cells after 9_2    \-             236, all between clock nets
delay cells on links within 12 um   370            15
of the west edge (84 to 171 um)
=================================== ============== ==============

The worst hold in ``rate64`` after the stage is at the history SRAMs' write-data pins (-37.6 ps at
``u_history/g_bank[2]``'s ``wd_in[14]``), the class that the global-route stage repairs to 15 ps; the tree's
database read -27.1 ps there (log bank 0's ``wd_in[22]``), and why the new order moved it by 10.5 ps was not read.

``make test-scan-flush GATE_ODB=build/flow_n/9_2_shift_hold.odb`` on the shift-hold stage's netlist traced 11,615
scan flops on the 8 chains (1,452 each, chain 4 1,451 and inverting), shifted 5,124 cycles of ``scan_clk`` and read
no mismatch on any chain: PASS, in 46 s.

The placement check on the stage's database passes with the new order (8 chains traced from ``scan_in`` to
``scan_out``) and fails with the stitch's ("chain 0 differs from its planned order", for each of the 8 chains).

Global route
------------

The global-route stage and the two hold stages on it, against backend-5d's on the same tree with the stitch's order:

============================== ===================== =====================
Stage                          backend-5d            backend-5f
============================== ===================== =====================
10 rip-up rounds               36                    27
10 stage time                  6,452 s               2,422 s
10 overflow                    0                     0
10 setup WNS at SS             -4.7 ps               +38.9 ps (-79.5 before
                                                     repair)
10 hold WNS at FF              +10.0 ps              +7.9 ps
10 repairs                     2,107 + 137 + 55      1,735 + 121 + 8 slew
                               slew buffers, 382 +   buffers, 544 + 97 hold
                               42 hold cells         cells
10_1 setup / hold, ``rate64``  -2.7 / +10.8 ps       +50.3 / +10.3 ps
10_1 hold, inputs 20 ps early  +4.3 ps               +0.4 ps (270 hold cells)
10_2 hold at FF, ``shift``     +5.2 ps (969 cells)   +10.0 ps (67 cells)
slew misses after 10_2         0                     0
hold cells in the database     5,486                 1,922
after 10_2
============================== ===================== =====================

The worst setup endpoint after the global route is ``u_tx_pass/edge_data[296]``'s D pin (+38.9 ps), a link-layer
input; backend-5d's was a log SRAM's address pin. Within 12 um of the west edge (84 to 171 um) the database after
``10_2`` holds 536 delay cells on input ports' nets, 29 after input buffers and 21 on chain links (backend-5d: 543,
29 and 529). The strip within 3 um of the edge still reads 93 to 108% cells by origin from 102 to 156 um:
between 114 and 126 um with few delay cells (on backend-5d's database the receive output buffers and pass-through
flops filled it), and above 132 um with the input nets' delay cells (53 to 107 in a 3 x 6 um bin).

Detailed route
--------------

The detailed route read 81,834 components and 76,942 nets (backend-5d 85,826 and 80,934, backend-5a 80,758 and
75,866). A first try was stopped in round 2 to land a session's work; the second ran from the same ``10_2``
database (``make finish``, the flow of commit 867eec7 for every stage, backend-5b's databases to the tree kept with
``make -o``) and read the same counts in its first rounds. Its violations after each round (DRT-0199), against
backend-5d's on the stitch's order and backend-5a's:

=========== ======================== ============== ==============
Round       backend-5f               backend-5d     backend-5a
=========== ======================== ============== ==============
0           49,487 (20 min)          60,128         46,941
1           16,077 (23 min)          20,255         14,590
2           14,638 (16 min)          17,979         13,329
3           2,075 (11 min)           3,116          1,511
4           873 (4 min)
5 to 10     560, 352, 336, 335,
            318, 275 (11 min)
11 to 15    93, 13, 9, 8, 8 (3 min)
16 to 20    1 (6 min)
21          0 (1 min)
=========== ======================== ============== ==============

It ended with no violation after 22 rounds in 6,118 s (102 minutes) at 8 threads, with a peak of 40.6 GB
(backend-5a: 11 rounds, 98 minutes, 40.6 GB). On the extraction after the route the stage read setup +59.2 ps at
SS in ``rate64`` and hold +8.9 ps at FF (``reports/drt.txt``), against +50.3 and +10.3 on the route stages'
estimate.

ECO and finish
--------------

=============================== ==================================================
Stage                           backend-5f
=============================== ==================================================
``11_2`` ECO, rate modes        7 Vt swaps, all for slew (17 slew misses on the
                                extraction before it, 0 after); setup +59.2 ps at
                                SS and hold +8.9 ps at FF before and after; 288 s
``11_3`` ECO, ``shift``         275 chain-only cells, no swap needed: hold +5.8 ps
                                at FF and +27.3 ps at SS; 94 s, 2.6 GB
``12`` finish                   fill, final database, DEF, netlist, GDS; 136 s,
                                3.3 GB
=============================== ==================================================

These are the flow's own figures on its extraction; sign-off's are below.

Sign-off
--------

``signoff run signoff/cte.toml -D flow=build/flow_n --record`` on the final layout, in 1,769 s, read SIGNOFF OPEN:
27 checks passed and drc was open on its one pending row (``runs/signoff_backend_5f.txt``). A first run on the same
layout, before the pending list was brought up to date, failed slack and electrical only on rows under which
nothing failed any more, and drc on the same violation.

=============================== ===================== =====================================================
Item                            backend-5a            backend-5f
=============================== ===================== =====================================================
setup, worst mode and corner    met                   +59.2 ps at SS in ``rate64`` (a log SRAM's
                                                      ``addr_in[0]``)
hold at FF, ``rate64``          -11.2 ps (14          +8.9 ps (``u_tx_build/beat_out[106]``)
                                endpoints)
hold in ``shift``               -26.8 ps at SS,       +27.3 ps at SS, +13.6 at TT, +5.8 at FF (a scan
                                -39.6 at FF           link in ``u_tx_build``)
data slew at SS                 376 pins over         0 pins over, worst 319.7 ps (limit 320)
clock-pin slew at TT            passes                31.5 ps, 0 of 11,650 pins over
port skew, ``lclk_hi`` at SS    \-                    21.1 ps (limit 50)
static IR drop                  passes                1.61% VDD, 1.58% VSS at 136.1 mW
DRC                             one V1.S.2            one V1.S.2 at (76.68, 157.31)
=============================== ===================== =====================================================

The V1.S.2 violation lies at the ``CLK`` pin of ``u_regs/g_stage[10].u_stage_gate/u_icg_7``, an
``ICGx8DC_ASAP7_75t_SL``. The pin has an M2 spine with six V1 vias of its own; the router reached it on the M1 tab
at its west end and dropped a V1 there, 18 nm corner to corner from the pin's V1 at 0.248 to 0.266 um (the rule
asks 23 nm). Backend-5a's violation, at (146.83, 143.47), is at the east end of the same pin of
``u_history/u_read_gate/u_icg_15``, the same cell mirrored. The router's rules do not hold V1.S.2; no fix was
tried. All 398 clock gates of the layout are ``ICGx8DC_ASAP7_75t_SL``, and the ``CLK`` pin of every ICG size in the
kit's LEF has V1 vias of its own, so a change of size alone would not remove the pattern.

Own checks
----------

The own checks of ``make signoff`` ran on the final layout, with the Makefile's commands, side by side (the checks
of commit 1d040e0, the views of commit 8168a9c):

=============================== ===================================================================
Check                           Result
=============================== ===================================================================
``check-final``                 passes: 0 cells in the channels, trace registers within 20 um, SLVT
                                26.4%, 8 chains traced in the reordered order
``check-clock-tree``            skew 61.2 ps and insertion 327.4 ps from ``lclk_hi`` at SS (61.2 and
                                327.9 from ``lclk_lo``); fails on clock-pin slew: 20 pins over 60 ps at
                                SS and 14 at FF in the rate modes, 21 and 14 in ``shift``, worst 125.6 ps
                                at ``apb_leaf_8/A``
``views`` and its cases         pass: six models within tolerance, worst error 30.7 ps (``shift`` at FF,
                                ``scan_out[2]``); every scan port has its arcs in ``shift``
``test-scan-flush``             passes: 8 chains, 5,124 shift cycles, no mismatch
``check-switch-gating``         passes: ``lclk_hi`` half +367.2 / +66.9 ps at SS, +423.4 / +27.1 ps at FF
the other own checks            pass (gate-level X and reset tests, gate cases, rate switch, logger
                                count and saturation, clock-tree and ECO guard cases)
=============================== ===================================================================

``check-final`` first stopped on a stamp file that a parallel make had moved (two makes checked one flow folder's
stamps at once) and passed when run alone. ``check-clock-tree`` stopped in ``shift`` with CHK-0016 at
``scan_apb``, the generated clock of the APB branch, which the check did not expect; commit 1d040e0 reads that
clock's pins in its master's network, and the ``shift`` figures above are from that run.

The clock pins over the limit are on long nets whose drivers are already the largest SLVT buffers: the APB tree's
``clknet_1_1_0_apb_clk`` (``BUFx24_ASAP7_75t_SL``, 4 loads across 182 um) gives the worst, and core leaf nets of
75 to 106 um give most of the rest.

What failed or was not checked
------------------------------

* The V1.S.2 violation and the clock-pin slew at SS and FF, above; no fix was tried for either.
* The deck ran on 125 of the die's 621 windows. Three more draws of 125 windows (``signoff run --only drc --seed``
  1, 2 and 3, each with its own ``--out``) found no other violation; seeds 1 and 2 drew the window of the one above,
  seed 3 did not. The other windows of the die were not read.
* The stages to the clock tree are backend-5b's, kept with ``make -o``; the flow was not run whole from one
  commit.
* The nets are taken in the order in which the stitch meets them, not by a shortest path; the link wire was not
  read beyond the probe's sum of driver-to-SI distances (56,076 um with the stitch's order, 38,072 um after, with the
  removed link buffers no longer counted).
* The input ports' delay cells at the west edge (353 on its input nets at ``9_2``) are as before.
