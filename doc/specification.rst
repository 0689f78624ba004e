Variolite-CTE specification
===========================

Variolite-CTE is the flit loopback and compliance traffic engine of the x8 CXL memory expander. It sits between the
link layer's ARB/MUX and the physical-layer logic, which keeps FEC. In mission mode it passes 256-byte flits through
in both directions with three cycles of latency. In test mode it builds flits from its own pattern generators, sends
them to the PHY, and checks every flit that comes back against a history of what it sent. The far end replays after a
CRC failure, so every returned flit, replayed or not, is compared with its own history entry.

The block is one flat level, ``cte``, in ASAP7, of about 50,000 cells and 18 SRAM macros, timed at 1.0 GHz (64 GT/s)
and 500 MHz (32 GT/s). Because it has one level, its flat timing is the level's own timing, and no budget is shared
with another level. What is seen at its ports and registers is specified in the interface page; this page explains
how the block is built and why.

Units
-----

=================== ===================================================================================
Module              Function
=================== ===================================================================================
``cte``             top level: clocks, resets, unit wiring
``cte_pass``        three-stage pass-through pipeline with the test-mode mux, one for each direction
``cte_tx_build``    run control, sequence numbers, header, slot map, flip injector, CRC insertion,
                    window stall, replay requests, history writes
``cte_patgen``      one pattern generator (PRBS31, walking ones, table, zeros), ``NUM_GEN`` of them
``cte_crc64``       512-bit parallel CRC-64 update, one in the builder and one in the checker
``cte_history``     the history macros, half-flit writes on even cycles and reads on odd cycles
``cte_checker``     sequence, tag and window check, history read, CRC check, verdict, return timer
``cte_compare``     byte-lane compare and the 15-bit slot mask
``cte_logger``      counters, error log, capture of the first 64 failing flits
``cte_apb``         APB3 slave on ``pclk``, run tag, handshake to the core
``cte_regs``        core-side registers, table staging register, table access
``cte_clk_switch``  glitch-free switch between the link clocks, with the scan branch
``cte_clk_mux``     test mux that gives ``scan_clk`` to the ``pclk`` registers
``cte_clk_gate``    clock gate wrapper
``cte_sync``        synchronizer wrapper
``cte_rst_sync``    reset synchronizer wrapper
``cte_sram_*``      wrappers of the three SRAM macros
=================== ===================================================================================

The two CRC trees are about half of the logic. ``NUM_GEN`` is the sizing parameter, from 2 to 6, and was set from the
first synthesis to come nearest 50,000 cells (see Size below). Throughput does not depend on it.

Data flow
---------

Mission mode
~~~~~~~~~~~~

Each direction has exactly three register stages: an input register at its edge, one at mid-die and an output
register at the far edge. The test-mode mux sits in front of the output register. A beat therefore crosses the die in
two spans of about 110 um, and the bound of three cycles leaves no stage spare. All three register columns sit in the
centre band, and every stream bit runs straight across because its pins on both edges are level.

``ll_rx_ready`` is registered at the west edge, since sampling it straight into ``ll_rx_valid`` leaves 1000 - 500 -
500 - 30 = -30 ps in the 64 GT/s mode. The registered value of two cycles before a flit's beat 0 reaches the port
decides whether the whole flit is presented or dropped, and a started flit is always presented whole, because the
PHY side cannot be stalled.

Test mode
~~~~~~~~~

The builder starts one flit every four cycles, aligned to a free-running phase counter, so its two half-flit history
writes fall on even cycles. The generators' words pass through the slot map and the flip injector, the builder's
CRC unit folds in one beat per cycle, and the CRC is inserted into beat 3. The flip is applied in front of the
register that feeds the CRC unit, so the CRC's XOR tree starts at a flop. Beat 3 therefore waits for the CRC pipeline
before it reaches the mux in front of the ``phy_tx`` output register.

On the receive side the checker reads the first half of the history entry as soon as beat 0 gives the sequence
number, in the next odd cycle, and the second half two cycles later. Counted port to port, with the read waiting a
cycle for its slot, the record reaches ``evt_*`` five cycles after beat 3 is on ``phy_rx``, one cycle inside the bound
of six. So the ``evt_*`` registers are the verdict registers, the read address is not registered again, and no stage
can be added on this path. In the RTL the stages after the edge register are three alignment registers (the
history half-flit register holds the other side of each compare), the slot-mask and CRC-error registers, and the
``evt_*`` registers. The read address comes straight from the edge register, or from one copy of it when beat 0
lands in a write slot. The window check of a returned flit uses the retire pointer two cycles after its beat 3, so
the pointer already includes the verdicts of every earlier flit. Both CRC units take ``in_last`` straight from a
flop, because the unit masks the CRC and FEC bytes with it in front of its XOR tree.

