from .tally import COUNTER_ADDRESSES

# REGISTER MAP
ID = 0x0000
CONTROL = 0x0001
REPLAY = 0x0002
STATUS = 0x0003
MARKER_PERIOD = 0x0004
STAT_RATE = 0x0005
STAT_SEED = 0x0006
LOG_CONTROL = 0x0007
LOG_COUNT = 0x0008
COUNTER_CONTROL = 0x0009

READ_ONLY = {ID, STATUS, LOG_COUNT}
SETTINGS = {CONTROL, REPLAY, MARKER_PERIOD, STAT_RATE, STAT_SEED, LOG_CONTROL, COUNTER_CONTROL}

MASK_BASE = 0x1000
MASK_RAM_WORDS = 512
MASK_RAMS = 5
LOG_BASE = 0x2000
LOG_WORDS = 0x800
LOG_ENTRY_WORDS = 8
MAX_REQUEST_WORDS = 8

MARKER_PERIOD_MIN = 2
MARKER_PERIOD_MAX = 4096


def address_allowed(write, first, count):
    """True when every word of the request exists and allows the access, else the status is ADDRESS."""
    if not 1 <= count <= MAX_REQUEST_WORDS:
        raise ValueError(f"{count} words is a FORMAT error")
    last = first + count - 1
    if MASK_BASE <= first and last < MASK_BASE + MASK_RAMS * MASK_RAM_WORDS:
        same_ram = (first - MASK_BASE) // MASK_RAM_WORDS == (last - MASK_BASE) // MASK_RAM_WORDS
        return first % 2 == 0 and count % 2 == 0 and same_ram
    if LOG_BASE <= first < LOG_BASE + LOG_WORDS:
        return not write and first % LOG_ENTRY_WORDS == 0 and count == LOG_ENTRY_WORDS
    allowed = SETTINGS if write else SETTINGS | READ_ONLY | set(COUNTER_ADDRESSES)
    return all(address in allowed for address in range(first, last + 1))


def period_allowed(value):
    return MARKER_PERIOD_MIN <= value <= MARKER_PERIOD_MAX

