Clock tree and reroute mended (backend-12)
==========================================

Backend-11, the clean build of commit 487e376 (``runs/backend_seventeenth.rst``), passed ``signoff run`` but
failed the clock tree check in ``make signoff`` on two points:

- insertion delay 355.7 ps from ``lclk_hi`` and 357.1 ps from ``lclk_lo`` at SS, against 350 ps;
- ``u_history/u_read_gate/u_icg_11/CLK`` at 62.9 ps at SS and 60.7 ps at FF, against the 60 ps clock-pin limit.

Both came from the clock reroute stage, and behind it from the tree stage. The tree stage left the core tree's
root net whole, 105 um from the root buffer beside the clock switch to the tree's top mid-die, and its load read
68.9 ps on the stage's estimate. Only the reroute stage, after the detailed route, gave it a repeater, which put
about 17.5 ps on every core sink that no earlier stage had counted. The reroute stage also judged its routes by
one figure, the count of clock pins over the limit across the layout. That count fell from 3 to 1, so it kept
every route, while the route of ``clknet_leaf_58_core_clk`` took its gate's pin from 56.9 to 62.9 ps.

Reroute stage, net by net
-------------------------

The stage now judges each net that it routes (commit 47fbd7f). A route is rejected where a pin of that net, the
repeater's input and its second half's loads included, reads over the limit after the route and read within it
before. A round that rejects a net ends, and the stage's make rule starts the next round from the stage's input
with the rejected nets held, up to three rounds, so that two rounds never hold the layout in memory at once. A
net still rejected in the third round keeps the input layout (FLW-0127), and the count and timing rules
(FLW-0117, FLW-0118) apply after the per-net verdict. The results file gives each routed net's worst pin and
verdict, and ``make check-clock-reroute`` fails a kept route that put a pin over the limit.

Cases in ``make ci``:

- ``make check-clock-reroute-verdict-cases`` runs the verdict in tclsh on ``tests/cases/clock_reroute_verdict_*``.
  The backend-11 case rejects ``clknet_leaf_58_core_clk`` alone. The others keep a pin that was over before and
  stays over, reject a pin that goes from 60.0 to 60.1 ps, and reject every net. With its expectation changed,
  the backend-11 case made the target fail. At commit 3656e6e the flow has no per-net verdict and the target does
  not exist.
- ``tests/cases/clock_reroute_results_net_pushed_over.txt`` gives backend-11's result, with the route of
  ``clknet_leaf_58_core_clk`` kept. The check fails it. The check of commit 3656e6e, given the same counts in its
  own format, passed (exit code 0).

The stage itself has not run on a routed layout since the change. Its round paths were run with OpenROAD
replaced by a mock, each round path once.

Tree stage
----------

The trials below ran the tree stage on this session's placement, which repeats backend-11's. Tree A reproduced
backend-11's tree report (78,396 cells, setup +38.6 ps and hold +3.4 ps after repair). The figures are the clock
tree check's on each ``9_cts.odb`` (placement estimate, ``rate64`` at SS). The stage's own estimate uses the
fitted layer RC and read 5.2 to 7.1 ps above it.

=========================================== =========== ============== ======= ================================
Tree                                        Insertion   Mean register  Skew    Worst clock pin
=========================================== =========== ============== ======= ================================
A, commit 3656e6e                           331.3 ps    304.7 ps       61.4 ps 68.9 ps, ``clkbuf_0_core_clk/A``
B, A with the root net split (repeater)     345.4 ps    319.3 ps       61.0 ps 54.4 ps
D, B with the builder's clusters of 6       351.8 ps    332.4 ps       49.7 ps 70.8 ps
E, B with sizes ending at BUFx16f           342.1 ps    314.6 ps       72.8 ps 78.0 ps, 6 pins over
F, B with BUFx24 sized down to BUFx16f      335.6 ps    309.9 ps       60.3 ps 54.5 ps
H, backend-12 (F, top moved 40%)            309.6 ps    288.9 ps       55.6 ps 54.5 ps
=========================================== =========== ============== ======= ================================

