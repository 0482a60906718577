# ============================================================================
# fparith.py : bit-exact FP32 and BF16 arithmetic of the datapath
# ============================================================================

import struct

# ----------------------------------------------------------------------------
# Format constants
# ----------------------------------------------------------------------------
QNAN32 = 0x7FC00000
INF32 = 0x7F800000
SIGN32 = 0x80000000

FP32_BIAS = 127
FP32_FRAC = 23
BF16_FRAC = 7

_ZERO = "zero"
_INF = "inf"
_NAN = "nan"
_NORMAL = "normal"


# ----------------------------------------------------------------------------
# Unpack
# ----------------------------------------------------------------------------
def _unpack(bits, frac_width):
    """Return (kind, sign, significand, exponent); value = significand * 2**exponent."""
    exp_width = 8
    sign = (bits >> (exp_width + frac_width)) & 1
    biased = (bits >> frac_width) & 0xFF
    frac = bits & ((1 << frac_width) - 1)
    if biased == 0:
        return _ZERO, sign, 0, 0
    if biased == 0xFF:
        return (_NAN if frac else _INF), sign, 0, 0
    significand = (1 << frac_width) | frac
    return _NORMAL, sign, significand, biased - FP32_BIAS - frac_width


def _unpack32(bits):
    return _unpack(bits & 0xFFFFFFFF, FP32_FRAC)


def _unpack16(bits):
    return _unpack(bits & 0xFFFF, BF16_FRAC)


# ----------------------------------------------------------------------------
# Round and pack
# ----------------------------------------------------------------------------
def _zero32(sign):
    return SIGN32 if sign else 0


def _inf32(sign):
    return INF32 | (SIGN32 if sign else 0)


