Global route of the turned tables (backend-4a to backend-4g)
============================================================

Seven passes from macro placement or from the database after the shift-mode stage to the global route, each on 8
threads, in ``build/flow_a`` to ``build/flow_g``. Setup is at SS and hold at FF, in ``rate64``, with placement
parasitics up to the shift-mode stage. Overflow is the sum over the global router's congestion report, written every
five rip-up rounds; the stage itself judges the total of the router's congestion table, which read 52 where the
report summed 48 after backend-4a's last round.

========== ===================================================== ====================================================
Run        Flow                                                  Overflow after rip-up rounds 5, 10, 15, 20, 25, 30
========== ===================================================== ====================================================
backend-4a commit f71de35: the lower table of each column            1,906, 357, 139, 89, 77, 56; 43 after 45, 48
           upside down (MX, R180)                                    after 50
backend-4b all four tables upside down                               1,686, 324, 147, 104, 89, 65; 57 after 45
backend-4c backend-4a's database, up to 100 rounds                   the same as backend-4a round for round; stopped
                                                                     after 35
backend-4d backend-4a with the east apron under the whole            1,215, 218, 105, 79, 66, 60; 53 after 50
           flip-mask column
backend-4e backend-4a with the lower tables' foot at 172.152 um,     1,689, 321, 138, 86, 62, 42; stopped
           above a line of the router's grid; up to 100 rounds
backend-4f backend-4e's database, M5 to M7 kept back by 0.10         611, 91, 30, 16, 5
           instead of 0.15
