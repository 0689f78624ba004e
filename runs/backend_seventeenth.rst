Clean build of the flow (backend-11)
====================================

A clean build of commit 635d3af at the Makefile's 8 threads stopped at the clock reroute stage, so ``make
signoff`` wrote no final layout and ran no sign-off:

.. code-block:: text

   [ERROR FLW-0117] 6 clock pins over the 60 ps limit after the reroute, 4 before it, see clock_reroute.txt
   stage 11_4_clock_reroute failed, see build/flow/logs/11_4_clock_reroute.log

Backend-10s, the layout that sign-off passed (``runs/backend_sixteenth.rst``), was not a clean build. Its
synthesis to scan insertion came from backend-9's folder, its stages from global placement to the ECOs from
backend-10's run of commit 713aef6, and only the reroute and final stages from commit e42c8c6, each stage kept
because the content of its inputs had not changed. On backend-10's ECO layout 7 clock pins read over the limit
(``runs/backend_fifteenth.rst``); the clean build's reroute stage found 4. So a clean build's layout differs from
backend-10's somewhere from synthesis to the ECOs, and backend-10s's figures, which ``runs/signoff.csv`` and the
README hold, are not what the repository builds.

The change
----------

The stage now judges its route and keeps the better layout (commit 487e376). Where the route did not lower the
count of clock pins over the limit, or left setup or hold in ``rate64`` negative, it warns with FLW-0117 or FLW-0118
and writes its input database and the ECO's extraction as its output. It records the counts and the layout it kept
in ``FLOW_DIR/clock_reroute_results.txt``. ``make check-clock-reroute``, one of ``make signoff``'s own checks, fails
where the input was kept, with the counts and slacks in its message, so the flow goes on to the final layout, the
sign-off and the clock tree check, and the miss is listed. Its three cases in ``tests/cases`` (input kept, the
timing script's file before the verdict, a good route) run in ``make ci``; each gave the verdict that its name
asks for, and a good route filed as a bad case made the case target fail. The stage's bad case
(``tests/cases/clock_reroute_no_route.sed``) now expects the warning, its input database unchanged and the check's
failure.

Backend-11
----------

Backend-11 is the flow of commit 487e376 from an empty ``build/`` at 8 threads, with ``make finish``. That commit
changes nothing before the reroute stage, so its stages up to the ECOs are those of commit 635d3af. From the stage
reports in ``FLOW_DIR/reports``:

======================== ===================== =====================
Stage                    backend-11            backend-10
======================== ===================== =====================
floorplan                56.07% of the core    \-
placement, setup at SS   -15.5 ps              -15.5 ps
placement, cells         76,209, 23.3% SLVT    76,209, 23.3% SLVT
tree, setup / hold       +38.6 / +3.4 ps       +38.6 / +3.4 ps
tree, cells              78,396                78,396
shift hold at FF         -15.2 ps (from -54.0) -15.2 ps (from -54.0)
global route, overflow   0                     0
global route, setup      +17.7 ps (from -66.3) +23.3 ps (from -66.3)
global route, hold       +5.6 ps (from -15.9)  +12.4 ps
global route, slew       1 miss left           1 miss left
port hold, setup / hold  +4.8 / +11.4 ps       +9.9 / +12.4 ps
shift hold on the routes +10.0 ps (from -48.2) +10.0 ps (from -48.9)
======================== ===================== =====================

The two builds part in the global route stage (``flow/grt.tcl``). Every figure before it is the same, and so are the
global route's overflow and its setup before repair (-66.3 ps at SS). After the stage's repairs (59 clock drivers
upsized, then setup and hold repair on the global route's parasitics) backend-11 reads setup +17.7 ps where
backend-10 read +23.3 ps, and hold +5.6 ps where backend-10 read +12.4 ps. The stage has no time limit or seed of
its own, and its inputs' content is the same at both commits. So either its repairs do not repeat exactly at 8
threads, or the tools differ from those of backend-10's run, whose versions were not recorded. To tell the two
apart, the stage was run a second time on backend-11's own ``9_2_shift_hold.odb`` in a folder of its own, at 8
threads, beside backend-11's later stages: its log (``10_grt.out``) matches
backend-11's line for line but for the run times, and its report gives the same figures (59 clock drivers, setup
+17.7 ps from -66.3, hold +5.6 ps from -15.9). So the stage repeats itself on this machine at 8 threads, and a
change of the tools since backend-10's run is the cause that remains; it was not shown, since those versions were
not recorded. Backend-10s's layout cannot be built again here.

Run times on this machine, against backend-10's: synthesis 245 s, global placement 1,083 s (505 s), stitching 237 s,
detailed placement 1,050 s (525 s), tree 956 s (420 s), scan reorder 195 s, shift hold 532 s (234 s), global route
7,680 s (4,600 s), port hold 353 s (165 s), shift hold on the routes 327 s (133 s). Each stage took about twice
backend-10's time; up to the global route the machine ran nothing else (load average 1.0 as detailed placement
began), and the two hold stages after it ran beside the repeated global route below.
At that rate the flow to GDS at 8 threads takes about ten hours here (backend-10's detailed route alone took
8,144 s), longer than that session could go on. Its detailed route stage started and was stopped within minutes.

