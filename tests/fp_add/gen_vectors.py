#!/usr/bin/env python3
"""Adder lane test vectors."""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import fp  # noqa: E402

SEED = 20240611
OUTPUT = ROOT / "tests" / "cases" / "fp_add_vectors.hex"


def pattern(sign: int, exponent: int, fraction: int, fmt: fp.Format) -> int:
    return (sign << 15) | (exponent << fmt.fraction_bits) | fraction


def special_values(fmt: fp.Format) -> list[int]:
    top = fmt.exponent_max
    fraction_max = (1 << fmt.fraction_bits) - 1
    quiet = 1 << (fmt.fraction_bits - 1)
    magnitudes = [
        pattern(0, 0, 0, fmt),
        pattern(0, 0, 1, fmt),
        pattern(0, 0, 2, fmt),
        pattern(0, 0, 3, fmt),
        pattern(0, 0, quiet, fmt),
        pattern(0, 0, fraction_max - 1, fmt),
        pattern(0, 0, fraction_max, fmt),
        pattern(0, 1, 0, fmt),
        pattern(0, 1, 1, fmt),
        pattern(0, 1, fraction_max, fmt),
        pattern(0, 2, 0, fmt),
        pattern(0, fmt.bias, 0, fmt),
        pattern(0, fmt.bias, 1, fmt),
        pattern(0, fmt.bias - 1, fraction_max, fmt),
        pattern(0, fmt.bias + 1, quiet, fmt),
        pattern(0, top - 1, 0, fmt),
        pattern(0, top - 1, fraction_max - 1, fmt),
        pattern(0, top - 1, fraction_max, fmt),
        pattern(0, top - 2, fraction_max, fmt),
        pattern(0, top, 0, fmt),
    ]
    nans = [
        pattern(0, top, quiet, fmt),
        pattern(0, top, 1, fmt),
        pattern(1, top, fraction_max, fmt),
        pattern(1, top, quiet | 1, fmt),
    ]
    values = []
    for magnitude in magnitudes:
        values.append(magnitude)
        values.append(magnitude | 0x8000)
    return values + nans


def ulp_power(bits: int, fmt: fp.Format) -> int:
    _, exponent, _ = fp.fields(bits, fmt)
    return max(exponent, 1) - fmt.bias - fmt.fraction_bits


def random_finite(rng: random.Random, fmt: fp.Format,
                  exponent_low: int = 0, exponent_high: int | None = None) -> int:
    if exponent_high is None:
        exponent_high = fmt.exponent_max - 1
    exponent = rng.randint(exponent_low, exponent_high)
    fraction = rng.getrandbits(fmt.fraction_bits)
    return pattern(rng.getrandbits(1), exponent, fraction, fmt)


def build(rng: random.Random) -> list[tuple[int, int, int]]:
    pairs = []
    for bf16 in (False, True):
        fmt = fp.format_of(bf16)
        top = fmt.exponent_max
        fraction_max = (1 << fmt.fraction_bits) - 1

        # Cross the special classes
        specials = special_values(fmt)
        for a in specials:
            for b in specials:
                pairs.append((bf16, a, b))

        # Sweep exponent differences past the significand width
        for distance in list(range(0, fmt.precision + 6)) + [fmt.precision + 10, 30, 60, 120, 200, 253]:
            for _ in range(300):
                low = rng.randint(0, max(0, top - 1 - distance))
                high = low + distance
                if high > top - 1:
                    continue
                a = random_finite(rng, fmt, high, high)
                b = random_finite(rng, fmt, low, low)
                pairs.append((bf16, a, b) if rng.getrandbits(1) else (bf16, b, a))

        # Cancel exactly and within a few ulps
        for _ in range(1500):
            a = random_finite(rng, fmt)
            b = a ^ 0x8000
            if rng.getrandbits(1):
                step = rng.choice([1, 2, 3, -1, -2, -3])
                b = (b & 0x8000) | max(0, min((b & 0x7FFF) + step, pattern(0, top - 1, fraction_max, fmt)))
            pairs.append((bf16, a, b))

        # Place sums exactly halfway between neighbours
        for _ in range(2000):
            a = random_finite(rng, fmt)
            power = ulp_power(a, fmt)
            odd = 2 * rng.randint(0, 40) + 1
            target = Fraction(odd) * Fraction(2) ** (power - 1)
            if rng.getrandbits(1):
                target = -target
            b = fp.from_fraction(target, bf16)
            if fp.is_inf(b, bf16) or fp.to_fraction(b, bf16) != target:
                continue
            pairs.append((bf16, a, b))

        # Carry out of the significand
        for _ in range(1500):
            exponent = rng.randint(0, top - 1)
            a = pattern(0, exponent, rng.randint(fraction_max // 2, fraction_max), fmt)
            exponent_b = exponent - rng.randint(0, min(2, exponent))
            b = pattern(0, exponent_b, rng.randint(fraction_max // 2, fraction_max), fmt)
            sign = rng.getrandbits(1) << 15
            pairs.append((bf16, a | sign, b | sign))

        # Cover the subnormal range and its boundary
        for _ in range(1500):
            a = random_finite(rng, fmt, 0, 2)
            b = random_finite(rng, fmt, 0, 2)
            pairs.append((bf16, a, b))

        # Approach overflow
        for _ in range(1000):
            a = random_finite(rng, fmt, top - 3, top - 1)
            b = random_finite(rng, fmt, top - 1 - rng.randint(0, fmt.precision + 2), top - 1)
            if rng.getrandbits(1):
                b = (b & 0x7FFF) | (a & 0x8000)
            pairs.append((bf16, a, b))

        # Add signed zeros
        for _ in range(500):
            a = rng.getrandbits(16)
            pairs.append((bf16, a, rng.choice([0x0000, 0x8000])))
            pairs.append((bf16, rng.choice([0x0000, 0x8000]), a))

        # Draw plain random patterns
        for _ in range(5500):
            pairs.append((bf16, rng.getrandbits(16), rng.getrandbits(16)))

    return [(int(bf16), a, b) for bf16, a, b in pairs]


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    args = parser.parse_args()

    rng = random.Random(SEED)
    pairs = build(rng)

    # Write one vector a line as format, a, b and expected sum
    lines = ["// Generated by tests/fp_add/gen_vectors.py from model/fp.py. Do not edit."]
    lines.append("// format a b expected (format 0 = FP16, 1 = BF16)")
    for bf16, a, b in pairs:
        lines.append(f"{bf16:x} {a:04x} {b:04x} {fp.add(a, b, bool(bf16)):04x}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(pairs)} vectors to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