backend-4g backend-4f's database, the stage's repair of timing      611, 91, 30, 16, 5; none left after its route
           only (commit d6a8cfb's flow)
backend-4h backend-4f's database, repair_design back in the stage    611, 91, 30, 16, 5; none left after its route
           and a legaliser reach of 100 um (the flow as committed)
========== ===================================================== ====================================================

Findings
--------

**Read pins at the channel's mouth.** Turning the lower table of each column upside down puts its 256 read pins at
the top of its edge and only the clock, enables and address at the channel's foot. Backend-4a's route had 77 units
after 25 rounds where backend-3's had 118. Turning the upper tables too (backend-4b) was no better, since their read
pins then sit at the core's top edge, the furthest from their readers.

**The last corner.** In backend-4a, 4c and 4d the largest share of what was left lay in one routing cell at the
foot of the east channel: the lower flip-mask table's corner, where the cell was cut by the macro's edge 0.15 um
above its floor. After 45 rounds of backend-4a it held 15 of the 43 units, with 23 wires against a capacity of 8,
on ``flip_word``, the staging words and the table's own control nets. The register block's staging word is the write data of the pattern and the flip-mask
tables alike, so each of its bits crosses from the staging register below the columns into both channels, and
``flip_word`` crosses west to the read-back multiplexer and the builder. An apron under the whole flip-mask column
(backend-4d) kept logic out of the rows below the corner but left the corner as it was. Raising the tables' foot
above the router's grid line (backend-4e) made the cell below whole; the wires then turned west over the table's
lowest row, where only M6 runs, and the overflow after 30 rounds fell from 56 to 42.

**The upper layers.** Over a macro M6 is the only horizontal layer, and the corner's wires crossed it there. With
M5 to M7 kept back by 0.10 instead of 0.15, the route of backend-4e's database fell to 16 units after 20 rounds and
5 after 25 (backend-4f). M2 to M4 keep 0.25, since 0.15 there had left the detailed router with about 22,000
violations after two hours (backend-1).

**The stage's repair.** Backend-4a's route ended its 50 rounds at 52 units; the stage's ``repair_design`` on the
route's parasitics then ran for over an hour without finishing its first pass over the 74,873 nets, and the run was
stopped. Slew, capacitance and fanout were repaired at the tree stage, so the stage now repairs only setup or hold,
and only where the route's parasitics show a miss (backend-4g).

**A clean route.** Backend-4f's route had no overflow after 26 rounds and 18 minutes. Its stage then stopped
in legalisation (DPL-0036): ``repair_design`` had inserted 733 buffers on 417 nets with slew misses, and one of them,
on a long net of the upper pattern table, found no site within the legaliser's default reach of 27 um. Backend-4g,
without ``repair_design``, and backend-4h, with it and a reach of 100 um, routed the same database to the same clean
route, and both passed the stage (setup at least -20 ps and no overflow, after the incremental route of the
repairs). Backend-4h's database is the one detailed-routed.

================================== ================= =================
Figure, on the route's parasitics  backend-4g        backend-4h
================================== ================= =================
overflow after the repairs         0                 0
setup WNS before and after repair  -114.6, -15.4 ps  -114.6, -8.3 ps
setup TNS after repair             -19.1 ps          -10.8 ps
hold WNS before and after repair   -93.5, -47.3 ps   -93.5, -26.6 ps
hold TNS after repair              -476.7 ps         -161.1 ps
buffers for slew, cells for hold   none, 171         733, 168
stage time                         2,046 s           2,504 s
================================== ================= =================

The setup misses are on the event outputs ``evt_mask[7]`` and ``evt_seq[0]``, the hold misses on the write data
of the upper flip-mask table (``wd_in[29]``, -26.6 ps). Each repair reached its margin on its own estimate; the
misses are what the incremental route of the repaired cells left. They are for the detailed route's extraction to
confirm and for an ECO stage to mend.

``global_route.png`` is the stage's routing-congestion map of backend-4h (``build/flow_h/reports/grt_congestion.png``,
scaled to 560 pixels by ImageMagick's ``convert -resize 560x -colors 64``): macros read as crowded because only
M5 to M7 cross them.

**Clock tree.** On backend-4e's database after the shift-mode stage (the database that backend-4f and 4g route),
``make check-clock-tree`` gives a skew of 62.3 ps and an insertion of 332.2 ps from ``lclk_hi`` (332.7 ps from
``lclk_lo``), 76.5 ps of it between the pin and the root OR, inside the 80 and 350 ps limits. On backend-4a's tree
it gave 60.7 and 356.8 ps (root 87.8 ps), which missed.

================================== ================= ================= =================
Figure                             backend-4a        backend-4d        backend-4e
================================== ================= ================= =================
placed setup WNS, TNS              +84.8, 0.0 ps     +95.9, 0.0 ps     +101.8, 0.0 ps
setup, hold after the tree         +67.5, +1.9 ps    +88.3, +1.5 ps    +91.4, +4.3 ps
hold after the shift-mode stage    +1.4 ps           +1.9 ps           +3.5 ps
cells after the tree, taps         78,352            78,491            78,349
SLVT share after the tree          24.3%             24.3%             24.3%
================================== ================= ================= =================

Detailed route of backend-4h
----------------------------

The flow's detailed-route stage ran on backend-4h's database on 14 threads (``make finish FLOW_DIR=build/flow_h
THREADS=14``), with up to 37 GB of memory. Its violations after each optimisation round were 43,715, 12,420,
11,570, 887, 183, 145, 127, 126, then between 101 and 173 up to round 31, when the session's end stopped the run
(about 80 minutes in). So no routed database, extraction, fill, GDS or sign-off run came of it.

**Stream pins under the M6 straps.** The router's report after ten rounds (``drt_drc.rpt-10.rpt``) holds 126
violations, every one within 0.2 um of the west or east edge (124 on M6): 77 shorts and 48 spacing faults between
the M6 stream pins and the VDD and VSS straps, and one cut spacing. The pin stage keeps M6 pins off the straps by
the grid's settings, but it counted the strap offset from the die's corner to the strap's edge, where the power grid
counts it from the core's corner (2.16 um higher) to the first strap's centre. The straps of this database lie at
2.529 to 3.201 um past each 5.4 um step; the pin stage kept 0.413 to 1.285 um clear. Every earlier run has the same
fault; no check looked at pins against straps, and detailed routing had not been reached before. The fix is to count
the offset as the grid does, and a placement check of pin shapes against the straps on their layer; both wait for a
run that confirms them, since they move every M6 pin.


Backend-4i: the pins off the straps
-----------------------------------

Commit e7f1f94's flow from pin placement on, in ``build/flow_i`` (``make grt FLOW_DIR=build/flow_i``, 8 threads;
floorplan and macro placement rerun from backend-4e's synthesis). The pin stage now counts each strap offset from
the core's corner to the strap's centre. The placement check's new item ``pin_straps`` passes on its placement with
no signal pin within a spacing of a strap; on backend-4e's placement it fails with 158 (``make ci`` runs it, and its
bad case ``placement_pin_on_strap``, on every landing).

================================== ================= =================
Figure                             backend-4e        backend-4i
================================== ================= =================
placed setup WNS, TNS              +101.8, 0.0 ps    +88.0, 0.0 ps
setup, hold after the tree         +91.4, +4.3 ps    +62.9, +3.3 ps
hold after the shift-mode stage    +3.5 ps           +2.1 ps
cells after the tree, taps         78,349            78,356
SLVT share after the tree          24.3%             24.3%
================================== ================= =================

