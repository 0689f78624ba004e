# Variolite-CTE

Variolite-CTE is the CXL flit loopback and compliance traffic engine of the x8 memory expander. It sits between the
link layer's ARB/MUX and the PHY logic. In mission mode it passes 256-byte flits through in both directions with three
cycles of latency. In test mode it sends flits from its own pattern generators (PRBS31, walking ones, user table, with
a bit-flip injector), checks every flit that comes back against a 128-flit history with CRC-64 and a 15-slot
comparator, drives replay requests and a return timer, and logs what failed. It is one flat ASAP7 block, `cte`, of
about 62,000 cells and 18 SRAM macros, at 1.0 GHz (64 GT/s) and 500 MHz (32 GT/s).

<img src="runs/placed.png" alt="placed cte" width="320">

## Status

The block is not signed off. It has been taken through the clock tree and its hold repair, its global route does not
clear yet, and no detailed route, GDS or full `signoff run` of it exists. The figures below come from run backend-3 (`runs/`), the
flow of commit 9f18c68 run in `build/flow_t` as the flow stages run it, except where another run is named. Its global
route had the default 50 rip-up rounds, as the stage has now, where that commit asked for 100.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained rate (`FIGURE flits_per_kcycle`) | at least 250 | 250 | bench `workload` |
| pass-through latency (`FIGURE passthrough_cycles`) | at most 3 | 3 | bench `workload` |
| verdict latency (`FIGURE verdict_cycles`) | at most 6 | 5 | bench `workload` |
| cells | about 50,000 | 61,704 after synthesis (`NUM_GEN` 2) | backend-3 |
| starting utilization | 56% | 56.16% | backend-3, placement check |
| outline height / width | 1.2 | 1.1999 (225.0 x 270.0 um) | backend-3 |
| setup at SS, `rate64`, placed | within about 5% (-50 ps) | +85.9 ps (TNS 0) | backend-3 |
| setup and hold after the tree, `rate64` | not negative | +5.1 ps, +2.1 ps (placement parasitics) | backend-3 |
| skew / insertion from `lclk_hi` at SS | 80 ps / 350 ps | 63.8 ps / 354.9 ps; insertion missed | backend-3, `make check-clock-tree` |
| SLVT share | at most 35% | 24.1% of cells with taps (after the tree) | backend-3 |
| line / branch coverage | 90% | 100% / 100% (one exclusion) | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` |
| static IR drop | at most 3% per rail | 2.5% VDD, 2.4% VSS (estimate on a trial database) | power grid section of the specification |
| rate switch: eight changes, whole pulses, no miscompare | pass | pass | `make test-rate-switch` |
| global route overflow | none | 109 units after 50 rip-up rounds (2,331 after 5), not cleared | backend-3 |

Closed: the specification, interface and review table; the Murphi models; the full RTL with `NUM_GEN` set from the
first synthesis; the testbench (12 runs, all passing, 100% of lines and branches, mutants in CI); a formal proof of
the counters' saturation flags, in CI; the constraints of the three modes, which pass `signoff --early` on the placed
database; the flow through detailed placement on the revised floorplan, with placed timing inside its target in
`rate64` (`rate32`, +379.4 ps on backend-1's placement, was not measured again); the clock-tree, shift-hold and global-route stages; the own checks for scan shift, four-state reset, the
reset sweep across a high phase of `lclk_hi`, skew and insertion, the SLVT share, utilization, pin sides and macro
orientation, all run by `make signoff`. Sign-off's size, structure, crossings, equivalence and RTL checks pass on the
database after backend-3's tree; its gate-level simulation last passed on the database of backend-1's rebuilt tree
(24 of 24 runs) and was not run on the later ones.

Open:

- The global route does not clear. Backend-3's route fell to 118 units of overflow after 25 rip-up rounds and ended
  its 50 rounds at 109. About half lies at the foot of the east table channel, where the lower flip-mask table's 256
  read pins sit in the macro's lowest 12 um and the staging words and `flip_word` cross below it. Turning the table
  columns upside down, so that the read pins sit at the top of each table, is the next change to try. The
  floorplan's revision (tables facing outwards and grouped by kind, the south gap blocked) and the delay cells for
  hold took the route from tens of thousands of units to this.
- No detailed route, GDS or full `signoff run` exists, so `signoff/pending` is not written yet, and RTL freeze is
  not declared.
- Clock insertion: 354.9 ps from `lclk_hi` against 350 ps (skew 63.8 ps passes), 87.3 ps of it from the pin to the
  root OR. The own check `make check-clock-tree` fails on it. Backend-2's tree met it at 346.9 ps.
- The static drop is met only with bumps at a 64.8 um pitch over the block, half the usual pitch. Chip integration
  must give the block that pattern. The figure is an estimate from a trial database; sign-off's power and ir checks
  need the routed database.
- Size: 61,704 cells against about 50,000, because every unit but the CRC trees is larger than planned.
- One control mutant survives the bench: a counter's saturation flag, which shows only after about 2^32 events. The
  formal check `make test-logger-saturation` catches it, but its counterexample starts from a power-up value of the
  shared incrementer's register, which has no reset, rather than from 2^32 counted events.
- The bench's APB master drives its outputs on the `pclk` edge with nonblocking assignments, and the block samples
  them on that same edge through its clock mux cells, so every access is seen one `pclk` cycle early in Verilator.
  The checks stay valid, but the alignment rests on the simulator's event order.
- The rate modes drop the hold check at the scan flops' SI pins with sign-off's equivalence check as the proof,
  not a bench assertion. The tree stage's settings were tuned on few placements, its cloned gates (ICGx8DC) are set
  by master swap outside the flow's dont-use list, and the stage and the clock check each carry a copy of the same
  arrival procedure.

## Running it

| Command | What it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: `signoff` lock, design, bench, coverage and mutants; the reference model's tests; the SRAM model, CRC, clock-switch and reset tests; the saturation proof and its bad case; the flow through detailed placement; the placement check; `signoff --early` on the placed database |
| `make model` | the Murphi models of the replay and window rules (about six minutes, outside CI) |
| `make place` | ORFS synthesis, then the project's Tcl stages through detailed placement, in `build/flow` |
| `make early` | `signoff run signoff/cte.toml --early` on the placed database |
| `make finish` | the flow on through the clock tree, shift-mode hold repair, global and detailed routing, fill and the GDS |
| `make signoff` | the flow to GDS, the full `signoff run`, then every own check on the final database (hours, outside CI) |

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
| `doc/` | the specification, the interface, the design review table and the model-check record |
| `runs/` | the table of runs and a record of each run that decided something |
