Karakul-FEC plan
================

Karakul-FEC is one port tile of the conformance tester. It takes the four RS(544,514) FEC lanes of a
100GbE port from the PMA, aligns and deskews them into one codeword stream of 16 symbols per core cycle,
injects symbol errors into that stream and sends it out again on four transmit lanes. An analyzer taps
the stream before or after injection and decodes every codeword far enough to count and locate its
symbol errors. The tile is built in ASAP7 at a 1.0 GHz core clock, with about 50,000 cells and 11 SRAM
macros, and is hardened once and placed eight times on the chip.

This note is the specification of the structure, the floorplan and the clocking. What is seen at the
ports and in the registers is specified in the Karakul-FEC interface, and this note does not repeat it.

Codeword, lanes and markers
---------------------------

We take the code and the lane structure from IEEE 802.3, Clause 91 (Reed-Solomon Forward Error
Correction sublayer for 100GBASE-R PHYs) and the marker values from IEEE 802.3, Clause 82, Table 82-2.

- Symbols are 10 bits in GF(2^10) with p(x) = x^10 + x^3 + 1 and alpha = x. The generator polynomial
  has the roots alpha^0 to alpha^29, so t = 15 (Clause 91.5.2.7).
- A codeword has 544 symbols. Position k = 0 to 543 is the coefficient of x^(543-k) and is sent in that
  order, bit 0 of each symbol first. Positions 0 to 513 are message and 514 to 543 are parity.
- Position k travels on FEC lane k mod 4 (Clause 91.5.2.8). A lane carries 136 symbols, or 34 words of
  40 bits, per codeword.
- The first codeword of every marker group opens with 1285 bits of alignment markers (Clause 91.5.2.6).
  FEC lane i carries the whole 64-bit markers of PCS lanes i, i+4, i+8, i+12 and i+16, in that order, in
  its first 320 bits. The 5 pad bits that complete the 257-bit block follow the 1280 marker bits, so they
  are bits 0 to 4 of position 128, on lane 0.
- A marker is sent as M0, M1, M2, BIP3, M4, M5, M6, BIP7, each byte least significant bit first, where
  M4 to M6 are the complements of M0 to M2 (Clause 82, Table 82-2). The receiver compares those 48 bits
  and ignores the two BIP bytes, which this tile never checks.

The group is 4096 codewords in the standard. ``MARKER_PERIOD`` makes it a register (4096 after reset),
because a simulation cannot run 4096 codewords between markers.

Since 544 = 34 x 16, a codeword is exactly 34 beats of 16 symbols, and beat m holds positions 16m to
16m+15. Word m of every lane belongs to beat m, so a beat is one word from each lane.

Line rate
~~~~~~~~~

Each lane delivers 40 bits per 1.506 ns cycle of its 664.0625 MHz recovered clock, which is 106.25 Gb/s
for the port. A codeword of 5440 bits therefore lasts 34 lane cycles, or 51.2 ns, which is 51.2 core
cycles. The core stream is valid in 34 of every 51.2 cycles, about two cycles of three.

Alignment
~~~~~~~~~

Each lane searches for a marker of PCS lane 0 to 3 at one of the 40 bit offsets of its 40-bit word,
confirms it by a second marker one group later at the same offset, and then knows its logical lane from
the marker it found. The deskew then holds every lane just before its next marker codeword, and the four
lanes start together once all four are locked to different logical lanes. The rules and counts are in
the Karakul-FEC interface.

Our lock is simpler than the alignment lock of a standard receiver (Clause 91.5.3.1), on purpose.

- A standard receiver gives up its alignment when uncorrectable codewords keep arriving. This tile keeps
  its lock, because the analyzer has to count such codewords rather than lose them.
- The search tries one bit offset per ``MARKER_PERIOD`` x 34 + 34 words, so the worst search at 4096
  codewords takes 40 x 4097 x 34 lane words, or 8.4 ms. That is acceptable for a tester that locks once
  per link.
- BIP3 and BIP7 are not checked, so the tile reports no BIP errors.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - receive lane (4)
     - ``rx_clkN``
     - input register, write pointer, deskew RAM write, Gray pointer crossing
   * - aligner
     - ``core_clk``
     - four lane readers, marker search and lock, 80-to-40 bit alignment, deskew, lane reorder
   * - injector
     - ``core_clk``
     - 16 xorshift generators against ``STAT_RATE``, burst replay from the mask RAMs, outgoing register
   * - transmit FIFO
     - ``core_clk`` and ``tx_clk``
     - 16 entries of 161 bits, written on the core clock and read on ``tx_clk``, lane output registers
   * - syndrome
     - ``core_clk``
     - 30 syndromes, 16 symbols a cycle, 30 x 16 constant multipliers
   * - key equation
     - ``core_clk``
     - reformulated inversionless Berlekamp-Massey solver, 46 processing elements, one iteration a cycle
   * - Chien search
     - ``core_clk``
     - ``CHIEN_POSITIONS`` roots tested a cycle, root count, positions and per-lane counts
   * - tally and logger
     - ``core_clk``
     - counters, 0-to-15 histogram, event log in two log RAMs
   * - configuration
     - ``core_clk``
     - packet decoder, registers, RAM access, response encoder, reset notice

The stream between units is registered by its sender and carries 160 bits of data, a valid bit, a
codeword-start bit, a marker-codeword bit and a 32-bit codeword index. The injector XORs its errors into
every symbol of every valid beat, markers included. The transmit lanes send the injector output in
logical lane order, symbol-aligned, so the tile passes markers through and a receiver downstream can
lock to them.

The key-equation solver is the reformulated inversionless Berlekamp-Massey algorithm of Sarwate and
Shanbhag ("High-speed architectures for Reed-Solomon decoders", IEEE Transactions on VLSI Systems,
2001). Its 3t+1 = 46 identical processing elements update in one cycle, and the error locator comes out
of elements 15 to 30 after 2t = 30 iterations, with no inversion on the way. The solver's k register
ends at 30 - 2L, which gives the LFSR length L of the syndromes, and L travels with the locator to the
Chien search. A codeword is correctable with n corrected symbols when L = n is at most 15, the locator
has degree n and the search finds exactly n roots at positions 0 to 543. Any other codeword is
uncorrectable, including a locator of lower degree than L, which no pattern of 15 or fewer errors gives. The analyzer needs no error values, so there
is no Forney stage.