- The repeater on the root net costs about 15 ps on the estimate (B against A). The long wire itself costs more.
  On F's tree, with the repeater taken out and the tree's top moved toward the root buffer, the latest register
  read 326.4, 314.1, 309.0, 307.9 and 308.9 ps for moves of 0, 20, 30, 40 and 50% of the distance. Unmoved, the
  top's input read 69.9 ps. From 20 to 40% no clock pin read over 54.5 ps, and at 50% one read 56.3 ps.
- The kit's BUFx24 is slower than BUFx16f at the tree's loads of 15 to 50 fF (24.0 against 21.8 ps at 23 fF and
  SS in its tables), and its input loads the level above twice as much. Upsizing the tree's upper buffers made
  the latest register later (BUFx24 at the top, 350.7 against 345.4 ps), and sizing BUFx24 down made it earlier.
- A trim that stepped the branches above the late leaves (next size or split) took the stage's latest register
  from 350.4 to 358.9 ps in one round. Smaller clusters in the builder (D) and sizes ending at BUFx16f with the
  splits above (E) were worse. A builder without the fanout limit made four levels and eight branches, too few
  for the SRAM buffers, and the stage stopped.

The stage (commit 3dd0e62) now moves the top 40% of the way toward the root buffer, lets the root net take the
same slew steps as any other net, and sizes each BUFx24 of the trees down to BUFx16f where its loads stay within
54 ps. It reports the latest register's arrival from ``lclk_hi`` on its own estimate and fails with FLW-0145 above
a budget of 340 ps. That budget leaves about 5 ps for the routes: backend-11's final extraction read 10.3 ps above
the check's estimate of tree B, the stage's estimate reads about 6 ps above the check's, and ``lclk_lo`` runs
1.4 ps behind ``lclk_hi``. FLW-0145 stopped the stage on trees E and F (349.2 and 341.4 ps).

Backend-12
----------

Backend-12 is the flow of commit 3dd0e62 from an empty ``build/`` with the Makefile's settings (8 threads, 14 for the
detailed route), run as ``make grt_shift`` through the global route stages (``10_2_grt_shift``). Its placement is
backend-11's to the figure. From the stage reports:

======================== ===================== =====================
Stage                    backend-12            backend-11
======================== ===================== =====================
floorplan                56.07% of the core    56.07% of the core
placement, setup at SS   -15.5 ps              -15.5 ps
placement, cells         76,209, 23.3% SLVT    76,209, 23.3% SLVT
tree, setup / hold       +14.5 / +4.1 ps       +38.6 / +3.4 ps
tree, cells              78,452                78,396
tree, insertion (stage)  314.8 ps              \-
scan reorder, setup      +18.2 ps              \-
shift hold at FF         +1.9 ps (from -64.3)  -15.2 ps (from -54.0)
global route, overflow   0                     0
global route, setup      +18.8 ps (from -58.8) +17.7 ps (from -66.3)
global route, hold       +6.6 ps (from -12.4)  +5.6 ps (from -15.9)
global route, clock      77 drivers upsized    59 drivers upsized
port hold, setup / hold  +18.8 / +11.4 ps      +4.8 / +11.4 ps
shift hold on the routes +10.0 ps (from -44.6) +10.0 ps (from -48.2)
======================== ===================== =====================

The clock tree check on the tree stage's database (``make check-clock-tree``, placement estimate) passed in every
mode and corner: insertion 309.6 ps from ``lclk_hi`` and 310.9 ps from ``lclk_lo``, skew 55.6 ps, no clock pin over
60 ps (worst 54.5 ps at SS and 53.5 ps at FF, ``clkbuf_leaf_54_core_clk/A``). The one repeater that the slew
steps placed is on the APB tree. The setup slack after the tree's repair fell from +38.6 to +14.5 ps, at a log
SRAM's address pins, the endpoint that also bounds sign-off.

