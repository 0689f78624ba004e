Variolite-CTE interface
=======================

This page gives what is seen at the ports and registers of ``cte``. It is the reference for the testbench and the
reference model, so every rule that verification needs is stated here once. Cycle numbers count core clock cycles,
where the core clock is ``lclk_hi`` in the 64 GT/s mode and ``lclk_lo`` in the 32 GT/s mode. Cycle *n* is the cycle
that ends with rising edge *n*. A signal "in cycle *n*" is its value sampled at that edge.

Ports
-----

============================ === ===== ========== ==========================================================
Port                         Dir Width Clock      Function
============================ === ===== ========== ==========================================================
``ll_tx_data``               in  512   core       mission flit beat from the link layer
``ll_tx_valid``              in  1     core       beat valid
``ll_tx_sof``                in  1     core       beat 0 of a flit
``ll_tx_ready``              out 1     core       the block accepts a beat in a cycle with valid and ready high
``ll_rx_data``               out 512   core       received flit beat to the link layer
``ll_rx_valid``              out 1     core       beat valid (the link layer must take it)
``ll_rx_sof``                out 1     core       beat 0 of a flit
``ll_rx_ready``              in  1     core       permission to start a flit (see below)
``phy_tx_data``              out 512   core       flit beat to the PHY
``phy_tx_valid``             out 1     core       beat valid
``phy_tx_sof``               out 1     core       beat 0 of a flit
``phy_rx_data``              in  512   core       flit beat from the PHY
``phy_rx_valid``             in  1     core       beat valid
``phy_rx_sof``               in  1     core       beat 0 of a flit
``phy_rate_sel``             in  1     async      1 selects 64 GT/s (``lclk_hi``), 0 selects 32 GT/s (``lclk_lo``)
``lclk_hi``                  in  1     \-         1.0 GHz link clock
``lclk_lo``                  in  1     \-         500 MHz link clock
``rst_n``                    in  1     async      core reset, active low
``pclk``                     in  1     \-         100 MHz APB clock
``presetn``                  in  1     async      APB reset, active low
``apb_paddr``                in  12    pclk       byte address (bits 1:0 are ignored)
``apb_psel``                 in  1     pclk       APB3 select
``apb_penable``              in  1     pclk       APB3 enable
``apb_pwrite``               in  1     pclk       write
``apb_pwdata``               in  32    pclk       write data
``apb_prdata``               out 32    pclk       read data
``apb_pready``               out 1     pclk       transfer complete
``apb_pslverr``              out 1     pclk       transfer error
``evt_valid``                out 1     core       one verdict record
``evt_seq``                  out 8     core       sequence number of the record
``evt_mask``                 out 15    core       slot miscompare mask, bit *s* for slot *s*
``evt_crc_err``              out 1     core       the flit failed its CRC
``evt_kind``                 out 2     core       record kind (see Verdict trace)
``scan_clk``                 in  1     \-         tester shift clock
``test_mode``                in  1     static     1 on the tester only
``scan_en``                  in  1     scan_clk   shift enable
``scan_in``                  in  8     scan_clk   chain inputs
``scan_out``                 out 8     scan_clk   chain outputs (the chains invert)
============================ === ===== ========== ==========================================================

In normal operation ``test_mode`` and ``scan_en`` are low. Bit *i* of a 512-bit beat is bit *i* of the bus.

Flits and streams
-----------------

A flit is four beats on consecutive cycles, beat 0 first and marked by ``_sof``. Flit byte *p* is
beat ``p / 64``, bits ``8*(p % 64) + 7`` down to ``8*(p % 64)``. Every stream carries at most one flit every four
cycles. A sender must not leave a gap inside a flit, and a beat with ``_sof`` low outside a flit is ignored and
counted nowhere (on ``ll_tx`` it is accepted while ``ll_tx_ready`` is high but not passed on).

