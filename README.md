# Variolite-CTE

Variolite-CTE is the CXL flit loopback and compliance traffic engine of the x8 memory expander. It sits between the
link layer's ARB/MUX and the PHY logic. In mission mode it passes 256-byte flits through in both directions with three
cycles of latency. In test mode it sends flits from its own pattern generators (PRBS31, walking ones, user table, with
a bit-flip injector), checks every flit that comes back against a 128-flit history with CRC-64 and a 15-slot
comparator, drives replay requests and a return timer, and logs what failed. It is one flat ASAP7 block, `cte`, of
about 73,000 cells and 18 SRAM macros, at 1.0 GHz (64 GT/s) and 500 MHz (32 GT/s).

<img src="runs/final.png" alt="final layout of cte" width="320">

## Status

The block is not signed off from the repository yet. The flow now mends the two clock tree misses of its last
finished layout (commits 47fbd7f and 3dd0e62, `runs/backend_eighteenth.rst`), and backend-12, the clean build of
commit 3dd0e62 from an empty `build/` with the Makefile's settings, has been run through the global route stages;
its detailed route, the stages after it and `make signoff` have not run. Its tree stage reads 314.8 ps from
`lclk_hi` to the latest register against the stage's 340 ps budget, and the clock tree check on that database
(placement estimate) reads 309.6 ps from `lclk_hi` and 310.9 ps from `lclk_lo`, a skew of 55.6 ps and no clock pin
over 60 ps (worst 54.5 ps at SS) in every mode.

The last finished layout is backend-11, the clean build of commit 487e376 (`runs/backend_seventeenth.rst`).
`signoff run` read SIGNOFF PASS on it (`runs/signoff_backend_11.txt`: 29 checks passed and five not applicable,
setup +14.5 ps at SS, hold +5.4 ps at FF), and every own check of `make signoff` passed but the clock tree check,
so `make signoff` ended with exit code 2. The clock tree check's misses:

- insertion delay 355.7 ps from `lclk_hi` and 357.1 ps from `lclk_lo` at SS, against 350 ps;
- one clock pin over the 60 ps limit, `u_history/u_read_gate/u_icg_11/CLK` at 62.9 ps at SS and 60.7 ps at FF.

Backend-10s, on which `signoff run` read SIGNOFF PASS with 29 checks passed and five not applicable
(`runs/signoff_backend_10s.txt`) and every own check of `make signoff` passed, is release 1.1's layout
(`doc/release.rst`). It was not a clean build, and the repository does not rebuild it.

The RTL is release 1.0's with six faults at the ports mended (commit f4285ee, with the switch's comment in
7006ae6). Each fault has a test that fails on release 1.0's RTL and passes on the repair (`doc/design_review.rst`,
DR-20 to DR-25).

