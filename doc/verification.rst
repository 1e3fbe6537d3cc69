Karakul-FEC verification
========================

The top-level testbench ``karakul_fec_tb`` drives the real ports of ``karakul_fec`` and checks every
output against expectations that it builds from the Karakul-FEC interface. It does not look inside the
design. Twelve runs, selected with ``+test=NAME``, cover normal traffic, the injector modes, the log, the
three reset domains and the configuration channel. Together they take about 18 s of Verilator time.

Bench structure
---------------

The bench is three files in ``tb/``:

- ``karakul_tb_pkg.sv`` holds the sizes, register addresses, packet formats, marker values and the
  xorshift generator.
- ``karakul_line_model.sv`` is the class ``karakul_line_model``. It encodes codewords, places the
  markers, adds line errors, models the injector and keeps the expected counters and log.
- ``karakul_fec_tb.sv`` holds the clocks, the lane drivers, the transmit checker, the configuration
  master with its response monitor, and the runs.

Stimulus
~~~~~~~~

Each source codeword is encoded in the bench with RS(544,514) over GF(2^10), p(x) = x^10 + x^3 + 1 and
generator roots alpha^0 to alpha^29. The generator polynomial is built at time zero. Every
``MARKER_PERIOD``-th codeword is a marker codeword with the markers of PCS lanes 0 to 19. Line errors
are added at known positions, and marker codewords keep positions 0 to 128 clean unless a run damages a
marker on purpose. The uncorrectable run sends the reference codewords of ``tests/cases`` instead.

The four FEC lanes go to the receive pins in a swapped order, each late by a whole number of words and a
bit offset of 0 to 39 bits. Each ``rx_clkN`` and ``tx_clk`` has its own phase. The core clock period
comes from ``+period_ns``. The lanes and the FIFO can be held by dropping the same number of edges on
every lane clock and on ``tx_clk``, which leaves every word in place and stops the stream in
mid-codeword. Dropping edges on some clocks only steps the lane delays against each other.

A lane clock can also stop while its far end goes on, as when a recovered clock drops out. The words
sent during the stop are then lost, and the lane resumes at the word the far end is sending. ``tx_clk``
can drift against the lanes by a given number of picoseconds per cycle, applied in whole picoseconds, and
every clock can take a one-off phase step.

Two runs change the line in mid-run. Every lane is held in reset while the marker period, the error plan
and the skew change, and the lanes leave reset once every pin carries the new line, with bit offset 0.

The bench programs ``MARKER_PERIOD`` while the lanes are still in reset, because a lane that finds a
marker at the reset value of 4096 waits 139,264 words for the next one. After a core reset it holds the
reset until every lane is at least 70 words away from its next marker, for the same reason. The lanes
leave reset at core cycle 300, between edges of their own clocks, so the first word that each lane
takes is known.

Checks
~~~~~~

- Every transmit beat after a start is compared with the received beat XOR the modeled injection
  (xorshift generators and replay mask, by beat index within the RUN). A restart must begin a codeword
  that was not sent before. A new RUN must begin at a marker codeword, which becomes index 0.
- Codewords pass the analyzer in transmit order. Those the transmit lanes skipped, through a tx reset or
  an overflow, are added from the stream order. The model then derives each codeword's count,
  positions and per-lane counts from its known error positions, and 16 or more errors are
  uncorrectable.
- Every counter and histogram bin is read and compared once the lanes are stopped and the FIFO has
  drained. ``TX_UNDERFLOW`` and ``TX_OVERFLOW`` are compared with the stops and restarts seen on the
  transmit lanes.
- ``LOG_COUNT`` and every log entry are read and compared.
- Every response beat is checked by the monitor: signature, opcode, tag, status, address, beat count,
  ``cfg_out_last``, zero fields, and a beat held unchanged until it is taken. The first beat after every
  core reset must be the reset notice. ``cfg_in_ready`` must be low from a last request beat to the last
  response beat and high in the cycle after it. ``cfg_in_ready`` and ``cfg_out_valid`` must be low from
  the fourth core edge of a reset.
- At time zero the bench compares its encoder, markers, generators and analyzer model with
  ``tests/cases``, written by the reference model.
- The two decoder cases of ``tests/cases`` are error patterns on the 30 parity positions that no pattern
  of 15 or fewer symbols explains, although the locator has as many roots as its degree. The bench plants
  one of them on a clean codeword and, since it has more than 15 nonzero symbols, expects that codeword
  to be uncorrectable. The reference model's self-test checks the same kind of pattern against a plain
  Berlekamp-Massey.

