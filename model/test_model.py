# ----------------------------------------------------------------------------
# test_model.py    Bit-accurate model against the floating-point solve
# ----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).parent))

from fixed import reciprocal, SEED_TABLE
from reference import burst_words, equalized_error, least_squares, qpsk_symbols, received
from trainer import (MAIN_TAP, TAPS, UNIT_TAP, compound, tap_word, train_burst, unit_taps)

ROOT = Path(__file__).resolve().parent.parent

CHANNELS = {
    "flat": np.array([1.0]),
    "echo": np.array([1.0, 0.3 + 0.2j, -0.1j]),
    "precursor": np.array([0.2, 1.0, 0.4 - 0.3j, 0.1]),
}


# ============================================================================
# Reciprocal
# ============================================================================

@pytest.mark.parametrize("value", [1, 7, 1 << 24, 3 << 24, (1 << 24) // 3, 123456789, (1 << 31) - 1])
def test_reciprocal_accuracy(value):
    exact = 2.0 ** 48 / value
    result = reciprocal(value, 24, 24)
    if exact >= 2 ** 31 - 1:
        assert result == 2 ** 31 - 1
    else:
        assert abs(result - exact) <= max(2.0, exact * 2e-7)


def test_seed_table_is_monotonic():
    assert all(first > second for first, second in zip(SEED_TABLE, SEED_TABLE[1:]))


# ============================================================================
# Training against the least-squares solve
# ============================================================================

@pytest.mark.parametrize("name", sorted(CHANNELS))
def test_equalizer_matches_least_squares(name):
    rng = np.random.default_rng(11)
    bits, symbols = qpsk_symbols(rng, 200)
    samples = received(symbols, CHANNELS[name], 30, rng)
    outcome = train_burst(burst_words(samples, bits), unit_taps())
    assert not outcome.failed and outcome.rescues == 0
    fixed = np.array([complex(real, imag) for real, imag in outcome.equalizer]) / 2 ** 24
    exact = least_squares(samples, symbols, 7, 0.25)
    assert np.max(np.abs(fixed - exact)) < 0.01 * max(1.0, np.max(np.abs(exact)))
    assert equalized_error(fixed, samples, symbols, 150) < 1.05 * equalized_error(exact, samples, symbols, 150)


def test_flat_channel_gives_near_unit_taps():
    rng = np.random.default_rng(12)
    bits, symbols = qpsk_symbols(rng, 120)
    samples = received(symbols, CHANNELS["flat"], 35, rng)
    outcome = train_burst(burst_words(samples, bits), unit_taps())
    assert outcome.taps[MAIN_TAP] == UNIT_TAP
    assert max(abs(part) for index, tap in enumerate(outcome.taps) if index != MAIN_TAP for part in tap) < 400


def test_compounding_of_two_trainings_is_their_convolution():
    rng = np.random.default_rng(13)
    bits, symbols = qpsk_symbols(rng, 150)
    samples = received(symbols, CHANNELS["echo"], 30, rng)
    first = train_burst(burst_words(samples, bits), unit_taps())
    second = compound(first.equalizer, first.taps)
    taps = np.array([complex(*tap) for tap in first.taps]) / 2 ** 14
    equalizer = np.array([complex(*value) for value in first.equalizer]) / 2 ** 24
    expected = np.convolve(equalizer, taps)[MAIN_TAP:MAIN_TAP + TAPS]
    expected /= expected[MAIN_TAP]
    measured = np.array([complex(*tap) for tap in second]) / 2 ** 14
    assert np.max(np.abs(measured - expected)) < 2e-3


# ============================================================================
# Divergence rescue
# ============================================================================

def rescue_burst(energy, limit):
    rng = np.random.default_rng(1001)
    bits, symbols = qpsk_symbols(rng, 64)
    samples = received(symbols, np.array([1.0, 0.3 + 0.1j]), 30, rng)
    return train_burst(burst_words(samples, bits), unit_taps(), lambda_shift=1, rescue_limit=limit, energy=energy)


def test_divergence_before_first_checkpoint_fails_at_limit():
    outcome = rescue_burst(0x4000, 3)
    assert outcome.failed and outcome.reason == "rescue limit"
    assert outcome.rescues == 3
    assert outcome.rescue_symbols[0] < 16


def test_raised_energy_moves_the_divergence():
    outcome = rescue_burst(0x4000, 3)
    assert len(set(outcome.rescue_symbols)) > 1


def test_rescues_after_checkpoints_complete():
    outcome = rescue_burst(0x40_0000, 3)
    assert not outcome.failed
    assert outcome.rescues >= 2
    assert all(symbol >= 16 for symbol in outcome.rescue_symbols)


def test_main_tap_too_small_fails():
    rng = np.random.default_rng(14)
    bits, symbols = qpsk_symbols(rng, 48)
    samples = received(symbols, np.array([0, 0, 0, 1.0]), 30, rng)
    outcome = train_burst(burst_words(samples, bits), unit_taps())
    assert outcome.failed and outcome.reason == "main tap"


def test_tap_word_layout():
    taps = [(index, -index) for index in range(TAPS)]
    assert tap_word(taps, 1) == (2 | (0xFFFE << 16)) | ((3 | (0xFFFD << 16)) << 32)


# ============================================================================
# Committed cases
# ============================================================================

def test_committed_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "generate_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    for generated in tmp_path.rglob("*.hex"):
        committed = ROOT / "tests" / "cases" / generated.relative_to(tmp_path)
        assert committed.read_text() == generated.read_text(), f"{committed} is out of date"
