# ----------------------------------------------------------------------------
# trainer.py    Bit-accurate model of the trainer
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from fixed import (coef_operand, complex_map, complex_product, conj, error_operand, lam, reciprocal, round_shift,
                   sat32, saturate, wrap)

# ============================================================================
# Sizes and constants
# ============================================================================

TAPS = 24
ELEMENTS = 25
MAIN_TAP = 7
SLOTS = 160
BUFFER_WORDS = 512
CHECKPOINT_INTERVAL = 16
REFILL_SYMBOLS = 24

ONE_Q30 = 1 << 30
SYMBOL_LEVEL = 11863283          # 1/sqrt(2) in Q8.24
MAIN_TAP_FLOOR = 1 << 14         # |main|^2 below 2^-10 fails the burst
UNIT_TAP = (1 << 14, 0)

DEFAULT_LAMBDA_SHIFT = 7
DEFAULT_RESCUE_LIMIT = 3
DEFAULT_START_ENERGY = 0x0040_0000


# ============================================================================
# Burst word fields
# ============================================================================

def sign_extend(value, bits):
    return wrap(value, bits)


def word_sample(word):
    return (sign_extend(word & 0x3FFF, 14), sign_extend((word >> 14) & 0x3FFF, 14))


def word_symbol(word):
    real = -SYMBOL_LEVEL if (word >> 28) & 1 else SYMBOL_LEVEL
    imag = -SYMBOL_LEVEL if (word >> 29) & 1 else SYMBOL_LEVEL
    return (real, imag)


def sample_operand(sample):
    """Q1.13 sample to a Q1.17 data operand."""
    return (sample[0] << 4, sample[1] << 4)


def sample_state(sample):
    """Q1.13 sample to the Q8.24 state format."""
    return (sample[0] << 11, sample[1] << 11)


def tap_operand(tap):
    """Q2.14 tap to a Q1.17 data operand, which halves its value."""
    return (tap[0] << 2, tap[1] << 2)


def complex_add(a, b):
    return (sat32(a[0] + b[0]), sat32(a[1] + b[1]))


def complex_sub(a, b):
    return (sat32(a[0] - b[0]), sat32(a[1] - b[1]))


def inner_product(coefficients, line):
    """Sum of coefficient (Q4.14) times data (Q1.17) products, Q8.24, wrapping at 32 bits."""
    real = 0
    imag = 0
    for coefficient, data in zip(coefficients, line):
        product = complex_product(complex_map(coef_operand, coefficient), data, 7)
        real += product[0]
        imag += product[1]
    return (wrap(real, 32), wrap(imag, 32))


def scalar_times(value, vector, shift):
    """Real 32-bit value times each part of a complex 32-bit value, shifted (floor) and saturated."""
    return (sat32((value * vector[0]) >> shift), sat32((value * vector[1]) >> shift))


# ============================================================================
# Training state
# ============================================================================

@dataclass
class Prediction:
    forward: list
    backward: list
    gain: list
    alpha: int
    beta: int
    gamma: int
    alpha_inverse: int


@dataclass
class BurstOutcome:
    taps: list = None
    failed: bool = False
    reason: str = ""
    rescues: int = 0
    rescue_symbols: list = field(default_factory=list)
    equalizer: list = None


def start_energy(config_energy, rescues):
    energy = max(config_energy, 1)
    return min(energy << (2 * rescues), (1 << 31) - 1)


def fresh_prediction(energy, lambda_shift):
    zero = [(0, 0)] * TAPS
    return Prediction(list(zero), list(zero), list(zero), energy, energy, ONE_Q30,
                      reciprocal(lam(energy, lambda_shift), 24, 24))


# ============================================================================
# One symbol
# ============================================================================

def train_symbol(state, equalizer, line, desired, update, lambda_shift):
    """One FTF recursion. Returns the new equalizer, or None on divergence."""
    # P1: inner products
    forward_error = complex_sub(sample_state_of(line[0]), inner_product(state.forward, line[1:25]))
    backward_error = complex_sub(sample_state_of(line[24]), inner_product(state.backward, line[0:24]))
    equalizer_error = complex_sub(desired, inner_product(equalizer, line[0:24]))

    # R1: forward a posteriori error, energy and gain scale
    forward_posterior = scalar_times(state.gamma, forward_error, 30)
    energy_term = (forward_error[0] * forward_posterior[0] + forward_error[1] * forward_posterior[1]) >> 24
    alpha = sat32(lam(state.alpha, lambda_shift) + energy_term)
    scale = scalar_times(state.alpha_inverse, conj(forward_error), 24)
    if alpha <= 0:
        return None
    scale_operand = complex_map(coef_operand, scale)
    posterior_operand = complex_map(error_operand, forward_posterior)

    # P2: extended gain and forward predictor
    extended = [(scale_operand[0] << 10, scale_operand[1] << 10)]
    for index in range(1, ELEMENTS):
        product = complex_product(scale_operand, complex_map(coef_operand, state.forward[index - 1]), 4)
        extended.append(complex_sub(state.gain[index - 1], product))
    forward = []
    for index in range(TAPS):
        product = complex_product(complex_map(coef_operand, state.gain[index]), posterior_operand, 6)
        forward.append(complex_add(state.forward[index], product))

    # P2, scalar unit: next forward-energy reciprocal and extended conversion factor
    alpha_inverse = reciprocal(lam(alpha, lambda_shift), 24, 24)
    ratio = sat32((lam(state.alpha, lambda_shift) * lam(alpha_inverse, lambda_shift)) >> 18)
    gamma_extended = sat32((state.gamma * ratio) >> 30)

    # R2: conversion factor, scaled errors, backward energy
    last = extended[TAPS]
    coupling = sat32((backward_error[0] * last[0] - backward_error[1] * last[1]) >> 18)
    denominator = sat32(ONE_Q30 - ((gamma_extended * coupling) >> 30))
    if denominator <= 0:
        return None
    gamma = sat32((gamma_extended * reciprocal(denominator, 30, 24)) >> 24)
    if gamma <= 0 or gamma > ONE_Q30:
        return None
    backward_posterior = scalar_times(gamma, backward_error, 30)
    equalizer_posterior = scalar_times(gamma, equalizer_error, 30)
    energy_term = (backward_error[0] * backward_posterior[0] + backward_error[1] * backward_posterior[1]) >> 24
    beta = sat32(lam(state.beta, lambda_shift) + energy_term)
    if beta <= 0:
        return None

    # P3: gain, backward predictor and equalizer
    last_operand = complex_map(coef_operand, last)
    backward_operand = complex_map(error_operand, backward_posterior)
    equalizer_operand = complex_map(error_operand, equalizer_posterior)
    gain = []
    backward = []
    updated = []
    for index in range(TAPS):
        product = complex_product(complex_map(coef_operand, state.backward[index]), last_operand, 4)
        gain_value = complex_add(extended[index], product)
        gain.append(gain_value)
        gain_operand = complex_map(coef_operand, gain_value)
        backward.append(complex_add(state.backward[index], complex_product(gain_operand, backward_operand, 6)))
        if update:
            updated.append(complex_add(equalizer[index], complex_product(gain_operand, equalizer_operand, 6)))
        else:
            updated.append(equalizer[index])

    state.forward = forward
    state.backward = backward
    state.gain = gain
    state.alpha = alpha
    state.beta = beta
    state.gamma = gamma
    state.alpha_inverse = alpha_inverse
    return updated


