from dataclasses import dataclass, field as dataclass_field

from .field import alpha_power, evaluate, inverse, multiply

CODEWORD_SYMBOLS = 544
MESSAGE_SYMBOLS = 514
PARITY_SYMBOLS = 30
CORRECTABLE = 15
PROCESSING_ELEMENTS = 3 * CORRECTABLE + 1
LANES = 4


def _generator():
    """Coefficients of g(x), highest degree first, roots alpha^0 to alpha^29."""
    generator = [1]
    for root_index in range(PARITY_SYMBOLS):
        root = alpha_power(root_index)
        generator = [a ^ multiply(root, b) for a, b in zip(generator + [0], [0] + generator)]
    return generator


GENERATOR = _generator()


# ENCODER
def encode(message):
    """Codeword of 544 symbols in transmission order, message first, then parity."""
    if len(message) != MESSAGE_SYMBOLS:
        raise ValueError(f"message has {len(message)} symbols, expected {MESSAGE_SYMBOLS}")
    remainder = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for position in range(PARITY_SYMBOLS):
                remainder[position] ^= multiply(feedback, GENERATOR[position + 1])
    return list(message) + remainder


# SYNDROMES
def syndromes(word):
    """S_j = r(alpha^j) for j = 0 to 29, position k being the coefficient of x^(543-k)."""
    result = []
    for root_index in range(PARITY_SYMBOLS):
        root = alpha_power(root_index)
        value = 0
        for symbol in word:
            value = multiply(value, root) ^ symbol
        result.append(value)
    return result


# KEY EQUATION
def solve_key_equation(syndrome_values):
    """Reformulated inversionless Berlekamp-Massey (Sarwate and Shanbhag), one iteration per step.

    Returns the locator Lambda_0..Lambda_15 and the evaluator Omega_0..Omega_14, both scaled by the
    same nonzero constant, and the LFSR length L of the syndromes.
    """
    t = CORRECTABLE
    delta = list(syndrome_values) + [0] * t + [1]
    theta = list(delta)
    gamma = 1
    step_count = 0

    for _ in range(2 * t):
        leading = delta[0]
        delta_next = [
            multiply(gamma, delta[i + 1] if i + 1 < len(delta) else 0) ^ multiply(leading, theta[i])
            for i in range(PROCESSING_ELEMENTS)
        ]
        if leading != 0 and step_count >= 0:
            theta = [delta[i + 1] if i + 1 < len(delta) else 0 for i in range(PROCESSING_ELEMENTS)]
            gamma = leading
            step_count = -step_count - 1
        else:
            step_count += 1
        delta = delta_next

    # The step count ends at 2t - 2L
    locator = delta[t:2 * t + 1]
    evaluator = delta[0:t]
    length = (2 * t - step_count) // 2
    return locator, evaluator, length


def degree(polynomial):
    for index in range(len(polynomial) - 1, -1, -1):
        if polynomial[index]:
            return index
    return 0


# CHIEN SEARCH
def location(position):
    return alpha_power(CODEWORD_SYMBOLS - 1 - position)


def chien_search(locator):
    """Positions k (increasing) where Lambda(alpha^-(543-k)) is zero."""
    roots = []
    for position in range(CODEWORD_SYMBOLS):
        if evaluate(locator, inverse(location(position))) == 0:
            roots.append(position)
    return roots


def locate_errors(syndrome_values):
    """Locator and error positions, with None for the positions when no pattern of at most 15 symbols
    at positions 0 to 543 gives these syndromes.

    A locator of degree below L, or with fewer than L distinct roots at real positions, is no solution,
    even when its roots happen to match its degree.
    """
    locator, _, length = solve_key_equation(syndrome_values)
    if length > CORRECTABLE or degree(locator) != length:
        return locator, None
    roots = chien_search(locator)
    if len(roots) != length:
        return locator, None
    return locator, roots


# ERROR VALUES
def error_values(syndrome_values, locator, positions):
    """Forney error values with Omega = S Lambda mod x^30 (first root alpha^0)."""
    omega = [0] * PARITY_SYMBOLS
    for i, syndrome in enumerate(syndrome_values):
        for j, coefficient in enumerate(locator):
            if i + j < PARITY_SYMBOLS:
                omega[i + j] ^= multiply(syndrome, coefficient)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    values = []
    for position in positions:
        x = location(position)
        x_inverse = inverse(x)
        values.append(multiply(multiply(x, evaluate(omega, x_inverse)), inverse(evaluate(derivative, x_inverse))))
    return values


# CODEWORD RESULT
@dataclass
class Result:
    index: int
    count: int
    uncorrectable: bool
    positions: list = dataclass_field(default_factory=list)
    lane_counts: list = dataclass_field(default_factory=lambda: [0] * LANES)


def analyze(word, index=0):
    """What the analyzer reports for one received codeword."""
    _, roots = locate_errors(syndromes(word))
    if roots is None:
        return Result(index, 0, True)
    lane_counts = [0] * LANES
    for position in roots:
        lane_counts[position % LANES] += 1
    return Result(index, len(roots), False, roots, lane_counts)


def correct(word):
    """Corrected codeword, or None when the word is uncorrectable."""
    syndrome_values = syndromes(word)
    locator, roots = locate_errors(syndrome_values)
    if roots is None:
        return None
    corrected = list(word)
    for position, value in zip(roots, error_values(syndrome_values, locator, roots)):
        corrected[position] ^= value
    return corrected