Any mismatch prints ``BENCH FAIL`` with the run, the detail and the time, and ends the run. Each run has
its own watchdog.

Bench signals are driven and design outputs are sampled between clock edges, where a registered output
already holds the value that the next edge uses. Verilator may resume a waiting process after the
design's own updates of that edge, so sampling on the edge itself is not reliable.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Stimulus
     - Checks
     - Covers
   * - ``clean``
     - ``MARKER_PERIOD`` 6, lanes swapped, 88 words of skew, offsets up to 11 bits, 0 to 15 errors per
       codeword, analyzer tap moved in mid-stream. Two and then three markers of one lane damaged. Eight
       ``CONTROL`` writes move the tap in mid-codeword in both directions, each a few cycles later in its
       codeword than the one before, and a ninth lands while every clock is held. Last, pin 1 is reset and
       relocks while pin 0 drops 70 words behind, and every lane clock stops for 58 edges once pin 2 has
       verified the marker at which pin 1 locks.
     - each lane locks on the marker that the search dwell of ``MARKER_PERIOD`` x 34 + 34 words per
       offset predicts. Every transmit word, counters, log of 15-error codewords, registers. Lock kept
       after two missed markers and lost after three. Counters and log right after the tap switches, so
       that no beat is seen twice or missed. The marker of pin 2 is then about 175 core cycles old, past
       the 1.5 W = 159 allowed, so the stream must start at the next marker.
     - lanes and alignment, analyzer
   * - ``uncorrectable``
     - reference codewords with ``MARKER_PERIOD`` 8, 16 to 20 errors in every eighth codeword. The log is
       emptied and logging turned off and on while the lanes are stopped. Last, a clean line at
       ``MARKER_PERIOD`` 3 with ``CONTROL`` at its reset value and log threshold 1 carries the two decoder
       cases one at a time, each after a write of 0x100 to ``COUNTER_CONTROL`` and before a write of 0x1.
     - counters, ``LOG_COUNT``, every log entry. Each decoder case counts in ``TOTAL_CW`` and
       ``UNCORRECTED_CW`` alone and is logged with bit 36 set, and every other codeword of its interval
       counts with n = 0.
     - analyzer, logger
   * - ``statistical``
     - ``STAT_RATE`` 11565 (about 6 errors per codeword) with seed 0x2545F491, tap after injection
     - every transmit symbol, counters, log
     - injector
   * - ``replay``
     - reference mask image, replay armed before the lanes lock, three holds of every clock in the
       burst, a second replay armed in mid-stream after an arm and a disarm, light statistical errors
     - every transmit symbol, counters, log, BUSY for mask reads and writes and ``REPLAY`` writes during
       the replay, ``REPLAY`` status
     - R5, mask RAMs
   * - ``log_backpressure``
     - one logged codeword in every codeword, a log read held for 400 cycles of ``cfg_out_ready`` low,
       then back-to-back log reads with random back-pressure for 2,500 cycles
     - every entry read against the model, counters, full log at the end
     - R6
   * - ``line_rate``
     - line rate with rx and tx phase offsets, 40 words of skew. The latest lane is moved 4 words later
       and 3 words earlier against lane 0, each time and back. Then a core reset in mid-traffic, the
       receive lanes stopped alone, and ``tx_clk`` stopped alone for about six codewords.
     - every transmit word. No underflow or overflow during the lane wander. ``TX_UNDERFLOW`` and
       ``TX_OVERFLOW`` are zero at line rate and after the core reset, then match the underflows and the
       runs of dropped beats seen. Generators reload their reset seed.
     - R7, R13, FIFO
   * - ``reset_rx``
     - two pins carrying the same logical lane until one is reset and corrected, then each lane reset
       alone in mid-traffic, spanning one of its markers, then a one-cycle reset on each lane and two in
       quick succession on lane 0. Then a one-cycle reset of pin 0 in test mode (``scan_en`` at 0) on the
       edge before one of its markers. Then the latest lane is held back by 140 words. Last, a clean line
       at ``MARKER_PERIOD`` 2 (W = 38 words) with 16 words of skew. ``rx_clk2`` stops for 173 ns right
       after word 1 of a marker codeword while the stream runs. Then pins 0, 3 and 1 in turn are reset
       and lock last, and each one's clock stops right after word 1, 2 or 3 of the marker at which it
       locks, for 150, 400 and 650 ns. The words of every stop are lost.
     - no alignment while two pins share a logical lane, lock lost during the reset, the marker ignored
       during the reset, the first word after the two synchronizer edges taken (a marker placed there
       gives lock on the next one), realignment, counters of every RUN. In test mode the marker right
       after the one-cycle reset is the first word taken and gives lock on the next one. The earliest lane
       loses lock at 120 unread words. After every lane clock stop the next start pairs no stale marker,
       so that no beat of the new RUN mixes codewords, and every codeword of that RUN counts with n = 0.
       When the stream is still aligned as a clock returns, the words that the stopped lane delivers
       until its loss of lock are not compared, counted or logged.
     - R9, R12
   * - ``reset_tx``
     - a long tx reset, then four one-cycle pulses at different points of the codeword, each followed by
       a drain of the FIFO. Then eight restarts after tx resets of 1 cycle, six random widths and 200
       cycles, with lane phases and the first ``tx_clk`` phase drawn from the simulator seed and
       ``tx_clk`` stepped by an eighth of its period at each reset. After each restart ``tx_clk`` moves 2
       words early at 2.5 ps a cycle and back, then 2 words late and back. Last, 40 rounds at
       ``MARKER_PERIOD`` 3 with 30 words of skew: a tx reset of 1 to 3 cycles in mid-codeword, every
       lane reset 10 to 90 ns later (spread evenly over the rounds) for 300 to 400 ns, realignment, and
       2 words of wander late and back and early and back after each alignment start.
     - zeros during the reset, ``TX_STARTED`` low, a restart at a later codeword, no old beat sent after
       a drain, analyzer counters unaffected. No underflow or overflow during the wander, every transmit
       word, and ``TX_UNDERFLOW`` and ``TX_OVERFLOW`` unchanged after each restart and each wander. No
       beat of a codeword cut by the lane reset is sent after the new alignment start.
     - R9, R12, M2
   * - ``reset_core``
     - core reset inside a mask write whose payload beats carry a valid write header in bits 62:0, then
       inside a response after two of its beats were taken with a ``MASK`` read waiting at the port, then
       a one-cycle pulse in mid-traffic. Last, a reset of 4 cycles late in a marker period of pin 1, and a
       one-cycle reset a few words after its next marker with ``rx_clk1`` stopped for 12 edges across it.
     - reset notice first, cut response discarded, the rest of the cut write dropped with one FORMAT, no
       payload executed, the waiting read served with the mask words written before the reset, registers
       and counters at reset values, mask words unchanged by the reset and by the cut write, realignment
       after every reset. Pin 1 ignores the marker that it received before the one-cycle reset and locks
       two markers later.
     - R8, R9, R11, R14
   * - ``protocol``
     - every lane in reset, random request gaps and back-pressure
     - FORMAT for a bad signature, a missing header flag, bad opcodes, a read without last, early and late
       last and a header flag inside a write. ADDRESS for missing words, read-only words, bad
       ``MARKER_PERIOD`` values and broken window rules, and for reads and writes whose address is a
       register or window address with one of bits 6 to 15 added, or whose range passes 0xFFFF, with no
       effect on the registers or the mask. BUSY for mask accesses while armed, and no effect
       from a second arm or a disarm while not armed. RESET at power-up. Unlisted fields, payload with
       the signature, a second header held until the first response ends.
     - R8, R14, configuration
   * - ``throughput``
     - every clock at the core period, one error in most codewords, log threshold 1. Pin 1 has a 1-bit
       offset and locks a marker after the others, while pin 2 trails it by 46 words. Later, eight tap
       switches in mid-codeword at one beat a cycle, and one while every clock is held.
     - prints ``FIGURE analyzer_cycles_per_codeword`` from two reads of ``TOTAL_CW``. Logging stops at
       256 entries, and all 256 are compared. The first start must wait until pin 2 has verified the
       marker at which pin 1 locked, which the transmit check shows. Counters right after the tap
       switches.
     - analyzer rate
   * - ``workload``
     - line rate at the constraint periods, statistical errors, tap after injection, counters read
       continuously during traffic
     - every transmit word, no counter event lost or counted twice, log
     - activity for power

