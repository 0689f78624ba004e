# Variolite-CTE

Variolite-CTE is the CXL flit loopback and compliance traffic engine of the x8 memory expander. It sits between the
link layer's ARB/MUX and the PHY logic. In mission mode it passes 256-byte flits through in both directions with three
cycles of latency. In test mode it sends flits from its own pattern generators (PRBS31, walking ones, user table, with
a bit-flip injector), checks every flit that comes back against a 128-flit history with CRC-64 and a 15-slot
comparator, drives replay requests and a return timer, and logs what failed. It is one flat ASAP7 block, `cte`, of
about 72,000 cells and 18 SRAM macros, at 1.0 GHz (64 GT/s) and 500 MHz (32 GT/s).

<img src="runs/final.png" alt="final layout of cte" width="320">

## Status

The block is not signed off. The figures below are from backend-5a (`build/flow_m`, the flow of commit 912aab7,
`runs/backend_fifth.rst`), the last run to reach GDS and sign-off, except where another is named. It routed with no
violations, and `signoff run signoff/cte.toml -D flow=build/flow_m` on its final layout read SIGNOFF FAIL with 24
checks passed and drc, slack and electrical failed on real misses (`runs/signoff_backend_5a.txt`); clocks failed
only on two stale pending rows, since removed. Each miss is in `signoff/pending` with its figure. Every stage ran at
the Makefile's 8 threads; the detailed route took 98 minutes and peaked at 40.6 GB.

