Seventh closure pass (backend-5g, backend-6)
============================================

Backend-5f's sign-off read SIGNOFF OPEN on one DRC violation (V1.S.2), and the clock tree check failed on 20 clock
pins over the 60 ps limit at SS and 14 at FF (``runs/backend_tenth.rst``). This pass changes the tree stage and the
detailed route for those two classes. Backend-5g (``build/flow_q``) tried four trees on backend-5b's placement and
went no further. Backend-6 ran from a clean checkout with an empty ``build/``, every stage at the Makefile's 8
threads: its placement with the flow of commit 4b10697 (whose stages to placement are those of later commits), the
tree and every later stage with that of commit 1bc2e2e. It reached GDS, and its ``make signoff`` (commit 7373bdb)
was cut off with its build when the machine stopped. Backend-7 is the flow of commit 7373bdb from a clean checkout
with an empty ``build/``: ``make finish``, then ``make signoff``, which rebuilds no stage.

Clock-pin slew
--------------

Every one of backend-5f's 20 pins over the limit at SS was a load of a net whose driver the tree stage and the
global-route stage had already taken to the largest clock buffer, BUFx24, or of an SRAM feed wire:

=============================== ===================================================================
Net (backend-5f)                Worst load at SS on the extraction
=============================== ===================================================================
APB branch ``clkbuf_1_1_0``     125.6 ps at ``apb_leaf_8``, 150 um north of its driver (BUFx24)
APB branch ``clkbuf_1_0_0``     76.1 ps at ``apb_leaf_0`` (BUFx24, 5 loads)
core leaf ``clkbuf_leaf_70``    75.6 ps at ``u_tx_build/u_build_gate/u_icg_9`` (BUFx24, 8 loads in two
                                groups 55 um apart)
core branch ``clkbuf_4_9``      77.8 ps at ``clkbuf_leaf_71`` (BUFx24, 5 loads)
SRAM feed wires                 73.8 and 64.3 ps at the register-table repeaters (BUFx16f)
=============================== ===================================================================

The placement estimate, read by the clock tree check on backend-5f's final layout without its extraction, saw
these nets, but less than the extraction did. With the M5 wire RC from which the tree builder sizes its levels,
it read 88.2 ps at ``apb_leaf_8`` and 7 pins over the limit, and read below the extraction at all 20 pins (the
extraction 1.08 to 2.12 times the estimate, most on branch nets that the route takes round the macros). With the
clock-wire RC fitted to the extraction (``flow/layer_rc.tcl``) it read 203 ps at ``apb_leaf_8`` and at or above the
extraction at 16 of the 20 (0.54 to 1.47). Sizing had nothing left to give. The stage now splits such nets after
its sizing (``flow/cts.tcl``, "clock nets split for slew"): a load group far from a BUFx24 moves to a clone of the
driver at the group's centre, or to a repeater where a gate feeds the driver, and a single long load takes a
repeater halfway.

Trees on backend-5b's placement (``make build/flow_q/9_cts.odb`` with the placement kept), read by the clock
tree check on the placement estimate (SS, ``rate64``; the other modes and FF read the same pins or fewer):

============================== ====== ============================== ========= ==========
Tree                           Over   Worst                          Skew      Insertion
============================== ====== ============================== ========= ==========
backend-5f's final layout      7      88.2 ps, ``apb_leaf_8``        49.5 ps   320.3 ps
1: split before the mode's     5      252.0 ps, APB root clone       49.0 ps   318.7 ps
constraints, driver moved
2: driver kept, mode's         3      151.2 ps, APB root buffer      48.2 ps   317.9 ps
constraints, scan gate                (85 um from the clock mux)
buffered
3: 2, APB mux buffered, root   0      54.2 ps, an APB clone          51.6 ps   336.1 ps
net repeated
4: 3 without the root repeater 1      67.2 ps, the core root net     48.2 ps   317.9 ps
5: 4, split on the fitted RC   \-     stage failed (below)           \-        \-
6: 5, split above 55 ps        \-     stage failed (below)           \-        \-
7: 6, clones only              \-     stage failed (below)           \-        \-
============================== ====== ============================== ========= ==========

- Tree 1 moved each split driver to its nearer half: the APB tree's first buffer went 54 um from the clock mux, an
  AO22x2 at the north edge, whose output then read 229.1 ps. Its sizes and clones were read with the builder's
  clocks from the tree's root, and a clone that read under 50 ps there read 64.0 ps in ``rate64``.
