Variolite-CTE integration notes
===============================

``cte`` is placed in the expander as one hard block of 225.018 x 270.000 um, with the link layer's ARB/MUX on its
west side and the PHY logic on its east side. Its streams cross the block in a band in the middle of its height, so
the ARB/MUX and the PHY face each other through it. These notes are for the engineer who places it: where its pins
are, what its clocks, resets and supply need from the expander, what timing it was closed to, and how far its views
can be trusted. What the block does at its ports is given in the interface page ("Variolite-CTE interface").

Every figure here comes from run backend-10s, the signed-off layout of the current RTL, unless another run is named.
What its sign-off and the project's own checks left open is under What was not checked. A clean build of the
repository does not give backend-10s: its stages were kept from earlier runs, and a clean build's layout differs
(the README, Status). Views that ``make views`` writes from a clean build are of that other layout, which has not
been signed off: backend-11, a clean build of an earlier flow, failed the clock tree check on insertion delay and on
one clock pin, and the current flow's layout, backend-12, has not yet been routed.

Views
-----

``make views`` writes the hand-off views from the final database of the flow folder that ``FLOW_DIR`` names, into
its ``views/`` folder or into ``VIEWS_DIR``. It then checks the LEF against the pin table and every timing
model against the flat block, and fails if a check fails. Writing the views took 19 minutes on four processes,
beside the other checks of ``make signoff``.

=========================== ===================================================================================
File                        Contents
=========================== ===================================================================================
``cte.gds``                 the final layout, with empty SRAM cells because the kit has no layout for them
``cte.lef``                 abstract: outline, signal pins with their layers, VDD and VSS on M9, every layer
                            from M1 to M9 blocked over the whole outline
``lib/cte_MODE_CORNER.lib`` Liberty timing model for each mode (``rate64``, ``rate32``, ``shift``) at SS and FF
``netlist/cte.v``           gate-level netlist without fill and tap cells
``netlist/cte_physical.v``  the same with fill and taps and the supply pins of every cell
``cte.spef``                parasitics of the final layout, the extraction that the timing models were made on
``sdc/cte_MODE.sdc``        the constraints of each mode as used in sign-off, with the files they source written
                            in place
``cte_pins.csv``            the pin table (see Pins)
=========================== ===================================================================================

The mode SDCs keep one source line, of the sign-off's clock-arrival helper, because the port budgets count from the
mean clock arrival at the block's registers (see Port budgets). A tool without that helper must give the port
delays of the table below instead.

Pins
----

``cte_pins.csv`` lists every signal pin with its port, bit, direction, edge, layer, position and order along the
edge. The position is where the centre line of the pin shape meets the block's edge, in um from the block's
lower left corner. Pins are counted from 1 along each edge, from its south end on the west and east edges and from
its west end on the north edge. The table is read from the database, so it always shows the layout it came with.
No pin is on the south edge.

=================================================== ====== ====== ==============================================
Pins                                                Edge   Layer  Place
=================================================== ====== ====== ==============================================
``ll_tx_*`` (515)                                   west   M4, M6 upper half of the centre band, 130.8 to 170.7
``ll_rx_*`` (515)                                   west   M4, M6 lower half of the centre band, 87.2 to 127.0
``evt_*`` (27)                                      west   M4, M6 middle of the centre band, 127.8 to 129.9
``phy_tx_*`` (514)                                  east   M4, M6 upper half, level with ``ll_tx_data``
``phy_rx_*`` (514)                                  east   M4, M6 lower half, level with ``ll_rx_data``
``lclk_hi``, ``phy_rate_sel``, ``lclk_lo``          east   M4     between the halves, 128.9 to 129.5
APB with ``pclk`` and ``presetn`` (83)              north  M5     over the channel beside the log SRAMs, 87.1 to 99.9
``rst_n``, ``scan_clk``, ``test_mode``, ``scan_en`` north  M5     east of the APB pins, 100.0 to 100.5
``scan_in[k]``, ``scan_out[k]``                     north  M5     over the channels: chains 0 to 2 at 1.0 to 2.0, 3 at 100.6, 4 and 5 at 145.8 to 146.8, 6 and 7 at 194.3 to 195.3
=================================================== ====== ====== ==============================================

