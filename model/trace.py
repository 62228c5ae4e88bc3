#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace.py    Per-symbol intermediate values of the trainer model
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))

from fixed import coef_operand, complex_map, error_operand, lam, reciprocal, round_shift, sat32, saturate
from trainer import (BUFFER_WORDS, CHECKPOINT_INTERVAL, ELEMENTS, MAIN_TAP, MAIN_TAP_FLOOR, ONE_Q30, REFILL_SYMBOLS,
                     TAPS, complex_add, complex_product, complex_sub, conj, fresh_prediction, inner_product,
                     sample_operand, sample_state_of, scalar_times, start_energy, tap_operand, train_burst,
                     unit_taps, word_sample, word_symbol)


def hex32(value):
    return f"{value & 0xFFFFFFFF:08x}"


def pair(value):
    return f"{hex32(value[0])}:{hex32(value[1])}"


# ============================================================================
# One symbol, recording what the scalar unit and the lanes produce
# ============================================================================

def trace_symbol(state, equalizer, line, desired, update, lambda_shift):
    record = {}
    forward_error = complex_sub(sample_state_of(line[0]), inner_product(state.forward, line[1:25]))
    backward_error = complex_sub(sample_state_of(line[24]), inner_product(state.backward, line[0:24]))
    equalizer_error = complex_sub(desired, inner_product(equalizer, line[0:24]))
    record["ef"] = pair(forward_error)
    record["eb"] = pair(backward_error)
    record["e"] = pair(equalizer_error)

    forward_posterior = scalar_times(state.gamma, forward_error, 30)
    energy_term = (forward_error[0] * forward_posterior[0] + forward_error[1] * forward_posterior[1]) >> 24
    alpha = sat32(lam(state.alpha, lambda_shift) + energy_term)
    scale = scalar_times(state.alpha_inverse, conj(forward_error), 24)
    record["fp"] = pair(forward_posterior)
    record["scale"] = pair(scale)
    record["alpha"] = hex32(alpha)
    if alpha <= 0:
        record["diverged"] = "alpha"
        return None, record
    scale_operand = complex_map(coef_operand, scale)
    posterior_operand = complex_map(error_operand, forward_posterior)

    extended = [(scale_operand[0] << 10, scale_operand[1] << 10)]
    for index in range(1, ELEMENTS):
        product = complex_product(scale_operand, complex_map(coef_operand, state.forward[index - 1]), 4)
        extended.append(complex_sub(state.gain[index - 1], product))
    forward = []
    for index in range(TAPS):
        product = complex_product(complex_map(coef_operand, state.gain[index]), posterior_operand, 6)
        forward.append(complex_add(state.forward[index], product))

    alpha_inverse = reciprocal(lam(alpha, lambda_shift), 24, 24)
    ratio = sat32((lam(state.alpha, lambda_shift) * lam(alpha_inverse, lambda_shift)) >> 18)
    gamma_extended = sat32((state.gamma * ratio) >> 30)
    record["ainv"] = hex32(alpha_inverse)
    record["ratio"] = hex32(ratio)
    record["gext"] = hex32(gamma_extended)

    last = extended[TAPS]
    record["last"] = pair(last)
    coupling = sat32((backward_error[0] * last[0] - backward_error[1] * last[1]) >> 18)
    denominator = sat32(ONE_Q30 - ((gamma_extended * coupling) >> 30))
    record["coupling"] = hex32(coupling)
    record["denominator"] = hex32(denominator)
    if denominator <= 0:
        record["diverged"] = "denominator"
        return None, record
    gamma = sat32((gamma_extended * reciprocal(denominator, 30, 24)) >> 24)
    record["gamma"] = hex32(gamma)
    if gamma <= 0 or gamma > ONE_Q30:
        record["diverged"] = "gamma"
        return None, record
    backward_posterior = scalar_times(gamma, backward_error, 30)
    equalizer_posterior = scalar_times(gamma, equalizer_error, 30)
    energy_term = (backward_error[0] * backward_posterior[0] + backward_error[1] * backward_posterior[1]) >> 24
    beta = sat32(lam(state.beta, lambda_shift) + energy_term)
    record["bp"] = pair(backward_posterior)
    record["ep"] = pair(equalizer_posterior)
    record["beta"] = hex32(beta)
    if beta <= 0:
        record["diverged"] = "beta"
        return None, record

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

    record["forward"] = " ".join(pair(value) for value in forward)
    record["extended"] = " ".join(pair(value) for value in extended)
    record["gain"] = " ".join(pair(value) for value in gain)
    record["backward"] = " ".join(pair(value) for value in backward)
    record["equalizer"] = " ".join(pair(value) for value in updated)
    state.forward = forward
    state.backward = backward
    state.gain = gain
    state.alpha = alpha
    state.beta = beta
    state.gamma = gamma
    state.alpha_inverse = alpha_inverse
    return updated, record