- Tree 2 keeps each driver where the builder put it, reads the slews in the mode's own constraints, and buffers the
  scan gate (an AND2x2, 67.5 ps at its output in ``shift`` on tree 1). The clock mux still drove 85 um to the APB
  tree's first buffer.
- Tree 3 adds a buffer beside the mux, and a repeater on the core tree's root net (the 110 um from the buffer beside
  the root OR to the tree's top). Nothing read over the limit, but the repeater took the insertion from 317.9 to
  336.1 ps, where backend-5f's extraction read 7.1 ps above its own estimate (327.4 against 320.3).
- Tree 4, the committed stage, leaves the root net as it was. It reads 67.2 ps on the estimate, where the same wire
  on backend-5f read 68.0 ps on the estimate and 58.4 ps on the extraction.

- Tree 5 read the split step's slews with the fitted clock-wire RC, which sees the long branch nets that the M5
  RC misses. It took 230 steps in six rounds (84 clones or half-repeaters, 17 repeaters) and left 2 nets over 50
  ps; hold before the stage's repair read -87.8 ps at FF (tree 4: -50.6), and after it the stage ended at setup
  -4.5 ps and hold -1.2 ps with 81,031 cells (tree 4: 78,155) and 9 data pins over the slew limit (worst 328.7
  ps), so the stage's own check stopped it (FLW-0015).
- Tree 6 split above 55 ps on the fitted RC (4 threads, a probe outside the flow): 55 clones or half-repeaters and
  14 repeaters, 4 nets left over 55 ps; hold before repair -81.8 ps, and the stage ended at setup -6.7 ps, hold
  -4.7 ps, 80,930 cells and 3 data pins over the slew limit (FLW-0015).
