Karakul-FEC interface
=====================

Karakul-FEC takes the four RS(544,514) FEC lanes of one 100GbE port from the PMA, aligns them into one
codeword stream, injects symbol errors into it and sends the result out on four transmit lanes. An
analyzer taps the stream before or after injection and counts and locates the symbol errors of every
codeword. It is configured over a 64-bit packet channel. This note gives what is seen at the ports and
in the registers, and is written so that the block can be verified from it. The structure of the design
is in the Karakul-FEC plan.

Ports
-----

Every data input and output is registered at the boundary in its own clock domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - recovered clock of each receive lane, 664.0625 MHz
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - reset of each receive lane, active low
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 40
     - ``rx_clkN``
     - PMA word of lane N, bit 0 received first
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock, 664.0625 MHz, any phase
   * - ``tx_rst_n``
     - in
     - 1
     - asynchronous
     - transmit reset, active low
   * - ``tx_data0`` to ``tx_data3``
     - out
     - 40
     - ``tx_clk``
     - transmit words in logical lane order, bit 0 sent first
   * - ``cfg_in_valid``, ``cfg_in_last``
     - in
     - 1
     - ``core_clk``
     - request beat valid, last beat of a request
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - request beat accepted when valid and ready are high
   * - ``cfg_in_data``
     - in
     - 64
     - ``core_clk``
     - request beat
   * - ``cfg_out_valid``, ``cfg_out_last``
     - out
     - 1
     - ``core_clk``
     - response beat valid, last beat of a response
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     - response beat taken when valid and ready are high
   * - ``cfg_out_data``
     - out
     - 64
     - ``core_clk``
     - response beat
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in test modes, where reset pins act without their synchronizers; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chain clock
     - scan chains: 0 to 3 receive lanes, 4 transmit, 5 to 15 core

The four receive clocks, the transmit clock and the core clock are asynchronous to each other. A
valid/ready transfer happens on a rising ``core_clk`` edge with valid and ready both high.

Codeword and lanes
------------------

Symbols are 10-bit elements of GF(2^10) with p(x) = x^10 + x^3 + 1, and the code has t = 15 with
generator roots alpha^0 to alpha^29 (IEEE 802.3, Clause 91.5.2.7). A codeword has 544 symbols at
positions k = 0 to 543 in transmission order, position k being the coefficient of x^(543-k). Bit 0 of a
symbol is sent first.

Position k is carried by FEC lane k mod 4. Each lane carries 34 words of 40 bits per codeword, and word m
of lane i holds positions 16m+i, 16m+4+i, 16m+8+i and 16m+12+i in bits 9:0, 19:10, 29:20 and 39:30. The
same order holds on the transmit lanes, in logical lane order: ``tx_dataI`` carries lane I.

The first codeword of every marker group (``MARKER_PERIOD`` codewords, 4096 after reset) is a marker
codeword (IEEE 802.3, Clause 91.5.2.6). Its first 320 bits on FEC lane i are the 64-bit alignment markers
of PCS lanes i, i+4, i+8, i+12 and i+16, in that order, each sent as M0, M1, M2, BIP3, M4, M5, M6, BIP7
with every byte least significant bit first. The marker values are those of IEEE 802.3, Table 82-2. The
block compares the 48 bits of M0 to M2 and M4 to M6 and ignores BIP3 and BIP7.

Receive lanes and alignment
---------------------------

The receive lanes may arrive in any order, with any bit offset within the 40-bit word, and with skew
between the earliest and the latest lane of up to 96 words (144 ns), or 17 x ``MARKER_PERIOD`` - 6 words
where that is less. Markers do not carry their group number, so a skew near the marker spacing could pair
markers of different groups. Each lane searches the 40 bit offsets in
turn for the marker of PCS lane 0, 1, 2 or 3 at a word boundary. It stays at one offset for
``MARKER_PERIOD`` x 34 + 34 words. A second marker of the same PCS lane exactly ``MARKER_PERIOD`` x 34 words
after the first locks the lane, and that PCS lane number becomes the lane's logical lane. A locked lane
that misses three expected markers in a row goes back to the search at the same offset. The search
starts with the word after the place of the third missed marker, so a lane that repeated a word finds
that marker at once.