======== =============================================================
Bytes    Field
======== =============================================================
0        sequence number (header bits 7:0)
1        type in bits 7:6 (header bits 15:14), run tag in bits 5:0 (header bits 13:8)
2..241   15 slots of 16 bytes, slot *s* in bytes ``2 + 16s`` to ``17 + 16s``
242..249 CRC-64, bits 63:56 in byte 242 down to bits 7:0 in byte 249
250..255 FEC field, sent as zero (the PHY fills it)
======== =============================================================

Header type 01 is a test flit and 10 is a replay request. Slots 3, 7 and 11 straddle a beat boundary. A mission flit
is passed through unchanged, whatever its contents.

CRC
~~~

The CRC is CRC-64 with the ECMA-182 polynomial 0x42F0E1EBA9EA3693, not reflected, with an initial value of all ones
and no final XOR. The message is the 256 bytes of the flit, byte 0 first and bit 7 of each byte first, with bytes 242
to 255 read as zero. A flit passes its CRC check when bytes 242 to 249 equal the CRC computed in this way.

Test flits
~~~~~~~~~~

A test flit has type 01, the run tag of its run and the next sequence number of the run (0 for the first flit,
wrapping after 255). Its slots come from the pattern generators through the slot map and the flip injector, and its
CRC and FEC bytes are as above.

A replay request has type 01 replaced by 10, the current run tag, and in byte 0 the sequence number from which the
far end must resend. Its slots and FEC bytes are zero and its CRC is valid. It takes no sequence number and is not
kept in the history.

Pattern generators
~~~~~~~~~~~~~~~~~~

``cte`` has ``NUM_GEN`` generators (register ``ID`` gives the number). Each makes one 512-bit word for every beat of
every test flit of a run, whether or not a slot uses it. Word *w* is the word for the *w*-th test-flit beat of the
run, counted from 0. Replay requests take no words. Each generator has a mode in ``GEN_MODE``:

==== ============ ===================================================================================
Mode Name         Word *w*
==== ============ ===================================================================================
0    PRBS31       bit *i* is ``s[512*w + i]`` of the PRBS31 stream below
1    walking ones only bit ``w % 512`` is set
2    table        pattern table entry ``w % TABLE_LEN``, shared by every generator in this mode
3    zeros        all zero
==== ============ ===================================================================================

The PRBS31 stream (x^31 + x^28 + 1) starts from the generator's ``GEN_SEED``: ``s[i] = GEN_SEED[i]`` for *i* from 0
to 30, and ``s[n] = s[n-28] XOR s[n-31]`` for *n* of 31 and above. A seed of zero gives all zeros.

Slot *s* of a test flit takes its 16 bytes from the generator that ``SLOT_MAP`` names for *s*, at the same byte
positions of that generator's four words. A slot map value of ``NUM_GEN`` or above gives zero bytes.

Flip injector
~~~~~~~~~~~~~

The injector makes chosen test flits miscompare on purpose. The *k*-th flipped flit of a run (*k* from 0) has flip-mask
table entry ``4*(k % 16) + b`` XORed into beat *b*, on bytes 2 to 241 only, before its CRC is made. So a flipped flit
comes back with a good CRC and miscompares in exactly the slots where the entry has a one. The history keeps the
unflipped flit. A test flit is flipped when ``FLIP_EVERY`` is *N* > 0 and its sequence count in the run (from 0,
not wrapping) satisfies ``count % N == N - 1``, or when it is the first test flit sent after a write of 1 to
``CTRL.FLIP_ONCE``. A flit that both select is flipped once, uses one entry group and uses up the pending
``FLIP_ONCE``. Two writes of ``FLIP_ONCE`` before one test flit flip that flit once. A pending ``FLIP_ONCE`` survives a start, so written before ``CTRL.START`` it flips flit 0, and a core
reset clears it.

Mission mode
------------

After reset the block is in mission mode and passes flits through in both directions with exactly three cycles of
latency: a beat on ``ll_tx`` in cycle *n* that is accepted appears on ``phy_tx`` in cycle *n* + 3, and a beat on
``phy_rx`` in cycle *n* appears on ``ll_rx`` in cycle *n* + 3 when its flit is presented. Data, valid and sof are
passed unchanged.

