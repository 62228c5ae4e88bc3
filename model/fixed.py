# ----------------------------------------------------------------------------
# fixed.py    Fixed-point primitives shared by the trainer model
# ----------------------------------------------------------------------------

# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat32(value):
    return saturate(value, 32)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ============================================================================
# Operand conversion from the 32-bit state format (Q8.24)
# ============================================================================

def coef_operand(value):
    """Q8.24 to an 18-bit Q4.14 operand, rounded and saturated."""
    return saturate(round_shift(value, 10), 18)


def error_operand(value):
    """Q8.24 to an 18-bit Q2.16 operand, rounded and saturated."""
    return saturate(round_shift(value, 8), 18)


def complex_map(function, value):
    return (function(value[0]), function(value[1]))


# ============================================================================
# Complex products
# ============================================================================

def complex_product(a, b, shift):
    """Exact complex product of two operands, each part shifted right (floor)."""
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    return (real >> shift, imag >> shift)


def conj(value):
    return (value[0], -value[1])


def lam(value, shift):
    """Multiply by the forgetting factor 1 - 2^-shift (shift 0 gives 1)."""
    if shift == 0:
        return value
    return value - (value >> shift)


# ============================================================================
# Reciprocal: seed table and two Newton-Raphson steps
# ============================================================================

SEED_BITS = 5


def seed(index):
    """1 / (midpoint of the seed interval) in Q2.30."""
    divisor = 65 + 2 * index
    return ((1 << 38) + divisor) // (2 * divisor)


SEED_TABLE = [seed(index) for index in range(1 << SEED_BITS)]


def reciprocal(value, frac_in, frac_out):
    """2^(frac_in + frac_out) / value for value > 0, saturated to 32 bits."""
    assert value > 0
    length = value.bit_length()
    mantissa = value << (32 - length)
    estimate = SEED_TABLE[(mantissa >> 26) & 31]
    for _ in range(2):
        product = (mantissa * estimate) >> 32
        estimate = (estimate * ((1 << 31) - product)) >> 30
    shift = frac_in + frac_out - length - 30
    if shift >= 0:
        result = estimate << shift
    else:
        result = estimate >> (-shift)
    return min(result, (1 << 31) - 1)
