Second closure pass (backend-5b)
================================

Backend-5b (``build/flow_n``) reruns the flow from the floorplan with the changes that backend-5a's sign-off
called for: commit 780b214 through the shift-hold stage, and commit eed80d0 for the global route and after. It
reuses backend-5a's synthesis, whose inputs are unchanged, and runs every stage at 8 threads. It has not reached
the detailed route: its first global-route stage stopped with EST-0104 after 67 minutes of routing, and the second
failed its own slew check after its last step (both below).

What changed, by class
----------------------

Hold in shift mode. Every stage now times the clock gates without the kit's arc condition (commit 52b7700), so
shift mode sees the registers behind the gates. On backend-5b's tree the shift-hold stage read -172.1 ps at FF
before repair. Its own hold margin rose from 5 to 20 ps, and a new stage (10_2) repairs shift-mode hold again on
the global route, to 10 ps. The margins come from backend-5a's own layout, read in shift mode with the new
libraries at each step, endpoint by endpoint at the scan inputs (SI, 11,500 endpoints under 60 ps):

================================ ========= ========= ========= ========= ==========
Hold change at SI, FF            Mean      Median    10th pct  1st pct   Worst
================================ ========= ========= ========= ========= ==========
placement estimate to route      +0.7 ps   +0.4 ps   -3.9 ps   -15.2 ps  \-
route estimate to extraction     +0.3 ps   -0.0 ps   -2.5 ps   -6.1 ps   -16.5 ps
placement estimate to extraction +1.0 ps   +0.3 ps   -4.0 ps   -14.4 ps  -37.9 ps
================================ ========= ========= ========= ========= ==========

A margin of 20 ps at placement covers the first percentile of the drift to the extraction, and 10 ps on the route
that of the drift from the route. The price is in cells: on backend-5b's tree 12,240 endpoints were under 20 ps in
shift mode (3,500 under 5 ps, 5,400 under 10), and the stage inserted 10,995 hold cells.

Hold at FF in the rate modes. Backend-5a's global route repaired hold to a 5 ps margin before its second design
repair and its port-buffer sizing, and ended at -6.1 ps; the extraction read 5.1 ps less. The route's hold repair
now keeps a 15 ps margin, and runs again after the last sizing, with design repair after it. The ECO stage then
repairs what the extraction still shows by Vt swaps to slower variants on the failing paths, where setup allows (no
wire changes). On backend-5a's routed database that took the worst hold at FF from -11.2 to -3.8 ps with 28 swaps,
setup unchanged at +11.4 ps; the path left over runs from a flop through one RVT inverter to the next flop.
A second ECO stage (11_3) does the same in shift mode, on the cells that only the chains use (buffers and delay
cells whose loads are all SI pins), which the rate modes do not time.

Clock-pin slew. The global-route stage now sizes each clock-net driver whose loads read more than 48 ps on the
route (one size, or two above 70 ps), since backend-5a's extraction read up to 103.8 ps at a leaf buffer whose
BUFx12f driver had six loads in a 38 x 21 um box.

Data slew. The global route's design repair keeps a 25% slew margin (commit b7e19e4).

Incremental routing. Every repair on the global route now starts the incremental route before it (the proc
``repair_on_route``); backend-5a's first repair had started it after the repairs.

ECO guards. ``make check-eco-cases`` runs the ECO stage on the routed database with each guard case
(``tests/cases/eco_guard_*.sed``), in ``make signoff``. On backend-5a both stopped the stage with the expected
message (FLW-0082 for a hold cell swapped to a BUFx4, FLW-0083 for wires left detached).

The first global route
----------------------

Placement and the tree came out as on backend-5a (the tree stage read +70.0 ps of setup and +4.5 ps of hold at FF,
799 core tree cells), since the rate modes do not see the clock-gate arc. The shift-hold stage then read -172.1 ps
at FF before repair and +6.6 ps after it: 10,995 hold cells went in (``RSZ-0064``: not every endpoint reached the
20 ps margin), for 3,223 MB and 463 s.

The global route needed 51 rip-up rounds (67 minutes) to reach no overflow, where backend-5a needed 31: the
congestion reports held 752 congested cells after five rounds (657 on backend-5a), 139 after ten (106), and from
round 35 on between one and five, on M2 to M4 by the east edge beside the PHY receive pins (x = 216 um,
y = 89 to 108 um). The repairs then read:

