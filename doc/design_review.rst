Karakul-FEC design review
=========================

The plan was reviewed against the requirements before design work started, by working concrete cases
through it and recomputing its budgets. R1 to R10 came from the first review and R11 to R14 from a second
one. Every fault below was shown with a failing case, and the plan and the Karakul-FEC interface now
carry the fix. The last column names the bench run (``test=``), flow run or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Cells were budgeted at 6,000 um2 for about 50,000 cells, 0.12 um2 a cell. ASAP7 XOR2 cells are
       0.13 to 0.17 um2, and the syndrome XOR trees, the 92 GF multipliers and over 5,000 scan flops alone
       exceed 6,400 um2. A 160 x 160 um core would have been 69% utilized.
     - serious
     - Area estimated by unit, about 55,000 cells and 8,300 um2 before scan, tree and repair, about
       10,000 um2 after. Core near 185 x 185 um, set again from the first synthesis.
       ``CHIEN_POSITIONS`` is a fine adjustment only.
     - first synthesis (area report by unit), floorplan check script (utilization and aspect ratio of
       the placed design)
   * - R2
     - The macro arrangement did not fit. M3 (x 63.4 to 111.9, down to y 76) overlapped L0 and L1 (from
       x 111.6, up to y 84), and M4 had no legal place.
     - serious
     - Positions restated for the 185 um core: deskew row in the northwest, two abutted mask columns
       facing one channel, log pair in the southeast, transmit region in the northeast.
     - floorplan check script (overlap, orientation, pin-facing channel width), signoff placement and
       macro checks
   * - R3
     - A late capture offset of 100 ps on a north register at 300 ps of base insertion reaches 400 ps,
       over the 350 ps limit. Against an early RAM clock it opens a 200 ps hold window that the RAM's
       196 ps clock-to-output at FF cannot cover.
     - serious
     - Offsets are early only, by tapping each RAM clock pin higher in the tree. A late offset, if one is
       ever needed, is capped at 350 ps minus that sink's base insertion.
     - offset table script (path, insertion and slack at SS and FF of every offset), insertion script
       over every core sink
   * - R4
     - About 870 RAM input pins carry 50 ps of hold at every corner. With the stock list of cells not to
       use, which excludes the HB delay cells, each needs about five BUFx2, some 300 um2, a third of the
       8% hold-buffer budget before scan and ordinary skew.
     - serious
     - Early RAM clocks ease the RAM input hold. The flow admits the HB delay cells for hold repair.
     - hold-buffer share script on every routed run, against 8% of cell area
   * - R5
     - A mask RAM is read once per two beats, but the kit model drives unknown data after any edge with
       ``ce_in`` low, so the odd beat XORed unknown or stale data into the stream. A configuration write
       in the free cycle could also change the word under a running replay.
     - serious
     - The high half is captured in a 32-bit holding register per macro. Replay advances on valid beats
       only and starts on a codeword-start beat. A mask access while a replay is armed or running gets
       BUSY.
     - ``test=replay`` (stream with gaps, checked symbol by symbol, also on the netlist),
       ``test=protocol`` (mask access during a replay)
   * - R6
     - Four log response beats taken from ``rd_out`` are unknown once ``ce_in`` falls, for example while
       ``cfg_out_ready`` is held low.
     - minor
     - The whole 256-bit entry is copied into the response buffer in one read. Logging wins a same-cycle
       conflict, and the read waits one cycle.
     - ``test=log_backpressure``
   * - R7
     - With reads starting at the first visible FIFO entry, a late write leaves the reader empty, and a
       zero word goes out on all lanes. That slips the framing by 40 bits per lane, usually inside the
       marker group.
     - serious
     - Reads start at a start level that covers the synchronizers and the write jitter. An underflow
       after the start is counted, zeros are sent, and reading restarts on a codeword boundary.
     - ``test=line_rate`` (lane skew, rx and tx phase offsets, every transmit word checked),
       ``test=reset_core`` (``TX_UNDERFLOW`` read back after a reset)
   * - R8
     - ``cfg_in_ready`` was registered, so the beat at a core reset edge was accepted and lost. After the
       reset the rest of the cut packet was read as a header.
     - serious
     - Ready and valid are ANDed with not-reset. Headers carry a fixed signature. After a reset a header
       is served at once, and any other beat is dropped up to the next ``cfg_in_last`` with an error
       response. A cut packet is lost in both directions.
     - ``test=reset_core`` (reset during a request and during a response, then a request in the first
       cycle after the reset)
   * - R9
     - During a reset the bank enables and ``scan_en`` are 0, so gated clocks never pulse and the
       synchronous reset never loads. Counters and generators keep old values, and an all-zero generator
       locks up.
     - serious
     - A bank's gate enable is its own enable OR the domain's synchronized reset.
     - ``test=reset_rx``, ``test=reset_tx``, ``test=reset_core`` (each reset alone in mid-traffic),
       four-state reset check in Icarus, netlist simulation from a random state
   * - R10
     - The stated 940 ps for a core path left out flop setup and OCV on the clock tree.
     - minor
     - Restated as 920 ps, with data derated by 5%. The key-equation loop, about 675 ps derated, still
       fits.
     - placed timing at SS, signoff timing at SS and FF
   * - R11
     - A log read has sent two of its four beats when ``core_rst_n`` is asserted, and the rest is lost.
       The management network is not reset and still has the packet open. The next register response
       carries ``cfg_out_last``, so the network sees one three-beat packet. The log reader gets wrong data
       and the register reader waits forever.
     - serious
     - The first response after every core reset is a one-beat reset notice (status RESET, opcode and tag
       0) with ``cfg_out_last`` set. It closes a cut response or stands alone, and the receiver discards
       the packet that it ends.
     - ``test=reset_core`` (reset while a log response is half accepted, then a register read that must
       arrive as its own packet after the notice)
   * - R12
     - A one-cycle ``tx_rst_n`` pulse zeroes the read pointer. The tx side leaves reset while it still sees
       the old write pointer, takes it as occupancy, starts and reads. When the zeroed write pointer
       arrives the pointer difference is wrong for good, and a later real empty FIFO sends old beats as
       data before the underflow is seen.
     - serious
     - Each side keeps its "in reset" flag after its own reset until the peer has returned it through a
       second synchronizer. While either flag is seen, both sides hold their pointers at zero and ignore
       the peer's pointer, and each side goes on ignoring it for a few of its own cycles afterwards (four
       in a lane reader, two on each side of the FIFO). The FIFO's pointers pass three synchronizer
       stages, one more than the flags.
     - ``test=reset_tx`` and ``test=reset_rx`` (one-cycle pulses at swept phases in mid-traffic, every
       word checked), signoff clock-domain crossing check
   * - R13
     - With 8 entries and a start at half full, about 7 entries are held when the read side starts. If the
       latest lane's delay then shrinks by two words (3 ns), the core writes two extra beats, an unread
       entry is overwritten and the lanes skip eight beats mid-codeword. Nothing is counted and nothing
       restarts.
     - serious
     - 16 entries and a start level of 3 as the read side sees it (about 7 entries in fact), which the
       line-rate run shows tolerates 3 words of wander either way. A level of 6 overflowed at 2 words, as
       the plan records. A write that finds the FIFO full is dropped with every beat up to the next
       codeword start, and ``TX_OVERFLOW`` counts one event.
     - ``test=line_rate`` (latest lane's delay stepped both ways during the run, ``TX_OVERFLOW`` and
       ``TX_UNDERFLOW`` checked against the model, every transmit word checked)
   * - R14
     - A core reset cuts a mask write. The sender offers the next 64-bit mask word when ``cfg_in_ready``
       returns, and a mask word can hold any value, including the signature with a valid write command and
       address. It is then served as a header, and the following mask words land in registers or another
       RAM.
     - serious
     - Bit 63 flags a header and is never set in a payload beat. A payload beat carries 32 data bits, so a
       64-bit mask word takes two beats and no payload can look like a header.
     - ``test=reset_core`` (reset during a mask write whose payload words each decode as a valid header),
       ``test=protocol`` (payload beat with bit 63 set gets FORMAT)

