"""Tests of the reference model and the generated cases."""

import dataclasses
import filecmp
import math
import random
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import cle_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["workload", "multi", "b2b", "halflag", "offset", "fullscale"]
CASE_FILES = ["case.txt", "regs.hex", "ingress.hex", "expect.hex",
              "expect_lanes1.hex"]


def db(ratio):
    return 10 * math.log10(ratio)


def lag_order(re, im):
    """Return the IDFT result as a complex array in lag order."""
    return (re + 1j * im)[..., model.BITREV]


# Literal reading of the arithmetic, one value at a time
def literal_cs(p):
    return (round(32767 * math.cos(2 * math.pi * p / 256)),
            round(32767 * math.sin(2 * math.pi * p / 256)))


def literal_idft(products):
    x = list(products)
    for size in (64, 16, 4):
        quarter = size // 4
        half = size // 2
        for start in range(0, 64, size):
            for i in range(half):
                a, b = x[start + i], x[start + i + half]
                x[start + i] = (a[0] + b[0], a[1] + b[1])
                x[start + i + half] = (a[0] - b[0], a[1] - b[1])
            for base in (start, start + half):
                for i in range(quarter):
                    a, b = x[base + i], x[base + i + quarter]
                    if base != start:
                        b = (-b[1], b[0])
                    x[base + i] = (a[0] + b[0], a[1] + b[1])
                    x[base + i + quarter] = (a[0] - b[0], a[1] - b[1])
            if size == 4:
                continue
            for p, k2 in enumerate((0, 2, 1, 3)):
                for n in range(quarter):
                    c, s = literal_cs((256 // size) * n * k2 % 256)
                    a, b = x[start + quarter * p + n]
                    x[start + quarter * p + n] = ((a * c - b * s + 2**14) >> 15,
                                                  (a * s + b * c + 2**14) >> 15)
    return [x[int(f"{n:06b}"[::-1], 2)] for n in range(64)]


def literal_record(config, samples):
    hypotheses = 8 if config.lanes == 2 else 4
    count = 96 * config.subbands
    taps = [[[0] * 64 for _ in range(hypotheses)] for _ in range(16)]
    cov = [[[[0, 0] for _ in range(16)] for _ in range(16)]
           for _ in range(config.subbands)]
    for symbol in samples:
        vectors = {}
        for s in range(16):
            for h in range(hypotheses):
                products = []
                for k in range(count):
                    p = (int(config.phase[h][k]) - 4 * config.offset[h] * (k % 64)) % 256
                    c, sn = literal_cs(p)
                    yi, yq = int(symbol[s][k][0]), int(symbol[s][k][1])
                    pi = max(-32768, min(32767, (yi * c + yq * sn + 2**14) >> 15))
                    pq = max(-32768, min(32767, (yq * c - yi * sn + 2**14) >> 15))
                    products.append((pi, pq))
                for j in range(count // 12):
                    si = sum(p[0] for p in products[12 * j:12 * j + 12])
                    sq = sum(p[1] for p in products[12 * j:12 * j + 12])
                    vectors[s, h, j] = ((si + 8) >> 4, (sq + 8) >> 4)
                padded = products + [(0, 0)] * (-count % 64)
                for start in range(0, len(padded), 64):
                    out = literal_idft(padded[start:start + 64])
                    for n, (xi, xq) in enumerate(out):
                        m = (n - config.shift[h]) % 64
                        taps[s][h][m] += (xi * xi + xq * xq + 2**17) >> 18
        for b in range(config.subbands):
            for h in range(hypotheses):
                for j in range(8 * b, 8 * b + 8):
                    for r in range(16):
                        for c in range(16):
                            ri, rq = vectors[r, h, j]
                            ci, cq = vectors[c, h, j]
                            cov[b][r][c][0] += (ri * ci + rq * cq + 2**8) >> 9
                            cov[b][r][c][1] += (rq * ci - ri * cq + 2**8) >> 9
    words = []
    for g in range(4):
        for h in range(hypotheses):
            for q in range(4):
                for t in range(16):
                    for u in range(2):
                        low = taps[4 * g + 2 * u][h][16 * q + t]
                        high = taps[4 * g + 2 * u + 1][h][16 * q + t]
                        words.append(low | high << 32)
    for b in range(config.subbands):
        for r in range(16):
            for c in range(r, 16):
                re, im = cov[b][r][c]
                words.append((re & 0xFFFFFFFF) | (im & 0xFFFFFFFF) << 32)
    return words


# Input checks
@pytest.mark.parametrize("field, value", [
    ("sample", 32768), ("phase", 256), ("offset", 64), ("shift", 64),
    ("subbands", 18), ("lanes", 3)])
def test_model_rejects_out_of_range(field, value):
    config, samples = random_occasion(5, 1, 1, 2)
    if field == "sample":
        samples[0, 3, 17, 1] = value
    elif field == "phase":
        config.phase[2, 40] = value
    elif field in ("offset", "shift"):
        getattr(config, field)[6] = value
    else:
        setattr(config, field, value)
        samples = np.zeros((1, 16, 96 * config.subbands, 2), dtype=np.int64)
    with pytest.raises((ValueError, OverflowError)):
        model.record(config, samples)


# Phase table
def test_phase_table():
    quarter = model.quarter_wave()
    for p in range(256):
        exact_c = 32767 * math.cos(2 * math.pi * p / 256)
        exact_s = 32767 * math.sin(2 * math.pi * p / 256)
        for value in (exact_c, exact_s):
            assert abs(value - math.floor(value) - 0.5) > 1e-6, f"tie at p = {p}"
        assert (model.COS[p], model.SIN[p]) == literal_cs(p), f"p = {p}"
        if p <= 64:
            assert quarter[p] == model.SIN[p]
    print(f"phase table: 256 entries match, C(0) = {model.COS[0]}, "
          f"S(32) = {model.SIN[32]}")


# IDFT against numpy's FFT
def idft_inputs():
    rng = np.random.default_rng(7)
    full = rng.integers(-32768, 32768, size=(2000, 64, 2))
    small = rng.integers(-300, 301, size=(500, 64, 2))
    impulse = np.zeros((128, 64, 2), dtype=np.int64)
    for k in range(64):
        impulse[k, k] = (-32768, -32768)
        impulse[64 + k, k] = (32767, -32768)
    k = np.arange(64)
    tone = np.zeros((64, 64, 2), dtype=np.int64)
    for n in range(64):
        angle = -2 * np.pi * n * k / 64
        tone[n, :, 0] = np.clip(np.round(46000 * np.cos(angle)), -32768, 32767)
        tone[n, :, 1] = np.clip(np.round(46000 * np.sin(angle)), -32768, 32767)
    return np.concatenate((full, small, impulse, tone))


def idft_error_bound(largest):
    """Return the error bound of one output for inputs of magnitude largest.

    A twiddle step adds at most half a unit a part plus the error of its
    coefficient. The first twiddle's error then passes through a 16-point
    IDFT and the second's through a 4-point one.
    """
    angle = 2 * np.pi * np.arange(256) / 256
    coefficient = np.abs((model.COS + 1j * model.SIN) / 32768 - np.exp(1j * angle)).max()
    first = math.sqrt(0.5) + coefficient * 4 * largest
    second = math.sqrt(0.5) + coefficient * 16 * largest
    return 16 * (1 + coefficient) * first + 4 * second


def test_idft_against_fft():
    inputs = idft_inputs()
    re, im = model.idft64(inputs[..., 0], inputs[..., 1])
    result = lag_order(re, im)
    reference = np.fft.ifft(inputs[..., 0] + 1j * inputs[..., 1], axis=-1) * 64
    error = np.abs(result - reference)
    largest = np.abs(inputs[..., 0] + 1j * inputs[..., 1]).max(axis=-1)
    bound = np.array([idft_error_bound(a) for a in largest])
    worst = (error.max(axis=-1) / bound).max()
    print(f"IDFT: {len(inputs)} blocks, largest error {error.max():.1f}, "
          f"at most {worst:.3f} of its bound")
    over = int((error.max(axis=-1) > bound).sum())
    assert over == 0, f"{over} blocks exceed the error bound"

    # Check on small inputs that the rounding is unbiased at every lag
    small = np.random.default_rng(8).integers(-300, 301, size=(5000, 64, 2))
    re, im = model.idft64(small[..., 0], small[..., 1])
    reference = np.fft.ifft(small[..., 0] + 1j * small[..., 1], axis=-1) * 64
    bias = (lag_order(re, im) - reference).mean(axis=0)
    largest_bias = max(np.abs(bias.real).max(), np.abs(bias.imag).max())
    print(f"IDFT: largest mean error of a lag part {largest_bias:.3f}")
    assert largest_bias < 0.25


# Vectorized model against the literal reading
def random_occasion(seed, symbols, subbands, lanes):
    rng = np.random.default_rng(seed)
    phase = rng.integers(0, 256, size=(8, model.STORE_DEPTH))
    config = model.Config(
        symbols=symbols, subbands=subbands,
        offset=[int(v) for v in rng.integers(0, 64, size=8)],
        shift=[int(v) for v in rng.integers(0, 64, size=8)],
        phase=phase, lanes=lanes)
    samples = rng.integers(-32768, 32768, size=(symbols, 16, 96 * subbands, 2))

    # Scale some streams down so both small and saturated products occur
    samples[:, 8:] //= 64
    return config, samples


@pytest.mark.parametrize("lanes", [2, 1])
def test_model_matches_literal_reading(lanes):
    config, samples = random_occasion(11 + lanes, 2, 3, lanes)
    words = model.record(config, samples)
    expected = literal_record(config, samples)
    assert len(words) == len(expected) == 4 * config.hypotheses * 128 + 3 * 136
    mismatches = sum(a != b for a, b in zip(words, expected))
    print(f"LANES = {lanes}: {len(words)} words, {mismatches} differ")
    assert mismatches == 0


# Half-lag path
def single_path_samples(config, hypothesis, quarter_lags, amplitude, seed):
    source = random.Random(seed)
    paths = gen_cases.single_paths(source, [(hypothesis, quarter_lags, amplitude)])
    return gen_cases.synthesize(config, paths, 0, source)[None]


def halflag_config(subbands=2):
    return model.Config(symbols=1, subbands=subbands, offset=[0] * 8,
                        shift=[0] * 8, phase=gen_cases.zadoff_chu_set(96 * subbands))


def peak_tap(config, samples, hypothesis):
    taps, _, _ = model.estimate(config, samples)
    return taps[:, hypothesis].sum(axis=0).max()


def coherent_peak(config, samples, hypothesis):
    """Return the peak of the block IDFTs summed as complex values."""
    pi, pq = model.products(config, samples)
    block_re, block_im = model.blocks(config, pi, pq)
    re, im = model.idft64(block_re, block_im)
    total = lag_order(re, im)[:, :, hypothesis].sum(axis=(0, 2))
    return (np.abs(total) ** 2).sum(axis=0).max()


def test_half_lag_power():
    config = halflag_config()
    on_grid = single_path_samples(config, 0, 20, 4000, 1)
    off_grid = single_path_samples(config, 1, 22, 4000, 1)
    ratio = db(peak_tap(config, off_grid, 1) / peak_tap(config, on_grid, 0))
    coherent = db(coherent_peak(config, off_grid, 1) / coherent_peak(config, on_grid, 0))
    print(f"half lag: peak tap {ratio:.2f} dB against the on-grid path, "
          f"coherent sum of 3 block IDFTs {coherent:.2f} dB")
    assert -4.0 < ratio <= 0.0
    assert coherent < ratio - 6.0

    # Check the committed case, with both paths and noise on every stream
    case = gen_cases.halflag_case()
    taps, _, _ = model.estimate(case.config, case.occasions[0])
    profile = taps[:, :2].sum(axis=0)
    committed = db(profile[1].max() / profile[0].max())
    print(f"half lag: halflag case {committed:.2f} dB")
    assert -4.0 < committed <= 0.5

    # Show the loss of the coherent sum over the full band
    wide = halflag_config(17)
    loss = db(coherent_peak(wide, single_path_samples(wide, 1, 22, 4000, 1), 1)
              / coherent_peak(wide, single_path_samples(wide, 0, 20, 4000, 1), 0))
    print(f"half lag: coherent sum of 26 block IDFTs {loss:.2f} dB")
    assert loss < -20.0


# Offset ramp
def hypothesis_diagonal(config, samples, hypothesis):
    pi, pq = model.products(config, samples)
    vi, vq = model.prb_vectors(pi, pq)
    keep = slice(hypothesis, hypothesis + 1)
    re, _ = model.covariance(config, vi[:, :, keep], vq[:, :, keep])
    return re.diagonal(axis1=1, axis2=2).sum(axis=0)


@pytest.mark.parametrize("hypothesis, lags, offset", [(1, 5, 5), (2, 16, 16)])
def test_offset_aligns_covariance(hypothesis, lags, offset):
    aligned = halflag_config()
    reference = hypothesis_diagonal(
        aligned, single_path_samples(aligned, hypothesis, 0, 4000, 2), hypothesis)
    config = dataclasses.replace(aligned, offset=[0] * 8)
    config.offset[hypothesis] = offset
    delayed = single_path_samples(config, hypothesis, 4 * lags, 4000, 2)
    diagonal = hypothesis_diagonal(config, delayed, hypothesis)
    ratios = [db(d / r) for d, r in zip(diagonal, reference)]
    unaligned = hypothesis_diagonal(aligned, delayed, hypothesis)
    missing = db(max(unaligned.sum(), 1) / reference.sum())
    print(f"OFFSET {offset}: diagonal {min(ratios):+.3f} to {max(ratios):+.3f} dB "
          f"against the zero-delay path, {missing:.1f} dB with OFFSET 0")
    assert all(abs(r) <= 1.0 for r in ratios)
    assert missing < -10.0

    # Check tighter than 1 dB too, since a path one lag off loses only 0.5 dB
    assert all(abs(r) <= 0.1 for r in ratios)

    # Check the committed case, where the other hypothesis and noise add in
    case = gen_cases.offset_case()
    committed = hypothesis_diagonal(case.config, case.occasions[0], hypothesis)
    spread = [db(d / r) for d, r in zip(committed, reference)]
    print(f"OFFSET {offset}: offset case {min(spread):+.2f} to {max(spread):+.2f} dB")
    assert all(abs(r) <= 1.0 for r in spread)


# Bounds
def worst_idft_inputs():
    """Return, for every lag and 64 directions, the inputs with the largest projection."""
    k = np.arange(64)
    rows = []
    for n in range(64):
        for step in range(64):
            angle = 2 * np.pi * n * k / 64 - 2 * np.pi * step / 64
            re = np.where(np.cos(angle) >= 0, 32767, -32768)
            im = np.where(np.sin(angle) >= 0, -32768, 32767)
            rows.append(np.stack((re, im), axis=-1))
    return np.array(rows)


def test_idft_and_tap_bounds():
    inputs = worst_idft_inputs()
    stages = []
    re, im = model.idft64(inputs[..., 0], inputs[..., 1], stages)
    power = model.tap_power(re, im)
    largest = int(power.max())

    # Allow one bit more a butterfly and a twiddle
    widths = [17, 18, 19, 20, 21, 22, 23, 24]
    assert len(stages) == len(widths)
    for stage, (width, (low, high)) in enumerate(zip(widths, stages)):
        limit = 1 << (width - 1)
        assert -limit <= low and high < limit, f"step {stage} needs more than {width} bits"
    print(f"bounds: largest w {largest} = 2^{math.log2(largest):.4f}, "
          f"104 blocks 2^{math.log2(104 * largest):.3f}, "
          f"IDFT parts {stages[-1][0]} to {stages[-1][1]}")
    assert largest <= 1 << 25
    assert 104 * largest < 1 << 32


def test_tap_sum_bound_full_band():
    config = model.Config(symbols=4, subbands=17, offset=[0] * 8, shift=[0] * 8,
                          phase=np.zeros((8, model.STORE_DEPTH), dtype=np.int64),
                          lanes=1)
    samples = np.full((4, 16, config.samples, 2), -32768, dtype=np.int64)
    taps, _, _ = model.estimate(config, samples)
    peak = int(taps.max())
    print(f"bounds: full band, 4 symbols at full scale, tap sum 2^{math.log2(peak):.4f}")
    assert 1 << 31 < peak < 1 << 32


def test_covariance_bounds():
    # Find the extremes of v from 12 products at either limit
    low = model.prb_vectors(np.full((1, 12), -32768), np.full((1, 12), -32768))[0]
    high = model.prb_vectors(np.full((1, 12), 32767), np.full((1, 12), 32767))[0]
    extremes = [int(low[0, 0]), int(high[0, 0])]
    corners = np.array([(a, b) for a in extremes for b in extremes])
    vi = np.array(np.meshgrid(corners[:, 0], corners[:, 0]))
    vq = np.array(np.meshgrid(corners[:, 1], corners[:, 1]))
    re, im = model.covariance_terms(vi.reshape(2, -1).T, vq.reshape(2, -1).T)
    largest = int(max(np.abs(re).max(), np.abs(im).max()))
    print(f"bounds: v in {extremes}, largest term {largest} = "
          f"2^{math.log2(largest):.3f}, 256 terms 2^{math.log2(256 * largest):.3f}")
    assert largest < 2 ** 22.2
    assert 256 * largest < 1 << 31

    # Run a whole occasion of 256 vectors a subband at full scale
    config = model.Config(symbols=4, subbands=1, offset=[0] * 8, shift=[0] * 8,
                          phase=np.zeros((8, model.STORE_DEPTH), dtype=np.int64))
    samples = np.full((4, 16, 96, 2), -32768, dtype=np.int64)
    _, cov_re, _ = model.estimate(config, samples)
    print(f"bounds: 256 vectors at full scale, covariance 2^{math.log2(cov_re.max()):.3f}")
    assert cov_re.max() < 1 << 31


# Generated files
def test_generator_reproduces_cases(tmp_path):
    run = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"),
                          "--out", str(tmp_path)], capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    assert sorted(p.name for p in tmp_path.iterdir()) == sorted(CASE_NAMES)
    for name in CASE_NAMES:
        committed = sorted(p.name for p in (CASES / name).iterdir())
        assert committed == sorted(CASE_FILES), name
        match, mismatch, errors = filecmp.cmpfiles(
            CASES / name, tmp_path / name, CASE_FILES, shallow=False)
        print(f"{name}: {len(match)} files identical")
        assert not mismatch and not errors, f"{name}: {mismatch + errors}"


def data_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    assert lines[1].startswith("// case ")
    return [line for line in lines if not line.startswith("//")]


def decode_regs(path):
    """Apply the ring writes of regs.hex to a register file."""
    lines = data_lines(path)
    assert lines[-1] == "FFFFFFFF"
    occasion = 0x1100
    hyp = [0] * 8
    phase = np.zeros((8, model.STORE_DEPTH), dtype=np.int64)
    row = {}
    for line in lines[:-1]:
        assert len(line) == 8
        address, data = int(line[:4], 16), int(line[4:], 16)
        if address == 0x0011:
            occasion = data
        elif 0x0020 <= address < 0x0028:
            hyp[address - 0x0020] = data
        elif 0x2000 <= address < 0x4000:
            h, word = (address >> 10) & 7, address & 0x3FF
            row[word % 8] = data
            if word % 8 == 7:
                assert sorted(row) == list(range(8))
                for w, value in row.items():
                    index = 2 * (word - 7 + w)
                    phase[h, index] = value & 0xFF
                    phase[h, index + 1] = value >> 8
                row = {}
        else:
            raise AssertionError(f"unexpected address {address:04X}")
    assert not row
    return model.Config(
        symbols=(occasion & 3) + 1, subbands=(occasion >> 8) & 0x1F,
        offset=[v & 0x3F for v in hyp], shift=[(v >> 8) & 0x3F for v in hyp],
        phase=phase)


def decode_ingress(path, config):
    """Return the occasions of ingress.hex as sample arrays."""
    lines = data_lines(path)
    assert lines[-1] == "8" + "0" * 32
    beats = config.samples * 4
    symbols = []
    for start in range(0, len(lines) - 1, beats):
        symbol = np.zeros((16, config.samples, 2), dtype=np.int64)
        for i, line in enumerate(lines[start:start + beats]):
            assert len(line) == 33
            flags, data = int(line[0], 16), int(line[1:], 16)
            assert flags == (i == beats - 1) << 1 | (i == 0)
            k, group = divmod(i, 4)
            for j in range(4):
                for part in range(2):
                    value = (data >> (32 * j + 16 * part)) & 0xFFFF
                    symbol[4 * group + j, k, part] = value - (value >> 15 << 16)
        symbols.append(symbol)
    assert len(symbols) % config.symbols == 0
    return [np.stack(symbols[i:i + config.symbols])
            for i in range(0, len(symbols), config.symbols)]


def decode_expect(path):
    lines = data_lines(path)
    assert lines[-1] == "8" + "0" * 16
    records, words = [], []
    for line in lines[:-1]:
        assert len(line) == 17
        flags, word = int(line[0], 16), int(line[1:], 16)
        assert (flags & 1) == (not words)
        words.append(word)
        if flags & 2:
            records.append(words)
            words = []
    assert not words
    return records


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_decode(name):
    folder = CASES / name
    config = decode_regs(folder / "regs.hex")
    occasions = decode_ingress(folder / "ingress.hex", config)
    summary = (folder / "case.txt").read_text()
    assert f"SUBBANDS {config.subbands}," in summary
    assert f"occasions {len(occasions)}." in summary
    for lanes, expect in ((2, "expect.hex"), (1, "expect_lanes1.hex")):
        lane_config = dataclasses.replace(config, lanes=lanes)
        records = decode_expect(folder / expect)
        assert len(records) == len(occasions)
        for samples, words in zip(occasions, records):
            assert model.record(lane_config, samples) == words
    print(f"{name}: {len(occasions)} occasion(s) decode and match at LANES = 2 and 1")
