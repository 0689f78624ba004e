Fifth closure pass (backend-5e)
===============================

Backend-5e (``build/flow_n``) reruns backend-5d's folder from its rate-mode hold stage on the global route
(``10_1``) with the flow of commit 882c868, which spreads the cells of the west edge's pin band before the detailed
route. Its global route and every stage before it are backend-5d's (backend-5b's databases to the clock tree, kept
with ``make -o`` as that record says). Every stage ran at 8 threads. The spread made the detailed route converge
more slowly than backend-5d's, and commit 08f1477 takes it back; the flow is again backend-5d's.

Why the band
------------

Backend-5d's detailed route stopped at its time limit in round 19. In the router's report after round 10, 258 of its
297 violations lay within 3 um of the west edge, between y = 114 and 126 um: M2 and M3 spacing, end-of-line and cut
rules at cell pins beside the supply shapes at the edge (126 ``Lef58EolKeepOut``, 62 ``Short``, 35 metal spacing, 27
cut spacing, 26 end-of-line spacing in the whole report). The west edge carries about 155 signal pins per 12 um on
M4 and M6 from 84 to 171 um. In the 3 x 12 um strip at the edge between 114 and 126 um, backend-5d's router read 119
output buffers (``ll_rx_data``), 36 input buffers, 47 receive pass-through flops, 25 hold cells and 85 other cells
(35 of them the pass-through's inverters), 37.4 um2 of cells on 36 um2 of rows, counted by origin.

Probes on backend-5d's database after its route stages (``10_2``) padded the cells near the edge, over the pins'
span (84 to 170 um), and legalised them with an incremental global route. The cell area is that of the 3 x 6 um bins
at the edge (x = 0 to 3 um) from y = 114 to 126 um, by origin.

=============================== ============ ============ ============= =================================
Probe                           Cells moved  Edge bins    Setup at SS   Note
                                             (0-3 um)     (ps)
=============================== ============ ============ ============= =================================
none (backend-5d)               \-           101%, 107%   -2.7          hold +10.8 ps at FF
hold cells within 9 um, 3 sites 983          89%, 93%     -29.0         hold cells from above filled
                                                                        the strip
all cells within 6 um, 1 site   3,011        86%, 96%     -23.6         one endpoint, a log SRAM's
                                                                        address pin
all cells within 6 um, 2 sites  3,011        78%, 88%     -42.3, +11.7  after a setup repair to 5 ps
                                                                        margin; shift hold +5.2
all cells within 9 um, 2 sites  3,958        80%, 88%     -47.5, +6.8   the same
all cells within 6 um, 3 sites  3,011        74%, 81%     -52.4, +7.4   the same; chosen
within 6 um, 100-145 um,        1,824        70%, 77%     -79.7, +8.9   bins above the span filled to
4 sites                                                                 100%; two slew misses
=============================== ============ ============ ============= =================================

Hold at FF in ``rate64`` stayed at +10.8 ps in every probe, and shift-mode hold at +5.2 ps in the four where it was
read. The flow (``flow/pin_band.tcl``) pads every movable cell within 6 um of the west edge over the span of its
signal pins by 3 sites on each side, legalises on the global route in the rate-mode hold stage, repairs setup there
to a 5 ps margin where it misses, and keeps the padding in the shift-mode stage for its delay cells.

Route stages
------------

============================== ======== ======== ======== ======== =====================================
Stage                          Setup    Hold     Hold,    Slew     Note
                               (SS)     (FF)     shift    misses
============================== ======== ======== ======== ======== =====================================
10 global route (backend-5d)   -4.7     +10.0    \-       3
10_1 pin band spread           -35.9    \-       \-       \-       2,829 cells padded
10_1 port hold, ``rate64``     -0.2     +10.8    \-       0        +6.4 ps with the inputs 20 ps early;
                                                                   14 setup buffers, 175 hold cells,
                                                                   19 slew buffers; 178 s
10_2 shift hold                \-       \-       +5.2     0        -24.4 ps before; 127 s
============================== ======== ======== ======== ======== =====================================

On the database that the router read, the edge bins from 108 to 138 um hold 74 to 93% cells against backend-5d's 101
to 108%, and the next column (3 to 6 um) 72 to 102% against 89 to 112%.

Detailed route
--------------

The detailed route read the database of ``10_2``. Its violations after each round (the router's ``Number of
violations``), against backend-5d's on the same global route without the spread:

=========== ============================== ==============
Round       backend-5e                     backend-5d
=========== ============================== ==============
0           73,127 (23 min)                60,128
1           26,978 (26 min)                20,255
2           24,082 (19 min)                17,979
3           6,150 (13 min)                 3,116
4 to 9      3,659 to 1,782 (4 to 8 min)    1,544 to 508
10          1,257 (8 min)                  297
11 to 16    998 to 358 (7 to 9 min)        256 to 96
=========== ============================== ==============

In round 14 the router ran on about one thread (load average 1.1 on 15 cores). Its peak memory was 41.3 GB in the
router's log. In its report after round 10, 986 of the 1,257 violations lie at 4 to 11 um from the west edge between
y = 96 and 111 um, and 2 within 3 um of the edge, where backend-5d had 258: the padded cells, pushed out of the 6 um
strip, filled the column beside it. By type: 534 ``Lef58EolKeepOut``, 280 ``Short``, 132 metal spacing, 127
end-of-line spacing, 106 cut spacing, 64 ``Recheck``, 14 cut shorts; 385 on M2, 364 on M4, 284 on M3. Cell area by
origin does not show the new spot: the bins at 6 to 9 um, 96 to 114 um read 87 to 108% on both databases, so the
router's trouble there follows what the moves did to the pins and the global route, not only the cell area.

The route was stopped in round 18, well behind backend-5d's (3,675 violations after round 17, where backend-5d read
1,091, and 358 after round 16 against 96); no routed database was written. Commit 08f1477 takes the spread back.

