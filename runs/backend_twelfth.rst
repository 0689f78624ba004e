Eighth closure pass (backend-8, backend-9a)
===========================================

Backend-7's sign-off read SIGNOFF FAIL on one check: the routing check stopped with DRT-1011 at
``u_checker/u_compare/u_align_gate/u_icg/GCLK`` (``runs/backend_eleventh.rst``). In its ``make signoff`` the
saturation proof's bad case also ran past its 600 s limit, and the clock tree check found one clock pin over 60 ps
at SS and FF. This pass fixes the first two at their cause and reads the cause of the third. Backend-8 is the run
of the fixed flow; backend-9a is a trial tree stage that went no further than the global route.

DRT-1011 at the clock gates
---------------------------

The routing check reads the final database, takes off every wire, reads them back from DEF and runs the router's
DRC on strips of the die. Its router read of the design stopped on the preferred access point of the gate's
``GCLK`` pin. Reading that point on backend-7's final database crashed OpenROAD in ``dbAccessPoint::getMPin``: the
point belonged to a pin of the copy of the gate's master on which the detailed route had routed it (commit 2af6b6d),
and that copy's library had been deleted after the route, when the gate went back to the kit's master. The router
leaves such a point on every pin that it reaches, so each of the 398 gates kept points on deleted pins.

The restore (``flow/pin_access.tcl``) now clears the gates' preferred points before each gate goes back, stops with
FLW 97 if any pin of the block still holds a point on a copy, and deletes every point of the copies' pins before it
deletes their library. ``tests/cases/flow_m2_access_point_left.tcl`` cuts the placed block down to one clock gate
and one flip-flop, runs the router's pin access on the gate's copy, gives the flip-flop's clock pin the point of
the copy's ``GCLK``, and must stop the restore with FLW 97; it does (``make check-flow-cases``, in CI). With the
gates' points cleared by hand on backend-7's final database, ``signoff run --only routing`` (own ``--out``) passed
its 5 items in 629 s.

Saturation proof under make signoff
-----------------------------------

In backend-7's ``make signoff`` the bad case's PDR task built its model at 14:22:44 and started its engine at
14:32:39, which then found the counterexample in 0.9 s; the 600 s limit ended the run while it wrote the trace.
SymbiYosys joins the job server that make names in ``MAKEFLAGS`` and then ignores its own ``-j``, so under ``make
-j6`` the task waited for a slot that the other checks held. Under ``make -j2`` beside a 120 s job the wait came
back (model at 16:15:23, engine at 16:17:18); with SymbiYosys run without make's flags
(``tests/logger_saturation.mk``) it was gone (both at 16:13:20). In backend-8's ``make signoff`` the case's PDR
task took 5 s and the case passed. The limit is unchanged.

Backend-8
---------

The flow of commit f2469e8 at 8 threads, in the clean checkout of backend-7. Its stages up to the global route
were kept, since their inputs' content had not changed; the detailed route and every later stage ran again. Every
stage report matches backend-7's:

- Detailed route: 8,738 s at a peak of 39.5 GB (backend-7: 10,199 s and 39.7 GB), the same 22 rounds ending at 0
  violations, 398 clock gates back on the kit's masters and 572 access points of the copies deleted; setup +60.0 ps
  at SS, hold +8.1 ps at FF, 76,934 routed nets.
- ECO: 2 Vt swaps for slew, 400 s; shift-mode ECO 117 s; finish 177 s.
- The six timing models that ``make views`` wrote are byte for byte backend-7's.

Its ``make signoff`` ran the checks of commit d0a3838 and rebuilt no stage. Sign-off reads SIGNOFF PASS, 28 checks
passing and lock, frozen, antenna, rebuilt, levels and faults not applicable (``runs/signoff_backend_8.txt``):
setup +60.0 ps at SS, hold +1.3 ps at FF in ``shift`` at ``scan_in[0]`` and +8.1 ps in the rate modes, routing 5
of 5 items with no violation, open or short. The switch's gating slacks (``runs/switch_gating_backend_8.txt``)
and every own check pass but the clock tree check, which reads skew 55.4 ps and insertion 324.0 ps from
``lclk_hi`` and one clock pin over 60 ps, 71.5 ps at SS and 70.6 ps at FF at ``clkbuf_0_apb_clk_split_7/A``, in
every mode.

The one clock pin over 60 ps
----------------------------

``clkbuf_0_apb_clk_split_7`` is a clone of the APB tree's first buffer ``clkbuf_0_apb_clk``, made by the tree
stage's split (``flow/cts.tcl``, "clock nets split for slew"). The split first gave that buffer a repeater,
``clock_repeater_0``, and later cloned the buffer for its three far loads. A clone is fed from its driver's input
net when a buffer drives that net, so the clone hangs on the repeater's net; it sits at its loads' centre, 45 um
from the buffer it clones, inside the 60 um reach that the split counts from that buffer, but 91 um from the
repeater that drives its input. Read with ``estimate_parasitics`` on backend-8's databases in ``rate64`` at SS:

=========================================== ==========================================
Parasitics                                  Slew at ``clkbuf_0_apb_clk_split_7/A``
=========================================== ==========================================
tree stage's estimate, end of the stage     57.4 ps (the split's limit is 50 ps)
global route's estimate (``10_grt.odb``)    64.0 ps
final extraction (clock tree check)         71.5 ps
=========================================== ==========================================

The split's last round read 50 ps or less on every net but the core root's, so the net grew past its limit in the
stage's later repairs; which step moved it was not read.

Backend-9a: the reach counted from the feeding driver
-----------------------------------------------------

A trial of the tree stage counted the split's reach from the driver of the clone's input net instead, and placed
the clone halfway from that driver when its loads' centre lay more than 60 um from it. It ran on backend-8's
placement at 4 threads, outside ``make``, through the global route, and was not committed. The stage ended at setup
+71.0 ps and hold +3.7 ps with 78,156 cells (backend-8: 78,155). On the tree stage's estimate after the shift-mode
hold stage its clock nets read as backend-8's but the APB repeater's net, which dropped off the list of nets over
50 ps (worst APB net 47.1 ps at the end of the tree stage). Its global route read setup +37.7 ps and hold +6.6 ps
with no overflow, but on the global route's estimate the core tree's root net read 106.9 ps and the branch
``clknet_4_9__leaf_core_clk`` 83.5 ps (backend-8: 71.2 and 60.6 ps), where backend-8's extraction reads those
pins under 60 ps. Whether the route or the thread count moved them was not read, and no detailed route was run.
