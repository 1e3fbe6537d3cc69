from .reed_solomon import CORRECTABLE, LANES
from .field import SYMBOL_BITS

COUNTER_MAX = 0xFFFFFFFF
LOG_ENTRIES = 256
LOG_ENTRY_WORDS = 8
POSITION_BASE = 64


def log_entry(result, threshold_trigger=False):
    """256-bit log entry; word w is bits 32w+31:32w."""
    entry = result.index & COUNTER_MAX
    entry |= (0 if result.uncorrectable else result.count) << 32
    entry |= int(result.uncorrectable) << 36
    entry |= int(threshold_trigger) << 37
    if not result.uncorrectable:
        for j, position in enumerate(result.positions[:CORRECTABLE]):
            entry |= position << (POSITION_BASE + SYMBOL_BITS * j)
    return entry


def entry_words(entry):
    return [(entry >> (32 * word)) & COUNTER_MAX for word in range(LOG_ENTRY_WORDS)]


# COUNTER ADDRESSES
TOTAL_CW = 0x10
CORRECTED_CW = 0x11
UNCORRECTED_CW = 0x12
CORRECTED_SYMBOLS = 0x13
LANE_ERRORS = 0x14
SKIPPED_CW = 0x18
TX_UNDERFLOW = 0x19
TX_OVERFLOW = 0x1A
HISTOGRAM = 0x20
COUNTER_ADDRESSES = tuple(range(TOTAL_CW, TX_OVERFLOW + 1)) + tuple(range(HISTOGRAM, HISTOGRAM + CORRECTABLE + 1))

# COUNTER_CONTROL FIELDS
HOLD_BIT = 0
CLEAR_BIT = 8


def result_increments(result):
    """Amount that each counter takes for one codeword result."""
    increments = {TOTAL_CW: 1}
    if result.uncorrectable:
        increments[UNCORRECTED_CW] = 1
        return increments
    increments[HISTOGRAM + result.count] = 1
    if result.count:
        increments[CORRECTED_CW] = 1
        increments[CORRECTED_SYMBOLS] = result.count
        for lane in range(LANES):
            increments[LANE_ERRORS + lane] = result.lane_counts[lane]
    return increments


# SATURATION
# CORRECTED_SYMBOLS and each LANE_ERRORS counter can take 15 per codeword, every other counter 1.
CODEWORD_BITS = 5440
LINE_RATE_BPS = 4 * 40 * 664.0625e6
CODEWORD_SECONDS = CODEWORD_BITS / LINE_RATE_BPS


def exact_codewords(per_codeword=CORRECTABLE):
    """Most codewords after which a counter that takes per_codeword each time still reads below 0xFFFFFFFF."""
    return (COUNTER_MAX - 1) // per_codeword


class Counters:
    """The 27 statistics counters and COUNTER_CONTROL, stepped one core cycle at a time.

    A COUNTER_CONTROL write takes effect in the cycle after it. In a cycle with HOLD set no counter takes
    its increment, and a counter that is read or cleared keeps only what it took in that cycle.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.hold = False
        self.clear = False
        self._written = None

    def write_control(self, word):
        self._written = word

    def read_control(self):
        return int(self.hold) << HOLD_BIT

    def step(self, increments=None, read=None):
        """One cycle with its increments by address and an optional counter read; returns the value read."""
        increments = increments or {}
        read_value = None if read is None else self.values[read]
        for address in COUNTER_ADDRESSES:
            amount = 0 if self.hold else increments.get(address, 0)
            if self.clear or address == read:
                self.values[address] = amount
            else:
                self.values[address] = min(self.values[address] + amount, COUNTER_MAX)

        self.clear = False
        if self._written is not None:
            self.hold = bool((self._written >> HOLD_BIT) & 1)
            self.clear = bool((self._written >> CLEAR_BIT) & 1)
            self._written = None
        return read_value


class Tally:
    """Counters and log by codeword, one result per cycle."""

    def __init__(self, log_uncorrectable=True, log_threshold=0):
        self.log_uncorrectable = log_uncorrectable
        self.log_threshold = log_threshold
        self.counters = Counters()
        self.log = []

    def update(self, result):
        self.counters.step(result_increments(result))

        # LOGGING
        if len(self.log) >= LOG_ENTRIES:
            return
        if result.uncorrectable and self.log_uncorrectable:
            self.log.append(log_entry(result))
        elif (not result.uncorrectable and self.log_threshold > 0
              and result.count >= self.log_threshold):
            self.log.append(log_entry(result, threshold_trigger=True))

    def registers(self):
        """Counter values by register address."""
        return dict(self.counters.values)