Counter interval ECO
--------------------

The counter interval of release 1.3 was reviewed in the same way, against the signed-off interface, RTL,
ECO stage and sign-off configuration. The bench cases named below came with the ECO's patch
(``eco/counter_interval.patch``) and are now part of the testbench, since the sources carry the counter
interval. The flow runs named for E2 to E4 belong to the ECO stage (``make counter-eco``, ``make
eco-signoff``), which runs at commit 073e220. The routed ECO met
setup and hold from run P26 on (``runs/014_counter_eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The register bank decodes only the low three address bits, so writing 0x00000001 to
       ``COUNTER_CONTROL`` at 0x0009 also lands in ``CONTROL`` at 0x0001, where it sets ``TAP_POST`` and
       clears ``STAT_EN`` and ``LOG_UNCORRECTABLE``.
     - serious
     - The upper twelve address bits are checked ahead of the bank and the low four inside it, so every
       write select covers the whole word address.
     - ``test=protocol`` (six ``COUNTER_CONTROL`` values, every writable register read back unchanged),
       the register check of every run (0x0008 to 0x0009 served); equiv and rtl in the ECO's sign-off
       (run P26: 6 of 6 and 7 of 7 passed)
   * - E2
     - Two new flops stitched into a core chain of 880 make the scan check fail, because its monitor takes
       each chain's length from the base's chain report, and a flop stitched into the nearest chain adds
       shift steps between clock leaves, which cost P10 its hold buffers.
     - serious
     - Each new flop joins the chain next to a flop on its own clock leaf, and the ECO stage writes the
       chain report again.
     - ``make scan-check`` and its fault case on the ECO database, hold-buffer share (run P26: both
       passed, with chains 9 and 11 one flop longer in the rewritten chain report)
   * - E3
     - The routed repair of release 1.1 locks only cells whose master and place are unchanged, so a
       resized start cell can move, which [frozen] placement refuses. It also routes again every net
       beside a changed cell (1,819 nets for 52 cells in P11), so a target of only the changed nets
       cannot hold.
     - serious
     - The ECO's repair locks every start cell and only adds cells or swaps a cell within its footprint.
       The target for rerouted nets counts the neighbours that the router takes again.
     - [frozen] in the ECO's configuration, cells and nets against the ECO's targets in its run record
       (run P26: ``frozen`` 6 of 6 and ``goals`` 7 of 7 passed)
   * - E4
     - ``make signoff`` at another thread count rebuilds a base that differs from the signed-off one, and
       a clean rebuild of release 1.1 at the same thread count missed hold at FF and clock slew at TT, so
       the ECO could edit a database that never signed off.
     - serious
     - Release 1.2 pins the thread count and CPU set in the Makefile, and its routed ECO repeats until
       setup and hold are met. The ECO runs only on a base that signs off and matches release 1.2's
       recorded figures.
     - runs P17 and P18, two clean rebuilds of release 1.2 that signed off; run P19, a rebuild whose
       sign-off failed only on the order of the SDC views' derates, which ``make release-base-check``
       refused, and which the views script now fixes; run P28, the release run of 1.3, whose base signed
       off with P17's figures before the ECO stage ran
   * - E5
     - With 15 corrected symbols in every codeword at line rate, ``CORRECTED_SYMBOLS`` saturates after
       about 14.7 s while ``TOTAL_CW`` counts on, so a long interval reads a low ratio with no flag.
     - minor
     - The interface gives the longest interval without saturation (286,331,152 codewords, 14.660 s).
     - the reference model's self-test (saturation inside an interval, then a clear). No bench case
       reaches it, since a counter cannot be preloaded and the bench would need 286 million codewords.

Speed grade at 1,100 MHz
------------------------

The 1,100 MHz grade of release 1.4 was reviewed in the same way, against the plan, the grade's limits and
the signed-off tile's records, floorplan check, clock scripts, bench and RTL. The grade's targets named
below run at commit 073e220.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The grade must drop into the 1.0 GHz tile's slots, but the floorplan script derives the outline
       from each synthesis, and the floorplan check allows 52.5% against release 1.2's 52.2%, while SLVT
       synthesis, sizing and hold buffers all add area (P9's setup repair after the tree added 256 um2).
     - serious
     - The outline, macro places and pin shapes are fixed values (``flow/lib/outline.tcl`` and the
       grade's block files). Closure takes area-neutral means first, and synthesis for the target only
       within the cell-area ceiling. Every grade run reports utilization at placement.
     - the floorplan check with utilization on every grade run (run P29: 50.9% at placement, P33: 0.523), the
       drop-in check of the grade's abstract against release 1.3's (``make check-dropin`` and its
       fault case), the die-area goal in the grade's sign-off
   * - S2
     - Skew cannot help the paths that set the clock: the key-equation loop is a self-loop through its
       discrepancy registers, the RAM paths already have at least +278 ps at SS, and the tree stage,
       clock report and plan refuse late offsets. At 1.0 GHz the tally counters and the loop were nearest
       the wall.
     - serious
     - Offsets stay early and on the RAM clock pins. The closure goes to the tally, the loop and the
       rate compare. A late offset, if a report calls for one, is specified first in the plan, the tree
       bounds, the clock report and the offset table.
     - placed timing at 0.909 ns by unit in the first grade run (run P29: -152.2 ps at placement, 834 of
       1,200 failing endpoints in the tally, met at global route), clock report and offset table on the
       grade's routed database (run P33: insertion 276.1 to 322.6 ps, skew 46.5 ps at SS)
   * - S3
     - Built from release 1.2's RTL, the grade would refuse a ``COUNTER_CONTROL`` write with an address
       error, so it would not be a drop-in for release 1.3.
     - serious
     - The grade is synthesized from the copy with the counter interval patch, which is locked beside
       the testbench.
     - the grade's bench (20 of 20), coverage and mutants at 0.909 ns on the patched copy, equiv and rtl
       against the patched RTL in the grade's sign-off
   * - S4
     - At the 1.657 clock ratio a verified marker stays usable for 97.8 lane words against the 96-word
       skew tolerance, and no bench run skews a lane past 88 words. The FIFO start level and the reset
       hold delays also assume the 1.0 GHz ratio.
     - serious
     - The plan works out every ratio-dependent constant for the grade. The marker time becomes
       W + W/2 + W/8 core cycles in the grade's patch (``grade/marker_time.patch``), and the others hold.
     - the grade's ratio bench at 0.909 ns and 1.0 ns (``make grade-ratio-bench``): 96 words of skew at
       three marker periods, the marker expiry case at the grade's count and the line-rate FIFO wander
       pass. Its FIFO restart case fails at both
       periods and is listed in ``signoff/pending``.
   * - S5
     - A release command for the grade alone would leave no single ``make signoff`` that rebuilds every
       level, which is how the block is signed off.
     - serious
     - ``make signoff`` builds the base, the ECO and the grade in sequence, ``make grade-signoff`` serves
       the grade alone, and CI adds the grade's design, bench and ratio checks and its constraints.
     - ``make signoff`` from a clean checkout at the release commit. Run P35 at 38b41e3 failed at its base
       (``runs/017_release_run_p35.rst``), and the run at 073e220 has not been made.
   * - S6
     - The grade's limits kept the 1.0 GHz macro powers, though the core-side macro ports run 10% faster.
     - minor
     - The grade's locked limits scale the macro powers by 1.1 (4.4, 6.6 and 2.2 mW).
     - sign-off ``ir`` on the grade's database (runs P30 and P33: passed, 1.79% in P33)

Four RTL mends
--------------

The mends of the decoder failure test, the marker age, the transmit FIFO start and the tap switch were
reviewed in the same way, against the requirements, the interface and plan and the RTL change, with
directed simulations of the reviewer's own. The decoder and tap mends held in every case tried (196
syndrome cases at 12 and 16 positions against a plain Berlekamp-Massey, and the old and new injectors
side by side for 200,000 cycles in each of three traffic densities).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run that covers it
   * - M1
     - Every clock at 1.0 GHz (the throughput run's clocking) and a one-cycle ``rx_rst_n2`` in
       mid-traffic. The other lanes keep 7 to 57 unread words, a reader at one word a cycle never gains
       on its writer, so no lane verifies a marker within 4 words and the stream never restarts (STATUS
       0x630F). The sources before the mend realigned.
     - minor
     - Open. Lane clocks run at 664 MHz, where every backlog drains. The catch-up test should apply to
       the start as a whole (the smallest backlog among the four lanes) rather than to each lane.
     - none yet
   * - M2
     - A transmit reset, then a lane reset that stops the stream with 2 to 4 beats of a codeword in the
       FIFO. The next alignment run's start flag lets the read side begin at that stale start entry, so
       the cut codeword is sent glued to the new marker codeword with no zeros between. The sources
       before the mend did the same with 2 beats stranded.
     - minor
     - While the stream is stopped, the read side discards every entry it has not begun to send, start
       entries included, so the next run opens in an empty FIFO. The cut codeword is dropped.
     - ``test=reset_tx`` (transmit reset, then a stop of every lane and a new alignment, with 2 words of
       ``tx_clk`` wander either way after each start)
   * - M3
     - The interface's ``tx_rst_n`` row still gave the old start level of 3 beats.
     - minor
     - The row gives 6.
     - the interface
