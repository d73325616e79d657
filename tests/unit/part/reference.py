"""Bit-exact reference of the partition arithmetic, written from the interface specification."""

import math


def round_half_away(value):
    return int(math.floor(value + 0.5)) if value >= 0 else -int(math.floor(-value + 0.5))


def cos_sin(phase):
    """Return (C(p), S(p)) of the phase table."""
    angle = 2 * math.pi * (phase % 256) / 256
    return round_half_away(32767 * math.cos(angle)), round_half_away(32767 * math.sin(angle))


def sat16(value):
    return max(-32768, min(32767, value))


def product(sample, phase):
    """Multiply a sample (i, q) by the conjugate of the phase, rounded and saturated."""
    c, s = cos_sin(phase)
    y_i, y_q = sample
    return (sat16((y_i * c + y_q * s + (1 << 14)) >> 15),
            sat16((y_q * c - y_i * s + (1 << 14)) >> 15))


def rotate(element, phase):
    """Multiply an element (a, b) by the phase, rounded."""
    c, s = cos_sin(phase)
    a, b = element
    return ((a * c - b * s + (1 << 14)) >> 15, (a * s + b * c + (1 << 14)) >> 15)


def bitrev6(value):
    return int(f"{value:06b}"[::-1], 2)


def idft64(products):
    """Return the 64 outputs in hardware order: element m is X[bitrev6(m)]."""
    x = [tuple(p) for p in products]
    assert len(x) == 64
    for size in (64, 16, 4):
        quarter = size // 4
        for base in range(0, 64, size):
            # Step 1: butterflies across the halves
            for i in range(size // 2):
                (a_re, a_im), (b_re, b_im) = x[base + i], x[base + i + size // 2]
                x[base + i] = (a_re + b_re, a_im + b_im)
                x[base + i + size // 2] = (a_re - b_re, a_im - b_im)
            # Step 2: butterflies within each half, +j on the second
            for half, offset in ((0, 0), (1, size // 2)):
                for i in range(quarter):
                    a_re, a_im = x[base + offset + i]
                    b_re, b_im = x[base + offset + i + quarter]
                    if half:
                        b_re, b_im = -b_im, b_re
                    x[base + offset + i] = (a_re + b_re, a_im + b_im)
                    x[base + offset + i + quarter] = (a_re - b_re, a_im - b_im)
            # Step 3: twiddles
            if size > 4:
                for p, k2 in enumerate((0, 2, 1, 3)):
                    for n in range(quarter):
                        index = base + quarter * p + n
                        x[index] = rotate(x[index], ((256 // size) * n * k2) % 256)
    return x


def idft64_exact(products):
    """Return X[n] of the plain definition, for a sanity check of the algorithm."""
    return [sum(complex(*p) * complex(math.cos(2 * math.pi * n * k / 64), math.sin(2 * math.pi * n * k / 64))
                for k, p in enumerate(products)) for n in range(64)]


def tap_power(element):
    x_re, x_im = element
    return (x_re * x_re + x_im * x_im + (1 << 17)) >> 18


def window_row(group, position, shift):
    """Return the tap-profile row of IDFT output position m for hypothesis group g."""
    lag = bitrev6(position)
    return group * 64 + ((lag - shift) % 64)