Area by unit
~~~~~~~~~~~~

The estimate below is before scan insertion, clock tree and repair. XOR2 cells in ASAP7 are 0.13 to
0.17 um2, so the XOR trees of the syndrome unit and the multipliers set the area.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Basis
   * - key equation
     - 18,000
     - 92 GF multipliers of about 200 gates, 46 x 20 state bits, update muxes
   * - syndrome
     - 12,000
     - about 20,000 XOR2 before sharing of the constant multipliers
   * - Chien search
     - 6,000
     - 16 x 15 constant multipliers and the root count
   * - aligner
     - 5,000
     - four 40-bit barrel shifters and marker comparators
   * - injector
     - 5,000
     - 16 x 32 generator bits, rate comparators, replay holding registers
   * - transmit FIFO
     - 3,500
     - 16 x 161 storage bits and the 16:1 read mux
   * - tally and logger
     - 3,000
     - 27 counters of 32 bits and the entry assembly
   * - configuration
     - 2,000
     - decoder, registers, response buffer
   * - receive lanes
     - 600
     - 4 x 40 input bits and pointers
   * - total
     - 55,100
     - about 8,300 um2 at 0.15 um2 per cell

``CHIEN_POSITIONS`` is the only sizing parameter. Going from 16 to 12 positions removes about 2,000
cells, so it serves to bring the count closest to 50,000 after the first synthesis and is not meant to
absorb a larger miss. If the count is far from the estimate, the estimate is corrected, and no logic is
added or removed to reach a size.

Pipeline and cycle budgets
--------------------------

The analyzer is a chain of stages, each double-buffered at its input, so a stage can take the next
codeword while the one before is still being worked on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles per codeword
     - Latency after the last beat
   * - syndrome
     - 34 (one beat a cycle)
     - 2 to hand the set on
   * - key equation
     - 32 (load, 30 iterations, unload)
     - 32
   * - Chien search
     - ceil(544 / ``CHIEN_POSITIONS``), 34 at 16
     - 34
   * - tally and logger
     - 1
     - 6 to the counter update
   * - total
     - one codeword every 34 cycles
     - 2 + 32 + 34 + 6 = 74

The bound that the analyzer asserts on every codeword is 80 cycles at 16 positions and 92 at 12, linear
in between (80 + 3 x (16 - ``CHIEN_POSITIONS``)). At 12 positions the Chien search takes 46 cycles, so the
latency is 2 + 32 + 46 + 6 = 86 against 92, and the analyzer takes a codeword every 46 cycles.

The line delivers a codeword every 51.2 cycles, so the analyzer keeps up at any setting from 12 to 16
positions. No set waits in a buffer, the 92-cycle bound holds at 12 positions and ``SKIPPED_CW`` stays
at zero in line traffic. In the throughput run, where every clock runs at the core rate and beats arrive
every cycle, a codeword arrives every 34 cycles. At 16 positions no stage is slower than that, so no set
waits in a buffer and the bound still holds. Below 16 positions the Chien search falls behind in that
run. At 12 positions a locator that finds the search busy waits in its buffer for up to 44 cycles, so its
codeword is counted up to 128 cycles after its last symbol. Only a locator that finds the buffer full is
skipped and counted in ``SKIPPED_CW``, which is one codeword in four. The first codeword that waits is
counted 96 cycles after its last symbol, so the analyzer's latency assertion stops that run at 12
positions. The bench measures the interval from counter reads in that run.

Memories
--------

Every macro sits behind a wrapper. The kit's single-port models drive unknown data after any edge with
``ce_in`` low, so no RAM output is used after the cycle that follows its read. The kit's two-port model
has the wrong ports, so the project writes its own.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - D0 to D3
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - deskew and clock crossing, one per lane, written on ``rx_clkN`` and read on ``core_clk``
   * - M0 to M4
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - burst replay masks, 32 bits of the 160-bit beat in each macro
   * - L0, L1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - event log, bits 127:0 of an entry in L0 and 255:128 in L1

Deskew
~~~~~~

A deskew RAM holds one 40-bit lane word per entry (bits 63:40 masked). Its 128 words last 192.8 ns of a
lane. The specified skew tolerance is 96 words (144.6 ns) between the earliest and the latest lane,
because the earliest lane waits in its RAM for the latest. The other 32 words cover the crossing. The
write pointer reaches the core through two flops (up to 3 words), the read pointer goes back for the
overflow check (another 3), and the reader pipeline holds 2, which leaves 24 words (36 ns) of margin.

Marker age
~~~~~~~~~~

A verified marker counts for the start while it is at most W words old by its lane's write pointer and
its lane's timer is at most ``marker_time`` = W + W/2 core cycles. The timer starts when the lane reads
the marker's first word, two words before the record, so that a lane clock that stops inside a marker
delays the record but not the age, and both bounds apply from the cycle of the record. With 96 words of
skew at 1.0 GHz the ratio bench leaves 7 cycles of the time bound at ``MARKER_PERIOD`` 6 and 10 cycles at
8 and 32, and 6 and 8 words of the word bound, so at period 6 the time bound now nearly governs.

A marker also counts only if its lane verified it with at most 4 unread words. After a stop of the
stream the locked lanes read out their backlog at the core rate, and a start from a marker found in that
backlog sends the backlog on at the core rate, faster than the transmit FIFO drains it. Such a lane keeps
lock and waits for a marker that it reads as it arrives.

Masks
~~~~~

