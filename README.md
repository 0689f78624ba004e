# Variolite-CTE

Variolite-CTE is the CXL flit loopback and compliance traffic engine of the x8 memory expander. It sits between the
link layer's ARB/MUX and the PHY logic. In mission mode it passes 256-byte flits through in both directions with three
cycles of latency. In test mode it sends flits from its own pattern generators (PRBS31, walking ones, user table, with
a bit-flip injector), checks every flit that comes back against a 128-flit history with CRC-64 and a 15-slot
comparator, drives replay requests and a return timer, and logs what failed. It is one flat ASAP7 block, `cte`, of
about 62,000 cells and 18 SRAM macros, at 1.0 GHz (64 GT/s) and 500 MHz (32 GT/s).

<img src="runs/placed.png" alt="placed cte" width="320">

## Status

The block is not signed off. Its global route is clear of overflow for the first time; its first detailed route
was stopped at 101 violations after 31 rounds, and no GDS or full `signoff run` of it exists yet. The figures below come from the flow of commit
28a28cd: placement and tree from run backend-4e (`build/flow_e`), the global route from backend-4h, which routes
backend-4e's database with the committed global-route stage (`build/flow_h`), except where another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sustained rate (`FIGURE flits_per_kcycle`) | at least 250 | 250 | bench `workload` |
| pass-through latency (`FIGURE passthrough_cycles`) | at most 3 | 3 | bench `workload` |
| verdict latency (`FIGURE verdict_cycles`) | at most 6 | 5 | bench `workload` |
| cells | about 50,000 | 61,704 after synthesis (`NUM_GEN` 2) | backend-4e |
| starting utilization | 56% | 56.16% | backend-4e, placement check |
| outline height / width | 1.2 | 1.1999 (225.0 x 270.0 um) | backend-4e |
| setup at SS, `rate64`, placed | within about 5% (-50 ps) | +101.8 ps (TNS 0) | backend-4e |
| setup and hold after the tree, `rate64` | not negative | +91.4 ps, +4.3 ps (placement parasitics) | backend-4e |
| skew / insertion from `lclk_hi` at SS | 80 ps / 350 ps | 62.3 ps / 332.2 ps | backend-4e, `make check-clock-tree` |
| SLVT share | at most 35% | 24.3% of cells with taps (after the tree) | backend-4e |
| global route overflow | none | 0 after 25 rip-up rounds | backend-4h |
| setup and hold on the global route, `rate64` | not negative | -8.3 ps, -26.6 ps (TNS -10.8, -161.1 ps) | backend-4h |
| line / branch coverage | 90% | 100% / 100% (one exclusion) | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | `make bench` |
| static IR drop | at most 3% per rail | 2.5% VDD, 2.4% VSS (estimate on a trial database) | power grid section of the specification |
| rate switch: eight changes, whole pulses, no miscompare | pass | pass | `make test-rate-switch` |

Closed: the specification, interface and review table; the Murphi models; the full RTL with `NUM_GEN` set from the
first synthesis, frozen at commit 31adf88 (a later change needs a reason from a report, a review or a failing test);
the testbench (12 runs, all passing, 100% of lines and branches, mutants and coverage in CI); a formal proof of the
counters' saturation flags, in CI; the constraints of the three modes, which pass `signoff --early` on the placed
database; the flow through the clock tree, shift-mode hold repair and a global route without overflow, on a
floorplan whose lower tables stand upside down; clock skew and insertion inside their limits on backend-4e's tree;
the own checks for scan shift, four-state reset, the reset sweep across a high phase of `lclk_hi`, skew and
insertion, the SLVT share, utilization, pin sides and macro orientation, all run by `make signoff`. Sign-off's size,
structure, crossings, equivalence and RTL checks passed on backend-3's database after its tree and were not run on
backend-4's; its gate-level simulation last passed on the database of backend-1's rebuilt tree (24 of 24 runs).

Open:

- Detailed route, fill and GDS: the detailed route of backend-4h's database fell from 43,715 violations to about
  100 and was stopped after 31 rounds, so no full `signoff run` exists and `signoff/pending` is not written yet.
- The M6 stream pins sit under the VDD and VSS M6 straps at the die's west and east edges: the pin stage counts
  the strap offset from the die's corner to the strap's edge, where the power grid counts it from the core's
  corner to the first strap's centre. The detailed router's last 126 violations are those shorts and spacing
  faults. No placement check compares pins with straps yet. Fixing the count moves every M6 pin, so it needs a new
  run from pin placement (`runs/backend_fourth.rst`).
- Timing on the global route: setup misses by 8.3 ps at the event outputs `evt_mask[7]` and `evt_seq[0]`, and hold
  by 26.6 ps at the upper flip-mask table's write data, after the stage's repairs and their incremental route. Each
  repair met its margin on its own estimate. They wait for the detailed route's extraction and an ECO stage.
- The static drop is met only with bumps at a 64.8 um pitch over the block, half the usual pitch. Chip integration
  must give the block that pattern. The figure is an estimate from a trial database; sign-off's power and ir checks
  need the routed database.
- Size: 61,704 cells against about 50,000, because every unit but the CRC trees is larger than planned.
- Clock insertion moves with the placement: 332.2 ps on backend-4e's tree, 356.8 ps on backend-4a's and 354.9 ps
  on backend-3's, against 350 ps. It has no margin that the flow holds.
- The register block's staging word is the write data of all four tables, so each of its 512 bits crosses into both
  table channels; the last overflow of every route before backend-4f lay where those wires and `flip_word` turn
  west at the east channel's foot.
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
| `make ci` | the landing checks, which `.ci/run` calls: `signoff` lock, design, bench, coverage and mutants; the reference model's tests; the SRAM model, CRC, clock-switch and reset tests; the saturation proof and its bad case; the flow through detailed placement; the placement check; the placement and flow checks, each on its bad cases in `tests/cases/`; `signoff --early` on the placed database |
| `make model` | the Murphi models of the replay and window rules (about six minutes, outside CI) |
| `make place` | ORFS synthesis, then the project's Tcl stages through detailed placement, in `build/flow` |
| `make early` | `signoff run signoff/cte.toml --early` on the placed database |
| `make finish` | the flow on through the clock tree, shift-mode hold repair, global and detailed routing, fill and the GDS |
| `make signoff` | the flow to GDS, the full `signoff run`, then every own check on the final database (hours, outside CI) |

Every flow target takes `FLOW_DIR=build/NAME` to build in another folder, and `make signoff` then judges that
folder (`signoff run signoff/cte.toml -D flow=build/NAME`). `THREADS` (default 8) sets the thread count, which a
run must keep to repeat exactly.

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