Backend-5b, backend-5c and backend-5d (`build/flow_n`, `runs/backend_sixth.rst`, `runs/backend_seventh.rst`,
`runs/backend_eighth.rst`) run the fixes that followed and have not yet reached a final layout. The stages time the
clock gates without the kit's arc condition, so shift mode sees the registers behind them; shift mode cuts hold at
the scan flops' D pins on register paths and names the APB branch of `scan_clk` as `scan_apb`; the data inputs'
D-pin paths, which shift mode reads 11.5 ps worse than `rate64`, are repaired in `rate64` with the inputs 20 ps
early, where setup is seen; the global route repairs slew with a 25% margin and hold at FF to 15 ps, sizes clock
drivers on the route, and the next stages repair slew, the input paths and shift-mode hold on the route; the ECO
swaps Vt for setup, hold and slew. Backend-5d (the flow of commit 8e9ef5b from the shift-hold stage on, backend-5b's
databases before it) repaired shift-mode hold at placement to 8 ps in place of 20, with 3,383 delay cells in place
of 9,908, and on the route with 969 more. Its global route had no overflow after 36 rounds (108 minutes) and its
route stages ended at -2.7 ps of setup at SS (one SRAM address pin), +10.8 ps of hold at FF, +5.2 ps in shift and
no slew miss. Its detailed route ran past the stage's 3-hour limit in its 19th round, with 243 violations left after
the 18th, most of them within 3 um of the west edge in its pin band, which is about 90% filled with cells; the limit is
now 5 hours. Backend-5e (`runs/backend_ninth.rst`) spread the cells within 6 um of that edge before the route, on
backend-5d's global route: the strip there fell from 101-108% to 74-93% cells, but the detailed route converged more
slowly (358 violations after round 16 against 96), with a new spot beside the spread strip, and was stopped; the
spread is taken back (commit 08f1477). About half of the delay cells at that edge were on scan-chain links, and
47% of the links between flops on different clock nets took one, against 1 of 3,178 links within a net. A stage
after the clock tree now orders each chain by clock net (`runs/backend_tenth.rst`): on backend-5b's tree it took
the links between nets from 8,423 to 824 and the shift-hold stage's repairs from 3,643 endpoints and 3,383 delay
cells to 850 and 771, 15 of them on links at the west edge against 370. Backend-5f runs that flow from the new
stage: its global route had no overflow after 27 rounds (40 minutes, against 108), and its route stages ended at
+50.3 ps of setup at SS, +10.3 ps of hold at FF, +10.0 ps in shift and no slew miss, with 1,922 delay cells in
place of 5,486. Its detailed route read 16,077 violations after round 1 (backend-5d 20,255, backend-5a 14,590) and
was stopped in round 2 to land this work; it has no routed database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained rate (`FIGURE flits_per_kcycle`) | at least 250 | 250 | bench `workload` |
| pass-through latency (`FIGURE passthrough_cycles`) | at most 3 | 3 | bench `workload` |
| verdict latency (`FIGURE verdict_cycles`) | at most 6 | 5 | bench `workload` |
| cells | about 50,000 | 61,704 after synthesis (`NUM_GEN` 2); 72,085 in the final layout without fill and taps | backend-5a |
| outline | 225.0 x 270.0 um, at most 61,000 um2 | 225.018 x 270.0 um (60,755 um2), 56.16% at the floorplan | backend-5a, placement check |
| global route overflow | none | 0 after 31 rip-up rounds | backend-5a |
| detailed route violations | none | 0 after 11 rounds | backend-5a |
| setup at SS, `rate64`, sign-off | not negative | met in every mode and corner | backend-5a, sign-off `slack` |
| hold at FF, `rate64` and `rate32`, sign-off | not negative | -11.2 ps on 14 endpoints | backend-5a, sign-off `slack` |
| hold in `shift`, sign-off | not negative | -26.8 ps at SS, -39.6 ps at FF (882 endpoints) | backend-5a, sign-off `slack` |
| skew / insertion from `lclk_hi` at SS | 80 ps / 350 ps | 65.3 ps / 332.9 ps on the final extraction | backend-5a, `make check-clock-tree` |
| clock-pin slew | 60 ps | sign-off at TT passes; 33 pins over at SS and 24 at FF, worst 103.8 ps | backend-5a, sign-off `clocks`, `make check-clock-tree` |
| data slew | 320 ps | 376 pins over at SS, worst 415 ps | backend-5a, sign-off `electrical` |
| port buffers | every port | every port | backend-5a, sign-off `electrical` |
| keep-outs, trace registers at their pins | none in the channels, within 20 um | 0 cells, 27 of 27 | backend-5a, placement check on the final layout |
| SLVT share | at most 35% | 26.7% of cells without fill and taps | backend-5a, placement check |
| switch gating checks, setup / hold | not negative | `lclk_hi` half +365.9 / +68.1 ps at SS, +423.0 / +27.6 at FF; `lclk_lo` half +838.0 / +65.6 at SS, +893.2 / +26.8 at FF | backend-5a, `make check-switch-gating` |
| timing models against the flat block | within 5 ps and the pin wire | all six pass, worst error 40.7 ps in `shift` at FF | backend-5a, `make views` |
| line / branch coverage | 90% | 100% / 100% (one exclusion) | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` |
| static IR drop | at most 3% per rail | passes | backend-5a, sign-off `ir` |
| rate switch: eight changes, whole pulses, no miscompare | pass | pass | `make test-rate-switch` |

Closed: the specification, interface, integration notes and review table; the Murphi models, with the RTL's fixed
verdict schedule; the full RTL with `NUM_GEN` set from the first synthesis, frozen at commit 31adf88; the testbench
(12 runs, all passing, 100% of lines and branches, every input driven on the falling edge of the clock that samples
it, the header-bit case of the review, and bad RTL cases that it must catch); a formal proof of the counters'
saturation flags, in CI, and a count to saturation at the logger's ports in `make signoff`; the constraints of the
three modes, with the 60 ps clock-pin limit; the flow from synthesis to GDS on a fixed outline, with the trace pins
on the west edge and their registers beside them, north pins over the macro channels, a buffer at every port, slew
repair with the test inputs free and a stage check that fails on any miss, keep-outs held through every
legalisation, a clock switch beside its pins, sized clock drivers, the layer RC fitted to the extraction and the
scan chains ordered by clock net after the tree; the
hand-off views with their checks; the own checks, all run by `make signoff`. On backend-5a sign-off passes 24
checks (routing, lvs, equiv, gatesim, power and ir among them) and every item of clocks.

Open:

- Data slew: 376 pins over at SS on the extraction, worst 415 ps at the builder's clock-gate SE pins, where the
  global route's estimate read none. The ECO now swaps drivers to faster Vt for slew, which leaves some over.
- Hold: -11.2 ps at FF in the rate modes (14 endpoints), which the global route's repair left at -6.1 ps; and shift
  mode at -26.8 ps at SS and -39.6 ps at FF (882 endpoints), behind the clock gates, which the stages of backend-5a
  did not see because the kit's clock-gate arcs are conditional. The stages now see them, but that flow has not run.
- ECO with insertion: a detailed route of the changed nets needs as much memory as the first route, because the
  router keeps a quarter of the die's windows at once. A trial stage with 28-cell windows stayed under 17.3 GB but
  left 5,773 violations, and its repair rounds passed 28 GB (`runs/eco_memory.rst`). The flow's ECO swaps Vt only.
- DRC: one V1.S.2 spacing violation, which the router's rules do not hold.
- Clock-pin slew at SS and FF: 33 and 24 pins over 60 ps on the extraction.
- Output port buffers are where global placement put them; two far from their pins were upsized at the global
  route. Only the new input buffers are placed at their pins.
- The current flow has no final layout: backend-5d's detailed route ran past its time limit (above), backend-5e's
  spread did not help, backend-5f (chains ordered by clock net) has not reached the detailed route, and a clean
  checkout of one commit has not run through the flow. The west edge's pin band
  (0 to 12 um, 108 to 156 um) holds about 89% cells on the database that the router read, against 81 to 85% on
  backend-5a's, with 1,030 hold cells within 12 um of that edge: 524 on the input ports' nets, mostly two delay
  cells per `ll_tx_data` bit, which the rule that the inputs may change 20 ps early (for shift mode's D-pin check)
  needs, because the edge registers' clock arrives about 30 ps after the mean arrival that the budgets count from. The ECO stages' swaps were tried only on backend-5a's routed
  database (hold -11.2 to -3.8 ps at FF; slew 378 to 231 pins over), outside the flow.
- The `shift` timing models of backend-5a have no arc at `scan_in[2]`, `scan_in[3]`, `scan_in[5]` to `scan_in[7]`
  and `scan_out[4]` to `scan_out[7]`. The views and the flat port timing read the kit's libraries, whose clock-gate
  arcs are conditional, so every register behind a gate went untimed in `shift`; and the model writer leaves out the
  arcs of `scan_apb`, which has no port. The views, the flat port timing and the clock tree check now read the
  stages' copies without the condition and take `scan_apb` out (its master times the APB branch). Written again on
  backend-5a's layout, the `shift` model at SS has every scan port and passes its check (3,260 port checks, worst
  error 37.4 ps); the other five views were not written again. `apb_penable` and `apb_paddr[1:0]` have no timed
  path in any mode, since the APB logic does not read them.
- No `make signoff` from a clean checkout has been run, and no release note written.
- Still as before: the bumps at a 64.8 um pitch that the static drop needs, 61,704 cells against about 50,000, the
  staging word's wiring into both table channels, the SI hold exception that rests on the equivalence proof, the
  Verilator-only bench, and the saturation-flag mutant that sign-off's mutants check still lists.

## Running it

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: `signoff` lock, design, bench, coverage and mutants; the testbench on the edited RTL of each `tests/cases/bench_*.sed`, which must fail as the case says; the reference model's tests; the SRAM model, CRC, clock-switch and reset tests; the saturation proof and its bad case; the flow through detailed placement; the placement check; the placement and flow checks, each on its bad cases in `tests/cases/`; `signoff --early` on the placed database |
| `make model` | the Murphi models of the replay and window rules (about five minutes, outside CI) |
| `make test-logger-count` | the logger's counters counted through 2^32 events at its ports, on the RTL and on the saturation-flag bad case (about 31 minutes each, side by side with `-j 2`, outside CI) |
| `make place` | ORFS synthesis, then the project's Tcl stages through detailed placement, in `build/flow` |
| `make early` | `signoff run signoff/cte.toml --early` on the placed database |
| `make finish` | the flow on through the clock tree, the scan chains ordered again by clock net, shift-mode hold repair, the global route with its repairs and a shift-mode hold repair on it, detailed routing, the timing ECOs by Vt swaps (setup and hold in the rate modes, then hold in shift mode on the cells that only the chains use), fill and the GDS |
| `make signoff` | the flow to GDS, the full `signoff run`, then every own check on the final database, the switch's gating report and the hand-off views (hours, outside CI) |
| `make views` | the hand-off views of the final layout in `FLOW_DIR/views`: GDS, LEF, a Liberty model per mode at SS and FF, netlists, SPEF, the signed-off SDC of each mode and the pin table `cte_pins.csv`, with the checks of the LEF and of each model against the flat block |
| `make check-eco-cases` | the ECO stage on the routed database edited by each `tests/cases/eco_guard_*.sed`, which must stop it with the message that the case names (part of `make signoff`) |
| `make check-switch-gating` | the setup and hold slack of the clock switch's enables, per half at SS and FF, from the sign-off run's timing reports |
| `make rc-correlation` | the global route's parasitic estimate against the extraction, per net and endpoint, and the layer RC fitted to it (`flow/layer_rc.tcl`) |

Every flow target takes `FLOW_DIR=build/NAME` to build in another folder, and `make signoff` then judges that
folder (`signoff run signoff/cte.toml -D flow=build/NAME`). `THREADS` (default 8) sets the thread count, which a
run must keep to repeat exactly. Every stage records its time, peak memory and thread count in
`FLOW_DIR/reports/runtime`.

The tools it needs are those of this machine: `signoff` (the sign-off command, whose verdict alone signs the block
off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, SymbiYosys with z3 and
abc for the saturation proof, and `rumur` for `make model` (Debian package). `build/` holds everything that is built.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/macros/` with the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the project's own short tests, with their inputs in `tests/cases/` |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC for the modes `rate64`, `rate32` and `shift` |
| `flow/` | the ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface, the integration notes, the design review table and the model-check record |
| `runs/` | the table of runs and a record of each run that decided something |
