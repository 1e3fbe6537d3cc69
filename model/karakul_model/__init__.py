from .reed_solomon import (CODEWORD_SYMBOLS, CORRECTABLE, MESSAGE_SYMBOLS, PARITY_SYMBOLS, Result, analyze,
                   correct, encode, solve_key_equation, syndromes)
from .injector import Replay, StatisticalInjector, generator_seed, mask_window_words, xorshift
from .lanes import (BEATS_PER_CODEWORD, align, beats_to_codeword, codeword_to_beats, marker,
                    marker_codeword, receive_lane_words)
from .tally import Counters, Tally, entry_words, exact_codewords, log_entry, result_increments
from .registers import address_allowed, period_allowed
