Variolite-CTE release 1.0
=========================

Release 1.0 of ``cte`` is this repository at the commit that adds this note. Its figures come from run backend-8:
the flow of commit f2469e8 at the Makefile's 8 threads, in a clean checkout whose stages up to the global route
were those of backend-7 (the flow of commit 7373bdb from an empty ``build/``), kept because their inputs were
unchanged; the detailed route and every later stage ran again. Its ``make signoff`` ran the checks of commit
d0a3838. The run is recorded in ``runs/backend_twelfth.rst`` and its sign-off in ``runs/signoff_backend_8.txt``.

Sign-off
--------

``cte`` is not signed off. ``signoff run signoff/cte.toml`` in backend-8's ``make signoff`` reads SIGNOFF PASS, 28
checks passing and frozen, antenna, rebuilt, levels and faults not applicable; its checkout had no locked limits
beside it, so its lock check did not apply (``runs/signoff_backend_8.txt``). The release run, ``signoff run
signoff/cte.toml --release`` on backend-8's final layout from this repository, reads SIGNOFF PASS with the release
bars, 29 checks passing, the lock among them, in 37 minutes (``runs/signoff_release_1_0.txt``). Setup is +60.0 ps at
SS and hold +1.3 ps at FF (in ``shift``; +8.1 ps in the rate modes), with no DRC, routing, slew or capacitance
violation.

The project's own clock tree check, run by the same ``make signoff``, fails: one clock pin is over the 60 ps slew
limit at SS and at FF (below). Every other own check passes. The RTL has since been repaired for six faults at the
ports, which release 1.0 has (below), so a new layout and sign-off are needed.

What 1.0 contains
-----------------

- The RTL of ``cte`` (``rtl/``), frozen at commit 31adf88, with the SRAM simulation models.
- The self-checking testbench (``tb/``), the reference model and the Murphi models (``model/``), and the project's
  own tests with their bad cases (``tests/``).
- The constraints of the three modes, ``rate64``, ``rate32`` and ``shift`` (``constraints/``).
- The flow from ORFS synthesis through the project's Tcl stages to GDS (``flow/``), and the sign-off configuration
  with the specification's limits and the list of open items (``signoff/``).
- The specification, the interface, the integration notes, the design review table and the model-check record
  (``doc/``), and the runs with their records (``runs/``).
- The hand-off views, which ``make views`` (part of ``make signoff``) writes from the final database and which are not
  committed: GDS, the LEF abstract, a Liberty model per mode at SS and FF, the netlists with and without physical
  cells, SPEF, the SDC of each mode as used in sign-off, and the pin table (integration notes, section Views).

How to rebuild it
-----------------

``make signoff`` from a clean checkout builds the flow to GDS at 8 threads and runs the sign-off and every own
check. On this machine backend-8's detailed route took 8,738 s at a peak of 39.5 GB, and its global route
5,294 s (backend-7).

What is open
------------

- The clock tree check's clock-pin slew at SS and FF: one pin over the 60 ps limit, 71.5 ps at SS and 70.6 ps at FF
  at ``clkbuf_0_apb_clk_split_7/A``, a clone of the APB tree's first buffer fed over 91 um of wire. Sign-off's
  clock-pin slew at TT passes. Listed in ``signoff/pending``; its cause and a trial fix are in
  ``runs/backend_twelfth.rst``.
- Six faults at the ports, which backend-8's layout has and the RTL from commit f4285ee on mends:

  - A flit whose window was judged in the cycle of the run's last timer expiry could be both retired and lost.
  - A ``CTRL.CLEAR`` or start in the cycle after a counter's prescaler wrapped could leave the counter 16 too high.
  - ``ll_tx_ready`` could rise for a cycle after ``rst_n`` fell in test mode, and the port valids and ``ll_tx_ready``
    could stay high through a whole power-up reset from a random state.
  - A ``presetn`` that abandoned a start left ``TAG`` one behind the run that the core started, so the next run took
    the same tag.
  - A ``STATUS`` read could take ``RETIRE`` and ``OUTSTANDING`` from different cycles.
  - A short excursion of ``phy_rate_sel`` could enable both halves of the clock switch and cut core-clock pulses.

- The ECO stage swaps Vt only, since a detailed route of the changed nets does not fit the machine's memory.
- The integration notes list what was not checked (typical-only SRAM views, the DRC windows that the deck ran on,
  no LVS deck and no antenna rules in the kit, scan capture), and the README lists the design's other known
  weaknesses: 61,704 cells after synthesis against about 50,000, the bump pitch that the static drop assumes, and
  the bench's one surviving control mutant among them.