Detailed route to the final layout
----------------------------------

A later session ran ``make finish THREADS=14`` on the same folder. The stage stamps kept every stage through
``10_2_grt_shift``, and the detailed route, the ECOs, the reroute stage and the final stage ran at 14 threads, the
machine's 15 cores less one, so that the route could end within the session. The route does not repeat exactly
at another thread count, so a clean build at the Makefile's 8 threads would route differently from here on, and its
clock pins may read otherwise; that build was not run. From the stage reports:

=============================== ===================================================================
Stage                           backend-11
=============================== ===================================================================
detailed route                  0 violations after 14 rounds (50,768, 15,941, 14,116, 2,382, 1,243,
                                710, 555, 496, 366, 258, 114, 16, 16, 0); 11,714 s, 42.3 GB peak
detailed route, extraction      setup +14.3 ps at SS, hold +7.7 ps at FF (``rate64``)
ECO                             1 Vt swap, 0 for slew; setup +14.3 ps, hold +7.7 ps; 455 s
shift-mode ECO                  367 chain-only cells, 0 swaps; hold +6.6 ps at FF; 140 s
clock pins before the reroute   3 over 60 ps: 63.8 ps at ``clkbuf_0_core_clk/A``, 62.2 and 60.0 ps
                                on ``clknet_4_9__leaf_core_clk``
clock reroute                   5 nets and the root repeater, route clean at the first try, check 0
                                violations naming a routed net; 1,725 s, 20.7 GB peak
clock pins after the reroute    1 over: 62.9 ps at ``u_history/u_read_gate/u_icg_11/CLK``
                                (56.9 ps before), then 59.9, 59.0 and 56.5 ps
reroute, setup / hold           +14.5 ps at SS / +6.1 ps at FF; layout kept: the rerouted one
final stage                     222 s
=============================== ===================================================================

The reroute stage lowered the count of clock pins over the limit from 3 to 1, so it kept its own route and the
stage's new path, the input kept, did not occur on this layout. The pin left over the limit is on a net that the
stage routed again because a pin of it read within 5 ps of the limit (56.9 ps); after its route that pin read
62.9 ps. The clock tree check on the final extraction judges it (Sign-off below).

Sign-off
--------

``make signoff THREADS=4`` then ran on the final database, the sign-off run and the own checks six at a time. The
sign-off run read SIGNOFF PASS, with 29 checks passed and five not applicable (``runs/signoff_backend_11.txt``):
setup +14.5 ps at SS in ``rate64`` (a log SRAM's address pin), hold +5.4 ps at FF in ``shift`` (a scan flop's
scan input), 74,639 placed cells, 1,534,628 um of wire, 136.9 mW and 1.62% of static drop at TT, no router or DRC
violation. Its ``record`` check passed against ``runs/signoff.csv``, which holds backend-10s's figures: backend-11's
lie within 2% of them, so the file was not recorded again.

Every own check passed but the clock tree check, so ``make signoff`` ended with exit code 2. The clock reroute
check passed (3 pins over the limit before, 1 after, setup +14.5 ps and hold +6.1 ps), and the stage's bad case,
run on this layout, warned with FLW-0117, kept its input layout and made that check fail, as it must. The clock
tree check, on the final extraction, failed on two points:

======================= ============================================== =========================================
Item                    backend-11                                     limit
======================= ============================================== =========================================
insertion, ``lclk_hi``  355.7 ps at SS in ``rate64`` (root 71.8 ps,    350 ps
                        mean register 332.1 ps)
insertion, ``lclk_lo``  357.1 ps at SS in ``rate32`` (root 73.2 ps,    350 ps
                        mean register 333.5 ps)
clock-pin slew          1 pin over in every mode:                      60 ps
                        ``u_history/u_read_gate/u_icg_11/CLK`` at
                        62.9 ps at SS and 60.7 ps at FF
skew                    59.8 ps from ``lclk_hi`` and from ``lclk_lo``  80 ps (passed)
======================= ============================================== =========================================

Backend-10s read 347.5 and 349.2 ps of insertion with the same root repeater, and no pin over the limit. Neither
miss was repaired in this run; each stays open in the README. The layout picture is ``runs/final_backend_11.png``.
