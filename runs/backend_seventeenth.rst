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
failure. Neither the stage's new path nor its bad case has run on a routed layout yet.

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
At that rate the flow to GDS takes about ten hours here (backend-10's detailed route alone took 8,144 s), longer
than this run could go on, so the detailed route, the ECOs, the reroute stage, the final layout, the sign-off and
the own checks of backend-11 have not run. Its detailed route stage started and was stopped within minutes, since
it could not end in time.