Positions are in um. Bit *i* of ``ll_tx_data`` is level with bit *i* of ``phy_tx_data``, and bit *i* of
``phy_rx_data`` with bit *i* of ``ll_rx_data``, so the expander's buses run straight to the block without crossing.
Stream pins alternate between M4 and M6, and a pin that would lie under an M6 supply strap stays on M4. North pins
keep clear of the M5 straps.

The verdict trace pins are on the west edge, in the middle of the centre band between the transmit and receive
halves (127.8 to 129.9 um), because the trace goes to the expander's debug bus beside the link layer. North pins sit
only over the macro channels that reach the edge, so that their port buffers stand next to them.

Clocks
------

============ ======= ================== ================================================================
Clock        Period  Source             Latency from the pin to the registers, SS and FF (from the models)
============ ======= ================== ================================================================
``lclk_hi``  1.0 ns  PHY, 64 GT/s       up to 321 ps and 227 ps in ``rate64``
``lclk_lo``  2.0 ns  PHY, 32 GT/s       up to 323 ps and 228 ps in ``rate32``
``pclk``     10 ns   control bus        194 to 217 ps and 131 to 149 ps
``scan_clk`` 10 ns   tester             190 to 462 ps and 129 to 331 ps in ``shift``
============ ======= ================== ================================================================

The latencies are those of the models' clock-tree arcs from the pin's rising edge to the registers' rising edge,
earliest to latest, without on-chip variation. A link clock's earliest arc ends at the clock switch's own flops
beside its pin, so only the latest is given. In the rate modes the other link clock reaches only those flops, 15 to
16 ps behind its pin at SS and 10 to 12 ps at FF. The models also carry arcs from the pin's falling edge, whose end
points were not read. At SS those to a rising register edge take 350 to 421 ps from ``lclk_hi`` (352 to 422 ps from
``lclk_lo``), and those to a falling edge up to 485 ps from ``lclk_hi``, 233 ps from ``pclk`` and 519 ps from
``scan_clk``. The clock tree check reads the latest register 347.5 ps after the ``lclk_hi`` pin at SS (349.2 ps
after ``lclk_lo``), with a skew of 56.9 ps. Sign-off's clocks check reads the latest register on a port path at
320.6 ps from ``lclk_hi``, close to the models' latest arc. Whether the models count only those registers was not
read. The two link clocks are asynchronous to each other and to ``pclk``.

The core clock is made inside the block by a glitch-free switch between ``lclk_hi`` and ``lclk_lo``. Each half of
the switch hands over through synchronizers clocked by its own link clock, so the switch needs both clocks from the
PHY:

* both link clocks must run while ``rst_n`` is low;
* each link clock must run for at least 16 of its own cycles after ``phy_rate_sel`` changes;
* ``phy_rate_sel`` may change only while no flit is on any stream.

A link clock that stops while its half of the switch is requesting or enabled holds the other half off until it runs
again. The old clock needs six of its cycles after the change, and the interface page asks for 16 to leave margin. The
core clock stops on a low phase for a few cycles of both clocks and restarts on the new one, and every pulse is whole.

On the tester, ``test_mode`` shuts both link branches of the switch and gives ``scan_clk`` to every register except
the switch's own, so the link clocks may run or stop while shifting.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block on its own clocks.

=========== ========== =============================================================================================
Reset       Min. low   What it needs and does
=========== ========== =============================================================================================
``rst_n``   40 ns      Both link clocks running. The core's valid outputs and ``ll_tx_ready`` are low within three
                       cycles of the slower link clock, even before any core clock runs, then the core clock
                       stops. After release the selected link clock starts within 12 of its cycles and the core
                       leaves reset 16 core cycles later. The outputs stay low until two core cycles after that.