``ll_tx_ready`` is high in mission mode, low in test mode and low while the core is in reset. It changes only at
flit boundaries: once beat 0 of a flit is accepted, ready stays high for beats 1 to 3.

``ll_rx_ready`` is permission to start a flit. A flit whose beat 0 would appear on ``ll_rx`` in cycle *n* is
presented only if ``ll_rx_ready`` was high in cycle *n* - 2. Otherwise the whole flit is dropped and
``LL_RX_DROP`` counts it. Once beat 0 is presented, beats 1 to 3 follow in cycles *n* + 1 to *n* + 3 whatever
``ll_rx_ready`` does, and the link layer must take every beat presented with ``ll_rx_valid`` high.

The receive side is closed after a core reset and after test mode. It opens at the first ``phy_rx_sof`` after the
drain counter has reached ``DRAIN``, and that flit is the first that can be presented. The drain counter restarts at
the end of a core reset, when ``CTRL.TEST`` goes from 0 to 1, in every cycle in which ``phy_tx`` carries a beat of a
test flit or a replay request, and when a run ends. It then counts core cycles up to ``DRAIN`` and holds, and
``STATUS.DRAINING`` is high while it is below. The counter compares with ``DRAIN`` as it stands, so a write acts at
once. A flit that arrives while the receive side is closed is dropped and counts in ``DRAIN_DROP`` only, whatever
``ll_rx_ready`` was. So stale test flits still in the loop never reach the link layer, and the receive side opens
after a bounded time even when the far end sends without a gap.

Test mode
---------

Writing 1 to ``CTRL.TEST`` enters test mode, each direction at its next flit boundary:

* Transmit: ``ll_tx_ready`` falls in the cycle after an accepted beat 3, or at once when no flit is in progress.
  ``phy_tx`` carries test flits only after the last mission beat has left.
* Receive: flits from ``phy_rx`` go to the checker from the first ``phy_rx_sof`` after the write is seen, so a flit in
  progress still goes to ``ll_rx`` whole. ``ll_rx_valid`` stays low in test mode.

A run starts with a write of 1 to ``CTRL.START`` while in test mode and no run is active. The start clears the test
counters, the log and the capture, takes the next run tag, sets the sequence number to 0 and loads the generators.
The first test flit is sent once the drain counter has reached ``DRAIN``, so flits of an earlier run are clear of the
loop. ``CTRL.TEST`` and ``CTRL.START`` may be set by one write. A start and a stop in one write start a run that has
nothing to send, so it ends at once with ``DONE`` set and no flit sent.

Test flits are sent back to back, one every four cycles, while fewer than ``WINDOW`` flits are outstanding.
Outstanding flits are those sent after the retire pointer. The run sends ``FLIT_COUNT`` flits (0 means no limit) or
stops sending after a write of 1 to ``CTRL.STOP``. It ends when no flit is outstanding and no replay request waits for
its slot, or with a loss (below).
``STATUS.DONE`` is then set and ``STATUS.RUNNING`` cleared.

The block is in test mode while ``CTRL.TEST`` is 1 or a run is active. Writing 0 to ``CTRL.TEST`` while a run is
active acts as a stop. The block returns to mission mode when the run has
ended: transmit at the next flit boundary (``ll_tx_ready`` rises), receive through the drain counter as above.

Checking returned flits
~~~~~~~~~~~~~~~~~~~~~~~

The retire pointer ``R`` is the sequence number of the last flit returned in order with a good CRC. It is 255 at the
start, so flit 0 is expected first. A returned flit is in the window when ``(seq - R - 1) mod 256`` is less than the
number of outstanding flits. Each flit that arrives on ``phy_rx`` in test mode gets exactly one verdict:

================================ ===================================================================================
Returned flit                    Verdict
================================ ===================================================================================
CRC fails                        record kind 0 with ``evt_crc_err`` high and a zero mask, not compared, logged as a
                                  CRC error, captured, and a replay request for ``R + 1``
