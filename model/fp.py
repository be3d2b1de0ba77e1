"""FP16 and BF16 addition model."""

import math
import sys
from fractions import Fraction
from typing import NamedTuple


class Format(NamedTuple):
    exponent_bits: int
    fraction_bits: int
    quiet_nan: int

    @property
    def bias(self) -> int:
        return (1 << (self.exponent_bits - 1)) - 1

    @property
    def precision(self) -> int:
        return self.fraction_bits + 1

    @property
    def exponent_max(self) -> int:
        return (1 << self.exponent_bits) - 1


FP16 = Format(exponent_bits=5, fraction_bits=10, quiet_nan=0x7E00)
BF16 = Format(exponent_bits=8, fraction_bits=7, quiet_nan=0x7FC0)


def format_of(bf16: bool) -> Format:
    return BF16 if bf16 else FP16


def fields(bits: int, fmt: Format) -> tuple[int, int, int]:
    sign = (bits >> 15) & 1
    exponent = (bits >> fmt.fraction_bits) & fmt.exponent_max
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    return sign, exponent, fraction


def is_nan(bits: int, bf16: bool) -> bool:
    fmt = format_of(bf16)
    _, exponent, fraction = fields(bits, fmt)
    return exponent == fmt.exponent_max and fraction != 0


def is_inf(bits: int, bf16: bool) -> bool:
    fmt = format_of(bf16)
    _, exponent, fraction = fields(bits, fmt)
    return exponent == fmt.exponent_max and fraction == 0


def infinity(sign: int, fmt: Format) -> int:
    return (sign << 15) | (fmt.exponent_max << fmt.fraction_bits)


def decode(bits: int, fmt: Format) -> tuple[int, int, int]:
    """Return (sign, integer significand, power of two) of a finite value."""
    sign, exponent, fraction = fields(bits, fmt)
    if exponent == 0:
        significand = fraction
        exponent = 1
    else:
        significand = fraction | (1 << fmt.fraction_bits)
    return sign, significand, exponent - fmt.bias - fmt.fraction_bits


def to_fraction(bits: int, bf16: bool) -> Fraction:
    fmt = format_of(bf16)
    sign, significand, power = decode(bits, fmt)
    value = Fraction(significand) * Fraction(2) ** power
    return -value if sign else value


def encode(sign: int, significand: int, power: int, fmt: Format) -> int:
    """Round sign * significand * 2**power to the nearest value, ties to even."""
    if significand == 0:
        return sign << 15

    # Pick the quantum of the result, clamped at the subnormal range
    exponent = significand.bit_length() - 1 + power
    exponent_min = 1 - fmt.bias
    quantum = max(exponent, exponent_min) - fmt.fraction_bits

    # Round the significand to that quantum
    shift = quantum - power
    if shift <= 0:
        rounded = significand << -shift
    else:
        rounded = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1

    # Renormalise a carry out of the significand
    if rounded >> fmt.precision:
        rounded >>= 1
        quantum += 1

    # Pack, with overflow going to infinity
    if rounded >> fmt.fraction_bits == 0:
        return (sign << 15) | rounded
    biased = quantum + fmt.fraction_bits + fmt.bias
    if biased >= fmt.exponent_max:
        return infinity(sign, fmt)
    fraction = rounded & ((1 << fmt.fraction_bits) - 1)
    return (sign << 15) | (biased << fmt.fraction_bits) | fraction


def add(a: int, b: int, bf16: bool) -> int:
    fmt = format_of(bf16)
    a &= 0xFFFF
    b &= 0xFFFF

    # Handle NaN and infinity operands
    if is_nan(a, bf16) or is_nan(b, bf16):
        return fmt.quiet_nan
    if is_inf(a, bf16) and is_inf(b, bf16):
        return a if a == b else fmt.quiet_nan
    if is_inf(a, bf16):
        return a
    if is_inf(b, bf16):
        return b

    # Sum exactly on a common power of two
    sign_a, significand_a, power_a = decode(a, fmt)
    sign_b, significand_b, power_b = decode(b, fmt)
    power = min(power_a, power_b)
    total = (-1) ** sign_a * (significand_a << (power_a - power))
    total += (-1) ** sign_b * (significand_b << (power_b - power))

    # Keep -0 only for -0 + -0
    if total == 0:
        return (sign_a & sign_b) << 15
    return encode(int(total < 0), abs(total), power, fmt)