# ============================================================================
# One burst, following train_burst step by step
# ============================================================================

def trace_burst(words, previous, lambda_shift, rescue_limit, energy, vectors, out):
    words = words[:BUFFER_WORDS]
    equalizer = [(0, 0)] * TAPS
    state = fresh_prediction(start_energy(energy, 0), lambda_shift)
    out.write(f"init alpha={hex32(state.alpha)} ainv={hex32(state.alpha_inverse)}\n")
    line = [(0, 0)] * ELEMENTS
    checkpoint = (0, list(equalizer))
    hold_until = 0
    rescues = 0
    symbol = 0
    while symbol < len(words):
        if symbol % CHECKPOINT_INTERVAL == 0:
            checkpoint = (symbol, list(equalizer))
        line = [sample_operand(word_sample(words[symbol]))] + line[:-1]
        desired = word_symbol(words[symbol - MAIN_TAP]) if symbol >= MAIN_TAP else (0, 0)
        update = symbol >= MAIN_TAP and symbol >= hold_until
        result, record = trace_symbol(state, equalizer, line, desired, update, lambda_shift)
        keys = [key for key in record if vectors or key not in
                ("forward", "extended", "gain", "backward", "equalizer")]
        out.write(f"symbol {symbol} " + " ".join(f"{key}={record[key]}" for key in keys) + "\n")
        if result is not None:
            equalizer = result
            symbol += 1
            continue
        if rescues == rescue_limit:
            out.write("failed rescue limit\n")
            return
        rescues += 1
        symbol, equalizer = checkpoint[0], list(checkpoint[1])
        state = fresh_prediction(start_energy(energy, rescues), lambda_shift)
        out.write(f"rescue {rescues} to {symbol} alpha={hex32(state.alpha)} ainv={hex32(state.alpha_inverse)}\n")
        line = [(0, 0)] * ELEMENTS
        hold_until = symbol + REFILL_SYMBOLS

    products = []
    line = [(0, 0)] * ELEMENTS
    for index in range(MAIN_TAP + TAPS):
        tap = previous[index] if index < TAPS else (0, 0)
        line = [tap_operand(tap)] + line[:-1]
        if index >= MAIN_TAP:
            products.append(inner_product(equalizer, line[0:24]))
    main = products[MAIN_TAP]
    power = sat32((main[0] * main[0] + main[1] * main[1]) >> 24)
    out.write("products " + " ".join(pair(value) for value in products) + "\n")
    out.write(f"power={hex32(power)}\n")
    if power < MAIN_TAP_FLOOR:
        out.write("failed main tap\n")
        return
    inverse = reciprocal(power, 24, 24)
    factor = (sat32((main[0] * inverse) >> 24), sat32((-main[1] * inverse) >> 24))
    out.write(f"inverse={hex32(inverse)} factor={pair(factor)}\n")

    # Cross-check against the model itself
    outcome = train_burst(words, previous, lambda_shift, rescue_limit, energy)
    taps = []
    for value in products:
        normalized = complex_product(value, factor, 24)
        normalized = (sat32(normalized[0]), sat32(normalized[1]))
        taps.append((saturate(round_shift(normalized[0], 10), 16), saturate(round_shift(normalized[1], 10), 16)))
    taps[MAIN_TAP] = (1 << 14, 0)
    assert taps == outcome.taps
    out.write("taps " + " ".join(f"{tap[0] & 0xFFFF:04x}:{tap[1] & 0xFFFF:04x}" for tap in taps) + "\n")


# ============================================================================
# Committed cases
# ============================================================================

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().splitlines() if line and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser(description="Print the model's per-symbol values for one burst of a case.")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("burst", type=int, help="burst index within the case")
    parser.add_argument("--vectors", action="store_true", help="also print the updated vectors")
    arguments = parser.parse_args()

    words = read_hex(Path(arguments.case) / "bursts.hex")
    plan = read_hex(Path(arguments.case) / "plan.hex")
    store = {}
    for index, entry in enumerate(plan):
        first = (entry >> 112) & 0xFFFF
        length = (entry >> 96) & 0xFFFF
        config = (entry >> 64) & 0xFFFF
        energy = (entry >> 32) & 0xFFFFFFFF
        burst = [word & 0xFFFFFFFF for word in words[first:first + length]]
        tag = words[first] >> 32
        slot = tag & 0xFF
        previous = store.get(slot, unit_taps())
        lambda_shift = config & 0xF
        rescue_limit = (config >> 8) & 0xF
        if index == arguments.burst:
            trace_burst(burst, previous, lambda_shift, rescue_limit, energy, arguments.vectors, sys.stdout)
            return
        outcome = train_burst(burst, previous, lambda_shift, rescue_limit, energy)
        if not outcome.failed:
            store[slot] = outcome.taps


if __name__ == "__main__":
    main()