The layout figures below are backend-10s's unless another run is named, and a clean checkout does not rebuild
them; the bench figures are from the repaired RTL and the bench of commit 53d3a2e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained rate (`FIGURE flits_per_kcycle`) | at least 250 | 250 | bench `workload` |
| pass-through latency (`FIGURE passthrough_cycles`) | at most 3 | 3 | bench `workload` |
| verdict latency (`FIGURE verdict_cycles`) | at most 6 | 5 | bench `workload` |
| cells | about 50,000 | 61,637 after synthesis (`NUM_GEN` 2); 74,597 in the final layout without fill and taps | sign-off `size`, placement check |
| outline | 225.0 x 270.0 um, at most 61,000 um2 | 225.018 x 270.0 um (60,755 um2), 56.11% at the floorplan | sign-off `goals`, placement check |
| global route overflow | none | 0 | backend-10 |
| detailed route violations | none | 0 after 17 rounds; the clock reroute's third route of five nets, clean, and 0 violations naming them in its check | backend-10, backend-10s |
| setup, sign-off | not negative | +7.8 ps at SS in `rate64` (a log SRAM's address pin); met in every mode and corner | sign-off `slack` |
| hold, sign-off | not negative | +4.5 ps at FF in every mode (a history SRAM's write data) | sign-off `slack` |
| skew / insertion from `lclk_hi` at SS | 80 ps / 350 ps | 56.9 ps / 347.5 ps on the final extraction (`lclk_lo` 56.9 / 349.2); backend-11: 59.8 / 355.7 ps (`lclk_lo` 59.8 / 357.1), a miss | `make check-clock-tree` |
| clock-pin slew | 60 ps | 0 pins over in every mode, worst 55.0 ps at SS and 51.2 ps at FF at `u_regs/g_stage[4].u_stage_gate/u_icg_3/CLK`; sign-off at TT passes; backend-11: 1 pin over, 62.9 ps at SS and 60.7 ps at FF at `u_history/u_read_gate/u_icg_11/CLK`, a miss | `make check-clock-tree`, sign-off `clocks` |
| data slew | 320 ps | 0 pins over, worst 316.3 ps at FF and 303.6 ps at SS | sign-off `electrical` |
| port buffers | every port | every port | sign-off `electrical` |
| keep-outs, trace registers at their pins | none in the channels, within 20 um | 0 cells, 27 of 27 | placement check on the final layout |
| SLVT share | at most 35% | 25.1% of cells without fill and taps | placement check |
| switch gating checks, setup / hold | not negative | `lclk_hi` half +357.3 / +73.6 ps at SS, +418.6 / +30.4 at FF; `lclk_lo` half +827.3 / +73.3 at SS, +888.2 / +30.6 at FF | `make check-switch-gating` (`runs/switch_gating_backend_10s.txt`) |
| timing models against the flat block | within 5 ps and the pin wire | all six pass, worst error 23.0 ps at FF | `make views` |
| DRC | none | 0 judged markers in the 125 of 621 windows that the deck ran on; the routing check finds no violation, open or short | sign-off `drc`, `routing` |
| line / branch coverage | 90% | 100% / 100% (one exclusion) | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `make bench` |
| static IR drop | at most 3% per rail | 1.63% VDD, 1.58% VSS at 136.8 mW (TT) | sign-off `ir` |
| rate switch: eight changes, whole pulses, no miscompare | pass | pass | `make test-rate-switch` |

Closed: the specification, interface, integration notes and review table; the Murphi models, with the RTL's fixed
verdict schedule; the full RTL with `NUM_GEN` set from the first synthesis, with the six port faults of release 1.0
mended at commit f4285ee; the testbench (12 runs holding 18 tests, all passing, 100% of lines and branches, every
input driven on the falling edge of the clock that samples it, the header-bit case of the review, a test for each
port fault that fails on release 1.0, and bad RTL cases that it must catch); a formal proof of the counters'
saturation flags, in CI, and a count to saturation at the logger's ports in `make signoff`; the constraints of the
three modes, with the 60 ps clock-pin limit; the flow from synthesis to GDS on a fixed outline, with the trace pins
on the west edge and their registers beside them, north pins over the macro channels, a buffer at every port, slew
repair with the test inputs free and a stage check that fails on any miss, keep-outs held through every
legalisation, a clock switch beside its pins, sized clock drivers, the layer RC fitted to the extraction and the
scan chains ordered by clock net after the tree; the hand-off views with their checks; the own checks, all run by
`make signoff`; the routing check's read-back of the clock gates, the saturation proof's bad case under `make
signoff` (SymbiYosys now keeps off make's job server), the switch's gating report and the release note of 1.1;
the clock reroute stage, with a repeater halfway on a long single-load clock net, a DRC check of its route
against every other wire, each net's route judged on its own pins and routed again without the nets it pushed over
the limit, and its input layout kept, with a failing own check, where its route does not help; the tree's top
moved toward its root and an insertion budget at the tree stage. On
backend-10s, which the repository does not rebuild, sign-off passes all 29 checks that apply and every own check
passes.

Open:

- The block's sign-off from the repository. Backend-12 (commit 3dd0e62) has not been routed or signed off. Its
  tree meets both clock tree limits with room on the placement estimate. On the global route's estimate its latest
  register reads 359.4 ps from `lclk_hi` and 14 clock pins read over 60 ps (worst 80.0 ps at the top's west
  branch), where the same estimate of backend-11's root read about 45 ps of insertion and 1.7 times the slew above
  that layout's extraction (`runs/backend_eighteenth.rst`). Whether backend-12's final extraction stays within
  350 ps and 60 ps is not known until it is routed.
- The clock reroute stage's per-net verdict and its rounds have run only with OpenROAD replaced by a mock, not on a
  routed layout. A repeater that the stage adds to another long single-load clock net would add to the insertion
  delay, and the stage does not judge insertion delay; the clock tree check does, at the end.
- Backend-12's global route stage and every stage before it ran at the Makefile's 8 threads. Backend-11's global
  route stage gave other figures than backend-10's (setup +17.7 ps and hold +5.6 ps after repair, against +23.3
  and +12.4 ps); the stage repeats itself exactly on this machine, and a change of tools since backend-10's run,
  whose versions were not recorded, is the cause that remains, not shown. Tool versions are not part of any
  stage's stamp.
- The flow to GDS takes about nine hours on this machine, longer than one working session: each stage to the global
  route about twice backend-10's time at 8 threads, and the detailed route 11,714 s at 14 threads on backend-11
  (backend-10: 8,144 s at 8). The detailed route runs at `DRT_THREADS` (14) within its 18,000 s limit, at about
  42 GB of the machine's 47 GB.
- The flow's timer does not apply the SDC's clock-path transition limit (`set_max_transition -clock_path`) at clock
  pins: with the rate64 SDC, one or two corners and the extraction, `sta::max_slew_violation_count` and
  `report_check_types -max_slew` count no miss at a clock gate's pin at 140.7 ps and apply the 320 ps data limit
  there. So no repair after the tree stage reads the clock pins; only the clock reroute stage and the clock tree
  check read them, by their own walk of the clock network.
- The clock reroute stage's route holds every other wire, and a net it routes keeps the default rule. Its guides
  are its own boxes, not the global router's, whose guides do not count the held wires and left shorts. It deletes
  the access points of the first route, with which the router crashed at its end. Its check reads only violations
  that name a routed net; a violation between two held nets is left to sign-off. Both retry paths ran on
  backend-10s (a held net routed again after a short, then obstructions at two corner spacings). The stage has run
  on backend-10's route and on backend-11's; on a clean build of 635d3af its route raised the count of pins over
  the limit, and on backend-11 it lowered it from 3 to 1. Its bad case (no net routed) ran on backend-11's layout
  in `make signoff`, warned with FLW-0117, kept the input layout, and `make check-clock-reroute` failed on it.
- The port registers' asynchronous clear is not timed from `rst_n`: OpenSTA does not follow a clear pin to the
  output, so the time from `link_rst` to the four ports (within three cycles of the slower link clock) rests on the
  switch test and the bench, not on the timing models. The wire from `link_rst` to the port reset flops' set pins is
  bounded to one `lclk_hi` period, and their removal check is dropped, by an exception that rests on an assertion
  that `core_rst` is high whenever `link_rst` falls. The top-level bench may not reach inside the block, so the
  assertion is in the four-state reset test on the RTL (`make test-xprop`, with a bad case), which sees one such
  fall per rate mode, at power-up.
- The global route stage's comment on its slew margin gives the figures of the net that set it as 238 and 340 ps;
  the extraction read 337.3 ps at that pin (`runs/backend_thirteenth.rst`). The comment stays until the stage's next
  change, since an edit starts the route again.
- Mutants: besides the logger's saturation flag, the mutant that holds `lo_enable_n` at 0 in the switch's
  `u_hi_reset_alone` survives. We found no legal input that tells it apart: while `lclk_hi` runs, the core clock's
  own two-flop path sets `port_rst` two core cycles after `rst_n` falls, before that term would.
- The rate-switch test runs the whole block in Verilator, where the switch's flop chains shift through in one edge,
  so it does not show the switch's timing; the switch's own test in Icarus does. After a short excursion of
  `phy_rate_sel` the core clock can restart, give a few whole pulses and stop again for up to about 12 ns before it
  runs steadily, which the interface's rate-change rule does not forbid.
- ECO with insertion: a detailed route of the changed nets needs as much memory as the first route, because the
  router keeps a quarter of the die's windows at once. A trial stage with 28-cell windows stayed under 17.3 GB but
  left 5,773 violations, and its repair rounds passed 28 GB (`runs/eco_memory.rst`). The flow's ECO swaps Vt only;
  on backend-10 it needed 7 swaps, all for setup.
- Output port buffers are where global placement put them; two far from their pins were upsized at the global
  route. Only the new input buffers are placed at their pins.
- The west edge's pin band holds 536 delay cells on the input ports' nets after the route stages, mostly two per
  `ll_tx_data` bit, which the rule that the inputs may change 20 ps early (for shift mode's D-pin check) needs,
  because the edge registers' clock arrives about 30 ps after the mean arrival that the budgets count from.
- The timing models' clock-tree arcs give `lclk_hi` up to 321 ps at SS from its rising edge to the registers'
  rising edge, close to the latest register on a port path in sign-off's clocks check (320.6 ps), where the clock
  tree check reads 347.5 ps to the latest register of all; whether the models count only the port paths' registers
  was not read. `apb_penable` and `apb_paddr[1:0]` have no timed path in any mode, since the APB logic does not
  read them.
- The global route took 4,600 s on backend-10. Earlier runs of it took from 2,446 to 5,294 s on machines of the same
  kind, and the cause of the spread was not read.
- Also open: the bumps at a 64.8 um pitch that the static drop needs, 61,637 cells against about 50,000, the
  staging word's wiring into both table channels, the SI hold exception that rests on the equivalence proof, the
  Verilator-only bench, and the saturation-flag mutant that sign-off's mutants check still lists.

## Running it

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: `signoff` lock, design, bench, coverage and mutants; the testbench on the edited RTL of each `tests/cases/bench_*.sed`, which must fail as the case says; the reference model's tests; the SRAM model, CRC, clock-switch and reset tests; the saturation proof and its bad case; the clock reroute stage's per-net verdict and its results check, each on its cases in `tests/cases/`; the flow through detailed placement; the placement check; the placement and flow checks, each on its bad cases in `tests/cases/`; `signoff --early` on the placed database |
| `make model` | the Murphi models of the replay and window rules (about five minutes, outside CI) |
| `make test-logger-count` | the logger's counters counted through 2^32 events at its ports, on the RTL and on the saturation-flag bad case (about 31 minutes each, side by side with `-j 2`, outside CI) |
| `make place` | ORFS synthesis, then the project's Tcl stages through detailed placement, in `build/flow` |
| `make early` | `signoff run signoff/cte.toml --early` on the placed database |
| `make finish` | the flow on through the clock tree, the scan chains ordered again by clock net, shift-mode hold repair, the global route with its repairs and a shift-mode hold repair on it, detailed routing, the timing ECOs by Vt swaps (setup and hold in the rate modes, then hold in shift mode on the cells that only the chains use), the clock nets whose pins read within 5 ps of the clock-pin limit routed again with every other wire held (a repeater halfway on a single-load net longer than 80 um, the new wires checked among all the others by the detailed router's check, and routed again with a blockage at each violation that it finds; a net's route rejected where it puts a pin of that net over the limit, and the stage run again from its input with that net held, up to three rounds; the input layout kept where a net is still rejected in the third round, or where the route does not lower the count of pins over the limit or breaks `rate64` setup or hold), fill and the GDS |
| `make signoff` | the flow to GDS, then the full `signoff run` and every own check on the final database side by side, the switch's gating report and the hand-off views among them (hours, outside CI) |
| `make views` | the hand-off views of the final layout in `FLOW_DIR/views`: GDS, LEF, a Liberty model per mode at SS and FF, netlists, SPEF, the signed-off SDC of each mode and the pin table `cte_pins.csv`, with the checks of the LEF and of each model against the flat block |
| `make check-eco-cases` | the ECO stage on the routed database edited by each `tests/cases/eco_guard_*.sed`, which must stop it with the message that the case names (part of `make signoff`) |
| `make check-clock-reroute` | the clock reroute stage's verdict from `FLOW_DIR/clock_reroute_results.txt`: fails where the stage kept its input layout, where a kept route put a pin over the limit, or where the file is missing or unparsed (part of `make signoff`) |
| `make check-clock-reroute-case` | the clock reroute stage edited by `tests/cases/clock_reroute_no_route.sed` (no net routed), which must warn with FLW-0117 and keep its input layout, and whose results `make check-clock-reroute` must fail (part of `make signoff`) |
| `make check-clock-route-case` | the clock reroute stage's route check on `tests/cases/clock_route_corner_spacing.wires` (backend-10r's leaf net wire with two corner-spacing violations), which it must report (part of `make signoff`) |
| `make check-switch-gating` | the setup and hold slack of the clock switch's enables, per half at SS and FF, from the sign-off run's timing reports |
| `make rc-correlation` | the global route's parasitic estimate against the extraction, per net and endpoint, and the layer RC fitted to it (`flow/layer_rc.tcl`) |

Every flow target takes `FLOW_DIR=build/NAME` to build in another folder, and `make signoff` then judges that folder
(`signoff run signoff/cte.toml -D flow=build/NAME`). `THREADS` (default 8) sets the thread count of the stages,
`DRT_THREADS` (default 14) that of the detailed route, and `CHECK_THREADS` (default 4) that of each own check that
`make signoff` runs side by side. A run must keep them to repeat exactly. Every stage records its time, peak memory
and thread count in `FLOW_DIR/reports/runtime`.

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
| `doc/` | the specification, the interface, the integration notes, the design review table, the model-check record and the release note |
| `runs/` | the table of runs and a record of each run that decided something |