Counters and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

The counters are the largest block of flops outside the datapaths. Each counter except ``TX_FLITS`` and ``LOST`` has a
4-bit prescaler of its own, and the upper 28 bits of all of them share one clock-gated incrementer. This halves the
logger, at the price of a wait of a few core cycles on an APB counter read. The shared carry is spread over three
cycles to meet timing. A clear or start chooses no carry in its own cycle and drops one in its read or write cycle,
which stays pending unless its counter was cleared, so no carry lands in cleared bits. Clock gates sit on the
registers that idle in mission mode or change rarely: the history read register, the comparator's alignment registers,
the builder's beat registers, the 16 staging words, the log's upper word register and the counters' upper bits.

Memories
--------

====================== ==================== ===== ================== ====================================================
Group                  Macro                Count Organization       Accesses
====================== ==================== ===== ================== ====================================================
history                ``fakeram_256x128``  8     256 x 1024         one half-flit write on even cycles, one half-flit
                                                                     read on odd cycles, address ``{seq[6:0], half}``
capture                ``fakeram_256x128``  4     256 x 512          one beat written per returned beat, read over APB
                                                                     while no run is active
pattern table          ``fakeram7_64x256``  2     64 x 512           one read per generated beat, written over APB
                                                                     while no run is active
flip-mask table        ``fakeram7_64x256``  2     64 x 512           the same
log                    ``fakeram_256x64``   2     512 x 64           at most one write per returned flit, stacked in
                                                                     depth; APB reads take a free cycle
====================== ==================== ===== ================== ====================================================

Each macro has a single port, so the history runs at exactly its capacity in test mode: two half-flit writes and two
half-flit reads in every four cycles. Every reader registers ``rd_out`` in the cycle after its read.

The kit's models of ``fakeram_256x128`` and ``fakeram_256x64`` OR each write into the old word, and the kit ships only
a stub for ``fakeram7_64x256``. We use our own replace-on-write models of all three in every simulation. They keep the
kit's unknown read data after a cycle without ``ce_in``.

The capture takes each returned beat from the comparator's alignment registers, one stage later where needed, so that
a flit's verdict is known before the next flit's first beat is written. One scratch slot then suffices. A failing
verdict commits the slot, and writing stops once 64 flits are kept.

Replay and window
-----------------

Each test flit gets the next 8-bit sequence number, and its unflipped beats go into the history at ``seq[6:0]``. The
checker keeps the retire pointer, and the builder stalls when the flits outstanding past it reach the window, which
is at most 128. So an entry is never overwritten while its flit can still return. The rules for verdicts, replay
requests, the return timer and the retry limit are given in the interface page. They were model-checked before the
checker was written, as the page "Model checking of the replay and window rules" describes. The pipeline model
found no fault in the history schedule. The message model found the run-tag fault described under Resets below, and
the block is built with its fix.

Clocks
------

============ ================ ======= =====================================================
Clock        Source           Period  Relation
============ ================ ======= =====================================================
``lclk_hi``  PHY, 64 GT/s     1.0 ns  asynchronous to ``lclk_lo``, exclusive at the switch
``lclk_lo``  PHY, 32 GT/s     2.0 ns  the same
``pclk``     control bus      10 ns   asynchronous
``scan_clk`` tester           10 ns   shift only
============ ================ ======= =====================================================

The core clock comes from ``cte_clk_switch``, which is built from kit cells. Each link half has, in its own clock, a
three-flop reset synchronizer, a four-flop request synchronizer, a falling-edge enable flop and a busy flop, and an
AND3 of the clock, the enable and the inverted ``test_mode``. Busy is set from the second request flop to one cycle
after the enable falls, and each half reads the other's busy through two flops of its own clock. A half requests its
clock only when ``phy_rate_sel`` names it, ``test_mode`` is low, its reset synchronizer is clear and the other half is
seen idle, and its enable loads 1 only while the other half is still seen idle. So both enables are never high
together, for any timing of ``phy_rate_sel``, and one clock stops on a low phase before the other starts. An OR3 joins
the two halves and the scan branch, ``scan_clk`` ANDed with ``test_mode``, so the scan mux costs no extra stage.
Because ``test_mode`` forces both link branches low directly, a link clock parked high on the tester cannot block
``scan_clk``. The switch's gates are SLVT and sit at the root of the clock tree. A separate test mux gives
``scan_clk`` to the ``pclk`` registers.

