#!/usr/bin/env python3
# ============================================================================
# gen_fp_vectors.py : test vectors for the floating-point units
# ============================================================================
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fparith import HAND_CASES, add32, mul32_bf16, mul_bf16  # noqa: E402

DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "fp")
SEED = 20260

# Accumulator chains in flight in the adder loop
CHAINS = 4
CHAIN_STEPS = 1000


# ----------------------------------------------------------------------------
# Operand builders
# ----------------------------------------------------------------------------
def fp32(sign, exponent, frac):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (frac & 0x7FFFFF)


def bf16(sign, exponent, frac):
    return (sign << 15) | ((exponent & 0xFF) << 7) | (frac & 0x7F)


def clamp_exponent(value):
    return max(1, min(254, value))


SPECIAL32 = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF,
    0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000,
    0x3F800001, 0xBF7FFFFF,
    0x33800000, 0xB3800000,
    0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0xFEFFFFFF,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000,
    0x7F800001, 0xFFBFFFFF,
]

SPECIAL16 = [
    0x0000, 0x8000,
    0x0001, 0x807F,
    0x0080, 0x8080,
    0x00FF, 0x1F80,
    0x2000, 0xA000,
    0x3F80, 0xBF80,
    0x3FFF, 0xBF81,
    0x5F80, 0xDF80,
    0x7F7F, 0xFF7F,
    0x7F80, 0xFF80,
    0x7FC0, 0xFFC0,
    0x7F81, 0xFFBF,
]


# ----------------------------------------------------------------------------
# Adder operands
# ----------------------------------------------------------------------------
def add_random(rng):
    pairs = []
    bits = rng.getrandbits

    for _ in range(4000):
        pairs.append((bits(32), bits(32)))

    for _ in range(4000):
        pairs.append((fp32(bits(1), rng.randint(1, 254), bits(23)), fp32(bits(1), rng.randint(1, 254), bits(23))))

    # near cancellation
    for _ in range(4000):
        exponent = rng.randint(1, 254)
        other = clamp_exponent(exponent + rng.randint(-2, 2))
        pairs.append((fp32(bits(1), exponent, bits(23)), fp32(bits(1), other, bits(23))))

    # equal exponents, opposite signs, shared leading fraction bits
    for _ in range(2000):
        exponent = rng.randint(1, 254)
        sign = bits(1)
        frac = bits(23)
        keep = rng.randint(0, 23)
        mask = ((1 << keep) - 1) << (23 - keep)
        other = (frac & mask) | (bits(23) & ~mask)
        pairs.append((fp32(sign, exponent, frac), fp32(sign ^ 1, exponent, other)))

    # exponent differences around the width of the significand
    for _ in range(3000):
        exponent = rng.randint(1, 254)
        other = clamp_exponent(exponent - rng.randint(20, 34))
        first = fp32(bits(1), exponent, bits(23))
        second = fp32(bits(1), other, bits(23))
        pairs.append((first, second) if bits(1) else (second, first))

    # near overflow, mostly with equal signs
    for _ in range(2000):
        exponent = rng.randint(250, 254)
        other = exponent - rng.randint(0, 30)
        sign = bits(1)
        other_sign = sign if rng.random() < 0.75 else sign ^ 1
        pairs.append((fp32(sign, exponent, bits(23)), fp32(other_sign, other, bits(23))))

    # near underflow
    for _ in range(2000):
        pairs.append((fp32(bits(1), rng.randint(1, 4), bits(23)), fp32(bits(1), rng.randint(1, 4), bits(23))))

    # rounding ties: the smaller operand has trailing zeros
    for _ in range(3000):
        exponent = rng.randint(2, 254)
        shift = rng.randint(1, 26)
        other = clamp_exponent(exponent - shift)
        zeros = rng.randint(0, 23)
        frac = (bits(23) >> zeros) << zeros
        pairs.append((fp32(bits(1), exponent, bits(23)), fp32(bits(1), other, frac)))

    return pairs