The five mask RAMs hold 5 x 256 x 64 bits, which is 512 beats of 160 bits, or 15 codewords and 2 beats.
Bits 32m+31:32m of every beat live in macro m, and two beats share one 64-bit word, the even beat in the
low half. Each macro is therefore read once every two valid beats. The high half is captured in a 32-bit
holding register per macro at the read and used on the odd beat, because the RAM output is unknown a
cycle later. Replay advances only on valid beats and starts on a codeword-start beat.

Configuration writes a mask word in a cycle without a replay read. A mask access while a replay is armed
or running is refused (BUSY), so the word under a running replay never changes.

Log
~~~

The two log RAMs hold 256 entries of 256 bits at one address. A log read copies the whole entry into the
response buffer in one RAM read, and the response beats come from that buffer, so a held
``cfg_out_ready`` cannot expose the unknown RAM output. Logging has priority over a configuration read in
the same cycle, and the read then waits one cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - ``core_clk``
     - 1000 MHz
     - chip PLL, spine leaf at the southwest corner
     - everything except the two rows below
   * - ``rx_clk0`` to ``rx_clk3``
     - 664.0625 MHz
     - PMA, recovered per lane, asynchronous
     - lane input register, deskew RAM write side
   * - ``tx_clk``
     - 664.0625 MHz
     - loop-timed to lane 0, unknown phase, asynchronous
     - transmit FIFO read side, lane output registers

The modes are ``func`` and ``scan_shift``. In ``scan_shift`` every clock pin is a scan clock at 100 MHz.
Every data port is registered at the boundary in its own domain.

Each domain has its own active-low reset pin (``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``,
``tx_rst_n``). Every pin is synchronized into its domain by two flops, asserted and released on the
domain clock, and acts synchronously, because no ASAP7 scan flop has an asynchronous reset.
``test_mode`` bypasses the synchronizers so that the pins control reset during test. A clock-gated bank
takes its gate enable as its own enable OR the domain reset, so the synchronous reset always reaches it.

The configuration ports drop ``cfg_in_ready`` and ``cfg_out_valid`` in the same cycle as the internal core
reset, because ready and valid are the registered values ANDed with not-reset. A packet cut by a core
reset is lost in both directions. Every request beat carries a header flag in bit 63 and every header
carries a fixed signature, so after a reset the rest of a cut request is dropped and answered with one
error response, and a header in the first cycle after reset is served. The first response after every
core reset is a one-beat reset notice with ``cfg_out_last``, which closes a response that the reset cut.

Reset handshake
~~~~~~~~~~~~~~~

Every two-clock structure (each deskew RAM and the transmit FIFO) carries a handshake in both directions,
built from one ``karakul_reset_handshake`` on each side.

- Each side sets its own "in reset" flag from its synchronized reset.
- The flag stays set after the side's reset ends until the peer has synchronized it and returned it
  through a second synchronizer.
- While its own flag is set, or while it sees the peer's flag, a side holds its pointer at zero and
  ignores the peer's pointer.

Take a one-cycle reset of the tx domain while the FIFO is half full. The read pointer goes to zero with
the reset and the tx flag is set. The core sees the flag two to three core cycles later, returns it as
its echo and zeroes its write pointer in the next cycle. The tx side keeps its flag, and ignores the
write pointer it sees, until the echo has come through its synchronizer, and it clears the flag one cycle
after that. The zeroed write pointer leaves one core cycle (1 ns) after the echo and passes three
synchronizer stages, one more than the flags, so a pointer that a reset throws back never reaches the peer
before the flag that makes the peer ignore it. The tx side goes on ignoring the write pointer for two tx
cycles after it clears its flag, which covers the core cycle between echo and zero and one edge that takes
the pointer partly old. Both pointers are therefore zero before either side moves again, for a reset of
any length as the domain sees it. The core drops beats, uncounted, while it holds its pointer, and the
read side restarts as after any empty FIFO. The same sequence runs the other way for a core reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Result
   * - ``core_rst_n``
     - every core register and counter returns to its reset value, mask and log RAM contents stay, every
       lane drops lock, the FIFO empties through the handshake, the lanes send the beats that the tx side
       reads before the flag reaches it and then zeros until it starts again, the first response is the
       reset notice
   * - ``rx_rst_nN``
     - lane N clears its input register and write pointer and ignores ``rx_dataN``, its deskew RAM empties
       through the handshake, the lane drops lock and the stream stops until all four lanes are locked
   * - ``tx_rst_n``
     - ``tx_data0`` to ``tx_data3`` are zero, the FIFO empties through the handshake, beats arriving in the
       meantime are dropped uncounted, the analyzer is not affected

Transmit FIFO
-------------

The FIFO has 16 entries of 160 data bits and a start bit, stored in flops written on the core clock. The
read side on ``tx_clk`` sends zeros until it starts, and discards entries without the start bit at the
head until then. It starts when the entry at its read pointer is a codeword start and its synchronized
view of the occupancy reaches the start level of 6, or at once when that codeword opens an alignment
run. Once started it reads one entry per ``tx_clk`` cycle.

While the stream is stopped, the read side also discards start entries, so that it empties the FIFO
of whatever it had not begun to send. It learns of the stop from the aligner's run flag, which crosses in
two flops. Without this, a transmit reset followed by a stop can leave the start and the first few beats
of a cut codeword below the start level. The next run's flag would then let the read side begin at that
old start, and the aligner's burst would fill the FIFO behind it to 15 of 16 entries. A stop lasts at
least until every lane has locked again, which is far longer than the few ``tx_clk`` cycles the discard
takes.

The write and read rates are equal on average. The core stream follows the latest lane, and all lanes and
``tx_clk`` come from the same far-end clock, so occupancy only moves with phase. Four terms move it. The
figures are in beats, one beat being one ``tx_clk`` cycle of 1.506 ns.

- Write pointer seen late by the read side. Three synchronizer flops, the Gray decode and the start
  register make the read side's view about 3 beats old, so a line-rate start holds 8 to 10 entries.
- Read pointer seen late by the write side. Three core flops and the full register make the write side's
  view about 3 reads old, so the write side sees about 3 more entries than there are.
