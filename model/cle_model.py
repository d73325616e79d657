"""Bit-exact reference model of the estimator."""

import math
from dataclasses import dataclass

import numpy as np

STREAMS = 16
BLOCK = 64
PAIR = 12
PAIRS_PER_SUBBAND = 8
SAMPLES_PER_SUBBAND = PAIR * PAIRS_PER_SUBBAND
STORE_DEPTH = 2048
TWIDDLE_ROUND = 1 << 14
TAP_ROUND = 1 << 17
VECTOR_ROUND = 8
COVARIANCE_ROUND = 1 << 8
TERM_LIMIT = 2 ** 22.2


@dataclass
class Config:
    """Register contents of one occasion."""

    symbols: int
    subbands: int
    offset: list
    shift: list
    phase: np.ndarray
    lanes: int = 2

    @property
    def samples(self):
        return SAMPLES_PER_SUBBAND * self.subbands

    @property
    def hypotheses(self):
        return 8 if self.lanes == 2 else 4

    @property
    def blocks(self):
        return -(-self.samples // BLOCK)


def quarter_wave():
    """Return Q(i) = round(32767 sin(2 pi i / 256)) for i = 0..64."""
    return [round(32767 * math.sin(2 * math.pi * i / 256)) for i in range(65)]


def phase_table():
    """Return C(p) and S(p) for p = 0..255, formed by quadrant."""
    quarter = quarter_wave()
    cosine = np.zeros(256, dtype=np.int64)
    sine = np.zeros(256, dtype=np.int64)
    for p in range(256):
        quadrant, step = divmod(p, 64)
        rising = quarter[step]
        falling = quarter[64 - step]
        cosine[p], sine[p] = (
            (falling, rising),
            (-rising, falling),
            (-falling, -rising),
            (rising, -falling),
        )[quadrant]
    return cosine, sine


COS, SIN = phase_table()


def _check_range(values, low, high, what):
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(
            f"{what} out of range {low}..{high}: {values.min()}..{values.max()}"
        )


def sat16(values):
    return np.clip(values, -32768, 32767)


def rotate(re, im, phase):
    """Multiply a + jb by the phase (C, S) with the twiddle rounding."""
    c = COS[phase]
    s = SIN[phase]
    return (
        (re * c - im * s + TWIDDLE_ROUND) >> 15,
        (re * s + im * c + TWIDDLE_ROUND) >> 15,
    )


def bitrev6(m):
    return int(f"{m:06b}"[::-1], 2)


BITREV = np.array([bitrev6(m) for m in range(BLOCK)])

# Twiddle index k2 by half and quarter
K2 = np.array([[0, 2], [1, 3]])


def _twiddle_phase(size):
    """Return the twiddle phase of every element, as (half, quarter, n)."""
    quarter = size // 4
    n = np.arange(quarter)
    return ((256 // size) * K2[:, :, None] * n[None, None, :]) % 256


def idft64(re, im, stages=None):
    """Run the radix-2^2 IDFT on the last axis (64) and return its result.

    The result is in bit-reversed order: element m holds X[bitrev6(m)]. If
    stages is a list, the lowest and highest part after each butterfly and
    twiddle step are appended to it.
    """
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    lead = re.shape[:-1]
    for size in (64, 16, 4):
        quarter = size // 4
        shape = lead + (BLOCK // size, 2, 2, quarter)
        re = re.reshape(shape)
        im = im.reshape(shape)

        # Add and subtract the halves
        re = np.stack((re[..., 0, :, :] + re[..., 1, :, :],
                       re[..., 0, :, :] - re[..., 1, :, :]), axis=-3)
        im = np.stack((im[..., 0, :, :] + im[..., 1, :, :],
                       im[..., 0, :, :] - im[..., 1, :, :]), axis=-3)
        _note_range(stages, re, im)

        # Add and subtract the quarters, second half times +j
        upper_re = re[..., :, 1, :].copy()
        upper_im = im[..., :, 1, :].copy()
        upper_re[..., 1, :] = -im[..., 1, 1, :]
        upper_im[..., 1, :] = re[..., 1, 1, :]
        re = np.stack((re[..., :, 0, :] + upper_re,
                       re[..., :, 0, :] - upper_re), axis=-2)
        im = np.stack((im[..., :, 0, :] + upper_im,
                       im[..., :, 0, :] - upper_im), axis=-2)
        _note_range(stages, re, im)

        # Apply the twiddles, phase 0 included
        if size > 4:
            re, im = rotate(re, im, _twiddle_phase(size))
            _note_range(stages, re, im)

        re = re.reshape(lead + (BLOCK,))
        im = im.reshape(lead + (BLOCK,))
    _check_range(re, -(1 << 23), (1 << 23) - 1, "IDFT output")
    _check_range(im, -(1 << 23), (1 << 23) - 1, "IDFT output")
    return re, im


def _note_range(stages, re, im):
    if stages is not None:
        stages.append((int(min(re.min(), im.min())), int(max(re.max(), im.max()))))


def samples_array(samples, config):
    """Return the samples as int64 (symbol, stream, k, I/Q)."""
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        parts = np.stack((samples.real, samples.imag), axis=-1)
        if not np.array_equal(parts, np.round(parts)):
            raise ValueError("samples must be integers")
        samples = parts
    samples = samples.astype(np.int64)
    expected = (config.symbols, STREAMS, config.samples, 2)
    if samples.shape != expected:
        raise ValueError(f"samples shape {samples.shape}, expected {expected}")
    _check_range(samples, -32768, 32767, "sample")
    return samples


def effective_phase(config):
    """Return p = (X[h][k] - 4 O[h] (k mod 64)) mod 256 as (h, k)."""
    phase = np.asarray(config.phase, dtype=np.int64)
    _check_range(phase, 0, 255, "phase")
    _check_range(config.offset, 0, 63, "OFFSET")
    _check_range(config.shift, 0, 63, "SHIFT")
    k = np.arange(config.samples)
    offset = np.asarray(config.offset[:config.hypotheses], dtype=np.int64)
    stored = phase[:config.hypotheses, :config.samples]
    return (stored - 4 * offset[:, None] * (k % BLOCK)[None, :]) % 256


def products(config, samples):
    """Return the products P as (symbol, stream, h, k) parts."""
    y = samples_array(samples, config)
    p = effective_phase(config)[None, None, :, :]
    yi = y[:, :, None, :, 0]
    yq = y[:, :, None, :, 1]
    c = COS[p]
    s = SIN[p]
    pi = sat16((yi * c + yq * s + TWIDDLE_ROUND) >> 15)
    pq = sat16((yq * c - yi * s + TWIDDLE_ROUND) >> 15)
    return pi, pq


def blocks(config, pi, pq):
    """Cut the products into blocks of 64, the last one padded with zeros."""
    pad = config.blocks * BLOCK - config.samples
    width = [(0, 0)] * (pi.ndim - 1) + [(0, pad)]
    shape = pi.shape[:-1] + (config.blocks, BLOCK)
    return (np.pad(pi, width).reshape(shape), np.pad(pq, width).reshape(shape))


def tap_power(re, im):
    return (re * re + im * im + TAP_ROUND) >> 18


def tap_profile(config, pi, pq):
    """Return the tap profile as (stream, h, m), m = 16 port + tap."""
    block_re, block_im = blocks(config, pi, pq)
    out_re, out_im = idft64(block_re, block_im)
    power = tap_power(out_re, out_im)
    _check_range(power, 0, 1 << 25, "tap power")

    # Sum over symbols and blocks, lag order
    profile = power.sum(axis=(0, 3))[..., BITREV]
    _check_range(profile, 0, (1 << 32) - 1, "tap profile")

    # Move lag n to m = (n - SHIFT) mod 64
    shift = np.asarray(config.shift[:config.hypotheses], dtype=np.int64)
    lag = (np.arange(BLOCK)[None, :] + shift[:, None]) % BLOCK
    return np.take_along_axis(profile, lag[None, :, :], axis=2)


def prb_vectors(pi, pq):
    """Return v as (symbol, stream, h, pair) parts."""
    shape = pi.shape[:-1] + (pi.shape[-1] // PAIR, PAIR)
    vi = (pi.reshape(shape).sum(axis=-1) + VECTOR_ROUND) >> 4
    vq = (pq.reshape(shape).sum(axis=-1) + VECTOR_ROUND) >> 4
    _check_range(vi, -32768, 32767, "PRB-pair vector")
    _check_range(vq, -32768, 32767, "PRB-pair vector")
    return vi, vq


def covariance_terms(vi, vq):
    """Return v[r] times the conjugate of v[c], rounded, on the last two axes.

    vi and vq have the stream on their last axis.
    """
    ri = vi[..., :, None]
    rq = vq[..., :, None]
    ci = vi[..., None, :]
    cq = vq[..., None, :]
    re = (ri * ci + rq * cq + COVARIANCE_ROUND) >> 9
    im = (rq * ci - ri * cq + COVARIANCE_ROUND) >> 9
    return re, im


def covariance(config, vi, vq):
    """Return the covariance as (subband, r, c) parts."""
    # Put the stream last and group the pairs by subband
    vi = np.moveaxis(vi, 1, -1)
    vq = np.moveaxis(vq, 1, -1)
    shape = vi.shape[:2] + (config.subbands, PAIRS_PER_SUBBAND, STREAMS)
    term_re, term_im = covariance_terms(vi.reshape(shape), vq.reshape(shape))
    if max(np.abs(term_re).max(), np.abs(term_im).max()) >= TERM_LIMIT:
        raise OverflowError("covariance term not below 2^22.2")
    total_re = term_re.sum(axis=(0, 1, 3))
    total_im = term_im.sum(axis=(0, 1, 3))
    _check_range(total_re, -(1 << 31), (1 << 31) - 1, "covariance")
    _check_range(total_im, -(1 << 31), (1 << 31) - 1, "covariance")
    return total_re, total_im


def upper_triangle():
    """Return the (r, c) pairs of the covariance beats in order."""
    return [(r, c) for r in range(STREAMS) for c in range(r, STREAMS)]


def estimate(config, samples):
    """Return the tap profile and the covariance of one occasion."""
    if config.lanes not in (1, 2):
        raise ValueError("LANES must be 1 or 2")
    if not 1 <= config.symbols <= 4 or not 1 <= config.subbands <= 17:
        raise ValueError("SYMBOLS must be 1..4 and SUBBANDS 1..17")
    pi, pq = products(config, samples)
    taps = tap_profile(config, pi, pq)
    vi, vq = prb_vectors(pi, pq)
    cov_re, cov_im = covariance(config, vi, vq)
    return taps, cov_re, cov_im


def record(config, samples):
    """Return the 64-bit words of the record, tap beats then covariance beats."""
    taps, cov_re, cov_im = estimate(config, samples)
    mask = (1 << 32) - 1
    words = []

    # Send tap beats over g, h, q, t, u
    for g in range(4):
        for h in range(config.hypotheses):
            for m in range(BLOCK):
                for u in range(2):
                    low = int(taps[4 * g + 2 * u, h, m])
                    high = int(taps[4 * g + 2 * u + 1, h, m])
                    words.append(low | high << 32)

    # Send covariance beats over b, e
    for b in range(config.subbands):
        for r, c in upper_triangle():
            low = int(cov_re[b, r, c]) & mask
            high = int(cov_im[b, r, c]) & mask
            words.append(low | high << 32)
    return words
