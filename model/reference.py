# ----------------------------------------------------------------------------
# reference.py    Floating-point least-squares reference and channel stimulus
# ----------------------------------------------------------------------------

import numpy as np

from trainer import MAIN_TAP, TAPS

# ============================================================================
# Stimulus
# ============================================================================

def qpsk_symbols(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    values = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)
    return bits, values


def received(symbols, channel, noise_db, rng, scale=0.5):
    """Symbols through the channel with white noise, scaled to the sample range."""
    signal = np.convolve(symbols, channel)[:len(symbols)] * scale
    power = np.mean(np.abs(signal) ** 2)
    sigma = np.sqrt(power * 10 ** (-noise_db / 10) / 2)
    return signal + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))


def burst_words(samples, bits):
    """Burst words: 14-bit I and Q, preamble symbol bits, first and last flags."""
    words = []
    for index, (sample, bit) in enumerate(zip(samples, bits)):
        real = int(np.clip(np.round(sample.real * 8192), -8192, 8191)) & 0x3FFF
        imag = int(np.clip(np.round(sample.imag * 8192), -8192, 8191)) & 0x3FFF
        word = real | (imag << 14) | (int(bit[0]) << 28) | (int(bit[1]) << 29)
        if index == 0:
            word |= 1 << 30
        if index == len(samples) - 1:
            word |= 1 << 31
        words.append(word)
    return words


# ============================================================================
# Least-squares solve
# ============================================================================

def least_squares(samples, symbols, lambda_shift, regularization):
    """Exponentially weighted least-squares equalizer, main tap delay MAIN_TAP, output x^T w."""
    forgetting = 1.0 if lambda_shift == 0 else 1.0 - 2.0 ** -lambda_shift
    count = len(samples)
    padded = np.concatenate([np.zeros(TAPS - 1, complex), samples])
    matrix = regularization * forgetting ** count * np.eye(TAPS, dtype=complex)
    vector = np.zeros(TAPS, complex)
    for index in range(MAIN_TAP, count):
        regressor = padded[index + TAPS - 1::-1][:TAPS]
        weight = forgetting ** (count - 1 - index)
        matrix += weight * np.outer(regressor.conj(), regressor)
        vector += weight * regressor.conj() * symbols[index - MAIN_TAP]
    return np.linalg.solve(matrix, vector)


def equalized_error(weights, samples, symbols, start):
    padded = np.concatenate([np.zeros(TAPS - 1, complex), samples])
    errors = []
    for index in range(start, len(samples)):
        regressor = padded[index + TAPS - 1::-1][:TAPS]
        errors.append(symbols[index - MAIN_TAP] - regressor @ weights)
    return float(np.mean(np.abs(np.array(errors)) ** 2))
