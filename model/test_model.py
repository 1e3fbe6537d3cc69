import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "karakul_pkg.sv"

from karakul_model import field, injector, lanes, registers, tally  # noqa: E402
from make_cases import berlekamp_massey, decoder_failure_cases, parity_word  # noqa: E402
from karakul_model.reed_solomon import (CODEWORD_SYMBOLS, CORRECTABLE, GENERATOR, MESSAGE_SYMBOLS,  # noqa: E402
                                analyze, correct, encode, solve_key_equation, syndromes)

TRIALS_PER_COUNT = 4
FAILURE_TRIALS = 3
failures = []


def check(condition, what):
    if not condition:
        failures.append(what)


def random_codeword(generator):
    return encode([generator.randrange(field.FIELD_SIZE) for _ in range(MESSAGE_SYMBOLS)])


def add_errors(codeword, count, generator):
    positions = sorted(generator.sample(range(CODEWORD_SYMBOLS), count))
    received = list(codeword)
    for position in positions:
        received[position] ^= generator.randrange(1, field.FIELD_SIZE)
    return received, positions


def shift_add_multiply(a, b):
    product = 0
    for bit in range(field.SYMBOL_BITS):
        if (b >> bit) & 1:
            product ^= a
        a <<= 1
        if a & field.FIELD_SIZE:
            a ^= field.FIELD_POLYNOMIAL
    return product


# FIELD AND GENERATOR
def test_field(generator):
    check(len(set(field.EXP[:field.FIELD_ORDER])) == field.FIELD_ORDER, "alpha is not primitive")
    for _ in range(2000):
        a, b = generator.randrange(field.FIELD_SIZE), generator.randrange(field.FIELD_SIZE)
        check(field.multiply(a, b) == shift_add_multiply(a, b), f"multiply {a:#x} {b:#x}")
    coefficients = list(reversed(GENERATOR))
    for root_index in range(30):
        check(field.evaluate(coefficients, field.alpha_power(root_index)) == 0, f"g(alpha^{root_index}) != 0")
    check(field.evaluate(coefficients, field.alpha_power(30)) != 0, "g(alpha^30) == 0")


# ROUND TRIPS AND DETECTION
def test_decoder(generator):
    for count in range(CORRECTABLE + 1):
        for _ in range(TRIALS_PER_COUNT):
            codeword = random_codeword(generator)
            check(not any(syndromes(codeword)), "encoded word has a nonzero syndrome")
            received, positions = add_errors(codeword, count, generator)
            result = analyze(received)
            check(not result.uncorrectable and result.count == count, f"{count} errors: count {result.count}")
            check(result.positions == positions, f"{count} errors: wrong positions")
            check(result.lane_counts == [sum(1 for p in positions if p % 4 == lane) for lane in range(4)],
                  f"{count} errors: wrong lane counts")
            check(correct(received) == codeword, f"{count} errors: corrected word differs")
    for count in range(CORRECTABLE + 1, 21):
        for _ in range(TRIALS_PER_COUNT):
            received, _ = add_errors(random_codeword(generator), count, generator)
            check(analyze(received).uncorrectable, f"{count} errors not detected")


# An error pattern on the parity positions whose syndromes have L = 1 with a locator of degree 0, and
# one with L = 15 and a locator of degree 7 that has 7 real roots. Neither has a solution of 15 or fewer
# symbols, so both are uncorrectable.
def test_decoder_failures(generator):
    for _ in range(FAILURE_TRIALS):
        case_a, case_b, phantoms = decoder_failure_cases(generator)
        for name, pattern, length in (("a", case_a, 1), ("b", case_b, CORRECTABLE)):
            received = parity_word(pattern)
            check(berlekamp_massey(syndromes(received))[0] == length, f"case {name}: L is not {length}")
            result = analyze(received)
            check(result.uncorrectable, f"case {name}: taken as correctable with {result.count} symbols "
                                        f"at {result.positions}")
            check(correct(received) is None, f"case {name}: corrected")

        # The locator of case b is a solution once its positions carry real errors
        codeword = random_codeword(generator)
        received = list(codeword)
        for position in phantoms:
            received[position] ^= generator.randrange(1, field.FIELD_SIZE)
        check(analyze(received).positions == phantoms, "case b positions as real errors are not corrected")

    # L of the solver against a plain Berlekamp-Massey
    for count in range(0, 21, 2):
        received, _ = add_errors(random_codeword(generator), count, generator)
        values = syndromes(received)
        solved = solve_key_equation(values)
        check(len(solved) == 3 and solved[2] == berlekamp_massey(values)[0], f"L of {count} errors")