- Write jitter. A beat leaves the aligner when all four deskew RAMs hold a word, which the core learns on
  a core clock edge through the pointer synchronizers. That places each write up to one beat early or
  late against an even schedule.
- Lane wander. The core writes with the latest lane and ``tx_clk`` reads with lane 0. If the latest lane's
  delay shrinks against lane 0 by w words, the core writes w extra beats and occupancy rises by w. If it
  grows, occupancy falls by w.

Starts come in two kinds. After a transmit reset or an underflow the beats arrive at the line rate, and
the start level alone sets the occupancy. After an alignment start the aligner first delivers the words
that the lanes buffered while it waited, at the core rate, so the FIFO keeps filling for a while after
reading starts. A level that suits one kind then leaves the other off centre (a level of 3 held about 7
entries after an alignment start but 5 to 6 after a transmit reset, which underflowed 2.3 ns early). The
write side therefore marks the first codeword start of each alignment run, the flag crosses in two flops,
one fewer than the write pointer, so the read side sees it ahead of its entry, and that codeword is read
as soon as it is seen. The burst then settles the occupancy at 9 to 11 entries, close to the 8 to 10 of a
line-rate start. The tolerance at each kind of start is in the verification notes, and it is at least 2
words (3.0 ns) either way everywhere. Deeper margins need a deeper FIFO, at 2,600 flops for each further
16 entries.

