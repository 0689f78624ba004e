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

Not done when this record was written: the detailed route was running, so its figures, the ECO, the GDS and
sign-off of backend-10 are still to be recorded.
