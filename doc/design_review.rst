Design review
=============

The plan of Variolite-CTE was reviewed against the requirements before design work, by working concrete cases
through it. A second review of the plan later added DR-14 to DR-17, and the first global route added DR-18. Each of
these findings held for the plan as first written, and the block is built with the fix. DR-19 is a case whose
expected result the review got wrong. The block's rule already handles it, so it needs a test and no fix. DR-20 to
DR-25 are faults found on the RTL of release 1.0 with legal inputs, each mended at its cause. The last
column names the testbench run (``+test=NAME`` of the top-level testbench), the project's own test, or the flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With 62 or 63 flits captured, the sequence fail, pass, fail leaves the 64th failing flit no slot when two
       scratch slots are used.
     - The capture takes beats from the comparator's alignment registers, so each verdict is known before the next
       flit's first write. One scratch slot, and writing stops at 64.
     - bench ``capture``: 62 failures then fail, pass, fail; every second flit flipped for 140 flits; all 64 read
       back over APB
   * - DR-2
     - high
     - The kit's models of two macros OR each write into the old word, so the history reads ``flit0 | flit128``
       after the wrap and every run miscompares.
     - The project's own replace-on-write models of all three macros, used in every simulation.
     - ``make test-sram``; bench ``workload`` (more than 300 flits, no miscompare)
   * - DR-3
     - high
     - A lost last flit or an outage with a full window never triggers a replay, so the run hangs.
     - A return timer runs while flits are outstanding and the retire pointer stands still, and requests a replay
       on expiry. The window never holds a request back. The run ends with a loss after the retry limit.
     - Murphi model ``replay``; bench ``replay`` (last flit dropped, whole window dropped, loss after the retry
       limit)
   * - DR-4
     - high
     - After a core reset mid-test, stale flits return into a restarted sequence space, miscompare, and reach
       ``ll_rx`` in mission mode.
     - A run tag in the header that ``rst_n`` does not clear. Flits of another tag are dropped, and the receive
       side stays closed for the drain time.
     - bench ``resets``: minimum-length ``rst_n`` with a full window in flight and a restart at once, and a core
       reset in each of the last cycles of a run that ends with a loss
   * - DR-5
     - high
     - A mode write mid-flit cuts flits on ``phy_tx`` and splits a received flit between ``ll_rx`` and the checker.
     - Mode changes take effect at flit boundaries in each direction.
     - bench ``modes``: a mode write in each beat phase, both ways
   * - DR-6
     - high
     - A flip on the header sends a flit back under another number, so the replay loop never ends.
     - The flip word is ANDed with a lane mask of bytes 2 to 241.
     - bench ``flips``: all-ones entry gives one record, mask 0x7FFF, good CRC and no replay request
   * - DR-7
     - high
     - The north band cannot hold ten macros in 84 um.
     - Band heights of 94, 86 and 84 um, the tables as a 2 x 2 block, facing pairs and 15 um channels (22 um with an
       apron below it for the tables' channel).
     - flow stage ``macro_place`` and the CI placement check
   * - DR-18
     - high
     - With the tables' four pin edges on one 22 um channel between the block's columns, 2,084 pins leave through one
       mouth, and the first global route of the placed block overflows by 55,000 units, 37,000 of them in that
       channel and below it.
     - The table columns stand back to back and face outwards, the pattern tables into a channel on the west edge
       and the flip-mask tables into one shared with the log macros. The history pairs stand back to back to make
       room. The lower table of each column is upside down, so that no read pins sit at a channel's mouth.
     - global-route overflow of the placed block (runs); CI placement check (pin edges on channels)
   * - DR-8
     - high
     - An insertion delay of 350 ps cannot be met with three gates in series and an RVT tree.
     - The scan branch is merged into the switch's OR3, and the switch gates and the tree are SLVT.
     - own check ``make check-clock-tree`` (skew and insertion from each link clock, SRAM pins included)
   * - DR-9
     - medium
     - Stream pins beside macros have no rows near them, and their bit order changes.
     - Stream pins lie within the centre band on M4 and M6, with the bit order matched across edges.
     - CI placement check (pin sides, band and bit order)
   * - DR-10
     - medium
     - The unit table undercounts, so the outline starts above 56% utilization.
     - The first synthesis counts cells by module and sets ``NUM_GEN`` and the outline.
     - synthesis report of the first run (runs)
   * - DR-11
     - medium
     - The verdict has one or two cycles to spare, not three.
     - The budget is counted port to port, and the ``evt_*`` registers are the verdict registers.
     - bench ``workload`` (``FIGURE verdict_cycles``, odd and even loop latencies)
   * - DR-12
     - medium
     - Sampling ``ll_rx_ready`` combinationally leaves negative slack, and SRAM input hold needs about 14,000
       buffers.
     - ``ll_rx_ready`` is registered, and the SRAM clock pins are taken early on the tree.
     - bench ``rx_ready``; hold-buffer count of the clock-tree and shift-hold stages
   * - DR-13
     - medium
     - Clearing the enable flops asynchronously cuts a core clock pulse.
     - ``rst_n`` never clears the switch's flops asynchronously.
     - own check ``make test-reset-sweep`` (13 offsets across a high phase of ``lclk_hi`` on the netlist)
   * - DR-14
     - high
     - At full rate ``phy_rx`` is never idle, so a receive side that waits for idleness after a core reset never
       opens.
     - The receive side opens at the first ``phy_rx_sof`` after a bounded drain time.
     - bench ``resets`` (continuous ``phy_rx``, ``rst_n`` alone)
   * - DR-15
     - high
     - A link clock that stops with its enable set blocks the switch, and a parked link clock blocks ``scan_clk``.
     - Both link clocks must run during ``rst_n`` and after a rate change, and ``test_mode`` forces both link
       branches low.
     - bench ``rate``; own test ``make test-rate-switch``
   * - DR-16
     - medium
     - ``ll_rx_ready`` falling just before or during a flit loses beats uncounted, because the rule for later beats
       is not stated.
     - ``ll_rx_ready`` is permission to start a flit, read two cycles ahead, and a started flit is presented whole.
     - bench ``rx_ready``
   * - DR-17
     - high
     - Asynchronous reset assertion reaches the neighbours' synchronous logic and the switch's enable sampling
       edge.
     - The output valids and ready are cleared by a port reset that rises on an edge of the running link clock and
       is released on the core clock, and the switch's request is removed at its synchronizer input.
     - bench ``resets`` (outputs change on clock edges only)
   * - DR-19
     - medium
     - A returned flit whose sequence number is corrupted in the header, with its payload intact, was expected to
       miscompare in all 15 slots, as if it were compared with the history entry of the number it carries.
     - None needed. The flit fails its CRC, so its header is not trusted and it is not compared. Its record has
       ``evt_crc_err`` high and a zero mask, only ``RX_FLITS`` and ``RX_CRC_ERR`` count it, and the replay request
       names ``R + 1``.
     - bench ``replay``: flit 10 returns as 11 while 11 is outstanding, and gives one CRC-error record with sequence
       11 and a zero mask, no ``SLOT_ERR`` or ``RX_MISCOMPARE`` count and one replay request naming 10; own check
       ``make test-bench-cases`` (the same run fails on a checker that compares the flit)
   * - DR-20
     - high
     - TIMER 150, RETRY 0, one flit returned so that its verdict lands a cycle after the expiry that ends the run:
       the flit is retired (kind 0, ``RX_GOOD``) and then named in the loss record, counted in ``LOST``.
     - The window result loaded in the cycle in which the run's last expiry is decided is dropped, so the flit is
       out of the window. A replay request waiting for its slot is not sent in the cycle of a loss.
     - bench ``race_expiry`` (in the ``replay`` run)
   * - DR-21
     - medium
     - ``CTRL.CLEAR``, or a start, in the cycle after a counter's prescaler wrapped: the carry chosen in that cycle
       writes 1 into the cleared upper bits, and the counter reads 16 too high.
     - No carry is chosen in the cycle of a clear or start.
     - bench ``race_clear`` (in the ``apb`` run)
   * - DR-22
     - high
     - ``rst_n`` alone in test mode lets ``ll_tx_ready`` rise for a cycle and take a beat that is lost. At power-up
       from a random state the port valids and ready can stay high through the whole reset, since the switch may
       give no core clock.
     - ``ll_tx_ready`` is held low while the core reset is high. The switch's ``link_rst`` sets the port reset at a
       link clock edge, and the four port registers clear asynchronously from it.
     - bench ``reset_ready`` (in the ``resets`` run) and ``powerup_ports`` (in the ``powerup`` run); switch test
       (``link_rst`` timing)
   * - DR-23
     - high
     - ``presetn`` cuts a start after its request reached the core: the run starts with tag ``TAG`` + 1 while
       ``TAG`` stays, and the next run takes the same tag, so flits of the lost run are retired as its own.
     - ``TAG`` advances on every acknowledged start, whatever ``presetn`` did to the access.
     - bench ``tag_cut`` (in the ``reset_apb`` run)
   * - DR-24
     - low
     - A ``STATUS`` read in the cycle after R advances gives ``RETIRE`` after the advance and ``OUTSTANDING`` before
       it, so the two name a flit never sent.
     - ``OUTSTANDING`` is computed from the same cycle's R and sequence number.
     - bench ``status_pair`` (in the ``replay`` run)
   * - DR-25
     - high
     - ``phy_rate_sel`` 1, 0 and 1 again 7 to 12 ns later: a request already inside the other half's synchronizer
       is not seen, both enables are high for 1 to 2.7 ns and core clock phases are cut.
     - Each half has a busy flop over its whole request path, and its enable loads 1 only while the other half is
       seen idle.
     - switch test (``make test-clk-switch``): the excursion swept over 4 to 16 ns at eight phases, from either
       clock, with two bad cases