def _round_pack32(sign, significand, exponent):
    """Round significand * 2**exponent (significand > 0) to 24 bits, then range-check."""
    width = significand.bit_length()
    keep = FP32_FRAC + 1
    if width > keep:
        shift = width - keep
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept >> keep:
                kept >>= 1
                shift += 1
        significand = kept
        exponent += shift
    else:
        significand <<= keep - width
        exponent -= keep - width

    biased = exponent + FP32_FRAC + FP32_BIAS
    if biased >= 0xFF:
        return _inf32(sign)
    if biased <= 0:
        return _zero32(sign)
    return (SIGN32 if sign else 0) | (biased << FP32_FRAC) | (significand & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Add
# ----------------------------------------------------------------------------
def add32(a, b):
    """FP32 a + b. An exact zero sum is -0 only when both operands are negative zeros."""
    kind_a, sign_a, sig_a, exp_a = _unpack32(a)
    kind_b, sign_b, sig_b, exp_b = _unpack32(b)

    if kind_a == _NAN or kind_b == _NAN:
        return QNAN32
    if kind_a == _INF and kind_b == _INF:
        return _inf32(sign_a) if sign_a == sign_b else QNAN32
    if kind_a == _INF:
        return _inf32(sign_a)
    if kind_b == _INF:
        return _inf32(sign_b)

    low = min(exp_a, exp_b)
    value_a = (sig_a << (exp_a - low)) * (-1 if sign_a else 1)
    value_b = (sig_b << (exp_b - low)) * (-1 if sign_b else 1)
    total = value_a + value_b
    if total == 0:
        return _zero32(sign_a & sign_b)
    return _round_pack32(1 if total < 0 else 0, abs(total), low)


# ----------------------------------------------------------------------------
# Multiply
# ----------------------------------------------------------------------------
def _mul(unpacked_a, unpacked_b):
    kind_a, sign_a, sig_a, exp_a = unpacked_a
    kind_b, sign_b, sig_b, exp_b = unpacked_b
    sign = sign_a ^ sign_b

    if kind_a == _NAN or kind_b == _NAN:
        return QNAN32
    if (kind_a == _INF and kind_b == _ZERO) or (kind_a == _ZERO and kind_b == _INF):
        return QNAN32
    if kind_a == _INF or kind_b == _INF:
        return _inf32(sign)
    if kind_a == _ZERO or kind_b == _ZERO:
        return _zero32(sign)
    return _round_pack32(sign, sig_a * sig_b, exp_a + exp_b)


def mul_bf16(a, b):
    """BF16 a * BF16 b to FP32. The product is exact unless it leaves the FP32 range."""
    return _mul(_unpack16(a), _unpack16(b))


def mul32_bf16(a, b):
    """FP32 a * BF16 b to FP32, rounded to nearest even."""
    return _mul(_unpack32(a), _unpack16(b))


# ----------------------------------------------------------------------------
# Conversions for readability
# ----------------------------------------------------------------------------
def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def float_to_fp32(value):
    """Python float to FP32 bits, rounded to nearest even by the host."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_to_float(bits):
    return fp32_to_float((bits & 0xFFFF) << 16)


def float_to_bf16(value):
    """Python float to BF16 bits, rounded to nearest even; NaN gives 0x7FC0."""
    bits = float_to_fp32(value)
    if (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF):
        return 0x7FC0
    upper = bits >> 16
    rest = bits & 0xFFFF
    if rest > 0x8000 or (rest == 0x8000 and (upper & 1)):
        upper += 1
    return upper & 0xFFFF


def bf16_to_fp32(bits):
    return (bits & 0xFFFF) << 16


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def _is_normal32(bits):
    return 0 < (bits >> 23) & 0xFF < 0xFF


def _check_against_host(count, seed):
    """Compare with the host's IEEE arithmetic where both define the same result."""
    import random

    import numpy as np

    rng = random.Random(seed)
    failures = 0
    compared = 0

    def random32():
        return (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)

    def random16():
        return (rng.getrandbits(1) << 15) | (rng.randint(1, 254) << 7) | rng.getrandbits(7)

    for index in range(count):
        a = random32()
        b = random32()
        if index % 2:
            b = (b & 0x807FFFFF) | (max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-3, 3))) << 23)
        with np.errstate(all="ignore"):
            host = np.float32(fp32_to_float(a)) + np.float32(fp32_to_float(b))
        expect = int(np.array(host, dtype=np.float32).view(np.uint32))
        if _is_normal32(expect) or (expect & 0x7FFFFFFF) == INF32:
            compared += 1
            if add32(a, b) != expect:
                failures += 1

        x = random16()
        y = random16()
        product = bf16_to_float(x) * bf16_to_float(y)
        with np.errstate(all="ignore"):
            expect = int(np.array(np.float32(product), dtype=np.float32).view(np.uint32))
        if _is_normal32(expect) or (expect & 0x7FFFFFFF) == INF32:
            compared += 1
            if mul_bf16(x, y) != expect:
                failures += 1

        product = fp32_to_float(a) * bf16_to_float(y)
        with np.errstate(all="ignore"):
            expect = int(np.array(np.float32(product), dtype=np.float32).view(np.uint32))
        if _is_normal32(expect) or (expect & 0x7FFFFFFF) == INF32:
            compared += 1
            if mul32_bf16(a, y) != expect:
                failures += 1
    return compared, failures