The throughput run measures the cycles between the two ``TOTAL_CW`` reads and divides by the count
returned by the second, rounded to the nearest cycle. At 16 Chien positions the line then delivers a
codeword every 34 cycles, so 34 is expected. Below 16 positions the run skips codewords by design, and it
then checks only that ``TOTAL_CW`` and ``SKIPPED_CW`` add up.

The lane clock stops in ``reset_rx`` last 150 to 650 ns, well past 1.5 W = 57 core cycles at
``MARKER_PERIOD`` 2. None of them loses a whole number of marker spacings (68 words), so the stopped lane
always misses its next markers and must lock again before the stream can start. A lane that has taken
word 2 or 3 of marker g can record g before its clock stops, and the stream may then start at g and
stall. The bench reads ``STATUS`` during each stop, and only a stream that is still aligned when the
clock returns may go on with the stopped lane's later words. A start after the return must never use g.

The margin that a transmit restart leaves moves with the phase of ``tx_clk`` by up to a word. On a FIFO
that restarts too low, only some phases show it, and on some lane phases only about an eighth of the
period. ``reset_tx`` therefore steps ``tx_clk`` through its period in eighths. The amplitude of the
wander is 2 words unless ``+tx_wander_words=N`` sets it, so a run with a larger value measures the
tolerance.