A rate change takes these steps, in source cycles:

=================================================== ===========================
Step                                                Cycles
=================================================== ===========================
old request falls through its four flops            4 of the old clock
old enable falls at the next falling edge           0.5 to 1 of the old clock
old busy falls one cycle later                      up to 1 of the old clock
new half sees it through two flops                  2 to 3 of the new clock
new request rises through its four flops            4 of the new clock
new enable rises at the next falling edge           0.5 to 1 of the new clock
=================================================== ===========================

The old clock must therefore keep running for at least six of its cycles after ``phy_rate_sel`` changes, and the
interface page asks for 16 to leave margin. A link clock that stopped with its half busy would hold the other half
off for good, which is why both clocks must run during ``rst_n`` and after a rate change.

Insertion delay is budgeted as about 100 ps from either link-clock pin to the root, switch included, and 250 ps for
the tree, within the 350 ps target. The switch costs two SLVT gates (AND3, OR3) and a root buffer, about 70 ps at
SS, which leaves about 30 ps for the wire from the link-clock pins on the east edge to the root. The tree is swapped to
SLVT by script after it is built, while the flops stay in the main Vt, so the SLVT share stays under its 35% bound.
The SRAM clock pins are taken about 40 ps early on the tree, inside the 80 ps skew budget, so that their 55 ps input
hold (50 ps derated by 10%) needs few buffers.

On the final layout of backend-4i, timed at SS with 5% on-chip variation on the flow's final extraction, the tree
came out as follows (``make check-clock-tree`` with that extraction given as its SPEF):

=================================== ============= ============= ==========
Figure                              ``rate64``    ``rate32``    Budget
=================================== ============= ============= ==========
pin to root                         73.6 ps       73.0 ps       about 100
pin to mean register                329.4 ps      328.8 ps
pin to mean SRAM clock pin          300.1 ps      299.5 ps      about 40
                                                                early
pin to latest sink (insertion)      357.6 ps      357.0 ps      350
skew over all core sinks            67.6 ps       67.6 ps       80
=================================== ============= ============= ==========

The insertion misses its target by about 7 ps. The switch and root stay within their share, and the tree below the
root takes 284 ps to its latest sink, 34 ps over its 250 ps. The SRAM pins came 29 ps early. The same check
extracting the layout itself, as ``make signoff`` runs it, read 201.1 ps of insertion and 39.0 ps of skew on the same
database, which disagrees with the flow's extraction and with sign-off's mean register arrival of 303 ps. The
figures above are the timer's on the extraction that the flow and the hand-off views use.

Constraints
~~~~~~~~~~~

The constraints have three modes. In ``rate64`` and ``rate32`` both link clocks are defined at their ports, so the
enable flops and the gating check of each half are timed in their own domain, and only the selected clock propagates
past the switch. ``shift`` holds ``test_mode`` and ``scan_en`` high and times the chains on ``scan_clk``. Port delays
count from the mean clock arrival at the port registers: 40% of the period at the PHY ports, which abut the PHY, 50%
at the link-layer ports, which cross a channel, and at the verdict trace, which goes to the debug bus beside the link
layer, and 55% of ``pclk`` at the APB ports on their long control bus.

The rate modes drop the hold check at every scan flop's SI pin. With ``scan_en`` low no flop selects SI, and the
proof is sign-off's equivalence check, which shows the final netlist with ``scan_en`` low equal to the synthesized
netlist, which has no chains. Without the exception, hold repair after the tree strung about 11,000 buffers on the
chain links, most of them in chains of buffers. Shift mode times the same links with their hold.