When all four lanes are locked, to four different logical lanes, they start together at the newest
marker codeword that all four have verified, normally the one at which the last lane locked. From then on
they deliver one beat of 16 symbols whenever every lane has a word. The first codeword after the start is
a marker codeword with codeword index 0. A verified marker counts for the start only while it is at most W words
old, with W = 17 x ``MARKER_PERIOD`` + 4 words or 108 words where that is less, and at most 1.5 W core
cycles old, counted from the lane's read of the marker's first word. Both bounds hold from the cycle in
which the marker is verified. A marker also counts only if its lane verified it with at most 4 unread words
behind it, so a lane that reads out a backlog (after another lane's clock stopped, say) keeps lock and
waits for a marker that it reads as it arrives. If the lane clocks stop for longer, the start waits for
the next marker that all four verify. A loss of lock on any lane, a lane reset or a core reset stops the
stream, and alignment starts again.

A lane whose buffer holds 120 or more unread words has fallen too far behind the others. Its unread
words are discarded, it loses lock and searches again at the same bit offset, and the stream stops until
all four lanes are locked again. No unread word is overwritten before that. A lane that slips by a word
while locked keeps lock until it has missed three markers, and its words reach the stream until then.

When one lane clock stops, every other lane fills behind it. Only the lane that reaches 120 unread words
first gives up, together with any lane that reaches 120 within two core cycles of it. Once the stream has
stopped, the other locked lanes read and discard their words and keep their lock.

Injection
---------

The stream passes the injector on its way to the transmit lanes. Both modes can run at once, in which
case their error values are XORed. Every symbol of every beat can receive an error, markers included.

Statistical injection uses 16 generators, one for each symbol q of a beat (position 16m+q). Each is a
32-bit xorshift register that steps as ``x ^= x << 13; x ^= x >> 17; x ^= x << 5``. After a core reset
and after every write of ``STAT_SEED``, generator q holds (``STAT_SEED`` XOR C_q) OR 1, with
C_q = q x 0x9E3779B9 modulo 2^32. On every beat while ``STAT_EN`` is 1, symbol q receives the error value
x[29:20] (1 where that is zero) when x[19:0] is below ``STAT_RATE``, and then every generator steps once.
The generators hold while ``STAT_EN`` is 0. The per-symbol error probability is ``STAT_RATE`` / 2^20.

Burst replay XORs 512 beats of stored error values into 512 consecutive beats of the stream. Beat b of
the mask memory is the 160-bit value whose bits 32m+31:32m are in mask RAM m, word b of the ``MASK``
window of that RAM. Writing 1 to ``REPLAY`` arms a replay, which starts at the next beat that begins a
codeword and ends after 512 beats (15 codewords and 2 beats). ``ARMED`` clears when the replay starts
and ``RUNNING`` when it ends.

A replay that is running when the stream stops (a loss of lock or a lane reset) goes on with the beats
of the next alignment. Until they come it stays ``RUNNING``, so a disarm and every mask request get BUSY,
and only a core reset ends it.

Transmit lanes
--------------

The transmit lanes send zeros until the next beat to send begins a codeword and the read side sees 6
beats buffered (8 to 10 in fact, because its view of the write pointer arrives through a synchronizer).
The first codeword after an alignment start is sent as soon as the read side sees it, because the
aligner then delivers the words that the lanes buffered at the core rate and fills the buffer behind it.
They then send one beat per ``tx_clk`` cycle. The buffer holds 16 beats, and at every kind of start
(alignment, transmit reset, restart after an underflow) it takes at least 2 words (3.0 ns) of ``tx_clk``
phase movement either way without an underflow or overflow. If it runs empty, the
underflow is counted in ``TX_UNDERFLOW``, zeros are sent, and transmission restarts at a codeword
boundary once the read side sees 6 beats buffered again. A transmission that is running when the stream
stops (``STATUS`` ``ALIGNED`` clears) goes on with the buffered beats until the buffer runs empty, which
counts as an underflow. While the stream is stopped and the lanes send zeros, every buffered beat is
discarded, the start of a cut codeword included, so the next alignment run opens in an empty buffer. A run of dropped beats counts as one event, and a beat that
begins a codeword while the buffer is still full extends the run. If a beat arrives while the buffer is full, that beat and every
beat up to the next codeword start are dropped, and ``TX_OVERFLOW`` counts one event. After a start the
transmitted words are the received stream XOR the injected errors, in order, with nothing repeated.

Analyzer
--------

The analyzer takes the stream before injection (``TAP_POST`` = 0) or after it (``TAP_POST`` = 1). For each
codeword it computes the 30 syndromes, solves the key equation and searches the 544 positions for roots of
the error locator. A codeword is correctable with n corrected symbols (n = 0 to 15) when the LFSR length L
of its syndromes is n, the locator has degree n, and the search finds n roots at positions 0 to 543. Only
then does a pattern of 15 or fewer symbol errors give its syndromes. Any other codeword is uncorrectable. The counters of a codeword are
updated at most 80 core cycles after its last symbol reaches the analyzer. The analyzer takes one codeword
every 34 core cycles, which is faster than the line (one every 51.2 cycles), so ``SKIPPED_CW`` stays at zero
at 16 Chien positions.

.. list-table:: Counter updates per codeword
   :header-rows: 1

   * - Result
     - Counters incremented
   * - correctable, n = 0
     - ``TOTAL_CW``, ``HISTOGRAM0``
   * - correctable, n = 1 to 15
     - ``TOTAL_CW``, ``HISTOGRAMn``, ``CORRECTED_CW``, ``CORRECTED_SYMBOLS`` by n, ``LANE_ERRORSi`` by
       the number of error positions k with k mod 4 = i
   * - uncorrectable
     - ``TOTAL_CW``, ``UNCORRECTED_CW``

A log entry is written for every uncorrectable codeword while ``LOG_UNCORRECTABLE`` is 1, and for every
correctable codeword with n at or above the ``LOG_CONTROL`` threshold while the threshold is not zero.
Entries fill the log from entry 0 and logging stops when 256 entries are written. A codeword cut by a
stop of the stream is neither counted, in any counter including ``SKIPPED_CW``, nor logged.

.. list-table:: Log entry (256 bits, word w is bits 32w+31:32w)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - codeword index
   * - 35:32
     - n, 0 for an uncorrectable codeword
   * - 36
     - uncorrectable
   * - 37
     - logged by the threshold
   * - 10j+73:10j+64
     - position of error j (j = 0 to 14), in increasing position, 0 for j at or above n
   * - other bits
     - 0

Configuration channel
---------------------

Every request is a packet of 64-bit beats that ends with ``cfg_in_last``. It starts with a header beat.
A write carries one payload beat for each 32-bit word. Bit 63 is set in every header and clear in every
payload beat, so a payload beat is never taken for a header.

.. list-table:: Request header
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 (header flag)
   * - 62:48
     - signature, 0x4B46
   * - 47:44
     - opcode: 1 read, 2 write
   * - 43:40
     - tag, returned in the response
   * - 35
     - 0
   * - 34:32
     - number of 32-bit words minus one (1 to 8 words)
   * - 15:0
     - word address of the first word
   * - other bits
     - 0

Header bits 39:35 and 31:16 must be 0. A payload beat has bit 63 clear and the data word in bits 31:0,
and bits 62:32 are ignored. A read request is the header alone, with ``cfg_in_last`` set.

``cfg_in_ready`` falls after every accepted last beat and rises in the cycle after the last beat of the
response has been taken. After a core reset it rises as the reset ends, without waiting for the reset
notice to be taken, and a request taken meanwhile is answered after the notice. Register words of a
multi-word read are sampled in consecutive cycles, one word a cycle.

The block serves one request at a time and takes the next header only once the whole response has been
sent. Every response starts with a header beat. A read that succeeds is followed by one data beat for each
two words, word 2j in bits 31:0 and word 2j+1 in bits 63:32, with bits 63:32 zero after an odd last word.
Every other response is the header alone. ``cfg_out_last`` marks the last beat.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - signature, 0xCB46
   * - 47:44
     - opcode of the request, 0 for a reset notice or a dropped packet
   * - 43:40
     - tag of the request, 0 for a reset notice or a dropped packet
   * - 39:32
     - status
   * - 15:0
     - address of the request, 0 for a reset notice or a dropped packet
   * - other bits
     - 0

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - FORMAT
     - packet dropped: no header flag, bad signature, opcode or count, or last on the wrong beat
   * - 2
     - ADDRESS
     - a word of the range does not exist, has the wrong access, or breaks the rules of its window
   * - 3
     - BUSY
     - mask access while a replay is armed or running, or ``REPLAY`` write while one is running
   * - 4
     - RESET
     - reset notice

A rejected request has no effect. When more than one status applies, FORMAT comes before ADDRESS and
ADDRESS before BUSY. Every FORMAT response carries opcode, tag and address 0.

When a header is expected and the beat has no header flag, a wrong
signature, opcode or count, that beat and every beat up to and including the next ``cfg_in_last`` are
dropped, and one FORMAT response follows. The same holds for a write whose payload beat has bit 63 set,
and for a write whose ``cfg_in_last`` comes before or after its last payload beat. A read header
without ``cfg_in_last`` is dropped with every beat up to the next ``cfg_in_last``, headers included.

Registers and windows
---------------------

Addresses are word addresses. RC means read to clear. A request of N words at address a covers addresses
a to a+N-1, and every word of that range must exist and allow the access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B460100
     -
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x00000008
     - 0 ``TAP_POST``, 1 ``STAT_EN``, 3 ``LOG_UNCORRECTABLE``
   * - 0x0002
     - ``REPLAY``
     - RW
     - 0
     - a write arms (bit 0 = 1) or disarms (bit 0 = 0) and ignores bits 31:1; reads bit 0 ``ARMED``,
       bit 1 ``RUNNING``. ``ARMED`` clears when the replay starts, so the register reads 2 while it runs.
   * - 0x0003
     - ``STATUS``
     - RO
     -
     - 3:0 lock of each receive lane, 4 ``ALIGNED``, 5 ``TX_STARTED``, 15:8 logical lane of each
       receive lane (2 bits each, lane 0 in 9:8). ``ALIGNED`` can clear one cycle after the lock bit of
       a lane that loses lock, so one read can show ``ALIGNED`` set with a lock bit clear.
   * - 0x0004
     - ``MARKER_PERIOD``
     - RW
     - 4096
     - 12:0 codewords per marker group, 2 to 4096
   * - 0x0005
     - ``STAT_RATE``
     - RW
     - 0
     - 20:0 rate, 2^20 means every symbol
   * - 0x0006
     - ``STAT_SEED``
     - RW
     - 0x00000001
     - a write reloads the 16 generators
   * - 0x0007
     - ``LOG_CONTROL``
     - RW
     - 0
     - 3:0 threshold (0 off); writing 1 to bit 8 empties the log, bit 8 reads 0
   * - 0x0008
     - ``LOG_COUNT``
     - RO
     - 0
     - 8:0 entries written, 0 to 256
   * - 0x0009
     - ``COUNTER_CONTROL``
     - RW
     - 0
     - 0 ``HOLD``; writing 1 to bit 8 (``CLEAR``) sets the 27 statistics counters to 0, bit 8 reads 0
   * - 0x0010
     - ``TOTAL_CW``
     - RC
     - 0
     - codewords analyzed
   * - 0x0011
     - ``CORRECTED_CW``
     - RC
     - 0
     - codewords with 1 to 15 corrected symbols
   * - 0x0012
     - ``UNCORRECTED_CW``
     - RC
     - 0
     - uncorrectable codewords
   * - 0x0013
     - ``CORRECTED_SYMBOLS``
     - RC
     - 0
     - symbols corrected
   * - 0x0014 to 0x0017
     - ``LANE_ERRORS0`` to ``LANE_ERRORS3``
     - RC
     - 0
     - symbols corrected on FEC lane i
   * - 0x0018
     - ``SKIPPED_CW``
     - RC
     - 0
     - codewords the analyzer could not take
   * - 0x0019
     - ``TX_UNDERFLOW``
     - RC
     - 0
     - transmit underflows after a start
   * - 0x001A
     - ``TX_OVERFLOW``
     - RC
     - 0
     - transmit overflow events
   * - 0x0020 to 0x002F
     - ``HISTOGRAM0`` to ``HISTOGRAM15``
     - RC
     - 0
     - correctable codewords with n corrected symbols
   * - 0x1000 to 0x19FF
     - ``MASK``
     - RW
     -
     - burst replay values, 512 words per mask RAM
   * - 0x2000 to 0x27FF
     - ``LOG``
     - RO
     -
     - log entries, 8 words each

Fields not listed read as 0 and ignore writes. A ``MARKER_PERIOD`` outside 2 to 4096 is rejected with
ADDRESS. The whole 32-bit word must lie in that range. Counters are 32 bits wide and stop at
0xFFFFFFFF. New values of ``CONTROL`` fields take effect in the cycle after the write, in mid-codeword
if the stream is running. A ``TAP_POST`` change passes every beat to the analyzer once, from one tap or
the other, so the codeword in flight is counted as any other.

``MASK`` word 0x1000 + 512m + b is beat b of mask RAM m. A mask request must start at an even address,
cover an even number of words and stay within one mask RAM. Each even and odd pair is one 64-bit RAM word,
and the words of a mask write are written in address order once the whole request has arrived and
passed its checks. A core reset that arrives while those words are being written leaves a leading part of
them written, in address order, and no response is sent. ``LOG`` word 0x2000 + 8e + w is word w of entry e. A log
request reads exactly one whole entry (an address that is a multiple of 8, and 8 words). Mask and log
contents survive a core reset, and entries at or beyond ``LOG_COUNT`` read as whatever the RAM holds.

Counter interval
----------------

The 27 statistics counters are the registers from ``TOTAL_CW`` to ``TX_OVERFLOW`` (0x0010 to 0x001A) and
``HISTOGRAM0`` to ``HISTOGRAM15``. Reading them takes several requests, and a codeword that finishes between
two of them lands in some counters and not in others. ``COUNTER_CONTROL`` starts and stops all of them in one
cycle. An interval is normally taken as follows:

- Write 0x00000100. Every counter is set to 0 and counting starts.
- At the end of the interval, write 0x00000001. From then on no counter changes.
- Read the counters, in any order and any number of requests. Each read leaves its counter at 0.
- Write 0x00000000 to start the next interval, or 0x00000100 if some counters were not read.

A write of ``COUNTER_CONTROL`` takes effect in the cycle after the write, as a ``CONTROL`` write does. That
is the cycle before ``cfg_out_valid`` rises with the header of the write's response. ``HOLD`` keeps the
written bit 0 from that cycle until the next write of ``COUNTER_CONTROL`` or a core reset, so a write that
clears also sets or releases ``HOLD``. ``CLEAR`` acts in that one cycle and leaves no state. A write of
``COUNTER_CONTROL`` changes no other register. It can only be written alone, because ``LOG_COUNT`` below it is
read-only and 0x000A does not exist, but it can be read together with the registers below it (0x0008 to
0x0009, for example).

In every cycle in which ``HOLD`` is 1, no statistics counter takes an increment, and the events of that cycle
are never counted. An interval that starts with a clear and ends with a write that sets ``HOLD`` therefore
counts the events of every cycle from the cycle of the clear to the last cycle before ``HOLD`` takes effect.
Every counter of one codeword is updated in the same cycle, so a codeword is counted in all of its counters or
in none. The same holds for each ``SKIPPED_CW``, ``TX_UNDERFLOW`` and ``TX_OVERFLOW`` event. That cycle comes
at most 80 cycles after the last symbol of the codeword reaches the analyzer. A change of ``HOLD`` that takes
effect in cycle c therefore applies the old value to every codeword whose last symbol arrived before cycle
c - 80, and the new value to every codeword whose last symbol arrives in cycle c or later. The outcome of a clear,
a read and an increment in the same cycle is given under Requests that meet.

Only the statistics counters are affected. The event log, ``LOG_COUNT``, the injector and the transmit
lanes run on as before, so codewords that are not counted while ``HOLD`` is 1 are still logged. Resets of
the receive lanes and of the transmit side leave ``HOLD`` and the counters as they are.

``HOLD`` does not stop a counter from saturating within an interval. ``CORRECTED_SYMBOLS`` and each
``LANE_ERRORS`` counter can take 15 in one codeword, and every other counter at most 1. At the line rate of
one codeword per 51.2 ns (5440 bits at 106.25 Gb/s), an interval of up to 286,331,152 codewords
(14.660 s) leaves every counter below 0xFFFFFFFF. The next codeword with 15 corrected symbols can take
``CORRECTED_SYMBOLS`` to 0xFFFFFFFF, while ``TOTAL_CW`` needs 4,294,967,295 codewords (219.9 s). A counter
that reads 0xFFFFFFFF may have stopped, and its value is then a lower bound.

Requests that meet
------------------

- A counter read in the same cycle as an increment of that counter returns the value before the increment,
  and the counter then holds the increment alone, so no event is lost. A request for several counters
  reads them in address order in consecutive cycles. The table below gives every case with ``HOLD`` and
  ``CLEAR``. A clear never meets a read, because it acts in the cycle after its write and the block serves
  one request at a time.
- A mask request, or a write to ``REPLAY``, while a replay is running gets BUSY and changes nothing. A
  mask request while a replay is armed gets BUSY too. Writing 1 to ``REPLAY`` while armed, or 0 while not
  armed, has no effect. A disarm that meets the start beat of the replay in the same cycle wins, and the
  replay does not start.
- A log read in the same cycle as a log write waits one cycle, so the write goes first and the read returns
  the new entry if it is the one written.
- A log clear takes effect at the end of the write. A codeword result in the cycle of the write is tested
  against the threshold from before the write and is logged at entry 0 of the emptied log. A new threshold
  in the same write applies from the next cycle.
- A ``STAT_SEED`` write reloads the generators in the cycle it takes effect, and the beats after it use the
  new values. The beat in that cycle uses the old ones.
- ``MARKER_PERIOD`` is written while the receive lanes are held in reset. A lane counts words from its
  last marker, and when that count has already passed the new spacing, the lane expects no marker until
  the count wraps, 262,144 words (about 0.39 ms) later. A write while the lanes run can therefore leave a
  lane without an expected marker for up to 262,144 words, and it may or may not cost the lock.

.. list-table:: Statistics counter in one cycle (value before the cycle v, increment of the cycle i)
   :header-rows: 1

   * - ``HOLD``
     - Clear
     - Read
     - Read returns
     - Counter after the cycle
   * - 0
     - no
     - no
     -
     - v + i, stopping at 0xFFFFFFFF
   * - 0
     - no
     - yes
     - v
     - i
   * - 0
     - yes
     - no
     -
     - i
   * - 1
     - no
     - no
     -
     - v
   * - 1
     - no
     - yes
     - v
     - 0
   * - 1
     - yes
     - no
     -
     - 0

Resets
------

No port accepts a transfer while the logic behind it is in reset. Each reset pin is synchronized into its
own clock domain and acts synchronously. A pin is sampled only on rising edges of its own clock, so a
pulse between two edges, or one while that clock is stopped, is missed. Each reset pin must therefore be
held low across at least two rising edges of its running domain clock.

Each two-clock structure carries an "in reset" flag from each side to the other, and a side keeps its own
flag set after its reset ends until the other side has returned it. While either flag is seen, both sides
hold their pointers at zero, so a domain reset of any length, one cycle included, leaves both sides empty
before either moves again. The one exception is a receive lane after its own reset, which writes from
address zero at once so that its first word is kept, while the core side ignores the lane until the
handshake has ended.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every register and counter returns to its reset value, and the log becomes empty. ``HOLD`` returns to
       0, so the counters count from the end of the reset. ``cfg_in_ready``
       and ``cfg_out_valid`` fall in the same cycle as the internal reset. A request or response cut by
       the reset is lost. The first response after the reset is a one-beat reset notice with
       ``cfg_out_last`` set, which ends any response that the reset cut, and the receiver discards the
       packet that it ends. A request whose header arrives in the first cycle that ``cfg_in_ready`` is
       high is served. Every lane loses lock, and the transmit buffer empties. The transmit side learns of
       the reset through its own clock. In its first ``tx_clk`` cycles after the reset, or after
       ``tx_clk`` returns if it was stopped across the reset, the transmit lanes can still send up to
       three beats that were buffered before the reset, in order, before the zeros.
   * - ``rx_rst_nN``
     - Lane N empties its buffer and loses lock, the stream stops and alignment restarts. ``rx_dataN`` is
       ignored during the reset, and the first word after it is taken.
   * - ``tx_rst_n``
     - ``tx_data0`` to ``tx_data3`` are 0 during the reset. The transmit buffer empties, beats arriving
       meanwhile are dropped without being counted, and transmission restarts at a codeword boundary
       once the read side sees 6 beats buffered.