Run times: synthesis 190 s, global placement 859 s, stitching 204 s, detailed placement 967 s, tree 1,047 s, scan
reorder 233 s, shift hold 487 s, global route 6,465 s, port hold 326 s, shift hold on the routes 200 s.

The clock nets on the global route's estimate
---------------------------------------------

The global route's estimate (``10_2_grt_shift.odb``, ``estimate_parasitics -global_routing`` with the fitted layer
RC, ``rate64``, both corners loaded) reads the clock tree far later than the tree stage's estimate did. The latest
register reads 359.4 ps from ``lclk_hi`` (``u_tx_pass/edge_data[352]``), the mean register 333.9 ps, and 14 clock
pins read over 60 ps:

.. code-block:: text

   80.0 ps clkbuf_1_0_0_core_clk/A
   77.4 ps clkbuf_leaf_76_core_clk/A
   75.1 ps clkbuf_leaf_77_core_clk/A
   70.9 ps u_regs/u_flip_high/u_macro_clock_repeater/A
   64.1 ps u_history/u_read_gate/u_icg_11/CLK
   63.7 ps clkbuf_leaf_49_core_clk_split_3/A
   63.7 ps clkbuf_leaf_56_core_clk/A
   63.7 ps apb_leaf_0/A

The worst is on the tree's top net ``clknet_0_core_clk``. Moved 40% toward the root buffer, the top now sits east of
both first-level branches (at x = 153.5 um, the branches at 76.3 and 146.5 um), so it drives 77 um of wire to the
west branch, and the global route put 55 um of that net's guides on M4. The estimate is known to read the clock
pins above the extraction: on backend-8 the core root net read 71.2 ps on it and under 60 ps extracted, and on
backend-9 one clock pin read 70.2 ps against 60.0 ps extracted (``runs/backend_twelfth.rst``,
``runs/backend_thirteenth.rst``).

To set the estimate against a known layout, the top was moved on backend-12's global route database and the moved
nets routed again incrementally (``global_route -start_incremental`` and ``-end_incremental``, nothing written):

================================================ ======== ====== ====================== =============
Top of the core tree                             Latest   Mean   ``clkbuf_0`` / west    Pins over 60
                                                                 branch input
================================================ ======== ====== ====================== =============
moved 40% (backend-12)                           359.4 ps 333.9  47.4 / 80.0 ps         14
at the sinks' centre, no repeater (backend-11's) 382.8 ps 352.6  107.3 / 35.0 ps        14
on the east branch (x = 146.5 um)                355.1 ps 331.0  57.9 / 56.0 ps         13
================================================ ======== ====== ====================== =============

With the top at the sinks' centre and no repeater, the layout that backend-11 had before its reroute stage, the
estimate reads 107.3 ps at ``clkbuf_0_core_clk/A`` and 382.8 ps to the latest register. Backend-11's extraction
read 63.8 ps at that pin and about 338 ps of insertion (355.7 ps less its repeater's 17.5 ps), so on these long
clock wires the estimate reads about 1.7 times the extraction's slew and about 45 ps more insertion. The trees
differ in their sizes, so this is a rough scale, not a prediction. Read so, backend-12's latest register would
extract near 315 ps and the top's west branch input near 50 ps, while the leaf net ``clknet_4_9__leaf_core_clk``
(77.4 ps here) read 62.2 ps extracted on backend-11 and is the kind of net that the reroute stage takes. A top on
the east branch reads better on both figures than the committed 40%, and was not built.

Not run yet
-----------

The detailed route at 14 threads, the ECOs, the reroute stage, the final stage and ``make signoff`` have not run on
backend-12. A later ``make signoff`` on the same folder keeps every stage through ``10_2_grt_shift`` by its stamp,
since their inputs and settings are those of commit 3dd0e62.
