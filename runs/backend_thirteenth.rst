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

Detailed route and sign-off
---------------------------

The detailed route ended with no violation after 34 rounds (1,035 after the fourth, 2 from the 17th to the 24th)
in 8,424 s at a peak of 39.6 GB, with setup +27.6 ps at SS and hold +7.2 ps at FF on its extraction. The ECO made
3 Vt swaps (1 for slew) and left setup and hold as they were; its slew count fell from 3 to 2. ``make signoff``
then read (``runs/signoff_backend_9.txt``):

* SIGNOFF FAIL, with 26 checks passed and three failed. ``electrical``: two pins over the 320 ps data slew limit at
  SS, 327.8 ps at ``u_regs/_9540_/A2`` and ``u_regs/_9376_/C``, loads of a BUFx6f that the ECO had already swapped to
  SLVT. ``constrained``: no bound on the crossing from ``link_rst`` to the port reset flops' set pins, which the
  false path took out of every mode. ``record``: the exception count and setup slack differ from backend-8's figures.
* Setup +27.6 ps at SS (``ll_tx_valid`` to ``u_tx_build/tx_in_flit``), hold +3.4 ps; the recovery check of the port
  registers' clears +701.7 ps at SS.
* Own checks: the scan flush, the four-state reset test, the reset sweep and the views passed. The clock tree check
  failed on one pin, 60.004 ps at ``clkbuf_leaf_76_core_clk/A`` at SS in each mode (limit 60 ps), the input of a
  leaf buffer on a BUFx16f net of five loads in a 65 x 31 um box. The gate cases failed on
  ``gate_xprop_ready_hold``: with the port registers cleared asynchronously, the case's register kept a known 0 and
  the check passed it. The switch's gating report did not run, since it waits for a sign-off run that passes.

What followed (backend-10, ``runs/backend_fourteenth.rst``): the set pins are bounded like the busy crossing
(commit 263c523), the gate case also cuts the register's clear (3bbadf6), and the route stages keep a slew margin
of 31% (713aef6). Over the pins that the global route's estimate put above 200 ps, backend-9's extraction read 1.07
times the estimate at the median, 1.33 at the 99th percentile and 1.44 at most (225.3 ps against 323.4 ps at
``u_regs/place19861/A``, and 238.1 against 337.3 ps at ``u_regs/_9540_/A2`` before the ECO's swap, both loads of
that BUFx6f net); 320 / 1.44 is 222 ps. The comment in the global route stage gives that net's figures as 238 and
340 ps; it stays until the stage's next change, since an edit reruns the route. At the clock pin the estimate read
more than the extraction (70.2 ps against 60.0 ps), so the clock drivers' sizing on the route was left as it is.