type 01, other run tag           record kind 2, counted in ``RX_OTHER_TAG`` and dropped
type other than 01               record kind 2, counted in ``RX_OTHER_TYPE`` and dropped
type 01, outside the window      record kind 1, counted in ``RX_OUT_WINDOW``, logged, not compared
type 01, in the window           record kind 0, compared with the history entry of its own sequence number
================================ ===================================================================================

Every flit received in test mode is counted in ``RX_FLITS``. A flit that fails its CRC is counted only there and in
``RX_CRC_ERR``, because its header is not trusted, and its record and log entry give the tag and sequence number as
received. A compared flit is counted in ``RX_GOOD`` when its mask is zero, and otherwise in ``RX_MISCOMPARE`` and in
``SLOT_ERR`` of each slot in its mask, logged and captured. Slot *s* of the mask is set when any of its 16 bytes
differs from the history entry. A compared flit with sequence number ``R + 1`` retires: ``R`` advances by one.
A compared flit beyond ``R + 1`` shows a gap and requests a replay of ``R + 1``. So every returned flit, replayed or
not, is compared with its own entry.

Replay requests and the return timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay request is sent in the next flit slot on ``phy_tx``, ahead of any new test flit, and the window never holds
it back. One request is outstanding at a time: a CRC failure or gap while a request is outstanding sends nothing new.
The request stops being outstanding when ``R`` advances or the return timer expires. The far end is expected to
resend its flits from the requested sequence number onwards (go-back-N).

The sequence number of a request is ``R + 1`` when the request flit is built. Requests that arise before the same
flit slot (a CRC failure and a timer expiry in the same four cycles, say) are sent as one flit and counted once in
``TX_REPLAY``. A CRC failure during a run asks for a request even when nothing is outstanding, and that request then
stays outstanding until ``R`` advances. After a run has ended, returned flits still get their verdicts, but nothing
asks for a request, the timer is stopped, and a request still waiting for its slot when the run ended with a loss is
not sent.

The return timer counts cycles while flits are outstanding and restarts whenever ``R`` advances. When it reaches
``TIMER`` it restarts, sends a replay request for ``R + 1`` and counts the retry in ``TIMER_EXPIRED``. So a lost last
flit or a link outage is recovered without a CRC failure. A request made by the timer is outstanding in the same way
as any other. ``TIMER_EXPIRED`` counts every expiry, including the one that ends the run. When the timer expires for
the ``RETRY + 1``-th time without ``R`` advancing, the run ends with a loss: ``STATUS.LOSS`` and ``STATUS.DONE`` are
set, ``LOST`` counts the outstanding flits, a loss record (kind 3, sequence ``R + 1``) appears on ``evt_*`` and a loss
entry is logged. ``R`` is then set to the last sequence number sent, so ``OUTSTANDING`` reads 0 and every flit of the
run whose verdict comes after the expiry is outside the window. No flit is both retired and lost. With ``RETRY`` at 0
the first expiry ends the run. The timer counts only while a run is active.

Verdict trace
-------------

``evt_valid`` is high for one cycle with each verdict record, and the other ``evt_*`` outputs are zero in a cycle
without one. For a returned flit whose beat 3 is on ``phy_rx`` in
cycle *n*, the record is on ``evt_*`` in a cycle no later than *n* + 6.

==== ========================================================= =============== ============
Kind Record                                                    ``evt_mask``    ``evt_seq``
==== ========================================================= =============== ============
0    compared, or failed its CRC (``evt_crc_err`` high)        slot mask       header
1    test flit of the run outside the window                   0               header
2    other run tag or other type, dropped                      0               header
3    loss at the end of a run                                  0               ``R + 1``
==== ========================================================= =============== ============

Log and capture
---------------

The log keeps up to 512 entries of 64 bits, one for each miscompare, CRC error, out-of-window flit and loss, in order.
Entries beyond 512 are counted in ``LOG_LOST`` and not kept.

======== =============================================================================
Bits     Field
======== =============================================================================
63:62    kind: 0 miscompare, 1 CRC error, 2 outside the window, 3 loss
61:56    run tag of the flit (of the run for a loss)
55:48    sequence number
47:33    slot mask (miscompare only, else 0)
32       0
31:0     cycle of the verdict, counted from the start of the run
======== =============================================================================