``presetn`` 40 ns      ``pclk`` running. Resets only the APB side. An APB access may start in the first ``pclk``
                       cycle after release.
=========== ========== =============================================================================================

At power-up the two resets must overlap, so that the run tag starts from zero. After that each may be pulsed alone,
but ``rst_n`` and ``presetn`` pulses that overlap or lie less than 100 ns apart count as a reset of both domains:
``TAG`` may be cleared, and the far end must hold no flits of earlier runs. A ``presetn`` 100 ns or more after
``rst_n`` rises keeps ``TAG``. Core registers answer over APB from about 100 ns after ``rst_n`` rises, and an earlier
access to them completes at once with ``apb_pslverr``. The minimum of 40 ns is four ``pclk`` cycles. It covers the
switch's eight cycles of the slower link clock (16 ns) and the two-flop synchronizer through which the APB side sees
the core reset. Both derivations are in the specification, under Resets.

Port budgets
------------

The block was closed with these port delays, in percent of the period of the port's clock. They count from the
mean arrival of that clock at the registers on port paths, not from its pin, so that the block's own insertion delay
is the expander's to match. Sign-off's clocks check reads that mean at 303.4 ps from ``lclk_hi`` and 305.1 ps from
``lclk_lo`` at SS. The minimum delays are 0, so the hold side of every synchronous port is closed with the data
changing at the mean clock arrival.

========================================= ========== ========= ========== ======= ===============================
Ports                                     Clock      Input max Output max Load    Note
========================================= ========== ========= ========== ======= ===============================
PHY receive (``phy_rx_*``)                core       40%       \-         \-      abutting the PHY
PHY transmit (``phy_tx_*``)               core       \-        40%        2 fF    abutting the PHY
link-layer inputs                         core       50%       \-         \-      across a channel
link-layer outputs                        core       \-        50%        10 fF   across a channel
verdict trace (``evt_*``)                 core       \-        50%        10 fF   to the debug bus beside the
                                                                                  link layer
APB (``apb_*``)                           ``pclk``   55%       55%        10 fF   long control bus
``rst_n``, ``presetn``, ``phy_rate_sel``  none       \-        \-         \-      asynchronous: at most 1000 ps
                                                                                  to the first flops, no hold
``scan_in``, ``scan_out``                 none       \-        \-         10 fF   in the rate modes, where
                                                                                  nothing samples them: at most
                                                                                  1000 ps
========================================= ========== ========= ========== ======= ===============================

The link-layer inputs are ``ll_tx_data``, ``ll_tx_valid``, ``ll_tx_sof`` and ``ll_rx_ready``, and its outputs
``ll_rx_data``, ``ll_rx_valid``, ``ll_rx_sof`` and ``ll_tx_ready``. Every input was timed with a ``BUFx4_ASAP7_75t_R``
driving it. The core clock is ``lclk_hi`` in ``rate64`` and ``lclk_lo`` in ``rate32``. In ``shift`` every port keeps
its budget against ``scan_clk``, the APB ports against its APB branch ``scan_apb``, and ``scan_in`` and ``scan_out``
take 50% of it. The clock uncertainties were 30 ps (1.0 GHz), 60 ps (500 MHz) and 300 ps (100 MHz) for setup and 10 ps
for hold, with 5% on-chip variation on cells and wires and 10% on the SRAMs.

For example, ``phy_rx_data`` in ``rate64`` may arrive up to 400 ps after the rising edge of ``lclk_hi`` reaches the
port registers on average, that is about 700 ps after it reaches the ``lclk_hi`` pin at SS.

Power
-----

The block has one supply, VDD and VSS, with no power domain or switch. Its supply pins are the M9 straps of its grid,
1.7 um wide and running north to south over the whole block, VDD and VSS alternating at 2.7 um. The expander must not
route over the block on any layer.