A lane whose clock runs at the core rate never drains a backlog, so with lane clocks at 1.0 GHz (the
bench's throughput run, not a line rate) an alignment start has no burst and holds only 4 entries.

Beyond those margins the FIFO fails in a defined way.

- Underflow. If the read side finds the FIFO empty when a read is due after the start, it counts the
  event in ``TX_UNDERFLOW``, sends zeros and returns to the not-started state, so it restarts on a
  codeword boundary at the start level. A lone word is never inserted into the stream.
- Overflow. If a beat finds the FIFO full by the write side's view, that beat and every beat up to the
  next codeword start are dropped, and ``TX_OVERFLOW`` counts one event. No unread entry is overwritten,
  and the output continues at the next codeword start. When the drop lasts longer than the FIFO takes to
  drain, the read side also underflows and restarts as above.

Floorplan
---------

Outline
~~~~~~~

Macro area is 7,444 um2 (4 x 280.9 + 5 x 702.2 + 2 x 1404.5). Standard cells come to about 8,200 um2 at
synthesis and about 10,000 um2 after scan flops, clock tree, hold buffers and taps. At the required 52%
utilization, counted as standard-cell area (taps included, fill and decap excluded) plus macro area over
core area, the core needs 17,444 / 0.52 = 33,546 um2, which is 183 um on a side. We take 185 x 185 um
(aspect ratio 1.0), which gives 51% at the estimate and leaves room for the count to grow by 2%. The
outline is set again from the first synthesis, and the positions below scale with it.

At RTL freeze the routed run P8 held 12,314.7 um2 of standard cells with taps, so 52% with the macros
asks for a core of 37,997 um2, about 194.9 um square. Releases 1.0 to 1.2 derived the outline from each
synthesis: the mapped cell area plus the scan twins of every flop, 5% more for repair, tree and hold
buffers (what P8 added after synthesis), the taps, and the macros, all over 0.52. That gave a core of
193.54 x 196.56 um and, with the 2.16 um margin, a die of 197.86 x 200.88 um (39,746 um2).

Every tile on the chip takes that slot, so the outline is now fixed. ``flow/lib/outline.tcl`` takes the
die from the block setup, the macro places are a table of those lower-left corners and orientations, and
every signal pin takes the layer and shape of release 1.3's abstract. The floorplan check still holds
utilization at placement to 0.49 to 0.525.

Macros
~~~~~~

All macro pins are on the left edge in M4. Every macro faces a channel of at least 15 um with its pin
edge, in orientation R0 (pins west) or MY (pins east), because narrower rows get no tap cells. Positions
are the lower-left corners in a 185 x 185 um core.

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Orientation
     - Faces
   * - D0
     - 0.00
     - 151.40
     - MY
     - channel x 8.36 to 24.36
   * - D1
     - 24.36
     - 151.40
     - R0
     - channel x 8.36 to 24.36
   * - D2
     - 40.00
     - 151.40
     - MY
     - channel x 48.36 to 64.36
   * - D3
     - 64.36
     - 151.40
     - R0
     - channel x 48.36 to 64.36
   * - M0
     - 85.00
     - 143.00
     - MY
     - channel x 101.72 to 117.28
   * - M2
     - 85.00
     - 101.00
     - MY
     - channel x 101.72 to 117.28
   * - M1
     - 117.28
     - 143.00
     - R0
     - channel x 101.72 to 117.28
   * - M3
     - 117.28
     - 101.00
     - R0
     - channel x 101.72 to 117.28
   * - M4
     - 117.28
     - 59.00
     - R0
     - channel x 101.72 to 117.28
   * - L0
     - 134.00
     - 0.00
     - MY
     - channel x 150.72 to 168.28
   * - L1
     - 168.28
     - 0.00
     - R0
     - channel x 150.72 to 168.28

- The deskew row sits flush with the north edge, under the receive pins, in two pairs that face 16 um
  channels. The lane readers of the aligner sit in those channels and just south of the row.
- The mask RAMs form two columns that face one 15.6 um channel. The injector and its outgoing
  register sit in that channel, at the RAM pins, which keeps the mask read path short.
- Stacked mask RAMs stand 1.08 um apart. Abutted, the lowest M4 pin of the upper RAM lies closer to
  the obstruction of the lower one than the M4 spacing rule allows, and the router was left with one
  spacing marker at each of the three joints (run P7). The table gives the plan's positions, and the
  flow lowers M2 by one gap and M4 by two.
- The log pair sits flush with the south and east edges. L0 abuts M4 along x = 134 for y 59 to 84,
  back to back, so no sliver of rows is left between them.
- Every macro has a 2 um placement halo. The strip between D1 and D2 (x 32.72 to 40.00) is left for
  routing and buffers.

Logic regions
~~~~~~~~~~~~~

- Aligner under the deskew row, between x 0 and 80.
- Syndrome unit at the stream tap, west of the mask columns and south of the aligner.
- Key-equation array north of the centre, in one compact region of about 50 x 50 um, so that the
  replicated ``delta0`` and control registers reach their processing elements over short wires.
- Chien search and tally south of the array, logger next to the log channel.
- Configuration on the east edge between the log pair and the transmit region (y 86 to 140).
- Transmit region in the northeast (x 137 to 185, y 140 to 185) with the FIFO read side and the output
  registers under the transmit pins. The FIFO storage sits just west of it, beside the injector.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Span
   * - receive lanes
     - 168
     - north, M5
     - x 0 to 92
   * - transmit lanes
     - 162
     - north, M5
     - x 122 to 185
   * - configuration in and out
     - 134
     - east, M4
     - y 86 to 140
   * - ``core_clk``, ``core_rst_n``
     - 2
     - west, M4
     - at the southwest corner
   * - scan and test
     - 34
     - south, M5
     - x 0 to 60

Pins are placed at 0.384 um (eight M5 or M4 tracks), so the 134 configuration pins need 51.5 um of the
54 um band, and the transmit pins reach west over M1, whose obstructions stop at M4. Macros, pins, halos
and blockages are placed by scripts that find their objects by query.

Timing plan
-----------

Path budget
~~~~~~~~~~~

At SS, 0.63 V, 100 C a core path has about 920 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - -30
   * - flop setup at SS
     - -25
   * - 5% OCV on about 250 ps of launch and capture branch that is not shared
     - -25
   * - available to the path
     - 920

Data delays are derated by 5% on top, so a path may hold about 876 ps of logic at SS. Long paths are
fixed in the RTL until placed timing at SS, with scan flops, clock gates, OCV and uncertainty, is within
5% of the period.

Critical paths
~~~~~~~~~~~~~~

Three paths set the clock, and all three sit in the north, 300 to 370 um of tree away from the corner
where the clock enters.

- Key-equation loop. The leading discrepancy ``delta0`` is a multiplier operand in all 46 processing
  elements, and its zero test together with k >= 0 selects about 470 update muxes. The loop closes in
  one cycle and cannot be pipelined. The RTL replicates ``delta0`` and the control registers, one copy
  per group of elements, and the array is placed compactly.
- Mask read. RAM clock to output, half-word select against the holding register, XOR into the data,
  outgoing symbol register. The registers sit at the RAM pins.
- Deskew read. RAM clock to output, 80-to-40 bit alignment, 4:1 lane mux, stream register.

.. list-table:: Estimates at SS (ps)
   :header-rows: 1

   * - Step
     - Key-equation loop
     - Mask read
     - Deskew read
   * - launch (clock to output)
     - 45
     - 240 (RAM, derated)
     - 240 (RAM, derated)
   * - fan-out of ``delta0`` and control
     - 150
     -
     -
   * - logic
     - 350 multiply, 25 XOR, 40 mux
     - 35 select, 50 XOR
     - 150 alignment, 50 lane mux
   * - wire
     - 30
     - 40
     - 60
   * - total, with 5% on the logic
     - 675
     - 370
     - 515

The loop sets the clock with about 245 ps to spare. The RAM paths have more margin on paper, but their
clock-to-output rests on typical-only macro models derated by 10%, so every figure that rests on them is
an estimate and they get scheduled offsets as well.

Clock tree and scheduled offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the southwest pin and runs on an M6/M7 trunk with a double-width rule to the
middle of the die, then through a balanced tree to the sinks. The budget is 350 ps of insertion to every
core sink at SS, offsets included, and we aim at 300 ps. That is about 110 ps of trunk over the 185 um to
the centre, 130 ps of balanced tree over the other 185 um to the northeast corner, and 60 ps through the
clock gates and leaf buffers. Skew among core flops stays within 80 ps apart from scheduled offsets.

Every register hangs on a leaf of at most 16, driven either by a leaf buffer or by a clock gate, so every
leaf sits one cell below the bottom of the tree. A gated bank larger than one leaf gets a copy of its gate
on the same enable for each further leaf. A gate that drove leaf buffers would put one cell more on its
branch, and the tree would then be balanced to those branches, with delay cells on every other leaf. A
gated group whose registers spread more than 24 um either way is cut once into its two clusters (along its
longer side), because across such a spread the leaf's wire, not its load, sets the arrival of the last
register.

The taps are balanced with delay cells twice. The tree stage brings them together on placement estimates,
and once setup repair has placed its cells, the design is routed globally and every tap is brought again
to the latest register tap that has no delay cell, each SRAM tap to that less its offset, in rounds that
reroute what they change. On run P36's tree the placement estimate misjudged the branches by up to 40 ps,
while the global-route estimate followed each tap's routed arrival with a standard deviation of 3.9 ps,
about 45 ps late throughout. Hold is then repaired on the same global routes.

The lane and transmit trees come from the tree builder, with every buffer that drives registers moved to
the centre of its registers. They are held to 45 ps of clock pin slew at TT on placement wires before
anything is built on them, which leaves room under the 60 ps limit for routing.

Offsets are early only. Each RAM clock pin is taken off the tree before it is built and hung on it
afterwards, higher up, by at most 100 ps. An early RAM clock gives the read paths that time, and it also
eases the 50 ps input hold of the RAM, because the registers that launch into the RAM are clocked later
than the RAM samples. No register is clocked late. A late offset in the north would start from about
300 ps of base insertion, pass the 350 ps limit, and open a hold window of up to 200 ps against an early
RAM that the RAM's 196 ps clock-to-output at FF cannot cover. If placed timing shows that a late offset
is unavoidable, it is capped at 350 ps minus that sink's base insertion.

Every offset costs hold margin at FF, which is paid from the hold-buffer budget of 8% of cell area (about
800 um2). The flow admits the kit's HB delay cells for hold repair, and every routed run reports the
hold-buffer share and a table of every offset with its path and its slack at SS and FF.

Each ``rx_clkN`` tree serves its lane's input register and the write clock of its deskew RAM, and the
``tx_clk`` tree serves the northeast corner. Those trees are small and have no insertion limit of their
own, but their ports are timed against the clock pin (600 ps input on the receive lanes, 750 ps output on
the transmit lanes), so their insertion counts against those budgets.

Power grid
----------

The grid has M1 and M2 followpin rails, M5 and M6 straps, and M8 and M9 straps at the top. The block
supply pins are the M9 straps, and signals stay on M1 to M7. M5 straps cross every SRAM's M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Direction
   * - M1, M2
     - 0.018
     - 0.54 (every row boundary)
     - horizontal
   * - M5
     - 0.12
     - 5.4
     - vertical
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.544
     - 21.6
     - vertical
   * - M8
     - 1.6
     - 21.6, and one more pair 4 um below the north edge
     - horizontal
   * - M9
     - 1.6
     - 21.6
     - vertical

The budget is 2.5% static drop per rail. We take it at 0.63 V, the smaller figure, which is 15.8 mV. The
tile is one flat level, so the whole budget is spent between its M9 pins and the cell rails.

The load is 40 mW of macros at the stated powers (5 x 4 mW, 2 x 6 mW, 4 x 2 mW) and an estimated 30 mW of
logic and clock, which the workload run will replace. The densest spot is a log RAM, 6 mW over 1,404 um2,
which is 6.8 uA/um2 at 0.63 V, and we size for that density everywhere. Layer resistances are the kit's,
with M8 and M9 taken at the M7 value because the kit gives none, which overstates their drop.

.. list-table:: Worst drop per rail (estimate)
   :header-rows: 1

   * - Part
     - mV
   * - M1/M2 rails over 5.4 um between straps
     - 0.2
   * - via stacks from M2 to M5
     - 0.5
   * - M5 over 10.8 um between M8 straps
     - 2.1
   * - via stacks from M5 to M9, 8 cuts per layer
     - 2.5
   * - M8 over 21.6 um between M9 straps
     - 1.7
   * - total
     - 7.0

That leaves more than half of the 15.8 mV budget. The signoff power-grid check measures the real figure,
and it rests on typical-only SRAM powers, so it is an estimate until then.

Scan
----

Scan is full. Mux-D scan flops are swapped in at synthesis and the chains are stitched after placement,
each chain within one clock domain, so no lockup latches or clock muxes are needed. Once the tree is
built, each chain is reordered so that it visits the flops of one clock leaf together. A shift path
inside a leaf has almost no skew, and only the steps between leaves can need a hold buffer. ``scan_en`` is the
test enable of every clock gate, and ``test_mode`` bypasses the reset synchronizers. While shifting,
``scan_en`` is timed like a scan input, 4 ns before and 0 ns after the mean register clock of each chain
clock, so the change between shift and capture is checked at every scan and clock-gate enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (estimate)
   * - ``scan_in[0]`` to ``scan_in[3]``
     - ``rx_clk0`` to ``rx_clk3``
     - about 75 each
   * - ``scan_in[4]``
     - ``tx_clk``
     - about 190
   * - ``scan_in[5]`` to ``scan_in[15]``
     - ``core_clk``
     - about 8,500, balanced to about 770 per chain

The FIFO storage is written on the core clock, so its 2,576 flops are on core chains. At 100 MHz a core
chain shifts in about 7.7 us. The scan shift simulation runs through every chain.

Reference model
---------------

The Python model in ``model/`` follows this note and the Karakul-FEC interface: field arithmetic,
encoding, marker codewords, lane words with skew, swap and bit offsets, the injector, the solver, the
Chien search, counters and log entries. ``python3 model/test_model.py`` runs its self-test, and
``python3 model/make_cases.py`` writes the cases in ``tests/cases/`` that the testbench reads.

Speed grade at 1,100 MHz
------------------------

The 1,100 MHz grade (``karakul_fec_1100``) is a second implementation of release 1.3 with ``core_clk`` at
0.909 ns. It is built from the sources of commit 073e220, which are the frozen RTL of release 1.2 with
the counter interval patch, before the decoder, lane reader, transmit FIFO and tap mends of the current
sources. Its figures below are of that RTL, and ``make signoff`` at that commit rebuilds it. It must drop into the slots of the 1.0 GHz tile, so it keeps that tile's die (197.86 x
200.88 um), core, pins and pin order, macro places and orientations, power grid and clock entry at the
southwest corner. The lane and transmit clocks, the scan shift clock and every other budget stay as they
are, utilization included. The macro powers of the IR-drop budget are taken 10% higher (4.4, 6.6 and
2.2 mW), because the core-side macro ports run 10% faster.

