Runs
====

Each row is one run of the flow on the full-size ``cte``. Setup is at the slow corner (SS, 0.63 V, 100 C) in mode
``rate64`` and hold at the fast corner, with 5% OCV and the specification's uncertainty. Before the clock tree the
clocks are ideal and parasitics are estimated from placement. A record of each run that decided something is in
this folder.

============= ================== ============ ============ =========== ========== ==== ======================
Run           Stage reached      WNS (ps)     TNS (ps)     Hold (ps)   Overflow   DRC  Area
============= ================== ============ ============ =========== ========== ==== ======================
synth-gen4    synthesis          \-           \-           \-          \-         \-   69,614 cells
trial-place   detailed placement -23.3        -45.1        -5.4        1029 (GR)  \-   225.0 x 270.0 um, 58.5%
ci-place      detailed placement -152.7       -2911.4      -8.5        \-         \-   225.0 x 270.0 um, 58.8%
place-fix     detailed placement +12.0        0.0          -9.2        \-         \-   225.0 x 270.0 um, 59.2%
backend-1     in global route    +15.8 (tree) 0.0 (tree)   +0.9 (tree) 73605 (GR) \-   225.0 x 270.0 um, 85,653 cells
backend-2     in global route    +15.5 (tree) 0.0 (tree)   +2.1 (tree) 157 (GR)   \-   225.0 x 270.0 um, 79,464 cells
backend-3     in global route    +5.1 (tree)  0.0 (tree)   +2.1 (tree) 109 (GR)   \-   225.0 x 270.0 um, 78,846 cells
backend-4a    in global route    +67.5 (tree) 0.0 (tree)   +1.9 (tree) 52 (GR)    \-   225.0 x 270.0 um, 78,352 cells
backend-4d    in global route    +88.3 (tree) 0.0 (tree)   +1.5 (tree) 53 (GR)    \-   225.0 x 270.0 um, 78,491 cells
backend-4e    in global route    +91.4 (tree) 0.0 (tree)   +4.3 (tree) 42 (GR)    \-   225.0 x 270.0 um, 78,349 cells
backend-4g    global route       -15.4 (GR)   -19.1 (GR)   -47.3 (GR)  0          \-   225.0 x 270.0 um
backend-4h    in detailed route  -8.3 (GR)    -10.8 (GR)   -26.6 (GR)  0          101  225.0 x 270.0 um
backend-4i    GDS                +11.4 (ECO)  0.0 (ECO)    +1.9 (ECO)  0          0    225.0 x 270.0 um, 71,639 cells
backend-5a    GDS                +11.4 (ECO)  0.0 (ECO)    -11.2 (ECO) 0          0    225.0 x 270.0 um, 72,085 cells
backend-5b    global route       -87.5 (GR)   -300.5 (GR)  +7.7 (GR)   0          \-   225.0 x 270.0 um
backend-5c    in detailed route  +27.2 (GR)   0.0 (GR)     +11.7 (GR)  0          8321 225.0 x 270.0 um
backend-5d    in detailed route  -2.7 (GR)    -2.7 (GR)    +10.0 (GR)  0          243  225.0 x 270.0 um
backend-5e    in detailed route  -0.2 (GR)    -0.2 (GR)    +10.8 (GR)  0          3675 225.0 x 270.0 um
backend-5f    GDS                +59.2 (ECO)  0.0 (ECO)    +8.9 (ECO)  0          0    225.0 x 270.0 um, 73,161 cells
backend-5g    clock tree         +71.0 (tree) 0.0 (tree)   +3.7 (tree) \-         \-   225.0 x 270.0 um, 78,155 cells
backend-6     GDS                +60.0 (DR)   0.0 (DR)     +8.1 (DR)   0          0    225.0 x 270.0 um
backend-7     GDS                +60.0 (ECO)  0.0 (ECO)    +8.1 (ECO)  0          0    225.0 x 270.0 um
backend-8     GDS                +60.0 (ECO)  0.0 (ECO)    +8.1 (ECO)  0          0    225.0 x 270.0 um, 73,158 cells
backend-9a    global route       +37.7 (GR)   0.0 (GR)     +6.6 (GR)   0          \-   225.0 x 270.0 um
backend-9 (1) clock tree         +38.6 (tree) 0.0 (tree)   +3.4 (tree) \-         \-   225.0 x 270.0 um, 78,396 cells
backend-9     GDS                +27.6 (ECO)  0.0 (ECO)    +7.2 (ECO)  0          0    225.0 x 270.0 um, 73,952 cells
backend-10    GDS                +7.7 (ECO)   0.0 (ECO)    +4.5 (ECO)  0          0    225.0 x 270.0 um, 74,596 cells
backend-10r   GDS                +7.7 (CR)    \-           +4.5 (CR)   0          0    225.0 x 270.0 um, 74,596 cells
backend-10s   GDS                +7.8 (CR)    \-           +4.5 (CR)   0          0    225.0 x 270.0 um, 74,597 cells
backend-11    GDS                +14.5 (CR)   \-           +6.1 (CR)   0          0    225.0 x 270.0 um
backend-12    global route       +18.8 (GR)   0.0 (GR)     +6.6 (GR)   0          \-   225.0 x 270.0 um
============= ================== ============ ============ =========== ========== ==== ======================