The capture keeps the first 64 flits of a run that miscompare or fail their CRC, all four beats as received on
``phy_rx``. Capture writing stops once 64 flits are kept, and a flit that returns after its run has ended is not
captured. The cycle field of a log entry counts from the start's action in the core, a few ``pclk`` cycles into the
``CTRL`` write, to the cycle of the record on ``evt_*``.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as zero and ignore writes. A write to a read-only
register is ignored and completes without an error. An address not listed completes with ``apb_pslverr`` high, ignores
a write and reads zero. Counters are 32 bits, saturate at all ones, and are cleared by a core reset, by
``CTRL.CLEAR``, and (the test counters) by a start. After a clear or start, a counter that it cleared counts only
later events. ``CTRL.CLEAR`` does not clear ``LOG_COUNT`` or ``CAP_COUNT``, which a start clears. A counter read can
wait a few core cycles for the counters' shared carry.

====== ================ ====== ========== ==================================================================
Offset Name             Access Reset      Contents
====== ================ ====== ========== ==================================================================
0x000  ID               RO     see text   bits 31:8 0x435445, bits 7:4 version 1, bits 3:0 ``NUM_GEN``
0x004  CTRL             RW     0          bit 0 TEST; bits 1 START, 2 STOP, 3 FLIP_ONCE, 4 CLEAR write 1 to act and read 0
0x008  STATUS           RO     see text   below
0x00C  TAG              RO     0          bits 5:0 run tag of the latest start
0x010  FLIT_COUNT       RW     0          test flits in a run, 0 for no limit
0x014  WINDOW           RW     128        bits 7:0 most flits outstanding; 0 and values above 128 act as 128
0x018  TIMER            RW     1024       bits 15:0 return timeout in core cycles; 0 acts as 65536
0x01C  RETRY            RW     4          bits 3:0 timer-driven replay requests before the run ends with a loss
0x020  DRAIN            RW     256        bits 15:0 drain time in core cycles
0x024  FLIP_EVERY       RW     0          bits 15:0 flip every N-th test flit, 0 for none
0x028  TABLE_LEN        RW     64         bits 6:0 pattern table entries used; 0 and values above 64 act as 64
0x02C  SLOT_MAP0        RW     0          slot *s* (0 to 9) in bits ``3s + 2`` to ``3s``
0x030  SLOT_MAP1        RW     0          slot *s* (10 to 14) in bits ``3(s - 10) + 2`` to ``3(s - 10)``
0x040  GEN_MODE[g]      RW     0          at ``0x040 + 8g``, bits 1:0 mode of generator *g*
0x044  GEN_SEED[g]      RW     0x7FFFFFFF at ``0x044 + 8g``, bits 30:0 PRBS31 seed of generator *g*
0x080  TX_FLITS         RO     0          test flits sent (test counter)
0x084  TX_REPLAY        RO     0          replay requests sent (test counter)
0x088  RX_FLITS         RO     0          flits received in test mode (test counter)
0x08C  RX_GOOD          RO     0          compared with a zero mask (test counter)
0x090  RX_MISCOMPARE    RO     0          compared with a non-zero mask (test counter)
0x094  RX_CRC_ERR       RO     0          CRC failures (test counter)
0x098  RX_OUT_WINDOW    RO     0          outside the window (test counter)
0x09C  RX_OTHER_TAG     RO     0          other run tag (test counter)
0x0A0  RX_OTHER_TYPE    RO     0          other type (test counter)
0x0A4  TIMER_EXPIRED    RO     0          return timer expiries (test counter)
0x0A8  LOST             RO     0          flits outstanding when a run ended with a loss (test counter)
0x0AC  LL_RX_DROP       RO     0          flits dropped because ``ll_rx_ready`` was low
0x0B0  DRAIN_DROP       RO     0          flits dropped while the receive side was closed
0x0B4  LL_TX_FLITS      RO     0          mission flits passed from ``ll_tx`` to ``phy_tx``
0x0B8  LL_RX_FLITS      RO     0          mission flits presented on ``ll_rx``
0x0C0  SLOT_ERR[s]      RO     0          at ``0x0C0 + 4s``, compared flits that miscompared in slot *s* (test counter)
0x100  LOG_COUNT        RO     0          bits 9:0 log entries kept (0 to 512)
0x104  LOG_INDEX        RW     0          bits 8:0 entry read by LOG_DATA_LO
0x108  LOG_DATA_LO      RO     \-         entry LOG_INDEX bits 31:0; the read also latches bits 63:32
0x10C  LOG_DATA_HI      RO     \-         bits 63:32 latched by the last LOG_DATA_LO read
0x110  LOG_LOST         RO     0          entries not kept because the log was full (test counter)
0x120  CAP_COUNT        RO     0          bits 6:0 flits captured (0 to 64)
0x124  CAP_ADDR         RW     0          bits 11:0 {flit[5:0], beat[1:0], word[3:0]}
0x128  CAP_DATA         RO     \-         bits ``32*word + 31`` to ``32*word`` of the addressed beat; CAP_ADDR then increments, wrapping to 0
0x140  TBL_STAGE[i]     RW     \-         at ``0x140 + 4i`` (i = 0 to 15), bits ``32i + 31`` to ``32i`` of the staging word
0x180  TBL_CMD          WO     \-         bits 5:0 entry, bit 8 table (0 pattern, 1 flip mask), bit 9 0 write, 1 read;
                                          reads as zero