# Hand cases: function, a, b, expected result
HAND_CASES = [
    # signed zeros
    (add32, 0x00000000, 0x80000000, 0x00000000),
    (add32, 0x80000000, 0x80000000, 0x80000000),
    (add32, 0x3F800000, 0xBF800000, 0x00000000),
    (add32, 0xBF800000, 0x3F800000, 0x00000000),
    (add32, 0x80000000, 0x3F800000, 0x3F800000),
    # subnormal inputs read as zero of the same sign
    (add32, 0x00000001, 0x80000000, 0x00000000),
    (add32, 0x80000001, 0x80400000, 0x80000000),
    (add32, 0x007FFFFF, 0x3F800000, 0x3F800000),
    # results below the minimum normal flush with the result sign
    (add32, 0x00C00000, 0x80800000, 0x00000000),
    (add32, 0x80C00000, 0x00800000, 0x80000000),
    (add32, 0x00800001, 0x80800000, 0x00000000),
    # overflow
    (add32, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (add32, 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (add32, 0x7F7FFFFF, 0x73000000, 0x7F800000),
    (add32, 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    # ties to even
    (add32, 0x3F800000, 0x33800000, 0x3F800000),
    (add32, 0x3F800001, 0x33800000, 0x3F800002),
    (add32, 0x3F800000, 0x33800001, 0x3F800001),
    # infinities and NaN
    (add32, 0x7F800000, 0xFF800000, QNAN32),
    (add32, 0x7F800000, 0x7F800000, 0x7F800000),
    (add32, 0xFF800000, 0x3F800000, 0xFF800000),
    (add32, 0x3F800000, 0x7F800001, QNAN32),
    (add32, 0xFFC00001, 0x7F800000, QNAN32),
    # BF16 products
    (mul_bf16, 0x3F80, 0x3F80, 0x3F800000),
    (mul_bf16, 0x3FC0, 0xC040, 0xC0900000),
    (mul_bf16, 0x8000, 0x3F80, 0x80000000),
    (mul_bf16, 0x0001, 0xBF80, 0x80000000),
    (mul_bf16, 0x7F80, 0x0000, QNAN32),
    (mul_bf16, 0x7F80, 0x0040, QNAN32),
    (mul_bf16, 0xFF80, 0x3F80, 0xFF800000),
    (mul_bf16, 0x7FC0, 0x3F80, QNAN32),
    (mul_bf16, 0x6300, 0x6300, 0x7F800000),
    (mul_bf16, 0x1C80, 0x9C80, 0x80000000),
    (mul_bf16, 0x2000, 0x1F80, 0x00000000),
    (mul_bf16, 0x2000, 0x2000, 0x00800000),
    (mul_bf16, 0x7F7F, 0x3F80, 0x7F7F0000),
    (mul_bf16, 0x5F80, 0x5F80, 0x7F800000),
    # FP32 by BF16 products
    (mul32_bf16, 0x3F800001, 0x3FC0, 0x3FC00002),
    (mul32_bf16, 0x3F800003, 0x3FC0, 0x3FC00004),
    (mul32_bf16, 0x3FFFFFFF, 0x4000, 0x407FFFFF),
    (mul32_bf16, 0x3FFFFFFF, 0x3FFF, 0x407EFFFF),
    (mul32_bf16, 0x7F7FFFFF, 0x3F81, 0x7F800000),
    (mul32_bf16, 0x00800000, 0x3F00, 0x00000000),
    (mul32_bf16, 0x00FFFFFF, 0x3F00, 0x00000000),
    (mul32_bf16, 0x00FE03F8, 0x3F01, 0x00800000),
    (mul32_bf16, 0x80FE03F8, 0x3F01, 0x80800000),
    (mul32_bf16, 0x00FE03F7, 0x3F01, 0x00000000),
    (mul32_bf16, 0x7F800000, 0x8000, QNAN32),
    (mul32_bf16, 0x00000000, 0xFF80, QNAN32),
    (mul32_bf16, 0x80000000, 0x3F80, 0x80000000),
]


def self_test(count=20000, seed=1):
    failures = 0
    for function, a, b, expected in HAND_CASES:
        result = function(a, b)
        if result != expected:
            failures += 1
            print(f"FAIL {function.__name__}({a:#x}, {b:#x}) = {result:#010x}, expected {expected:#010x}")
    compared, host_failures = _check_against_host(count, seed)
    failures += host_failures
    print(f"{len(HAND_CASES)} hand cases, {compared} host comparisons, {failures} failures")
    return failures == 0


if __name__ == "__main__":
    import sys

    sys.exit(0 if self_test() else 1)