``trial-place`` gives +377.0 ps of setup slack in ``rate32``, ``ci-place`` +377.4 ps, ``place-fix`` +377.9 ps and
``backend-1`` +379.4 ps at placement, where its ``rate64`` figures were -0.8 ps (TNS -1.3 ps). For ``backend-1`` the
table gives the figures after the clock tree's repair, with placement parasitics. The overflow of
``trial-place`` is from a trial global route of the placed database, not a flow stage. That of ``backend-1`` is from a
route of its database without rip-up rounds, since the flow's own global route was stopped before it converged.
Those of backend-2 and backend-3 are what the flow's route had left after its last rip-up round that was recorded
(round 30 for backend-2, which was then stopped, and round 50, the last, for backend-3). For backend-4a and 4d it is
the total after 50 rounds, and for 4e the report's sum after 30, when it was stopped. Backend-4g and 4h route
backend-4e's database and their figures are on the global route's parasitics after the stage's repairs (``(GR)``).
The DRC column of backend-4h is the detailed router's violation count after its 31st round, when the run was
stopped by the session's end. Backend-4i's timing is on the extraction of its final layout after the ECO stage
(``(ECO)``), its DRC column the detailed router's count at the end, and its cells those of the final layout without
fill and taps, as the placement check counts them. Backend-5a's columns are read the same way. Backend-5b's are from its failed global-route stage, after its last
steps (``(GR)``). Backend-5c's setup and TNS are from its port-hold stage (10_1) on the global route, and its hold
from its global-route stage, with ``rate64``'s own input delays; its DRC column is the router's count after its fourth round, when it was
stopped. Backend-5d's are read as backend-5c's, its DRC column after the route's 18th round, when the stage ran
past its time limit. Backend-5e's are read as backend-5d's, its DRC column after the route's
17th round, when it was stopped in its 18th. Backend-5f's are read as backend-5a's (a first detailed route was
stopped in round 2; the second ran to its end from the same database). Backend-5g's row is its fourth tree, the
committed one. Backend-6's timing is from its detailed-route stage, on that stage's extraction (``(DR)``), since its
build was lost with the machine before its sign-off ended; its DRC column is the router's count at the end. Backend-7's
timing is from its ECO stage's report, on that stage's extraction (``(ECO)``). Backend-10r's is from its clock
reroute stage's report, on that stage's extraction (``(CR)``), which gives no TNS; its DRC column is the count of
the stage's own route at its end, and backend-10's route holds the rest. Backend-10s's are read the same way.
Backend-11's are read as backend-10s's; its detailed route and later stages ran at 14 threads.
Backend-12's are from its global route stage, after its repairs (``(GR)``); it has not been routed further.
The other runs' timing columns are from the tree stage, with placement parasitics.

Records:

* First synthesis (synth-gen4): the cell count by module, and ``NUM_GEN`` set to 2.
* Trial placement (trial-place): the first placement on the designed floorplan, with the layout picture
  ``placed.png``.
* Committed flow from a clean checkout (ci-place): the flow as CI runs it, and the paths that miss.
* Timing fixes and the revised placement (place-fix): the RTL fixes of three paths, setup repair and scan-enable
  buffering at placement, the wider table channel, with the layout picture ``placed.png``.
* First back-end passes (backend-1): the clock tree, shift-mode hold and global route, the hold buffers on the
  chain links, the SRAM clocks on gated branches, and the overflow that stops detailed routing.
* Global route of the revised floorplan (backend-2, backend-3): the tables facing outwards and grouped by kind, the
  blocked gap in the south band, delay cells for hold, the upper layers' route adjustment, with the layout picture
  ``placed.png``.