====== ================ ====== ========== ==================================================================

``GEN_MODE`` and ``GEN_SEED`` exist for *g* below ``NUM_GEN`` only. ``STATUS`` bits:

===== ============ ==============================================================
Bit   Name         Set while
===== ============ ==============================================================
0     TX_TEST      the transmit side is in test mode
1     RX_TEST      the receive side is in test mode
2     RX_OPEN      the receive side forwards to ``ll_rx``
3     RUNNING      a run is active
4     DONE         the latest run has ended (cleared by a start)
5     LOSS         the latest run ended with a loss (cleared by a start)
6     LOG_FULL     the log holds 512 entries
7     CAP_FULL     the capture holds 64 flits
8     DRAINING     the drain counter is running
15:9  \-           0
23:16 RETIRE       the retire pointer ``R``
31:24 OUTSTANDING  flits outstanding (0 to 128)
===== ============ ==============================================================

Every field of a ``STATUS`` read is taken in one core cycle.

A write to a register at 0x010 to 0x07C while a run is active completes with ``apb_pslverr`` and has no effect, and so
do ``CTRL.START`` during a run or without ``TEST`` set in the same write, and ``CTRL.CLEAR`` during a run. A refused
``CTRL`` write has no effect at all, its ``TEST`` bit included. ``STOP`` without an active run has no effect. ``TAG``
and ``ID`` are kept on the APB side and are readable at any time. The run tag advances by one (modulo 64) at every
accepted start, and ``rst_n`` does not clear it. ``rst_n`` and ``presetn`` must overlap at power-up.

Tables
~~~~~~

The pattern and flip-mask tables hold 64 entries of 512 bits. They have no write mask, so an entry is written through
the 512-bit staging register: write the sixteen ``TBL_STAGE`` words, then ``TBL_CMD`` with bit 9 low. A ``TBL_CMD`` with
bit 9 high loads the entry into the staging register. The ``TBL_CMD`` write completes once the entry has been written
or read. ``TBL_CMD`` while a run is active completes with ``apb_pslverr`` and has no effect. ``TBL_STAGE`` can be
written and read at any time. The tables are not cleared by any reset and read as unknown until written.

APB transfers
-------------

The APB port follows APB3. Every access to a register other than ``ID`` and ``TAG`` crosses into the core clock
domain by a four-phase handshake and back, so ``apb_pready`` rises several ``pclk`` cycles into the access phase.
``apb_pslverr`` is valid with ``apb_pready``. A ``LOG_DATA_LO`` read waits for a cycle in which the logger does not
write, which the logger leaves free in every four cycles. A ``CAP_DATA`` read while a run is active completes with
``apb_pslverr``, reads zero and leaves ``CAP_ADDR`` as it was.