Hold cells at the west edge
---------------------------

On the database that the router read, 1,030 hold cells lie within 12 um of the west edge over its pins: 524 on the
input ports' own nets ahead of their input buffers, 29 after an input buffer, 476 after a register and 1 after
another buffer. Of the input ports, 424 ``ll_tx_data`` bits and all 512 ``phy_rx_data`` bits carry delay cells on
their nets. ``ll_tx_data[0]`` is typical: two ``HB4xp67`` cells, one from the tree stage and one from the
global-route stage, give 89 ps, and its hold slack at FF in ``rate64`` is +79.5 ps with the SDC's inputs and about
+59.5 ps with the inputs 20 ps early, as the rate-mode hold stage times them; its edge register's clock arrives 30
ps after the mean arrival that the input budget counts from. A probe that removes the first cell of each chain where
the slack at its input exceeds 65 ps (the cell's delay and the 10 ps margin) found 74 of the 941 chains on the
core's data inputs: the delay is needed under the rule that the inputs may change 20 ps early, which covers shift
mode's D-pin check. Fewer cells at the edge therefore need either an earlier clock at the edge registers or that
rule changed, not a removal.

What failed or was not checked
------------------------------

* The spread did not help the detailed route (above), and was taken back. No layout of the current flow exists, and
  every sign-off figure in the README is still backend-5a's.
* The probes started from backend-5d's database after its route stages, and the flow spread the cells earlier, on
  the global route's database before the rate-mode hold repair, so the flow's figures differ from the probes'.
* Backend-5d's route was never run to its end: with the 5-hour limit it may finish, which no run has tried.
* The clock arrival at the edge registers and the 20 ps rule were not changed or tried.


Backend-5d's own database (after ``10_2``) holds 1,101 hold cells within 12 um of the west edge between 84 and 171
um: 543 on input ports' nets, 529 on scan-chain links (a flop's ``QN`` to the next flop's ``SI``), 29 after an input
buffer. Over the whole block 3,971 chain links carry delay cells, 1,889 of them between two flops behind clock
gates, 684 from a gated flop to an ungated one, 587 the other way and 811 between ungated flops (5,964 of the 11,615
scan flops are behind a gate). A typical link at the edge runs from a logger counter flop behind a cloned gate,
whose clock arrives at 319.5 ps at FF in ``shift``, to a receive pass-through flop on a leaf buffer one level
deeper, at 377.8 ps; the 58 ps of skew, less 33.8 ps of common-path pessimism, needs the delay cell (+36.9 ps with
it). So about half of the edge's delay cells come from the chain order and the tree's depth behind the gates, not
from the port budgets.

Next
----

The cells at the west edge are there because timing needs them, so the next runs act on their causes rather than on
their places, each read at the tree stage first, in a folder of its own: chain links between flops whose clocks
arrive close together (or the gated flops' clocks brought level with the leaf buffers'), and an earlier clock at the
edge registers, which would leave one delay cell per input bit in place of two. Backend-5d's flow (the committed
one) is also run to its end with the 5-hour limit, since it had the fewest violations of any route of the current
flow.