The static drop was analysed with the supply fed from flip-chip pads of 32.4 um at a 64.8 um pitch over the block,
VDD and VSS alternating in a checkerboard centred on the block, three columns of four. Each pad feeds the block where
the M9 and M8 straps of its net cross under it, 36 points a pad. The sign-off configuration lists the points in its
``[power]`` table, which ``flow/power_sources.py`` writes.

====== ===================================================================
Net    Pad centres (um)
====== ===================================================================
VDD    (47.7, 37.8), (47.7, 167.4), (112.5, 102.6), (112.5, 232.2), (177.3, 37.8), (177.3, 167.4)
VSS    (47.7, 102.6), (47.7, 232.2), (112.5, 37.8), (112.5, 167.4), (177.3, 102.6), (177.3, 232.2)
====== ===================================================================

With that pattern the drop was 1.63% on VDD and 1.58% on VSS at 136.8 mW, the sign-off's workload power at the
typical corner with the SRAM powers of the requirements (estimates, see below). The limit is 3% per rail for the block
and the expander together, because the drops add, so the expander's grid and package may drop at most 1.37% (VDD) and
1.42% (VSS) where they feed these pads. In a trial analysis on the global-routed database of the first backend trial,
bumps at twice the pitch gave 6.0% on VDD (an estimate), so a coarser pattern needs the analysis again.

Scan
----

The block has eight chains of 1,451 scan flops each (11,608). Chains 2 and 3 each pass once from the core's registers
to the APB side's and have one lockup latch there, open while the launching clock is low. Every chain has an odd
number of inverting flops, so each ``scan_out`` gives the inverse of the bit shifted in. 46 flops are on no chain: the
22 of the clock switch, which builds the clock that shifts the chains, and 24 with an asynchronous clear or set, which
no ASAP7 scan flop has (the 16 of the core reset synchronizer, the two port reset flops and the six port registers).
The chains were stitched by place and then ordered again by clock net after the clock tree, each run between lockup
latches, with their lengths, lockups and ports as stitched. The order of every chain, ``scan_in`` to ``scan_out``, is
in the flow folder's ``reports/scan_chains_reordered.txt``.

``test_mode`` is high for the whole test, which gives ``scan_clk`` to every chain and holds the link clocks out of the
core. ``scan_en`` high shifts on the rising edge of ``scan_clk``, and low captures. ``scan_in[k]`` enters chain *k*
and ``scan_out[k]`` leaves it. In mission mode ``test_mode`` and ``scan_en`` must be tied low. The project's scan
flush simulation shifts a pattern through all eight chains of the final netlist.

Timing models
-------------

Each model is one cell ``cte`` with the block's ports, written by OpenROAD's ``write_timing_model`` at one corner in
a session of its own, on the final extraction, with clocks propagated. It has the setup and hold time of every
synchronous input, one clock to output for every synchronous output, and the latency of each clock to the block's
registers. Use the model of the mode and corner being timed, and:

* propagate the clocks. With ideal clocks OpenSTA takes the model's clock pins early by their clock-tree arcs, as if
  the clock reached the registers inside at the edge;
* add the expander's own derates and uncertainties, because the models have none;
* keep ``set_max_delay 1000 -ignore_clock_latency`` and no hold check from the inputs' drivers to ``rst_n``,
  ``presetn`` and ``phy_rate_sel``. The models give these inputs setup arcs to the synchronizers' clocks, which are
  no budget.

The models are estimates, because the SRAM macros have a typical Liberty view only, which the models use at both
corners and without the block's 10% SRAM derate. They were made with ideal input transitions and no driving cell,
since a driving cell's delay would be counted into every arc. They time the clock gates without the kit's condition
on their clock arcs, so that in ``shift``, with ``scan_en`` high, the registers behind the gates keep their arcs;
and the ``shift`` models time the APB registers against ``scan_clk`` through its APB branch, since a model cannot
name ``scan_apb``, which has no port. ``apb_penable`` and ``apb_paddr[1:0]`` have no arc in any model, because the
block does not read them.