# MARKERS AND LANES
def test_lanes(generator):
    check(lanes.marker(0).to_bytes(8, "little").hex() == "c16821003e97deff", "marker of PCS lane 0")
    check(len(set(lanes.MARKER_FIELDS)) == 20, "marker values are not distinct")
    package_text = PACKAGE.read_text() if PACKAGE.exists() else ""
    package_fields = re.findall(r"24'h([0-9A-Fa-f]{6})", package_text)
    model_fields = [f"{m2:02X}{m1:02X}{m0:02X}" for m0, m1, m2 in lanes.MARKER_FIELDS[:4]]
    check([value.upper() for value in package_fields] == model_fields,
          "MARKER_FIELDS of the RTL package differ from the model or are missing")
    codeword = lanes.marker_codeword(generator.getrandbits(3855))
    streams = lanes.logical_lane_streams([codeword])
    for lane in range(4):
        first_bits = sum(word << (40 * index) for index, word in enumerate(streams[lane][:8]))
        for slot in range(5):
            check((first_bits >> (64 * slot)) & ((1 << 64) - 1) == lanes.marker(lane + 4 * slot),
                  f"FEC lane {lane} slot {slot} does not carry PCS lane {lane + 4 * slot}")
    check(codeword[128] & 0x1F == 0, "pad bits are not zero")

    period = 3
    codewords = [lanes.marker_codeword(generator.getrandbits(3855)) if index % period == 0
                 else random_codeword(generator) for index in range(2 * period + 2)]
    received = lanes.receive_lane_words(codewords, lane_of_pin=[2, 0, 3, 1], skew_words=[5, 0, 17, 96],
                                        bit_offsets=[0, 13, 39, 1], filler=generator.getrandbits(4000))
    recovered = lanes.align(received, period)
    check(len(recovered) >= period + 1 and recovered == codewords[:len(recovered)],
          "lane swap, skew and bit offsets not undone")


# INJECTOR
def test_injector(generator):
    check(injector.xorshift(1) == 0x42021, "xorshift of 1")
    check(injector.generator_seed(1, 0) == 1 and injector.generator_seed(1, 1) == 0x9E3779B9,
          "generator seeds")
    stat = injector.StatisticalInjector(seed=1, rate=1 << 20)
    errors = stat.beat_errors()
    check(all((errors >> (10 * q)) & 0x3FF for q in range(16)), "rate 2^20 leaves a symbol clean")
    check(injector.StatisticalInjector(seed=1, rate=0).beat_errors() == 0, "rate 0 injects")

    beats = [generator.getrandbits(160) for _ in range(injector.REPLAY_BEATS)]
    words = injector.mask_window_words(beats)
    check(len(words) == 2560, "mask window size")
    for beat in (0, 1, 257, 511):
        value = sum(words[512 * macro + beat] << (32 * macro) for macro in range(5))
        check(value == beats[beat], f"mask beat {beat} layout")
    check(injector.mask_ram_word(words, 3, 7) == (beats[15] >> 96 & 0xFFFFFFFF) << 32 | (beats[14] >> 96 & 0xFFFFFFFF),
          "mask RAM word")
    replay = injector.Replay(beats)
    replay.arm()
    check(replay.beat_errors(start=False) == 0, "replay started off a codeword start")
    applied = [replay.beat_errors(start=index % 34 == 0) for index in range(520)]
    check(applied[:512] == beats and not any(applied[512:]), "replay sequence")


# COUNTERS AND LOG
def test_tally(generator):
    counters = tally.Tally(log_uncorrectable=True, log_threshold=3)
    codeword = random_codeword(generator)
    for count in (0, 2, 3, 17):
        received, _ = add_errors(codeword, count, generator)
        counters.update(analyze(received, index=count))
    registers = counters.registers()
    check(registers[0x10] == 4 and registers[0x11] == 2 and registers[0x12] == 1, "codeword counters")
    check(registers[0x13] == 5 and sum(registers[0x14 + lane] for lane in range(4)) == 5, "symbol counters")
    check(registers[0x20] == 1 and registers[0x22] == 1 and registers[0x23] == 1, "histogram")
    if len(counters.log) != 2:
        check(False, "log entries")
        return
    threshold_entry, uncorrectable_entry = counters.log
    check(threshold_entry & 0xFFFFFFFF == 3 and (threshold_entry >> 32) & 0x3F == 0x23, "threshold entry")
    check(uncorrectable_entry & 0xFFFFFFFF == 17 and (uncorrectable_entry >> 32) == 0x10, "uncorrectable entry")