Where requests meet
-------------------

================================================== ===========================================================
Requests                                           Outcome
================================================== ===========================================================
APB table command and the engine                   a command during a run is refused with ``apb_pslverr``
APB log read and a logger write                    the write goes first, the read takes the next free cycle
APB capture read and the engine                    a read during a run is refused with ``apb_pslverr``
replay request and a new test flit in one slot     the replay request is sent, the test flit in the next slot
CRC failure or gap while a request is outstanding  no new request, the verdict is recorded as usual
timer expiry in the cycle ``R`` advances           the advance wins and the timer restarts
last expiry of a run one cycle before a verdict    the expiry wins, and a flit of the run is out of the window
mode write in any beat phase                       takes effect at the next flit boundary of each direction
start and stop written together                    the start is taken, then the stop
APB access to the core during a core reset         completes at once with ``apb_pslverr`` and has no effect
``ll_rx_ready`` low two cycles before a flit start the whole flit is dropped and counted
``ll_rx_ready`` falling after a flit has started   the flit is presented whole
================================================== ===========================================================

Resets
------

``rst_n`` resets the core: every register on the core clock, the counters, the log and capture pointers and the
mode. It does not reset the APB side, so ``TAG`` is kept. ``presetn`` resets only the APB side, and a running test
goes on. Each reset is asserted asynchronously and released synchronously by the block.

=========== ========== ===================================================================================
Reset       Min. low   What the block does
=========== ========== ===================================================================================
``rst_n``   40 ns      Within three cycles of the slower link clock after ``rst_n`` falls, even while no core
                       clock runs, ``phy_tx_valid``, ``ll_rx_valid``, ``ll_tx_ready`` and ``evt_valid`` are
                       low, and they stay low until two core cycles after the core leaves reset. A flit in
                       progress on a port is cut. A loss record that is due may be lost, but one that still
                       comes out is whole and names R + 1 of the run. The core clock then stops. After ``rst_n``
                       rises, the clock that ``phy_rate_sel`` names starts within 12 of its cycles and the core
                       leaves reset 16 core cycles later, in mission mode with the receive side closed for
                       ``DRAIN`` cycles. The checker then compares with run tag 0 until the next start, and R
                       is 255.
``presetn`` 40 ns      The APB outputs are low from the second ``pclk`` edge after ``presetn`` falls until the
                       first access after it rises. An access in progress is abandoned, and a write in it may
                       or may not take effect. ``TAG`` follows every start that the core takes, also one in an
                       abandoned access.
=========== ========== ===================================================================================

Both link clocks must run while ``rst_n`` is low, and each must run for at least 16 of its own cycles after
``phy_rate_sel`` changes. ``pclk`` must run while ``presetn`` is low. An APB access may start in the first ``pclk``
cycle after ``presetn`` rises. The APB side learns through two flops that the core has left reset, so an access to
the core that starts before the core has left reset, or up to three ``pclk`` cycles after, completes at once with
``apb_pslverr``. Core registers can therefore be reached from 100 ns after ``rst_n`` rises. An access already handed
to the core when a core reset begins completes with ``apb_pslverr`` as soon as the reset is seen. ``presetn`` clears
``TAG`` only while the core is in reset too, as at power-up, so the first start after both resets takes tag 1.
``rst_n`` and ``presetn`` pulses that overlap or lie less than 100 ns apart count as a reset of both domains: ``TAG``
may be cleared, and the far end must hold no flits of earlier runs. A ``presetn`` 100 ns or more after ``rst_n`` rises
keeps ``TAG``.

Rate change
-----------

``phy_rate_sel`` may change only while no flit is on any stream. The core clock stops on a low phase, stays low for a
few cycles of the old and new clocks, and restarts on the newly selected clock. Every core clock pulse is whole, and
the core's state is kept across the change.