.. code-block:: text

   [INFO RSZ-0034] Found 1304 slew violations.           (25% margin)
   [INFO RSZ-0038] Inserted 2332 buffers in 1197 nets.
   setup WNS at slow -51.4 ps before repair, +5.0 ps after (35 endpoints)
   [INFO RSZ-0046] Found 22 endpoints with hold violations.   (15 ps margin)
   after the reroute: 47 slew and 0 capacitance misses
   clock drivers upsized on the route: 59
   output port buffers upsized: 0 steps
   [ERROR EST-0104] inconsistent parasitics state

The stage stopped at its last hold repair. The resizer refuses to start while the estimator holds nets whose
parasitics are marked invalid, and the clock-driver swaps, made outside the resizer, left such nets after the
legalisation and the new estimate. The same sequence on backend-5a's routed database (ten BUFx12f clock drivers
to BUFx16f, legalisation, incremental route, estimate, then ``repair_timing -hold``) stopped the same way with the
swaps before the incremental route, inside it, and through ``replace_cell`` inside it; without the hold repair
after it, timing read normally, also with a slew read after each swap. The stage now makes both sizings its last step, after
every resizer call, and keeps ``10_grt_failed.odb`` when anything after the route stops it, so that 67 minutes of
routing are not lost again. No database was kept from the first route.

The second global route
-----------------------

The fixed stage (commit eed80d0) routed the same way (51 rounds, 73 minutes with a CI run beside it) and repeated
the first repairs exactly. Then:

.. code-block:: text

   [INFO RSZ-0046] Found 190 endpoints with hold violations.   (last hold repair, 15 ps margin)
   [INFO RSZ-0032] Inserted 197 hold buffers.
   clock drivers upsized on the route: 63
   output port buffers upsized: 0 steps
   [ERROR FLW-0015] grt: 5 slew and 0 capacitance misses, see grt_electrical.txt

   overflow                   0 (before repair 0)
   setup WNS at slow      -87.5 ps (before repair -232.7)
   setup TNS at slow     -300.5 ps
   hold WNS at fast         7.7 ps (before repair 8.1)

Setup had been +5.0 ps after the first repair. On the stage's failed database (``grt_failed.odb``), read on the
route's estimate in ``rate64``, the worst paths end in the receive pass-through (``u_rx_pass/edge_data[281]``,
-88.5 ps; ``edge_data[205]``, -71.1 ps) and at a log SRAM's address (-29.5 ps), and the slew misses reach 412 ps
at ``u_rx_pass/out_data[120]``. The two worst paths are PHY inputs held back by delay cells:

.. code-block:: text

   -88.5 ps  phy_rx_data[281] -> hold23594 HB4xp67 (206 ps) -> hold20857 HB4xp67 (290 ps, 24 um wire)
             -> input1310 BUFx2 -> u_rx_pass/edge_data[281]/D
   -71.1 ps  phy_rx_data[205] -> hold22339 (160 ps) -> hold20765 (146 ps) -> hold22340 (181 ps)
             -> input1226 BUFx2 -> u_rx_pass/edge_data[205]/D

Those paths run from input ports to D pins, which shift mode times as well, and a shift-mode hold repair weighs
setup only in shift mode, whose clock is slow: it can put hundreds of picoseconds on a path that the rate modes
need. Setup at SS in ``rate64`` read +70.0 ps after the tree and -232.7 ps at the start of the global route, where
backend-5a read -131.9 ps, which points at the shift-hold stage's 10,995 cells. Which stage put each of these
cells in, and whether sign-off's shift mode needs hold at those D pins, was not read before the session's end.
Hold at FF met its target only in part (+7.7 ps against a 15 ps margin).

What failed or was not checked
------------------------------

* Backend-5b has no detailed route, ECO or sign-off; every sign-off figure in the README is still backend-5a's.
* The global-route stage fails its own slew check, and its setup reads -87.5 ps, after its last steps; the worst
  paths carry shift-mode delay cells on PHY inputs, and the shift-mode hold repair should be kept off the paths that
  the rate modes time; not yet done.
* The hold ECO by Vt swaps was run on backend-5a's routed database outside the flow (a scratch folder), and sign-off
  has not read its result. The shift-mode ECO found 527 chain-only cells there and made 3 swaps, since backend-5a's
  chains had few delay cells.
* The shift-hold margin of 20 ps costs 10,995 cells and 20 more rip-up rounds; a smaller margin with more repair
  on the route was not tried.