Function
~~~~~~~~

The grade carries release 1.3's function. Its sources are a copy of the frozen sources with the counter
interval patch (``eco/counter_interval.patch``) and then the grade's own patches in ``grade/``, so that
``COUNTER_CONTROL`` is synthesized in and not added by ECO. The 1.0 GHz sources, flow inputs and
releases are not changed. The one grade patch is ``grade/marker_time.patch``, which follows from the
clock ratio below.

Outline and pins
~~~~~~~~~~~~~~~~

The grade's floorplan does not derive the outline from synthesis. ``flow/lib/outline.tcl`` takes the
die from the grade's block setup, the macro places are a table of release 1.2's lower-left corners and
orientations, and every signal pin takes the layer and shape of release 1.3's abstract. The utilization
target of the 1.0 GHz tile holds: the floorplan check allows 52.5% of the core at placement, and the
grade's synthesis is release 1.3's patched netlist, 10,775 um2 of cells before scan.

Path budget
~~~~~~~~~~~

At SS a core path has about 830 ps, 90 ps less than at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 909
   * - setup uncertainty
     - -30
   * - flop setup at SS
     - -25
   * - 5% OCV on the branches that are not shared
     - -25
   * - available to the path
     - 829

At 1.0 GHz the tally's counters, the key-equation loop and the configuration-to-injector rate compare
were nearest the wall. The outline is fixed and the floorplan check leaves some 60 to 110 um2 of cell
area, so the means of closure cost almost no area. In order, they are SLVT swaps within the footprint on
failing paths (the 35% share allows far more than the 1.1% used at 1.0 GHz), sizing paid for by
downsizing cells with slack, tighter placement of the tally and the key-equation array, and last,
synthesis for the target within the cell-area ceiling. The RTL is changed for speed only where a report
shows a path that these means cannot close, as a grade patch.