def from_fraction(value: Fraction, bf16: bool) -> int:
    fmt = format_of(bf16)
    sign = int(value < 0)
    value = abs(value)
    if value == 0:
        return sign << 15

    # Scale to an integer with guard bits below the smallest quantum, keeping the rest as a sticky bit
    magnitude = value.numerator.bit_length() - value.denominator.bit_length()
    scale = max(fmt.bias + fmt.fraction_bits + 2, fmt.precision + 3 - magnitude)
    scaled = value * (1 << scale)
    whole = scaled.numerator // scaled.denominator
    sticky = int(whole != scaled)
    return encode(sign, (whole << 1) | sticky, -scale - 1, fmt)


def to_float(bits: int, bf16: bool) -> float:
    sign = -1.0 if (bits >> 15) & 1 else 1.0
    if is_nan(bits, bf16):
        return math.nan
    if is_inf(bits, bf16):
        return sign * math.inf
    if bits & 0x7FFF == 0:
        return sign * 0.0
    return float(to_fraction(bits, bf16))


def from_float(value: float, bf16: bool) -> int:
    fmt = format_of(bf16)
    if math.isnan(value):
        return fmt.quiet_nan
    if math.isinf(value):
        return infinity(int(value < 0), fmt)
    if value == 0.0:
        return 0x8000 if math.copysign(1.0, value) < 0 else 0x0000
    return from_fraction(Fraction(value), bf16)


def _self_check() -> int:
    cases = [
        ("FP16 1.0 + 1.0", 0x3C00, 0x3C00, False, 0x4000),
        ("FP16 1.0 + -1.0", 0x3C00, 0xBC00, False, 0x0000),
        ("FP16 -0 + -0", 0x8000, 0x8000, False, 0x8000),
        ("FP16 -0 + +0", 0x8000, 0x0000, False, 0x0000),
        ("FP16 min subnormal doubled", 0x0001, 0x0001, False, 0x0002),
        ("FP16 subnormal into min normal", 0x03FF, 0x0001, False, 0x0400),
        ("FP16 max + max", 0x7BFF, 0x7BFF, False, 0x7C00),
        ("FP16 -max + -max", 0xFBFF, 0xFBFF, False, 0xFC00),
        ("FP16 tie to even, down", 0x3C00, 0x1000, False, 0x3C00),
        ("FP16 tie to even, up", 0x3C01, 0x1000, False, 0x3C02),
        ("FP16 inf + -inf", 0x7C00, 0xFC00, False, 0x7E00),
        ("FP16 NaN payload", 0x7C01, 0x3C00, False, 0x7E00),
        ("BF16 1.0 + 1.0", 0x3F80, 0x3F80, True, 0x4000),
        ("BF16 min subnormal doubled", 0x0001, 0x0001, True, 0x0002),
        ("BF16 max + max", 0x7F7F, 0x7F7F, True, 0x7F80),
        ("BF16 tie to even, down", 0x3F80, 0x3B80, True, 0x3F80),
        ("BF16 tie to even, up", 0x3F81, 0x3B80, True, 0x3F82),
        ("BF16 inf + 1.0", 0xFF80, 0x3F80, True, 0xFF80),
        ("BF16 NaN", 0xFFC1, 0x0000, True, 0x7FC0),
    ]
    failures = 0
    for name, a, b, bf16, expected in cases:
        result = add(a, b, bf16)
        status = "ok" if result == expected else "MISMATCH"
        failures += result != expected
        print(f"{name:32s} {a:04x} + {b:04x} = {result:04x} (expected {expected:04x}) {status}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(_self_check())