# ----------------------------------------------------------------------------
# Multiplier operands
# ----------------------------------------------------------------------------
def mul_bf16_random(rng):
    pairs = []
    bits = rng.getrandbits

    for _ in range(6000):
        pairs.append((bits(16), bits(16)))

    for _ in range(6000):
        pairs.append((bf16(bits(1), rng.randint(1, 254), bits(7)), bf16(bits(1), rng.randint(1, 254), bits(7))))

    # product exponent near either end of the range
    for target in ((250, 258), (-3, 3)):
        for _ in range(4000):
            exponent = rng.randint(1, 254)
            other = clamp_exponent(rng.randint(*target) + 127 - exponent)
            pairs.append((bf16(bits(1), exponent, bits(7)), bf16(bits(1), other, bits(7))))

    return pairs


def mul32_bf16_random(rng):
    pairs = []
    bits = rng.getrandbits

    for _ in range(5000):
        pairs.append((bits(32), bits(16)))

    for _ in range(5000):
        pairs.append((fp32(bits(1), rng.randint(1, 254), bits(23)), bf16(bits(1), rng.randint(1, 254), bits(7))))

    # product exponent near either end of the range
    for target, count in (((250, 258), 3000), ((-3, 3), 4000)):
        for _ in range(count):
            exponent = rng.randint(1, 254)
            other = clamp_exponent(rng.randint(*target) + 127 - exponent)
            pairs.append((fp32(bits(1), exponent, bits(23)), bf16(bits(1), other, bits(7))))

    # rounding ties: the FP32 fraction has trailing zeros
    for _ in range(3000):
        zeros = rng.randint(8, 23)
        frac = (bits(23) >> zeros) << zeros
        exponent = rng.randint(64, 190)
        pairs.append((fp32(bits(1), exponent, frac), bf16(bits(1), rng.randint(64, 190), bits(7))))

    return pairs


# ----------------------------------------------------------------------------
# Accumulator loop
# ----------------------------------------------------------------------------
def accumulate_steps(rng):
    """Rows of (restart, b, expected); restart sets the left operand to +0."""
    rows = []
    partial = [0] * CHAINS
    bits = rng.getrandbits
    for step in range(CHAIN_STEPS):
        for chain in range(CHAINS):
            restart = 1 if step == 0 or rng.random() < 0.02 else 0
            scale = rng.choice((127, 127, 127, 100, 150, 250))
            b = fp32(bits(1), clamp_exponent(scale + rng.randint(-6, 6)), bits(23))
            left = 0 if restart else partial[chain]
            partial[chain] = add32(left, b)
            rows.append((restart, b, partial[chain]))
    return rows


# ----------------------------------------------------------------------------
# Directed operands
# ----------------------------------------------------------------------------
def directed(function, left, right):
    """Every pair of special values, then the model's own hand cases."""
    pairs = [(a, b) for a in left for b in right]
    pairs += [(a, b) for case_function, a, b, _ in HAND_CASES if case_function is function]
    return pairs


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_cases(path, pairs, function, width_a, width_b):
    with open(path, "w") as handle:
        for a, b in pairs:
            handle.write(f"{a:0{width_a}x} {b:0{width_b}x} {function(a, b):08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write hex vectors for the floating-point units.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="output folder")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    rng = random.Random(args.seed)

    add_pairs = directed(add32, SPECIAL32, SPECIAL32) + add_random(rng)
    write_cases(os.path.join(args.output, "add32.hex"), add_pairs, add32, 8, 8)

    bf16_pairs = directed(mul_bf16, SPECIAL16, SPECIAL16) + mul_bf16_random(rng)
    write_cases(os.path.join(args.output, "mul_bf16.hex"), bf16_pairs, mul_bf16, 4, 4)

    mixed_pairs = directed(mul32_bf16, SPECIAL32, SPECIAL16) + mul32_bf16_random(rng)
    write_cases(os.path.join(args.output, "mul32_bf16.hex"), mixed_pairs, mul32_bf16, 8, 4)

    with open(os.path.join(args.output, "acc32.hex"), "w") as handle:
        for restart, b, expected in accumulate_steps(rng):
            handle.write(f"{restart:x} {b:08x} {expected:08x}\n")

    print(f"add32 {len(add_pairs)}, mul_bf16 {len(bf16_pairs)}, mul32_bf16 {len(mixed_pairs)}, "
          f"acc32 {CHAINS * CHAIN_STEPS}")


if __name__ == "__main__":
    main()