# COUNTER INTERVAL
def test_counter_control(generator):
    counters = tally.Counters()
    symbols = tally.CORRECTED_SYMBOLS
    counters.step({symbols: 3})
    counters.write_control(1 << tally.HOLD_BIT)
    counters.step({symbols: 4})
    counters.step({symbols: 5})
    check(counters.values[symbols] == 7, "HOLD acts in the cycle of its write")
    check(counters.read_control() == 1, "HOLD reads back")
    check(counters.step({symbols: 6}, read=symbols) == 7 and counters.values[symbols] == 0,
          "read while held does not leave 0")
    counters.step({tally.SKIPPED_CW: 1, tally.TX_UNDERFLOW: 1, tally.TX_OVERFLOW: 1})
    check(not any(counters.values.values()), "an event counted while held")

    counters.write_control(0)
    counters.step({symbols: 2})
    counters.step({symbols: 1, tally.TX_OVERFLOW: 1})
    check(counters.values[symbols] == 1 and counters.values[tally.TX_OVERFLOW] == 1,
          "release of HOLD not seen in the cycle after the write")

    # CLEAR
    for address in tally.COUNTER_ADDRESSES:
        counters.values[address] = generator.randrange(1, tally.COUNTER_MAX + 1)
    counters.values[tally.TOTAL_CW] = tally.COUNTER_MAX
    counters.write_control(1 << tally.CLEAR_BIT)
    counters.step()
    counters.step({tally.HISTOGRAM + 2: 1})
    check(counters.read_control() == 0, "CLEAR reads back as 1")
    check(counters.values[tally.HISTOGRAM + 2] == 1, "a clear lost the increment of its cycle")
    check(counters.values[tally.TOTAL_CW] == 0 and sum(counters.values.values()) == 1,
          "a counter survived the clear")
    counters.step({tally.TOTAL_CW: 1})
    check(counters.values[tally.TOTAL_CW] == 1, "clear lasts past its cycle")

    counters.write_control((1 << tally.CLEAR_BIT) | (1 << tally.HOLD_BIT) | 0xFFFF0000)
    counters.step({symbols: 15})
    check(counters.values[symbols] == 15, "clear acts in the cycle of its write")
    counters.step({symbols: 15})
    counters.step({symbols: 15})
    check(not any(counters.values.values()) and counters.read_control() == 1, "clear with HOLD leaves counts")

    counters.reset()
    check(counters.read_control() == 0 and not any(counters.values.values()), "reset values")

    # CODEWORDS ACROSS AN INTERVAL
    results = []
    codeword = random_codeword(generator)
    for count in (1, 4, 16, 0, 15):
        received, _ = add_errors(codeword, count, generator)
        results.append(analyze(received, index=count))
    counts = tally.Tally(log_uncorrectable=True)
    counts.update(results[0])
    counts.counters.write_control(1 << tally.HOLD_BIT)
    counts.update(results[1])
    counts.update(results[2])
    counts.update(results[3])
    check(counts.registers()[tally.TOTAL_CW] == 2 and counts.registers()[tally.CORRECTED_SYMBOLS] == 5,
          "codewords counted while held")
    check(len(counts.log) == 1, "HOLD stopped the log")

    # SATURATION
    exact = tally.exact_codewords()
    check(exact == 286331152 and exact * tally.CORRECTABLE < tally.COUNTER_MAX
          and (exact + 1) * tally.CORRECTABLE == tally.COUNTER_MAX, "interval without saturation")
    check(round(exact * tally.CODEWORD_SECONDS, 3) == 14.660, "interval time at the line rate")
    check(round(tally.exact_codewords(1) * tally.CODEWORD_SECONDS, 1) == 219.9, "TOTAL_CW time at the line rate")
    counters = tally.Counters()
    counters.values[symbols] = exact * tally.CORRECTABLE
    counters.step({symbols: 15})
    counters.step({symbols: 15})
    check(counters.values[symbols] == tally.COUNTER_MAX, "counter does not stop at 0xFFFFFFFF")


# ADDRESS RULE
def test_addresses(generator):
    allowed = [
        (False, 0x0009, 1), (False, 0x0008, 2), (False, 0x0002, 8), (False, 0x0000, 8), (True, 0x0009, 1),
        (True, 0x0001, 2), (True, 0x0004, 4), (False, 0x0010, 8), (False, 0x0028, 8), (False, 0x1000, 8),
        (False, 0x2008, 8),
    ]
    refused = [
        (False, 0x0003, 8), (False, 0x0009, 2), (False, 0x000A, 1), (True, 0x0008, 2), (True, 0x0009, 2),
        (True, 0x0007, 3), (True, 0x0003, 1), (True, 0x0000, 1), (False, 0x000F, 2), (False, 0x001A, 2),
        (True, 0x0010, 1), (False, 0x0030, 1), (True, 0x1001, 2), (True, 0x11FE, 4), (False, 0x2004, 8),
        (True, 0x2000, 8), (False, 0x3000, 1),
    ]
    for write, first, count in allowed:
        access = "write" if write else "read"
        check(registers.address_allowed(write, first, count), f"{access} {first:#06x} x{count} refused")
    for write, first, count in refused:
        access = "write" if write else "read"
        check(not registers.address_allowed(write, first, count), f"{access} {first:#06x} x{count} allowed")
    check(registers.period_allowed(2) and registers.period_allowed(4096) and not registers.period_allowed(4097),
          "MARKER_PERIOD range")


def main():
    generator = random.Random(0x4B46)
    for test in (test_field, test_decoder, test_lanes, test_injector, test_tally, test_counter_control,
                 test_addresses, test_decoder_failures):
        before = len(failures)
        test(generator)
        print(f"{test.__name__}: {'PASS' if len(failures) == before else 'FAIL'}")
    for failure in failures[:20]:
        print(f"  {failure}")
    print("MODEL SELF-TEST", "PASS" if not failures else f"FAIL ({len(failures)} checks)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
