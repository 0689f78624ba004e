# Variolite-CTE

Variolite-CTE is the CXL flit loopback and compliance traffic engine of the x8 memory expander. It sits between the
link layer's ARB/MUX and the PHY logic. In mission mode it passes 256-byte flits through in both directions with three
cycles of latency. In test mode it sends flits from its own pattern generators (PRBS31, walking ones, user table, with
a bit-flip injector), checks every flit that comes back against a 128-flit history with CRC-64 and a 15-slot
comparator, drives replay requests and a return timer, and logs what failed. It is one flat ASAP7 block, `cte`, of
about 73,000 cells and 18 SRAM macros, at 1.0 GHz (64 GT/s) and 500 MHz (32 GT/s).

<img src="runs/final.png" alt="final layout of cte" width="320">

## Status

The block is not signed off. The latest run, backend-7, is the flow of commit 7373bdb from a clean checkout with an
empty `build/`, every stage at the Makefile's 8 threads (`make finish`, then `make signoff` with the checks of
commit 5351f29, which rebuilt no stage; `runs/backend_eleventh.rst`, `runs/signoff_backend_7.txt`). It reached GDS
with the same figures as backend-6 in every stage report: no global-route overflow, no detailed-route violation
after 22 rounds, setup +60.0 ps at SS and hold +8.1 ps at FF on the ECO stage's extraction. Its sign-off reads
SIGNOFF FAIL: 27 checks pass, drc among them (backend-5f's V1.S.2 violation is gone), and the routing check stops
with DRT-1011 (no access point for the `GCLK` pin of the clock gate `u_checker/u_compare/u_align_gate/u_icg`),
a consequence of the detailed route's M2-only access to the clock gates' pins, not yet fixed. Of the own checks,
the clock tree check fails on one clock pin over 60 ps (71.5 ps at SS, 70.6 ps at FF) and the saturation proof's
bad case ran past its 10-minute limit beside the other checks; the rest pass. Rows below name their run.

Backend-5f orders the scan chains by clock net after the tree, which took the links between clock nets from 8,423
to 824 and the hold cells of the route stages from 5,486 (backend-5d) to 1,922. Its global route had no overflow
after 27 rounds, its detailed route no violation after 22, and the ECO swapped 7 cells' Vt for slew. Backend-5a's
sign-off misses in hold (-11.2 ps at FF in the rate modes, -39.6 ps in `shift`) and data slew (376 pins over at SS)
are closed on it: hold is +8.9 ps at FF in the rate modes and +5.8 ps in `shift`, and no pin is over the slew limit.
The clock-pin slew at SS and FF is better (20 pins over 60 ps at SS against 33) but not closed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained rate (`FIGURE flits_per_kcycle`) | at least 250 | 250 | bench `workload` |
| pass-through latency (`FIGURE passthrough_cycles`) | at most 3 | 3 | bench `workload` |
| verdict latency (`FIGURE verdict_cycles`) | at most 6 | 5 | bench `workload` |
| cells | about 50,000 | 61,704 after synthesis (`NUM_GEN` 2); 73,161 in the final layout without fill and taps | backend-5f, placement check |
| outline | 225.0 x 270.0 um, at most 61,000 um2 | 225.018 x 270.0 um (60,755 um2), 56.16% at the floorplan | backend-5f, placement check |
| global route overflow | none | 0 after 27 rip-up rounds | backend-5f |
| detailed route violations | none | 0 after 22 rounds | backend-5f |
| setup, sign-off | not negative | +60.0 ps at SS in `rate64` (a log SRAM's address pin); met in every mode and corner | backend-7, sign-off `slack` |
| hold, sign-off | not negative | +8.1 ps at FF in `rate64` and `rate32`; +1.3 ps at FF in `shift` (`scan_in[0]`) | backend-7, sign-off `slack` |
| skew / insertion from `lclk_hi` at SS | 80 ps / 350 ps | 55.4 ps / 324.0 ps on the final extraction (`lclk_lo` 55.4 / 325.0) | backend-7, `make check-clock-tree` |
| clock-pin slew | 60 ps | sign-off at TT passes; 1 pin over at SS and at FF, 71.5 ps at SS at `clkbuf_0_apb_clk_split_7/A` | backend-7, sign-off `clocks`, `make check-clock-tree` |
| data slew | 320 ps | 0 pins over, worst 319.7 ps at SS | backend-5f, sign-off `electrical` |
| port buffers | every port | every port | backend-5f, sign-off `electrical` |
| keep-outs, trace registers at their pins | none in the channels, within 20 um | 0 cells, 27 of 27 | backend-5f, placement check on the final layout |
| SLVT share | at most 35% | 26.4% of cells without fill and taps | backend-5f, placement check |
| switch gating checks, setup / hold | not negative | `lclk_hi` half +366.3 / +68.0 ps at SS, +423.4 / +27.5 at FF; `lclk_lo` half +839.0 / +65.6 at SS, +894.3 / +26.7 at FF | backend-7, sign-off `slack` (`make check-switch-gating` did not run, since it waits for a passing sign-off run) |
| timing models against the flat block | within 5 ps and the pin wire | all six pass, worst error 34.2 ps in `shift` at FF | backend-7, `make views` |
| DRC | none | none in the 125 of 621 windows that the deck ran on; the routing check stops with DRT-1011 | backend-7, sign-off `drc`, `routing` |
| line / branch coverage | 90% | 100% / 100% (one exclusion) | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` |
| static IR drop | at most 3% per rail | 1.61% VDD, 1.58% VSS at 136.1 mW (TT) | backend-5f, sign-off `ir` |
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
scan chains ordered by clock net after the tree; the hand-off views with their checks; the own checks, all run by
`make signoff`. On backend-5f sign-off passes 27 checks, slack, electrical, clocks, routing, lvs, equiv, gatesim,
power and ir among them, and the own checks pass but one (below).

Open:

- Routing: sign-off's routing check stops with DRT-1011 on backend-7 (no access point for the `GCLK` pin of
  `u_checker/u_compare/u_align_gate/u_icg`). The detailed route reaches every clock gate's `CLK` and `GCLK` on M2
  alone (commit 2af6b6d), which removed backend-5f's V1.S.2 violation (sign-off's drc passes on backend-7); the
  check reads the route back on the kit's masters, whose pin access finds no point for that connection. Not fixed,
  and not listed in `signoff/pending`, since whether the command or the route is at fault was not read.
- Clock-pin slew at SS and FF (the clock tree check; sign-off reads it at TT, where it passes): on backend-7 one pin
  over 60 ps, 71.5 ps at SS and 70.6 ps at FF at `clkbuf_0_apb_clk_split_7/A`, an APB clone that the tree stage's
  split added (backend-5f: 20 and 14 pins, worst 125.6 ps). Three attempts are recorded: smaller leaves and sizing
  (backend-5a), sizing on the global route (backend-5b), and nets split by clones and repeaters after sizing
  (backend-5g, in backend-7's tree stage). Listed in `signoff/pending`.
- The saturation proof's bad case (`make test-logger-saturation-case`) failed in backend-7's `make signoff`: its
  PDR engine returned FAIL at the 600 s limit, beside the other checks, before it wrote the failed assertion that
  the case expects. It passes alone and in CI; its limit under `make signoff`'s load was not changed.
- ECO with insertion: a detailed route of the changed nets needs as much memory as the first route, because the
  router keeps a quarter of the die's windows at once. A trial stage with 28-cell windows stayed under 17.3 GB but
  left 5,773 violations, and its repair rounds passed 28 GB (`runs/eco_memory.rst`). The flow's ECO swaps Vt only;
  on backend-5f it needed 7 swaps, all for slew.
- Output port buffers are where global placement put them; two far from their pins were upsized at the global
  route. Only the new input buffers are placed at their pins.
- The west edge's pin band holds 536 delay cells on the input ports' nets after the route stages, mostly two per
  `ll_tx_data` bit, which the rule that the inputs may change 20 ps early (for shift mode's D-pin check) needs,
  because the edge registers' clock arrives about 30 ps after the mean arrival that the budgets count from.
- The timing models' clock-tree arcs give `lclk_hi` up to 392.4 ps at SS, where the clock tree check reads 327.4 ps
  to the latest register; the difference was not read. `apb_penable` and `apb_paddr[1:0]` have no timed path in any
  mode, since the APB logic does not read them.
- No release note is written and no release run was made, since sign-off fails on routing.
- The global and detailed route of backend-7 took 2.2 and 1.7 times as long as backend-6's with the same figures;
  the cause was not read.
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
| `make signoff` | the flow to GDS, then the full `signoff run` and every own check on the final database side by side, the switch's gating report and the hand-off views among them (hours, outside CI) |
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