Shift mode in turn drops the hold check at a scan flop's D pin on the paths from registers. With ``scan_en`` high
every flop selects SI, and the kit conditions the D checks of its scan flops on SE low, but adds one without a
condition that OpenSTA keeps under the case analysis. The scan flush simulation drives random data on every data
input of the block in each shift cycle and checks every chain's output. The data inputs keep their hold checks to D
pins, since a clocked port keeps its hold check in every mode. Shift mode reads those paths 11.5 ps worse at FF than
the rate modes (``scan_clk`` enters the core tree by a longer path, under 5% OCV), and a shift-mode repair cannot
see the rate modes' setup: with the D checks, it put up to 500 ps at SS of delay cells on PHY inputs that
``rate64`` needs (backend-5b's global route read -87.5 ps there). So the rate-mode hold repairs on the global route
and the ECO take those paths with the inputs changing 20 ps early, and the shift-mode repairs leave them alone.

The chains are stitched by place after global placement, in eight strips from west to east, each run down the west
half of its strip and back up the east half. After the clock tree each run between lockup latches is ordered again by
clock net, the nets in the order in which the stitch meets them, so that consecutive flops share a leaf buffer or a
clock gate wherever they can: a link within one clock net needs no delay cell for shift-mode hold, and nearly half
of the links between nets did (backend-5d). Synchronizers stay whole and in stage order, and the last flop of each
run keeps its place, so the lockup latches, the chain lengths and the ports are as stitched.
Capture, with ``scan_en`` low, is not one of the three modes, and its register paths are not timed.

In ``shift`` the APB branch of ``scan_clk``, from the APB clock mux, is a generated clock of its own,
``scan_apb``, so that the core's ports count from the mean arrival at the core's registers and the APB ports from
that at the APB registers, as in the rate modes.

An input may change at the mean clock arrival, so a port register clocked after the mean needs the difference as
delay on its input. Hold repair uses the kit's delay cells (HB1xp67 to HB4xp67) for that, which the platform's
list of barred cells would leave out. With plain buffers the tree stage placed about five on every stream input,
some 4,800 within 20 um of the two stream edges, and the global route overflowed along them.

Resets
------

The core logic uses synchronous resets, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` clears a chain
of 16 flops in ``cte_rst_sync`` at once, and its output resets the core logic at the next core clock edge. After
``rst_n`` rises and the clock runs again, the chain releases the core 16 core cycles later.

The port registers of ``phy_tx_valid``, ``ll_rx_valid``, ``ll_tx_ready`` and ``evt_valid`` (with ``phy_tx_sof`` and
``ll_rx_sof``) are the exception. ``port_rst`` clears them asynchronously, because at power-up the switch's enable
flops start at random and may give no core clock at all while ``rst_n`` is low. ``port_rst`` comes from two flops on
the core clock that shift the core reset and that the switch's ``link_rst`` sets at once. ``link_rst`` rises when the
reset synchronizer of the running half has taken ``rst_n``, or that of either half while none runs (of both while both
enables are high, as a random power-up state can leave them), so the ports are low within three cycles of the slower
link clock after ``rst_n`` falls. The core reset is high whenever ``link_rst`` falls, so ``port_rst`` is released two
core cycles after the core reset chain. ``ll_tx_ready`` is also held low while the core reset is high, so it cannot
rise before ``port_rst`` arrives. The pass-through pipelines take their reset from ``port_rst`` at the next core clock
edge, so a beat accepted while ready was high always reaches its input register before the pipeline clears.

The clock switch is never cleared asynchronously, since clearing the enable flops during a high phase would cut a
core clock pulse. Instead ``rst_n`` passes through a three-flop synchronizer in each link clock and removes the
request at the input of the request flops. After ``rst_n`` falls, the core clock therefore gives at least seven more
rising edges before it stops: three while the reset synchronizer takes ``rst_n``, after which ``link_rst`` rises, and
four while the request leaves its flops.

``presetn`` passes through a two-flop synchronizer on ``pclk`` and resets only the APB side. A running test goes on,
and the run tag is kept when ``rst_n`` alone is pulsed. ``presetn`` clears the run tag only while the core is in reset
too. The tag advances on every rising acknowledge of a start, whatever ``presetn`` has done to the access, so it
follows every start that the core takes. The message model found that a tag cleared by ``presetn`` alone lets a run
that follows a core reset take the tag of the run before it, whose flits may still be in the loop, so a stale flit is
retired as the new run's first flit.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low long enough to clear the switch and to be seen by the ``pclk`` side:

* The switch flushes in eight cycles of the slower link clock: three for the reset synchronizer, four for the request
  flops and one to the falling edge of the enable flop. At 2 ns that is 16 ns.
* The core is reset and its outputs are clear before the clock stops, so the core adds nothing.
* The ``pclk`` side learns of the core reset through a two-flop synchronizer, and must see it on three ``pclk`` edges
  to refuse core accesses safely, which takes 30 ns. The core reset lasts the ``rst_n`` pulse plus the clock restart
  and 16 core cycles, so a 16 ns pulse already gives more than 30 ns at either rate.

We state 40 ns, four ``pclk`` cycles, as the minimum for both ``rst_n`` and ``presetn``. ``presetn`` must cover the
two-flop synchronizer on ``pclk`` (20 ns) and one more edge to clear the APB registers. A handshake in progress
needs nothing more, because its data registers have no reset and each side waits for the other's signal to fall before
it starts again.

Crossings
---------

Crossings between ``pclk`` and the core use four-phase request and acknowledge handshakes through ``cte_sync``. Their
data registers have no reset, so a reset on the sending side drops only the request. ``phy_rate_sel`` has a
synchronizer in each link clock, inside the switch. The core reset status is synchronized into ``pclk``. Every
crossing is bounded in the constraints by a maximum delay without clock latency and has no hold check. One of them
is ``link_rst``, which sets the two port reset flops asynchronously from either link clock: the wire to their set
pins is bounded to one ``lclk_hi`` period and has no removal check, since they are released while their input, the
core reset, is high.

On the core side, the register block takes a decode cycle after it captures a request. In it, the word to be read is
registered, with the staging-word select as a one-hot register, so that no address bit drives the 512-bit staging
mux. A ``CAP_DATA`` read is registered once more inside the logger, because the capture macros and the register block
sit at opposite ends of the die. Each adds one core cycle to an access, which the handshake absorbs.

Floorplan
---------

The outline is fixed at 225.0 x 270.0 um, 1.2 times as tall as it is wide, and was sized at RTL freeze for a
starting utilization of 56%, counting the macros. The synthesized netlist had 9,068.6 um2 of standard cells and the
18 macros have 24,482.6 um2, so the core needs 33,551.2 / 0.56 = 59,913 um2. The core spans the die's width and
stops 2.16 um short of the north and south edges, so that the outer rails keep their vias inside the die. 2.16 um is
the common pitch of rows (0.27 um) and M4 tracks (0.048 um), so macros flush with the core's edges have every pin on
an M4 track. With a width *w*, the core is *w* (1.2 *w* - 4.32) = 59,913 um2, which gives *w* = 225.25 um. The height
is rounded to the 2.16 um grid, 270.0 um, and the width taken from it, 225.0 um, which the site grid of 0.054 um
makes 225.018 um. The core of 225.018 x 265.68 um then starts at 56.1%. The tree, the repairs and scan brought the
final layout of backend-4i to 60.4%.

Link-layer ports and the verdict trace are on the west edge, PHY ports on the east, and APB, reset and test ports on
the north. Each stream bit crosses the die in two spans of about 112 um, from its edge register to the mid-die
register and on to the far edge's, which is why all three register columns sit in the centre band.

====== ================== ======= ===================================================================================
Band   Rows (um)          Height  Contents, west to east
====== ================== ======= ===================================================================================
north  172.152 to 267.84  95.7 um west table channel, the tables as a 2 x 2 block over the generators, east table
                                  channel, the two log macros stacked, four history macros in two facing pairs
centre 86.16 to 172.152   86.0 um transmit datapath in the upper half and receive in the lower half, port registers at
                                  both edges
south  2.16 to 86.16      84.0 um four capture macros in two facing pairs beside the checker, a blocked gap, four
                                  history macros in two facing pairs under the north four
====== ================== ======= ===================================================================================

The macros are placed by script from the data flow, each origin on the site grid in x and, but for the lower
tables, on 2.16 um in y:

================= =================== ===================================== ================ ======================
Macros            Master              x of each (um)                        y (um)           Orientation
================= =================== ===================================== ================ ======================
pattern tables    ``fakeram7_64x256`` 19.008                                220.32, 172.152  R0, MX
flip-mask tables  ``fakeram7_64x256`` 52.272                                220.32, 172.152  MY, R180
log               ``fakeram_256x64``  107.028                               224.64, 181.44   R0, R0
history, north    ``fakeram_256x128`` 128.034, 159.786, 176.526, 208.278    183.6            MY, R0, MY, R0
history, south    ``fakeram_256x128`` 128.034, 159.786, 176.526, 208.278    2.16             MY, R0, MY, R0
capture           ``fakeram_256x128`` 0, 31.752, 52.488, 84.24              2.16             MY, R0, MY, R0
================= =================== ===================================== ================ ======================

The north band's macros and channels take 220.7 um of the 225.0 um width, and the south band's 197.9 um. The
history macros end 0.02 um inside the east edge. The north history and the upper log meet the core's north edge,
the upper tables end 0.72 um below it on the 2.16 um grid, and the lower tables and log stand below the upper ones.
The south macros meet the core's south edge.

The fakeram pins are all on one edge, so in a facing pair the west macro is mirrored and both pin edges share one
channel, with a soft blockage that keeps general logic out and lets buffers in. The tables are the exception. Each
has 521 pins on its 46.8 um edge, so the block's two columns stand back to back and face outwards: the pattern
tables in the west column, into a channel on the core's west edge above the generators, and the flip-mask tables in
the east column, into a channel that they share with the log macros, nearer the builder.

=================== ===================== ========== =====================================================
Channel             x (um)                Width      Between
=================== ===================== ========== =====================================================
facing pairs (6)    from the west macro's 15.03 um   the pin edges of each pair of history or capture
                    edge                             macros
west table channel  0 to 19.008           19.0 um    the core's west edge and the pattern tables
east table channel  85.522 to 107.028     21.5 um    the flip-mask tables and the log macros
table aprons        below both channels   12.96 um   the mouths of the table channels and the centre band
                                          deep
south gap           100.96 to 128.034     27.1 um    the capture and the south history
=================== ===================== ========== =====================================================

A table's 256 read pins fill the lowest 12 um of its pin edge and its clock, enables and address sit at the top, so
the lower table of each column is turned upside down (MX in the west column, R180 in the east): the foot of each
channel, where the wires turn into the centre band, then holds only control pins. Their foot is raised to 172.152
um, the first position that keeps the pins on the M4 tracks above a line of the global router's 0.57 um grid, so
that the routing cells below the tables are whole. Every macro's signal pins lie on the M4 tracks, which the flow
checks. The facing pairs of the history stand back to back too, which leaves room for the second table channel.
The gap left between the capture and the south history is blocked like a channel, so that the capture banks' read
multiplexer sits in the centre band above their channels rather than across the east capture macro. The history is
split over and under the east half of the centre band, next to the builder and the checker that use it every cycle.
The CRC trees are kept apart from each other and from the macro channels. Macros block M1 to M4 only, so nets may
cross over them on M5 to M7. Rows end 2 um from every macro, so no cell sits against one.

Pins
~~~~

All stream pins lie within the centre band, 1 um inside it, from 87.16 to 171.152 um, because no row exists beside a
macro. Transmit is in the upper half and receive in the lower half, each ending 1 um from the band's middle. Bit
*i* of ``ll_tx_data`` and of ``phy_tx_data`` sit at the same height on opposite edges, and so do ``phy_rx_data`` and
``ll_rx_data``. The pins alternate between M4 and M6, two tracks apart on each layer, and spread evenly over their
half. An M5 or M6 pin keeps at least 0.1 um clear of the supply straps of its layer, whose offsets the pin stage
counts as the power grid does, from the core's corner to the first strap's centre line. A pin that would fall under
an M6 strap stays on M4, and the placement check fails on any pin within a spacing of a strap.

The gap of 3.2 um between the halves holds the pins that serve both. On the east edge ``lclk_hi``, ``phy_rate_sel``
and ``lclk_lo`` sit there on M4, six tracks apart (128.9 to 129.5 um), and the clock switch is placed beside them. On
the west edge the verdict trace (27 pins, 127.8 to 129.9 um) goes there on M4 and M6, because the trace leads to the
expander's debug bus beside the link layer and takes the link-layer budget. Each trace register, with its inverter
and port buffer, is placed next to its pin.

The north edge has its pins on M5, clear of the M5 straps, and only over the four macro channels that reach the
edge. The north band's macros reach the core's edge, so a pin over a macro would have its port buffer some 90 um
away, below the band (377 ps of slew at SS on such a wire in backend-5a's first trial). ``pclk``, ``presetn``, the
APB bus, ``rst_n`` and the test controls sit three tracks apart over the channel beside the log SRAMs (87.1 to
100.5 um), followed by chain 3's ports. Chains 0 to 2 have their ports over the west edge's channel (1.0 to 2.0 um),
chains 4 and 5 over the channel at 145 um, and chains 6 and 7 over the one at 194 um. No pin is on the south edge.
``make views`` writes the pins of each layout as a table for the expander.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, and a mesh of M7, M8 and M9 straps, with the
supply pins on M9. The macros' supply pins are M4 bars, which the M5 straps above them reach. No signal is routed on
M8 or M9, so their straps take most of those layers.

===== ========= ========== ============ ==================
Layer Direction Width (um) Spacing (um) Pitch per net (um)
===== ========= ========== ============ ==================
M1    H         0.018      rails        0.54
M2    H         0.018      rails        0.54
M5    V         0.12       0.072        5.4
M6    H         0.288      0.096        5.4
M7    V         0.544      0.544        10.8
M8    H         1.7        1.0          5.4
M9    V         1.7        1.0          5.4
===== ========= ========== ============ ==================

The limit is a static drop of 3% of the 0.7 V supply on each rail, at the workload's power at the typical corner, with
each SRAM's Liberty power plus 4 mW for a ``fakeram_256x128``, 2.5 mW for a ``fakeram7_64x256`` and 2 mW for a
``fakeram_256x64`` (62 mW in all). The kit gives M8 and M9 no resistance, so sign-off takes them at M7's 0.401 ohm per
square, and the top of the mesh is no better than a signal layer.

The drop is judged with the supply fed where the package feeds it, not over every M9 strap, which would hide the
spread across the mesh. The block needs flip-chip bumps at a 64.8 um pitch over it, half the usual copper-pillar
pitch of about 130 um, with pads 32.4 um across. VDD and VSS pads alternate in a checkerboard centred on the block.
Under each pad the supply enters where an M9 strap of the pad's net crosses an M8 strap of that net. The sign-off
configuration lists these points in its ``[power]`` table, which ``flow/power_sources.py`` writes from the placed
database, so the table must be written again whenever the M8 or M9 straps move. Chip integration must give the
block this bump pattern, or analyse the drop again with the bumps that it does give.

The bump pitch and the strap widths follow from trial analyses on the global-routed database of the first backend
trial, with OpenROAD's static solver and a vectorless activity at the workload's mean toggle rate (151 mW, estimates).
With bumps at 129.6 um and the first grid (M7, M8 and M9 at 21.6 um), VDD dropped 19.8%. Wider M8 and M9 straps
brought that to 6.5%, M7 at 10.8 um to 6.0%, and bumps at 64.8 um to 2.5% (VSS 2.4%). The worst cells are the
north-west table SRAMs for VDD and the north-east history SRAMs for VSS, in the corners that have only the other
net's pad near them. On the final layout of backend-4i, sign-off's power and ir checks gave 1.68% on VDD and 1.57%
on VSS at the workload's 134.3 mW, and on that of backend-5f 1.61% and 1.58% at 136.1 mW; both rest on the SRAM
powers above and are estimates for that reason.

Verification
------------

The self-checking top-level testbench is written from the interface page. It changes every synchronous input away from
the rising edge that samples it, on the falling edge of its clock (a nanosecond after the rising edge in the short
phase that runs the block on ``scan_clk``), so its result does not depend on the order in which a simulator runs the
events of one edge. Its runs are listed in the design review table beside the findings they cover, and one run is the
sustained workload that gives the throughput, latency and verdict figures and the activity for power. A reference
model in Python gives known-answer vectors for the builder. The model works on whole flits, so it gives no cycle
numbers and no log cycle field, and it leaves out mission mode, the drain counter, the APB registers other than the
counters, and the resets. The replay and window rules are model-checked in Murphi. Sign-off is the ``signoff`` command
with the project's configuration. The project's own short scripts cover what that command does not measure: the
rate-switch pulse check, the scan shift flush, the four-state reset simulation, clock skew and insertion, the SLVT
share, utilization, pin sides and macro orientation. The event counters saturate only after about 2^32 events, which
no run of the top-level testbench reaches. An own test counts one counter to saturation at the logger's ports in 2^32
cycles (about half an hour, outside CI), and a formal proof covers the saturation flags of every counter.

The block is flat, with no hardened block or black box inside it, so it is a single sign-off level and its flat
timing is that level's own timing.

The RTL was frozen at commit 31adf88. A later change to it needs a reason from a report, a review finding or a failing
test, named in its commit, and every landing reruns the bench, its coverage and the mutants.