Measured that way at commit c438eec, the restarts after a transmit reset in ``reset_tx`` pass 4 words
(6.0 ns) either way at seeds 1 to 3. The alignment starts after a cut in the same run pass 3 words
(4.5 ns) either way at seeds 1 to 3 and fail at 4 words in their first rounds, with ``tx_clk`` 5.99 and
5.87 ns late at seeds 1 and 3 and a transmit mismatch at seed 2. After an alignment start from an empty
FIFO, ``line_rate`` and the ratio bench's ``fifo_wander`` pass 3 words either way. A restart after an
underflow uses the same start rule as a transmit reset, and no run measures it on its own.

What is not checked
-------------------

- Changes of ``STAT_EN``, ``STAT_RATE`` or ``STAT_SEED`` in mid-stream. The beat at which a write takes
  effect is only known within two beats from the ports, so the generators are configured before the
  lanes lock.
- A ``MARKER_PERIOD`` change while aligned, and counter saturation at 0xFFFFFFFF.
- Skew beyond the specified limit of 96 words, or 17 x ``MARKER_PERIOD`` - 6 words where that is less.
  The clean run uses ``MARKER_PERIOD`` 6 for 88 words of skew, and the workload run 60 words at 4.
- Scan shift, which the scan shift simulation covers. Test mode is used for one lane reset only.

Mutants
-------

We run ``signoff run signoff/karakul_fec.toml --only mutants``. Its default draw holds 30 mutants over all
modules and 20 in control logic, against bars of 26 and 14. The last column is from that command with the
default seed on the current bench.

.. list-table:: Mutants caught in the default draw
   :header-rows: 1

   * - Draw
     - Before the checks below
     - Now
   * - all modules
     - 25 of 30
     - 28 of 30
   * - control logic
     - 19 of 20
     - 20 of 20

Four checks were added for survivors:

- The test-mode lane reset in ``reset_rx`` catches ``~rst_n_pin`` stuck at 0 in the test-mode path of the
  lane 0 reset synchronizer.
- The one-cycle core reset with ``rx_clk1`` stopped in ``reset_core`` catches the synchronized echo on the
  core side of lane 1 stuck at 1. With the lane clock stopped, the lane side sees the core flag only if the
  core side keeps it up until the echo returns.
- The late lock of pin 1 in ``throughput`` catches the word-age compare of lane reader 2 stuck at 1. At one
  word a cycle the time limit alone keeps a marker usable for about 108 words at ``MARKER_PERIOD`` 4, so
  pin 2 would start from the marker of the group before.
- The stopped lane clocks at the end of ``clean`` catch ``marker_time[5]`` stuck at 1 in lane reader 2.
  At ``MARKER_PERIOD`` 6 the time limit is 159 cycles, and the mutant raises it to 191 for pin 2 alone,
  so the stream starts at the marker where pin 1 locks. The run puts pin 2's marker at about 175 cycles,
  16 past the limit, to leave room for the lane phases and the read pipeline. Moving that age over the
  range showed the RTL switching to the next marker between 160 and 163 cycles and the mutant between
  191 and 195.

Outside the draw, a range decode that drops bit 15 of the request address takes 0x8003 for ``STATUS``
and 0x8004 for ``CONTROL``. The requests above the map in ``protocol`` catch it at the first of them,
which must get ADDRESS with address 0x8003 in the response. The run passes on the RTL and fails on a
copy of the RTL with that fault. The same requests add each of bits 6 to 14 in turn, but a decode that
drops one of those bits was not tried.

Two survive:

- ``access_pending`` reset to 1 in the injector repeats the last mask access on its RAM during a core
  reset, and raises the mask done signal once, two cycles after the reset. The done pulse arrives while a
  request taken in the first ready cycle is still in its check step, so it is ignored, and the read in
  ``reset_core`` returns the right words. The repeated access is a read, or a write of the last requested
  pair. That pair already holds its data unless the reset met the cycle in which the pair was requested,
  and only then does the mutant write a pair that the RTL does not. Both leave a leading part of the cut
  write, which is all that the interface says. A trial cut an eight-word mask write at each of 20 cycle
  offsets after its last beat. Both designs left a leading part at every offset, and the mutant was one
  pair ahead at three of them. The mutant cannot be caught until the interface says which pair a reset at
  a given cycle leaves.
- ``~load`` inverted in ``buffer_full & ~load`` of the key-equation solver keeps the input buffer full for
  one cycle after a load, and empties a buffer that holds a waiting set. Both need a syndrome set to
  arrive within 32 cycles of the one before. The syndrome unit gives a set only on the 34th beat after a
  start beat, one beat a cycle at most, so sets are at least 34 cycles apart for every stream, tap changes
  included. The mutant cannot be reached from the ports, and only a bench of the solver alone could
  catch it.

Status
------

On the current RTL all twelve runs pass.

Speed grade bench
-----------------

The testbench above skews no lane past 88 words, so a bench of its own, ``karakul_ratio_tb`` in
``tests/ratio/``, runs the 96-word skew limit, the marker time bound and the transmit FIFO's wander at the
ratio of the core clock to the lane and transmit clocks. ``make ratio-bench`` builds it with Verilator and
runs it at 1.0 ns, in CI and beside sign-off. It takes the bench's packages and line model as they are,
and reads the RTL and the kit's RAM models with plain writes. The 1,100 MHz grade ran the same bench at
0.909 ns on its own sources (commit 073e220).

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - ``test=skew96``
     - 96 words between the earliest and the latest lane at ``MARKER_PERIOD`` 6, 8 and 32, lanes in the
       order 1-3-0-2 at 0, 37, 70 and 96 words with bit offsets, the latest lane reset and aligned again
       eight times
     - every start at the marker at which the last lane locked, the aligner's output beat by beat,
       every transmit word, the counters, the log and ``TX_UNDERFLOW`` and ``TX_OVERFLOW`` at 0
   * - ``test=marker_expiry``
     - at ``MARKER_PERIOD`` 3 and 7, the early lanes' clocks stopped once they have recorded a marker,
       so that the late lane records it about 2.5 core cycles inside the time bound, and in a second
       alignment about 3.5 cycles past it, with every marker well inside W words
     - ``marker_time`` at W + W/2, the first lane's ``marker_timer`` at 6 in the cycle of its own record,
       the start at the late lane's lock marker inside the bound, and at the next marker group past it
   * - ``test=fifo_wander``
     - line rate, ``tx_clk`` at four phases a quarter lane cycle apart, each reached by a core reset, and
       at each a drift of 3 words late and back and 3 words early and back
     - every transmit word, ``TX_UNDERFLOW`` and ``TX_OVERFLOW`` at 0 after each start and each drift
   * - ``test=fifo_restart``
     - as ``fifo_wander``, with each phase reached by a transmit reset
     - as ``fifo_wander``

The time bound runs from the read of a marker's first word, while the expiry case controls the spread
between the first and the last lane's record of that marker. A lane that reads its words as they
arrive records the marker two words, or 3 core cycles at 1.0 ns, after the match stage sees the first
word, so its timer reads 6 in the cycle of the record. The late lane's marker counts from the cycle
after its own record, when the first lane's timer reads the spread plus 7. The largest spread that still
starts is therefore ``marker_time`` - 7, which is 75 cycles at ``MARKER_PERIOD`` 3 (W = 55) and 155 at 7
(W = 108). The case measures spreads of 73 and 78 cycles at period 3 and 153 and 159 at period 7. It
runs at 1.0 ns only, since the timer value at a record depends on the core period.

A copy of the RTL whose timer starts at the record fails the case at both periods on the timer check, and
with that check and the settings check taken out it still fails, because the start past the bound comes at
the late lane's lock marker. A ``marker_time`` one cycle too large is caught by the settings check alone,
since the two alignments lie only 2 cycles inside and 3 to 4 cycles past the bound.

The bench also prints the spread in core cycles between the earliest and the latest lane's record of a
marker, the first lane's ``marker_timer`` in the cycle after the last record against ``marker_time``, and
the FIFO occupancy seen by each side. With 96 words of skew at 1.0 ns the timer leaves 7 cycles at
``MARKER_PERIOD`` 6 and 10 cycles at 8 and 32, and the word bound 6 and 8 words.

A run listed in ``signoff/pending`` under ``ratio-bench`` may fail, and the target fails when a listed
run passes, so that the row is removed. No run is listed now.