The models are checked against the flat block at its ports. For each mode and corner, the flat layout (on the same
extraction, without derates) and the model (in a shell with the same ports) are timed with every port at its clock's
edge and the same output loads, and their slacks are compared. The check fails on a difference over the tolerance,
on an arc that one side has and the other lacks, and on any file it cannot read. It is seen to fail on two models
edited to be wrong (``make check-views-cases``).

The tolerance is 5 ps, half the hold uncertainty. At an output it is 5 ps plus the delay of the block's own wire
from the output's driver to the pin. The Liberty arc puts the outside load at the driver and so leaves out that
wire's delay into the load, which no table of the format can hold. At SS the wire delay is under 1 ps at all but 39
PHY outputs (at most 21.7 ps), whose buffers sit at the pins, and up to 98 ps at link-layer, trace and APB outputs
whose buffers sit far inside (109 ps at ``scan_out[2]`` in ``shift``).

=============================== ==================== ==================== ======================================
Ports                           Error at SS          Error at FF          The model's clock to output
=============================== ==================== ==================== ======================================
inputs, setup and hold time     0.0 ps               0.0 ps               \-
``phy_tx_*`` clock to output    2.1 ps               2.6 ps               earlier than the flat block's
``ll_rx_*``, ``ll_tx_ready``    13.9 ps              18.9 ps              earlier
``evt_*``                       3.7 ps               3.0 ps               earlier
``apb_*`` outputs               22.1 ps              23.0 ps              earlier
=============================== ==================== ==================== ======================================

The errors are those of ``rate64``. The ``rate32`` and ``shift`` models have the same worst errors at these ports,
and the ``shift`` models are early by up to 18.5 ps at SS and 21.7 ps at FF at ``scan_out[2]``, which only ``shift``
times. Every error is within its tolerance. Because the model is early at those outputs, the expander should add the
error to its setup margin there, or time those paths on the netlist with its SPEF.

A Liberty arc holds one clock to output, and the model writer takes the latest. The earliest, which hold at the
receiving side needs, is reported by the check and not compared. In ``rate64`` at SS it is up to 29.4 ps before
the model's at the core outputs (``evt_mask[1]``) and 491.7 ps at the APB outputs (``apb_prdata[6]``), and at FF
16.2 ps (``ll_tx_ready``) and 304.5 ps (``apb_prdata[12]``). Hold into the PHY and the link layer must allow for
that, or be timed on the netlist. On backend-4i the output slews of the long-wire outputs reached 290 ps at their
pins at SS, which the models' transition tables, taken at the driver, do not show. They were not measured on
backend-10s.

What was not checked
--------------------

Backend-10s is signed off, and a clean build does not rebuild it. Its sign-off run reads SIGNOFF PASS with 29 checks,
and every own check of ``make signoff`` passes, the clock tree check among them, with no clock pin over the 60 ps
limit (at worst 55.0 ps at SS). Sign-off and the own checks leave out, or cover only in part, the points below.

* The SRAMs have typical-only Liberty views, so every timing and power figure through them is an estimate.
* The SRAMs have no layout in the kit. DRC and LVS take them as their LEF pins.
* The DRC deck ran on 125 of the die's 621 windows, drawn at random, and found nothing outside the rules that stock
  blocks break too. On backend-5f three more draws of 125 windows each, with other seeds, found no violation but
  the V1.S.2 one that the detailed route has since removed. No other draw was run on backend-10s. The routing
  check ran the router's DRC on the route read back in strips of the die and found no violation.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no device was extracted.
* The kit has no antenna rules, so none were checked.
* Scan capture, with ``scan_en`` low on ``scan_clk``, was not timed: shift mode drops the hold check at the scan
  flops' D pins on the paths from registers, and the rate modes time those pins on the link clocks.
* The timing models were checked on the flow's extraction. Sign-off extracts again with resistances on the vias,
  and its timing of the ports was not compared with the models.
* Why the models' clock-tree arcs for ``lclk_hi`` and ``lclk_lo`` differ from the register arrivals that the clock
  tree check reads (see Clocks) was not read.