Clock tree, offsets and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree, offsets and repair are those of the 1.0 GHz tile. The key-equation loop is a self-loop
through its discrepancy registers, so launch and capture move together and skew cannot help it. The RAM
read paths had at least +278 ps of setup slack at SS with their early offsets of 58 to 74 ps. Offsets
therefore stay early and on the RAM clock pins only. A late offset is not planned. If a report calls for
one, it is first specified here, in the tree stage's bounds, in the clock report and in the offset table,
within 350 ps of insertion at SS (release 1.2's core sinks arrive at 283.0 to 329.1 ps).

Every SLVT cell is a hold risk at FF, and hold is paid from the 8% buffer budget, whose area also counts
against the outline. The pre-route hold margin is the 1.0 GHz tile's 10 ps, set from the measured change
over routing, and the routed ECO mends what routing leaves.

The clock pin slew targets at TT are tighter than the 1.0 GHz tile's. Every clock, ``core_clk`` included,
is held to 45 ps at placement, and the routed ECO lists pins over 55 ps, under the 60 ps limit. Run P30
signed off with 60.8 ps on two transmit FIFO entry gate copies, whose 14 and 15 registers spread over
about 30 x 30 um, because the FIFO places its flops by bit and not by entry. A gated leaf whose registers
span more than 24 um on either side is therefore halved once. That keeps the tree at four levels (at most
768 taps) and is set in the grade's clock file only.

The split puts gate copies up to 50 um from their gates on the same ``scan_en`` branch, and the routed
wires of those branches are more than twice as slow as the placement estimate (363 ps against 163 ps
at SS in run P32). The grade's routed ECO therefore gives every signal pin over 288 ps on the extracted
parasitics, which is the 320 ps limit less the 10% repair margin, a buffer of its own net at the pins'
centre.

Clock ratio
~~~~~~~~~~~

The 1,100 MHz grade runs ``core_clk`` at 0.909 ns and keeps the four lane clocks and ``tx_clk`` at
664.0625 MHz (1.5058 ns). A lane word lasts 1.657 core cycles instead of 1.506, and a codeword lasts
56.3 core cycles instead of 51.2. The core stream is valid in 34 of every 56.3 cycles, about three
cycles of five.

No frequency tolerance is specified for any clock. The lanes and ``tx_clk`` come from one far-end clock and
cannot drift against each other. An offset of 100 ppm against the core clock would move every figure
below by less than 0.02 core cycles, so we leave it out. Lane phases are arbitrary. We cover them by
counting, for each crossing, the most edges of one clock that can fall into one cycle of the other. One
lane or tx cycle holds at most 2 core edges, as at 1.0 GHz, and one core cycle holds at most one lane or
tx edge.

Counts of lane words, beats or tx cycles keep their meaning at the grade. Counts of core cycles that
stand for core work keep their margin in cycles. Only counts of core cycles that stand for lane time
become shorter, by 9%, and the marker time is the one among them that runs out.

.. list-table:: Ratio-dependent constants
   :header-rows: 1
   :widths: 16 14 24 16 16 14

   * - Constant
     - Where
     - Assumption
     - Margin at 1.0 GHz
     - Margin at 1.1 GHz
     - Verdict
   * - ``marker_time``, W + W/2 core cycles
     - ``karakul_aligner``, settings
     - the marker of the earliest lane still counts when the latest lane, at the skew limit, records
       its own
     - 15.0 ns (15 cycles), and the word bound W governs with 6 words (8 above period 6)
     - 0.9 ns (1.0 cycle) at ``MARKER_PERIOD`` 6, 2.8 ns at 5, 3.6 ns at 7 and above
     - change to W + W/2 + W/8
   * - ``marker_time``, upper limit
     - ``karakul_aligner``, settings
     - a marker of a lane whose clock has stopped expires before another lane locks at the next group
     - 2.2 ns
     - 7.5 ns, and 3.9 ns after the change
     - holds
   * - ``marker_window`` W (108, or 17 x ``MARKER_PERIOD`` + 4)
     - ``karakul_aligner``, settings
     - a lane rewound to its marker stays below the overflow level, counted in words
     - 10 words
     - 10 words
     - holds
   * - deskew depth 128 and ``OVERFLOW_LEVEL`` 120
     - ``karakul_lane_reader``
     - 96 words of skew plus the crossings fit, and a lane flushed at 120 unread words is flushed before
       its writer reaches 128
     - 24 words over the skew, flush within 6 core cycles (4.0 words)
     - 24 words over the skew, flush within 6 core cycles (3.6 words)
     - holds
   * - lane read rate, one word a core cycle
     - ``karakul_lane_reader``
     - each reader outruns its lane
     - 0.664 words a cycle
     - 0.604 words a cycle
     - holds
   * - ``search_limit``, ``MARKER_PERIOD`` x 34 + 34 words
     - ``karakul_aligner``, settings
     - the dwell is counted in words read
     - 8.4 ms worst search
     - 8.4 ms worst search
     - holds
   * - analyzer interval, 34 cycles (46 at 12 positions)
     - ``karakul_chien`` (``SEARCH_CYCLES``)
     - no stage is slower than the line
     - 17.2 cycles (5.2)
     - 22.3 cycles (10.3)
     - holds
   * - ``LATENCY_BOUND``, 80 cycles (92 at 12 positions)
     - ``karakul_analyzer``
     - 74 cycles (86) of pipeline, with no set waiting in a buffer
     - 6 cycles
     - 6 cycles (the bound is 72.7 ns)
     - holds
   * - ``START_LEVEL`` 3 and ``POINTER_STAGES`` 3
     - ``karakul_tx_fifo``
     - the read side counts tx cycles, and the write side's view of the read pointer and its jitter
       count core cycles
     - 1.5 words (2.3 ns) early after a transmit reset, 2.7 words (4.0 ns) late after an alignment start
     - not measured apart from the ratio bench, whose restart case fails
     - misses 2 words after a transmit reset
   * - ``hold_delay``, 4 core cycles
     - ``karakul_lane_reader``
     - the lane cycle between echo and zeroed pointer spans at most 2 core edges, and the flag register
       covers a partial capture
     - 2 cycles (2.49 ns)
     - 2 cycles (2.13 ns)
     - holds
   * - ``tx_hold_delay``, 2 tx cycles
     - ``karakul_tx_fifo``
     - the core cycle between echo and zeroed pointer spans at most one tx edge, plus one edge for a
       partial capture
     - 0.51 ns
     - 0.60 ns
     - holds
   * - ``core_hold_delay``, 2 core cycles
     - ``karakul_tx_fifo``
     - the tx cycle between echo and zeroed pointer spans at most 2 core edges
     - 0.49 ns
     - 0.31 ns
     - holds, with no edge left for a partial capture at either speed
   * - underflow toggle, ``POINTER_STAGES`` core flops
     - ``karakul_tx_fifo``
     - each toggle level lasts longer than 2 core cycles
     - 6.0 ns against 2.0 ns
     - 6.0 ns against 1.8 ns
     - holds

Marker time
^^^^^^^^^^^

A verified marker counts for the start while it is at most W words old, and for ``marker_time`` + 1
core cycles after it is recorded. At 1.0 GHz the time bound of 1.5 W cycles is almost exactly W words of
lane time. The word bound then governs, and the latest lane may trail the earliest by about W - 4 words,
because a marker is already about 4 words old when it is recorded. That is 6 words over the skew limit
at periods up to 6 and 8 words above.

At 1.1 GHz the same count covers only 0.906 W words and the time bound governs. The worst period is 6,
not the largest one, because W is 106 there while the skew limit is still 96 words (144.6 ns). The
marker counts for 160 cycles (145.4 ns), which leaves 0.9 ns over the skew limit. The sampling of the
two write pointers on core edges can take up to one core cycle of that, so no margin is left. A lane that
misses its partner's marker once misses it in every group, because the skew repeats, and the lanes then
stay locked without ever starting.

The grade therefore computes ``marker_time`` as W + W/2 + W/8, each term rounded down (175 cycles at
W = 108, 172 at W = 106, 61 at W = 38). The sum is 8 bits wide and registered as before, and the change
adds a third term to its adder and no flop. The time bound then covers 0.98 W words, the word bound
governs again, and the time bound leaves at least 12.7 ns (14 cycles) over the skew limit at every
``MARKER_PERIOD``.

The time bound also has an upper limit. A lane whose clock stops just after it records a marker keeps
that marker young in words, and a lane that locks one group later must not pair with it. The shortest time
between the two records is the marker spacing less the skew limit, which is W + 2 words for periods up to
6. The new count stays at least 3.9 ns below that at 1.1 GHz. At 1.0 GHz it would pass it by up to
10.4 ns, so the change belongs to this grade alone.

The grade's copy of the Karakul-FEC interface gives the time bound as W + W/2 + W/8 core cycles. The
grade's own bench (``make grade-ratio-bench``) runs 96 words of skew at ``MARKER_PERIOD`` 6, 8 and 32,
with the lanes out of order and at several bit offsets, at 0.909 ns and at 1.0 ns as a control. Without
the patch it measured 158 to 159 cycles between the earliest and the latest lane's record at 0.909 ns
against a limit of 160 at period 6, one cycle of margin, and 15 cycles at 1.0 ns. Note that the locked
testbench's stopped-clock case still ages a marker by 1.5 W + 16 cycles, which is only a few cycles past
the grade's count.

Reset handshake and FIFO
^^^^^^^^^^^^^^^^^^^^^^^^

A side of a two-clock structure zeroes its pointer one of its own cycles after it raises its echo, and the
peer holds a few of its own cycles past the handshake to let the zero through. A pointer that a reset
throws back is not a Gray step, so one capture edge can take some of its bits old and some new (a partial
capture), and only the next edge is sure to take the zero.

- The lane reader holds 4 core cycles, against at most 2 core edges in a lane cycle. Its pointer crosses
  in two stages, one fewer than in the FIFO, so a partial capture takes no cycle of the hold. It would run
  short only above 2.66 GHz.
- The tx side of the FIFO holds 2 tx cycles, against at most one tx edge in a core cycle and one for a
  partial capture. The faster core clock widens this margin.
- The core side of the FIFO holds 2 core cycles, against at most 2 core edges in a tx cycle, and it
  would run short above 1.33 GHz. It has no edge left for a partial capture at either speed. The write
  side uses the read pointer only for its full test, and after a core reset no beat reaches the FIFO
  until all four lanes have locked again, which takes at least one marker group. We keep the value.

The read side of the transmit FIFO counts tx cycles and does not change. On the write side the view of
the read pointer (three core flops and the full test) is at most 3.6 ns old instead of 4 ns, and the write
jitter is one core cycle of 0.909 ns. Both gains add to about 0.45 ns (0.3 beat) on the upper side, which
is less than a word, so the start level of 3 stays and the wander limits are close to those of that RTL
at 1.0 GHz, where a restart after a transmit reset underflowed 2.3 to 2.7 ns early and an alignment start
overflowed 4.0 to 4.5 ns late. ``test=line_rate`` at 0.909 ns runs the same wander steps.