- Tree 7 is tree 6 without repeaters on single loads (a probe, 4 threads): 59 clones, 20 nets left over 55 ps on
  the fitted RC (most of them SRAM feed wires, one load each); hold before repair -72.4 ps. The stage ended at
  setup -6.7 ps at ``u_tx_pass/edge_data[234]`` (a link-layer input's register at the west edge), hold +6.1 ps,
  80,739 cells and 3 data pins over the slew limit by 0.7 ps at most (FLW-0015). A probe of the same stage with
  its electrical check caught wrote the paths.

Hold before the stage's repair went from -50.6 ps (tree 4) to -72.4 ps with 59 clones and to -81.8 and -87.8 ps
with repeaters as well, and the repairs that followed cost 2,600 to 2,900 cells and the setup of the input
paths. Why a clone moves hold this much was not read: a clone's loads see a shorter wire and an earlier clock
than their old neighbours on the same branch.

Tree 4 has 8 clones or half-repeaters and one repeater (beside the APB mux's buffer), 804 core-tree cells and 17
in the APB tree (backend-5f: 799 and 12), and 24.7% SLVT cells. Setup after the stage's repair is +71.0 ps at SS
and hold +3.7 ps at FF, on the estimate.

V1.S.2 at the clock gates
-------------------------

The violation of backend-5a and of backend-5f lies at the ``CLK`` pin of an ``ICGx8DC_ASAP7_75t_SL``: the pin is an
M2 line over five M1 tabs, joined by six V1 cuts of the cell's own, and the router reached it on an M1 tab and
dropped its own V1 18 nm corner to corner from one of the cell's (the rule asks 23 nm, and the router's rules do
not hold it). ``GCLK`` is drawn the same way. For the detailed route each gate now takes a copy of its master in
which ``CLK`` and ``GCLK`` are the M2 line and its cuts alone and the M1 tabs are obstructions, so the router
reaches them on M2 from above; after the route each gate goes back to the kit's master, and the copies' library
is deleted (``flow/pin_access.tcl``). The timer crashed on a master swap to a cell without a Liberty view (in
``dbStaCbk::inDbInstSwapMasterBefore``), so the route runs in an openroad of its own without Liberty
(``flow/drt_route.tcl``), and the stage's timing reads its database after it (``flow/drt.tcl``).

A pin-access run (``pin_access``) on backend-5f's global route with the 398 gates on their copies completed
without a pin left without access; the gates went back to the kit's masters and the database held no copy. The
restore stops with FLW 73 when a gate is left on a copy (``tests/cases/flow_m2_access_gate_left.tcl``, in ``make
check-flow-cases``). Whether the pattern is gone is read only by sign-off's DRC on backend-6.

Backend-6
---------

Read from its stage logs and reports while it ran; its build is gone, so nothing here can be read again.

- Placement: synthesis 99 s, and the placement report the same as backend-5b's.
- Tree stage: 422 s, the same as tree 4 above. The chains' links between clock nets: 824; shift-mode hold after
  its repair +5.7 ps.
- Global route: 2,446 s, no overflow, 51 clock drivers upsized; setup +31.7 ps at SS, hold +8.9 ps at FF. Its
  port-hold step ended at +1.0 ps with the inputs 20 ps early, and its shift-mode step at +10.0 ps.
- Detailed route: 6,072 s, 39.9 GB at its peak, 22 rounds, violations per round 48,404, 15,216, 14,135, 1,804, 797,
  601, 336, 312, 243, 231, 233, 115, 67, 30, 26, 26, 3, 3, 2, 2, 2 and 0. The 398 clock gates routed on their M2
  copies, and all went back to the kit's masters. 81,831 components and 76,939 nets; setup +60.0 ps at SS and hold
  +8.1 ps at FF on the stage's extraction.
- ECO: 2 Vt swaps for slew; the shift-mode ECO 1 swap, which took shift-mode hold at FF from -1.3 to +2.1 ps.
- Finish: 135 s, then GDS.

Its sign-off did not run to the end, so whether V1.S.2 is gone and whether the clock pins meet 60 ps at SS and FF
was not read on it.

Backend-7
---------

The flow of commit 7373bdb from a clean checkout with an empty ``build/``, at 8 threads. Its figures are those of
backend-6 in every stage report that both runs wrote (read from ``FLOW_DIR/reports``):

- Tree stage: setup +71.0 ps at SS (before repair -935.1), hold +3.7 ps at FF (before repair -50.6), 804 core-tree
  cells for 11,551 sinks, 17 in the APB tree, 78,155 cells, 24.7% SLVT, no slew or capacitance miss.
- Global route: no overflow, 51 clock drivers upsized, setup +31.7 ps (before repair +5.1), hold +8.9 ps (before
  repair -8.7).
- Detailed route: the same 22 rounds and counts per round as backend-6, ending at 0; 398 clock gates back on the
  kit's masters; no antenna pin violation; setup +60.0 ps at SS, hold +8.1 ps at FF, 76,934 routed nets.
- ECO: 2 Vt swaps for slew (two output buffers, L to SL), setup and hold unchanged. Shift-mode ECO: 276
  chain-only cells, 1 swap, hold at FF from -1.3 to +2.1 ps.

So the flow repeats exactly at a fixed thread count from a clean checkout. Its times did not: on this machine the
tree stage took 761 s (with a CI run beside it), the global route 5,294 s (backend-6: 2,446 s), the detailed route
10,199 s at a peak of 39.7 GB (backend-6: 6,072 s and 39.9 GB), the ECO 418 s and the shift-mode ECO 156 s, and
the finish 189 s. The cause of the slower global and detailed route was not read; both ran with no other job on
the machine after the first minutes of the global route.

Its ``make signoff`` (checks of commit 5351f29) started on the final layout with every stage up to date, so no
stage was rebuilt. Sign-off reads SIGNOFF FAIL (``runs/signoff_backend_7.txt``): 27 checks pass, slack (setup
+60.0 ps, hold +1.3 ps), electrical, clocks and drc among them, so backend-5f's V1.S.2 violation is gone. The
routing check stops with DRT-1011: no access point for ``u_checker/u_compare/u_align_gate/u_icg/GCLK`` when it reads
the route back on the kit's masters. That is the M2-only access of commit 2af6b6d meeting the kit's pin access; it
is not fixed, and not read further.

The clock tree check on the final extraction: skew 55.4 ps and insertion 324.0 ps from ``lclk_hi`` (55.4 and
325.0 ps from ``lclk_lo``), and one clock pin over 60 ps in every mode, 71.5 ps at SS and 70.6 ps at FF at
``clkbuf_0_apb_clk_split_7/A`` (backend-5f: 20 pins at SS and 14 at FF, worst 125.6 ps, skew 61.2 ps, insertion
327.4 ps). The other own checks pass but the saturation proof's bad case, whose PDR engine returned FAIL at the
case's 600 s limit under ``make signoff``'s load, before it wrote the expected failed assertion (``make ci`` ran
it alone and it passed).
