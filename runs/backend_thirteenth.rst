Layout of the repaired RTL (backend-9)
======================================

The RTL of release 1.0 had six faults at the ports: a flit both retired and lost at the run's last expiry, a counter
16 too high after a clear that met a prescaler carry, ``ll_tx_ready`` high for a cycle in a core reset and the port
valids high through a power-up reset, ``TAG`` one behind a start that ``presetn`` cut, a ``STATUS`` read that mixed
two cycles, and a clock switch that enabled both halves on a short excursion of ``phy_rate_sel``. Commit f4285ee
mends them. Each has a test that fails on release 1.0 and passes on the repair (``doc/design_review.rst``, DR-20 to
DR-25). The layout of release 1.0 (backend-8) predates them, so backend-9 is a new layout from an empty ``build/``,
at the Makefile's 8 threads. What changed for the flow: 24 flops with an asynchronous clear or set (16 before, the
new ones are the two port reset flops and the six port registers), kept off the chains, and two more request flops
and a busy flop in each half of the switch.

First attempt
-------------

The flow of commit 7006ae6 went through placement and the tree stage, and the shift-mode hold stage then stopped on
its own electrical check::

    [ERROR FLW-0015] shift_hold: 2 slew and 0 capacitance misses, see shift_hold_electrical.txt
    scan_out_buffer_3/A                   320.00  364.83  -44.83 (VIOLATED)
    hold22373/Y                           320.00  362.76  -42.76 (VIOLATED)

The hold repair had put an HB4 on chain 3's last link, which runs from the ``presetn`` synchronizer's second flop at
x = 100.7 um to the ``scan_out[3]`` buffer at x = 13.3 um, and the buffer ended 74 um from its load. The design repair
that follows the hold repair had reported no violation, so the miss arose in the legalisation after it. On the failed
database the same design repair fixed it with one resize. The stage now repeats design repair and legalisation until
no miss is left, at most three times (commit 4ac5ff2), and the rerun took the stages up to the tree from the first
attempt, since their inputs had not changed.

Stages
------

From the stage reports in ``FLOW_DIR/reports``, with backend-7's (release 1.0's RTL, same flow up to the shift-mode
hold stage) for comparison:

======================== ===================== =====================
Stage                    backend-9             backend-7
======================== ===================== =====================
placement, setup at SS   -15.5 ps              \-
placement, cells         76,209, 23.3% SLVT    \-
tree, setup / hold       +38.6 / +3.4 ps       +71.0 / +3.7 ps
tree, cells              78,396                78,155
shift hold at FF         -15.2 ps (from -54.0) not recorded here
global route, overflow   0                     0
global route, setup      -12.0 ps (from -66.3) +31.7 ps (from +5.1)
port hold, setup / hold  +4.9 / +10.8 ps       not recorded here
shift hold on the routes +10.0 ps (from -31.3) not recorded here
======================== ===================== =====================

The global route's worst setup endpoint is ``u_history/g_bank[6].u_sram/u_macro/wd_in[106]``, -12.0 ps, and the port
hold stage's repair took it to +4.9 ps. The route stages of earlier runs gained 20 to 45 ps from the global route's
estimate to the extraction. Run times: global placement 672 s, detailed placement 684 s, tree 578 s, shift hold
264 s, global route 3,503 s (peak 4.0 GB), port hold 165 s, shift hold on the routes 112 s.

The recovery checks of the new asynchronous clears are timed: the port registers' clear pins, fed by ``port_rst`` on
the core clock, have 684 ps of slack or more at the global route. The port reset flops' set pins have no recovery or
removal check, by a false path whose reason is in the clock constraints.

Not done: the detailed route was started after the global route and had not ended when this record was written,
so the detailed route, the ECO, the GDS and sign-off of backend-9 are still to be run. The
gate-level reset sweep, the four-state simulation and the scan flush passed on backend-9's placed database
(``make test-reset-sweep test-gate-xprop test-scan-flush GATE_ODB=build/flow/8_place.odb``); on the final layout
they run as part of ``make signoff``.
