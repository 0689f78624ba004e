Fourth closure pass (backend-5d)
================================

Backend-5d (``build/flow_n``) reruns backend-5c's folder from its shift-hold stage with the flow of commit
8e9ef5b, whose only change to the stages is the shift-hold stage's margin: 8 ps in place of 20. Every stage ran at
8 threads.

================================== ========= ==================================================================
Stages                             Commit    Note
================================== ========= ==================================================================
synthesis to clock tree            780b214   backend-5b's databases, kept with ``make -o``: the flow SDC of
                                             8e9ef5b differs from 780b214's only in ``cte_ports.sdc``, where a
                                             mode may name the clock that gives the APB period
                                             (``apb_period_clock``); the flow SDC (``rate64``) does not set it,
                                             so the period is that of ``pclk`` as before
shift-hold stage to the end        8e9ef5b   this commit's scripts and SDC
================================== ========= ==================================================================

Make recomputed the stamps of the global placement, the scan stitch, the placement and the tree from the new SDC
text and would have run them again; ``-o`` on those stamps and databases kept backend-5b's. A clean checkout of
8e9ef5b runs those four stages again, with the same constraints in effect.

Shift-hold margin
-----------------

=================================== ==================== ==================== =====================================
Stage                               backend-5c (20 ps)   backend-5d (8 ps)    Note
=================================== ==================== ==================== =====================================
9_2 shift hold, endpoints repaired  10,792               3,643                on backend-5b's tree, placement
                                                                              parasitics
9_2 hold cells                      9,908                3,383
9_2 hold WNS at FF, shift           +6.6 ps              +6.9 ps              -39.7 ps before
10_2 shift hold on the route        -50.8 to +7.6 ps,    -24.0 to +5.2 ps,    margin 10 ps
                                    26 cells             969 cells
hold cells for shift mode           9,934                4,352
=================================== ==================== ==================== =====================================

Global route
------------

The route took 36 rip-up rounds where backend-5c's took 50, and the stage 108 minutes (backend-5c 113). Its
repairs, in order: 1,214 slew violations repaired with 2,107 buffers, 382 hold cells, 137 slew buffers, 42 hold
cells, 55 slew buffers, and 63 clock drivers upsized.

============================== ======== ======== ======== ======== =====================================
Stage                          Setup    Hold     Hold,    Slew     Note
                               (SS)     (FF)     shift    misses
============================== ======== ======== ======== ======== =====================================
10 global route                -4.7     +10.0    \-       3        -227.7 ps setup before repair
10_1 port hold, ``rate64``     -2.7     +10.8    \-       0        +4.3 ps with the inputs 20 ps early;
                                                                   192 hold cells, 22 slew buffers
10_2 shift hold                \-       \-       +5.2     0        969 hold cells
============================== ======== ======== ======== ======== =====================================

The one setup miss is ``u_checker/evt_mask[14]`` to the address pin ``addr_in[0]`` of log bank 0's SRAM, -4.7 ps
at SS in ``rate64``; the next endpoint has +23.9 ps. Overflow was 0.

Detailed route
--------------

The detailed route read 85,826 components and 80,934 nets, against backend-5c's 91,240 and 86,348 and backend-5a's
80,758 and 75,866. Its violations by round, with each round's elapsed time:

=========== ======================== ======================== ========================
Round       backend-5d               backend-5c               backend-5a
=========== ======================== ======================== ========================
0           60,128 (36 min)          60,097 (30 min)          46,941 (23 min)
1           20,255 (35 min)          24,402 (33 min)          14,590 (27 min)
2           17,979 (20 min)          22,314 (26 min)          13,329 (19 min)
3           3,116 (11 min)           8,321 (24 min)           1,511 (11 min)
4 to 16     1,544 to 96 (39 min)     stopped                  0 after round 10
17          1,091 (7 min)
18          243 (20 min)
=========== ======================== ======================== ========================

From round 4 on the rounds ran mostly on one thread (a load of 1.0 on 15 cores from round 17): the last
violations stand in one place. In the router's report after round 10, 260 of its 297 violations lie within 10 um of
the west edge between y = 108 and 132 um, where the link layer's receive pins, the trace pins and the lower transmit
pins are. That band (0 to 12 um, 108 to 132 um) holds 1,664 cells at 88.9% of its area on the database that the
router read, 270 of them hold cells; on backend-5a's global route it held 1,458 cells at 80.9%, 57 of them hold
cells. The band above it (132 to 156 um) is at 88.7% (backend-5a 85.2%), the east edge's at 73.7%. Its peak
memory was 41.9 GB, in round 1.

The stage ran past its time limit of 10,800 s in round 19 and was stopped there, with 243 violations after round
18; the router writes no database before its end, so backend-5d has no routed database, ECO, GDS or sign-off. The
limit is now 18,000 s (commit a09130d).

Of the 708 hold cells within 12 um of the west edge between y = 108 and 156 um, 311 sit on the input ports' own
nets, ahead of their input buffers (in that band, the link layer's transmit inputs and ``ll_rx_ready``), 13
follow an input buffer and 384 follow a register; which stage put each there was not read. The next run needs the west edge's pin band less crowded before the route: with about 90%
of that band filled by cells, the router's last rounds work there alone.

What failed or was not checked
------------------------------

* The detailed route did not finish within the stage's limit (above). No layout of the current flow exists, and
  every sign-off figure in the README is still backend-5a's.
* Backend-5d keeps backend-5b's databases up to the clock tree (above); no clean checkout of one commit has built
  it.
* Why the global route's setup ended at -4.7 ps, where backend-5c's ended at +25.2 ps on the same tree with more
  delay cells, was not read beyond the one path.