**Global route.** Overflow 610, 72, 24, 16 and 9 after rip-up rounds 5 to 25 and none after round 26 (21 minutes
of routing). On the route's parasitics setup was +13.3 ps before any repair and hold -5.3 ps; ``repair_design``
put 610 buffers on 364 nets, the hold repair 48 cells, and after their incremental route the stage read setup
+8.0 ps (TNS 0) and hold -3.8 ps (TNS -6.6 ps) at the write data of the lower flip-mask and pattern tables
(``wd_in[87]``, ``wd_in[193]``). The stage took 2,396 s. Pins moved by under a micron changed the placement enough
that setup after the tree is 28.5 ps below backend-4e's, but the global route comes out 16 ps better than
backend-4h's, with a third of the hold buffers.

**Detailed route.** The flow's detailed-route stage on 14 threads (``make finish FLOW_DIR=build/flow_i
THREADS=14``): violations 43,600, 11,670, 10,871, 638, 184, 26, 15, 15 and none after the router's ninth round,
in one hour, with a peak of 42.6 GB. No violation is left at the die's edges. The stage wrote its database and
then stopped in its report (a wire's length reaches Tcl as a pointer); the report part of the fixed stage was run
again on the written database (``build/flow_i/logs/11_drt_report.log``). On the extracted layout, setup at SS in
``rate64`` is -15.3 ps (TNS -58.6 ps) and hold at FF +1.9 ps: the global route read setup 23.3 ps better than the
extraction, where earlier runs had gained 20 to 45 ps at this step. The setup misses are at
``u_regs/wait_cap`` (-15.3 ps), two terms of the checker's CRC (-14.8, -13.5 ps) and the trace outputs
``evt_mask[2]`` and ``evt_mask[3]`` (-10.1, -2.8 ps).

**ECO.** The first ECO stage repaired setup with the resizer's full move set (one buffer removed, four Vt swaps,
+12.8 ps on its estimate), but its detailed route of the routed block grew past the machine's 47 GB within its
first round and was killed, at 14 threads and again at 8 (49 GB each time; the first detailed route had peaked at
42.6 GB). The stage now swaps Vt alone, which keeps every outline and pin, so nothing needs routing again. Left
free, the resizer also took a BUFx4 for a faster HB4xp67, which shares the outline but not the pins; the stage's
guard stopped on it (FLW-0082, case ``eco_hold_cells_free.sed``), and the hold cells are now kept as they are.
The next final layout had setup at +12.8 ps, but sign-off's lvs found 12 open nets and its parasitics check 12
nets without parasitics: the router's callback on each swap had destroyed the wires of the swapped cells' nets.
The stage now detaches every wire during the repair and attaches it again after, and stops if a routed net has
lost its wires (FLW-0083, seen with the wires left attached, case ``eco_wires_attached.sed``). Six swaps (two
output buffers of ``evt_mask``, an inverter and an AO21 on the checker and register paths, two buffers in the
logger and on a long wire) take setup at SS in ``rate64`` from -15.3 to +11.4 ps (TNS 0) on a new extraction;
hold at FF stays at +1.9 ps. ``build/flow_i/reports/eco.txt`` lists the swaps.

**Final layout.** Fill, the final database, DEF and netlist, and the GDS (``make finish FLOW_DIR=build/flow_i``).
``final.png`` is the stage's picture (``build/flow_i/reports/final.png``, scaled to 560 pixels by ImageMagick's
``convert -resize 560x -colors 64``): the stream wires on M6 across the centre band and the macro channels' M5
and M7 wires over the macros.

**Sign-off.** ``signoff run signoff/cte.toml -D flow=build/flow_i --record`` on the final layout, in full, took 37
minutes; ``signoff_backend_4i.txt`` holds its lines and each mode's worst paths (written by
``flow/signoff_excerpt.py``). Verdict SIGNOFF FAIL: 25 checks passed, and slack (hold in ``shift``), clocks (the
clock switch's flops on the ports, APB clock slew at TT) and electrical (slew at the builder's clock-gate enables,
unbuffered clock and scan ports) failed. The clocks check's misses were not in ``signoff/pending`` at that run and
were added after it; a run of those three checks alone (``--only clocks,slack,electrical``) then read all three
OPEN, with every failed item under a pending row. Worst setup +9.6 ps at ``evt_mask[3]`` (SS, ``rate64``); static drop 1.68% on VDD and 1.57%
on VSS at the workload's 134.3 mW; routing, drc (125 of 621 windows), lvs and gate-level simulation (24 runs) clean.
The project's own checks on the same database (``make check-clock-tree`` and the rest of ``make signoff``'s list,
with ``FLOW_DIR=build/flow_i``): all passed but the placement check on the final layout, which finds 5 cells in the
macro channels' blockages. Skew 39.0 ps and insertion 201.1 ps from ``lclk_hi`` at SS on the extraction (201.3 ps
from ``lclk_lo``), where the tree stage's estimate on placement parasitics had given about 330 ps on backend-4e.
