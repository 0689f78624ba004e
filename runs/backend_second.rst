Global route of the revised floorplan (backend-2, backend-3)
============================================================

Two passes of the committed flow from macro placement to the global route, on 8 threads: backend-2 in
``build/flow_s`` and backend-3, the committed flow, in ``build/flow_t``. Each pass changed what the last one's
congestion map showed. Setup is at SS and hold at FF, in ``rate64``, with placement parasitics up to the tree
stage. Overflow is in units of the global router's congestion report, summed over the die.

Findings
--------

**The tables' channel.** In backend-1 the four tables had their pin edges on one 22 um channel between the block's
two columns, and 2,084 pins left through its mouth. A route of the placed design without rip-up rounds put 37,000
of its 55,000 units of overflow in and below that channel. The two table columns now stand back to back and face
outwards, the west column into a 19 um channel on the core's west edge and the east column into a 21.5 um channel
that it shares with the log macros. The history pairs stand back to back to make room, and each table channel keeps
an apron below its mouth. The placement check's orientation rule now asks that every macro's pin edge open onto a
blocked channel of at least 15 um. The flow's route of the first such placement then kept 6,500 to 7,900 units
from its sixth to its tenth rip-up round and was stopped.

**A dropped clock sink.** The tree stage stopped on the new placement, because the tree builder had left the clock
pin of one cloned clock gate unconnected, without a message. That gate's cluster centre was the same point as
another gate's. The stage now moves a leaf that lands on another by one site, and stops if a leaf is left
unconnected.

**The capture banks' read multiplexer.** After ten rip-up rounds, 4,200 units were left over the east capture
macro, all horizontal at a capacity of 6 (only M6 crosses a macro), on the capture banks' 512 read wires. The
placer had put their multiplexer in the gap between the capture and the south history, so the wires ran east across
the macro. The gap is now blocked like a channel (backend-2).

**Hold cells at the stream ports.** The rest lay along the east and west edges, on the nets of hold buffers. There
were 2,499 hold buffers within 20 um of the east edge and 2,281 of the west edge, about five on each stream input,
because an input may change at the mean clock arrival and a port register clocked after the mean needs the
difference as delay. The platform bars the kit's delay cells with its other weak cells. A repair of the same
database with HB1xp67 to HB4xp67 allowed needed 1,508 cells where the buffers needed 4,867, and the three hold
repairs now use them (backend-2).

**Words crossing below the tables.** In backend-2 the route fell to 157 units after 30 rounds, most of it below the
east table channel, on ``pattern_word``, ``flip_word`` and the staging words. Each column held one pattern and one
flip-mask table, so half of each word came down the far channel and crossed the other half below the block. The
pattern tables now make the west column, over the generators, and the flip-mask tables the east one, nearer the
builder. Placed setup rose from +5.7 to +85.9 ps. A route of backend-2's database with M5 to M7 kept back by 0.15
instead of 0.25 left 1,558 units after five rounds and 171 after fifteen, against 5,158 and 683, so the upper
layers keep 0.15 now (backend-3). M2 to M4 keep 0.25.

================================== ================= ================= =================
Figure                             backend-1         backend-2         backend-3
================================== ================= ================= =================
placed setup WNS, TNS              -0.8, -1.3 ps     +5.7, 0.0 ps      +85.9, 0.0 ps
setup, hold after the tree         +3.9, +2.9 ps     +15.5, +2.1 ps    +5.1, +2.1 ps
hold cells, tree and shift stage   4,392 and 2,271   1,631 and 1,190   1,421 and 1,352
cells after the tree, taps         82,422            79,464            78,846
skew, insertion from lclk_hi       66.2, 388.2 ps    59.3, 346.9 ps    63.8, 354.9 ps
overflow, first rip-up rounds      not recorded      5,158 after 5     2,331 after 5
overflow, later rounds             not cleared       157 after 30      109 after 50
================================== ================= ================= =================

The clock figures are from ``make check-clock-tree`` on the database after the shift-mode stage, with placement
parasitics. Insertion in backend-3 misses 350 ps by 4.9 ps, 87.3 ps of it between the pin and the root OR.

**What is left.** Backend-3's route fell to 118 units after 25 rounds, 94 after 45, and ended its 50 rounds at 109.
In the map after 30 rounds, 60 of the 118 units are horizontal at a capacity of 7 over macros, and 45 lie at one
corner: the foot of the east table channel, where the lower flip-mask table's 256 read pins sit in the macro's
lowest 12 um and the staging words, ``flip_word`` and the transmit pass-through cross below it. Smaller spots lie at
the tops of the east capture macro and the first south history macro, and the map after 50 rounds has the same
shape. The stage's timing repair on the route had not finished when this record was written, and the stage stops on
any overflow, so detailed routing was not started. Turning the table columns upside down (MX and R180), which puts
the read pins at the top of each table, is the next change to try, with the orientation rule of the placement check
widened to allow it.

Not done in these runs: detailed routing, the GDS and a full sign-off run.
