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
75,866). Its violations after each round, against backend-5d's on the stitch's order and backend-5a's:

=========== ======================== ============== ==============
Round       backend-5f               backend-5d     backend-5a
=========== ======================== ============== ==============
0           49,487 (22 min)          60,128         46,941
1           16,077 (24 min)          20,255         14,590
=========== ======================== ============== ==============

The route was stopped in round 2, to land the session's work, so no routed database exists; its peak memory in the
router's log was 39.6 GB by then. After two rounds it stands between backend-5a's, which finished in 11 rounds, and
backend-5d's; its last rounds, where backend-5d's stalled, were not reached.

What failed or was not checked
------------------------------

* No finished detailed route, ECO, final layout or sign-off of this flow yet.
* The nets are taken in the order in which the stitch meets them, not by a shortest path; the link wire was not
  read beyond the probe's sum of driver-to-SI distances (56,076 um with the stitch's order, 38,072 um after, with the
  removed link buffers no longer counted).
* The input ports' delay cells at the west edge (353 on its input nets at ``9_2``) are as before.