* Global route of the turned tables (backend-4a to backend-4h): the lower tables upside down and raised above a
  line of the router's grid, the upper layers kept back by 0.10, the stage's repair on the route, and the first
  route without overflow, with its congestion map ``global_route.png``, and the first detailed route.
* Hand-off views of backend-4i: the views and their checks, three faults that the timing-model check found on the
  way, and the clock tree's insertion on the final extraction.
* Global route estimate against the extraction (backend-4i): the layer RC fitted to the extraction, which the
  tree, shift-hold and global-route stages now use.
* ECO route memory (backend-4i): why a detailed route of a few changed nets needs as much memory as the first route,
  a trial ECO stage with buffers and delay cells whose route did not converge within 28 GB, and the shift-mode hold
  misses behind clock gates that the flow's timing does not see.
* Closure of the sign-off misses (backend-5a): the clock-tree check's missing parasitics, and the fixes for slew,
  port buffers, clock trees, keep-outs and the trace, with their failed attempts.
* Second closure pass (backend-5b): shift-mode hold behind the clock gates repaired at placement and on the route,
  with the margins from backend-5a's layout; hold, slew and clock-driver repair on the route; the ECO stages' hold
  swaps; the global-route stage that stopped with EST-0104.
* Third closure pass (backend-5c): hold at the scan flops' D pins in shift mode, the APB branch's clock, the input
  paths repaired in ``rate64``, the global route's slew left to the next stage, and the slew swaps of the ECO.
* Fourth closure pass (backend-5d): the shift-hold margin at 8 ps, the global route and its stages, and a
  detailed route that ran past its time limit, its last violations in the west edge's pin band.
* Fifth closure pass (backend-5e): the west edge's pin band spread before the detailed route, which then converged
  more slowly than backend-5d's and was stopped; the spread taken back; the hold cells at the west edge's inputs.
* Sixth closure pass (backend-5f): the scan chains ordered by clock net after the clock tree, the shift-mode delay
  cells that it saves, the global route of that flow, and its final layout: detailed route, ECO, GDS, sign-off and
  the own checks.
* Seventh closure pass (backend-5g, backend-6, backend-7): the clock-pin slew's causes, the estimate against the
  extraction at the clock pins, seven trees with their nets split for slew, the clock gates' pins reached on M2
  for V1.S.2, and the runs from a clean checkout.
* Eighth closure pass (backend-8, backend-9a): the clock gates' access points after the route, the saturation
  proof under ``make signoff``, backend-8's sign-off (SIGNOFF PASS, release 1.0), and the one clock pin over 60 ps:
  its cause and a trial tree stage.
* Layout of the repaired RTL (backend-9 (1), backend-9): six faults at the ports mended in the RTL, a new layout
  from an empty ``build/``; the first attempt stopped on the shift-mode hold stage's slew check, and the rerun
  went to GDS and sign-off: SIGNOFF FAIL on two data pins at 327.8 ps, the unbounded crossing into the port reset
  flops' set pins and the record, and the clock tree check on one pin at 60.004 ps.
* Layout of the repaired RTL, second run (backend-10): the crossing into the port reset flops' set pins bounded,
  and a slew margin of 31% on the global route from backend-9's estimate against its extraction; sign-off passes
  its checks and the clock tree check fails on seven clock pins, behind a leaf net that the detailed route
  lengthened.
* Clock nets routed again (backend-10r): why the flow's stages never saw the clock pins, a stage that routes the
  clock nets near the limit again with every other wire held, its trial routes, and one pin left over the limit
  on the root net.
* Root clock net repeated (backend-10s): the M6 and M7 blockage trial on the root net, a repeater halfway in its
  place, the reroute stage's own DRC check and its routes round each violation; SIGNOFF PASS and every own check
  passing.
* Clean build of the flow (backend-11): a clean build of commit 635d3af stopped at the clock reroute stage; the
  stage now keeps its input layout where its route does not help, with a failing own check; the flow from an
  empty ``build/`` to the GDS, which parts from backend-10 in the global route's repairs, and its sign-off.
* Clock tree and reroute mended (backend-12): the reroute stage's verdict on each net and its rounds, the tree
  stage's trials (the root net's repeater, BUFx24 sized down, the tree's top moved toward its root), the
  insertion budget at the tree stage, and backend-12 from an empty ``build/`` with the Makefile's settings.