def sample_state_of(operand):
    """Q1.17 data operand back to Q8.24."""
    return (operand[0] << 7, operand[1] << 7)


# ============================================================================
# Compounding and normalization
# ============================================================================

def compound(equalizer, previous):
    """Taps of previous convolved with the equalizer, window MAIN_TAP..MAIN_TAP+23, unit main tap."""
    line = [(0, 0)] * ELEMENTS
    products = []
    for index in range(MAIN_TAP + TAPS):
        tap = previous[index] if index < TAPS else (0, 0)
        line = [tap_operand(tap)] + line[:-1]
        if index >= MAIN_TAP:
            products.append(inner_product(equalizer, line[0:24]))

    main = products[MAIN_TAP]
    power = sat32((main[0] * main[0] + main[1] * main[1]) >> 24)
    if power < MAIN_TAP_FLOOR:
        return None
    inverse = reciprocal(power, 24, 24)
    factor = (sat32((main[0] * inverse) >> 24), sat32((-main[1] * inverse) >> 24))
    taps = []
    for index, value in enumerate(products):
        normalized = complex_product(value, factor, 24)
        normalized = (sat32(normalized[0]), sat32(normalized[1]))
        taps.append((saturate(round_shift(normalized[0], 10), 16), saturate(round_shift(normalized[1], 10), 16)))
    taps[MAIN_TAP] = UNIT_TAP
    return taps


# ============================================================================
# One burst
# ============================================================================

def train_burst(words, previous, lambda_shift=DEFAULT_LAMBDA_SHIFT, rescue_limit=DEFAULT_RESCUE_LIMIT,
                energy=DEFAULT_START_ENERGY):
    """Train on up to 512 burst words and compound with the previous taps."""
    words = words[:BUFFER_WORDS]
    outcome = BurstOutcome()
    equalizer = [(0, 0)] * TAPS
    state = fresh_prediction(start_energy(energy, 0), lambda_shift)
    line = [(0, 0)] * ELEMENTS
    checkpoint = (0, list(equalizer))
    hold_until = 0
    symbol = 0
    while symbol < len(words):
        if symbol % CHECKPOINT_INTERVAL == 0:
            checkpoint = (symbol, list(equalizer))
        line = [sample_operand(word_sample(words[symbol]))] + line[:-1]
        if symbol >= MAIN_TAP:
            desired = word_symbol(words[symbol - MAIN_TAP])
        else:
            desired = (0, 0)
        update = symbol >= MAIN_TAP and symbol >= hold_until
        result = train_symbol(state, equalizer, line, desired, update, lambda_shift)
        if result is not None:
            equalizer = result
            symbol += 1
            continue

        # Divergence: restore the checkpoint's equalizer, restart the prediction part
        outcome.rescue_symbols.append(symbol)
        if outcome.rescues == rescue_limit:
            outcome.failed = True
            outcome.reason = "rescue limit"
            return outcome
        outcome.rescues += 1
        symbol, equalizer = checkpoint[0], list(checkpoint[1])
        state = fresh_prediction(start_energy(energy, outcome.rescues), lambda_shift)
        line = [(0, 0)] * ELEMENTS
        hold_until = symbol + REFILL_SYMBOLS

    outcome.equalizer = equalizer
    taps = compound(equalizer, previous)
    if taps is None:
        outcome.failed = True
        outcome.reason = "main tap"
        return outcome
    outcome.taps = taps
    return outcome


def unit_taps():
    return [UNIT_TAP if index == MAIN_TAP else (0, 0) for index in range(TAPS)]


def tap_word(taps, index):
    """Tap-bank word and result beat: tap 2k in bits 31:0, tap 2k+1 in bits 63:32."""
    def pack(tap):
        return (tap[0] & 0xFFFF) | ((tap[1] & 0xFFFF) << 16)
    return pack(taps[2 * index]) | (pack(taps[2 * index + 1]) << 32)
