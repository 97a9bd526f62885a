#!/usr/bin/env python3
import argparse
import sys
import time
from collections import Counter, namedtuple

import numpy as np

# FIXED FORMATS
N = 1024
POINTS = 512
STAGES = 9
TORUS_MASK = (1 << 32) - 1
FIELD_BITS = 30
SUM_BITS = 40
TWIDDLE_SHIFT = 28
FOLD_SHIFT = 22
PRODUCT_SHIFT = 16
DIGITS = 3
DIGIT_BITS = 7
DIGIT_POLYNOMIALS = 6
MASK_RANGE = 2 * N

# The offset holds the bias 64 * 2^(32 - 7i) that the "- 64" of each digit
# removes, plus the rounding bit 2^10. Without the bias terms (2^24 + 2^17 +
# 2^10 + 2^10) every difference would come back shifted by half the torus.
DECOMPOSE_OFFSET = (1 << 31) + (1 << 24) + (1 << 17) + (1 << 10)

# DESIGN CONSTANTS
Scaling = namedtuple("Scaling", "shift halving")
DESIGN = Scaling(shift=11, halving=(4, 3, 2, 1))


def exponent_of(scaling):
    return 3 + scaling.shift + len(scaling.halving)


# ROUNDING AND FIELDS
def rhe(value, shift):
    # floor((x + half - 1 + bit k of x) / 2^k) is round-half-even without a compare
    if shift == 0:
        return value
    return (value + ((1 << (shift - 1)) - 1) + ((value >> shift) & 1)) >> shift


def wrap(value, bits):
    limit = 1 << (bits - 1)
    return ((value + limit) & ((1 << bits) - 1)) - limit


class Monitor:
    def __init__(self):
        self.overflow = Counter()
        self.near = Counter()      # values within one bit of the limit
        self.checked = Counter()
        self.peak = {}

    def fit(self, name, value, bits):
        limit = 1 << (bits - 1)
        self.checked[name] += int(value.size)
        if value.size == 0:
            return value
        highest = int(value.max())
        lowest = int(value.min())
        self.peak[name] = max(self.peak.get(name, 0), highest, -lowest)
        if lowest >= -(limit >> 1) and highest < (limit >> 1):
            return value
        self.near[name] += int(np.count_nonzero((value < -(limit >> 1)) | (value >= (limit >> 1))))
        if lowest >= -limit and highest < limit:
            return value
        wrapped = wrap(value, bits)
        self.overflow[name] += int(np.count_nonzero(wrapped != value))
        return wrapped

    def saturate(self, name, value, bits):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        clipped = np.clip(value, low, high)
        self.overflow[name] += int(np.count_nonzero(clipped != value))
        self.checked[name] += int(value.size)
        largest = int(np.abs(value).max()) if value.size else 0
        self.peak[name] = max(self.peak.get(name, 0), largest)
        return clipped

    def headroom(self, name, bits):
        peak = self.peak.get(name, 0)
        if peak == 0:
            return float(bits - 1)
        return (bits - 1) - float(np.log2(peak))

    def merge(self, other):
        self.overflow.update(other.overflow)
        self.near.update(other.near)
        self.checked.update(other.checked)
        for name, peak in other.peak.items():
            self.peak[name] = max(self.peak.get(name, 0), peak)


# WORD PACKING
def slot_word(real, imag):
    mask = (1 << FIELD_BITS) - 1
    return (int(real) & mask) | ((int(imag) & mask) << FIELD_BITS)


def sum_word(real, imag):
    mask = (1 << SUM_BITS) - 1
    return (int(real) & mask) | ((int(imag) & mask) << SUM_BITS)


def bank_word(lower, upper):
    return (int(lower) & ((1 << 64) - 1)) | ((int(upper) & ((1 << 64) - 1)) << 64)


# TWIDDLE TABLE
def cosine_points():
    w = np.arange(POINTS + 1)
    return np.floor(2.0 ** TWIDDLE_SHIFT * np.cos(np.pi * w / N) + 0.5).astype(np.int64)


def twiddle_table():
    points = cosine_points()
    w = np.arange(POINTS // 2)
    return points[w] | (points[POINTS - w] << 32)


TABLE = twiddle_table()
DIAGONAL = int(cosine_points()[POINTS // 2])


def twiddle(exponent, table=TABLE):
    e = np.asarray(exponent, dtype=np.int64) % MASK_RANGE
    quadrant = e >> 9
    rest = e & 511
    field = (1 << FIELD_BITS) - 1

    # table read, halves swapped past 45 degrees
    address = np.where(rest < 256, rest, 512 - rest)
    word = table[np.minimum(address, 255)]
    low = word & field
    high = (word >> 32) & field
    cosine = np.where(rest < 256, low, high)
    sine = np.where(rest < 256, high, low)
    cosine = np.where(rest == 256, DIAGONAL, cosine)
    sine = np.where(rest == 256, DIAGONAL, sine)

    # quadrant by sign and swap
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cosine, -sine, -cosine], sine)
    imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sine, cosine, -sine], -cosine)
    return real, imag


# TRANSFORM STRUCTURE
def block_exponents():
    levels = {1: np.array([512], dtype=np.int64)}
    for s in range(1, STAGES + 1):
        half = levels[s] // 2
        levels[s + 1] = np.stack([half, half + 1024], axis=-1).reshape(-1)
    return levels


EXPONENTS = block_exponents()
EVALUATION = EXPONENTS[STAGES + 1]
FORWARD_TWIDDLE = {}
INVERSE_TWIDDLE = {}
for _stage in range(1, STAGES + 1):
    _half = EXPONENTS[_stage] // 2
    _real, _imag = twiddle(_half)
    FORWARD_TWIDDLE[_stage] = (_real[:, None], _imag[:, None])
    _real, _imag = twiddle((MASK_RANGE - _half) % MASK_RANGE)
    INVERSE_TWIDDLE[_stage] = (_real[:, None], _imag[:, None])


def split_blocks(values, stage):
    half = POINTS >> stage
    return values.reshape(values.shape[:-1] + (1 << (stage - 1), 2, half))


def join_blocks(top, bottom):
    joined = np.stack([top, bottom], axis=-2)
    return joined.reshape(joined.shape[:-3] + (POINTS,))


# DECOMPOSER
def rotate(polynomial, mask):
    # mask broadcasts against polynomial.shape[:-1]
    extended = np.concatenate([polynomial, np.negative(polynomial)], axis=-1)
    mask = np.asarray(mask, dtype=np.int64)[..., None]
    index = (np.arange(N) - mask) % MASK_RANGE
    index = np.broadcast_to(index, polynomial.shape)
    return np.take_along_axis(extended, index, axis=-1)


def decompose(polynomial):
    u = (polynomial.astype(np.int64) + DECOMPOSE_OFFSET) & TORUS_MASK
    digits = [((u >> (32 - DIGIT_BITS * i)) & 127) - 64 for i in range(1, DIGITS + 1)]
    stacked = np.stack(digits, axis=-2)
    return stacked.reshape(stacked.shape[:-3] + (DIGIT_POLYNOMIALS, N))


def fold(digits):
    return digits[..., :POINTS] << FOLD_SHIFT, digits[..., POINTS:] << FOLD_SHIFT


def decomposer_pass(accumulator, pending, mask):
    if pending is not None:
        accumulator = accumulator + pending
    difference = rotate(accumulator, np.asarray(mask)[..., None]) - accumulator
    return accumulator, decompose(difference)


def closing_pass(accumulator, pending):
    return accumulator + pending


# FORWARD TRANSFORM
def forward(real, imag, monitor=None):
    monitor = monitor if monitor is not None else Monitor()
    for s in range(1, STAGES + 1):
        real = split_blocks(real, s)
        imag = split_blocks(imag, s)
        twiddle_real, twiddle_imag = FORWARD_TWIDDLE[s]
        a_real, b_real = real[..., 0, :], real[..., 1, :]
        a_imag, b_imag = imag[..., 0, :], imag[..., 1, :]
        product_real = twiddle_real * b_real - twiddle_imag * b_imag
        product_imag = twiddle_real * b_imag + twiddle_imag * b_real
        scaled_real = a_real << TWIDDLE_SHIFT
        scaled_imag = a_imag << TWIDDLE_SHIFT
        name = f"forward {s}"
        top_real = monitor.fit(name, rhe(scaled_real + product_real, TWIDDLE_SHIFT + 1), FIELD_BITS)
        top_imag = monitor.fit(name, rhe(scaled_imag + product_imag, TWIDDLE_SHIFT + 1), FIELD_BITS)
        bottom_real = monitor.fit(name, rhe(scaled_real - product_real, TWIDDLE_SHIFT + 1), FIELD_BITS)
        bottom_imag = monitor.fit(name, rhe(scaled_imag - product_imag, TWIDDLE_SHIFT + 1), FIELD_BITS)
        real = join_blocks(top_real, bottom_real)
        imag = join_blocks(top_imag, bottom_imag)
    return real, imag


# KEY SPECTRA
TWIST = np.exp(1j * np.pi * np.arange(POINTS) / N)
KEY_ORDER = (EVALUATION - 1) // 4


def key_spectrum_float(key):
    signed = np.asarray(key, dtype=np.uint32).view(np.int32).astype(np.float64)
    folded = signed[..., :POINTS] + 1j * signed[..., POINTS:]

    # every evaluation exponent is 1 mod 4, so each point is a twist and a 512-point DFT,
    # whose 1/512 is the 2^-9 of the key format
    values = np.fft.ifft(folded * TWIST, axis=-1)
    return values[..., KEY_ORDER]


def key_spectrum(key, monitor=None):
    monitor = monitor if monitor is not None else Monitor()
    values = key_spectrum_float(key)
    real = monitor.saturate("key spectrum", np.rint(values.real).astype(np.int64), FIELD_BITS)
    imag = monitor.saturate("key spectrum", np.rint(values.imag).astype(np.int64), FIELD_BITS)
    return np.stack([real, imag], axis=-1)


# MULTIPLY-ACCUMULATE
def mac(real, imag, spectra, monitor=None):
    # real, imag: (..., 6, 512); spectra: (..., 6, 2, 512, 2)
    monitor = monitor if monitor is not None else Monitor()
    real = real[..., :, None, :]
    imag = imag[..., :, None, :]
    key_real = spectra[..., 0]
    key_imag = spectra[..., 1]
    term_real = rhe(real * key_real - imag * key_imag, PRODUCT_SHIFT)
    term_imag = rhe(real * key_imag + imag * key_real, PRODUCT_SHIFT)
    running_real = monitor.fit("mac", np.cumsum(term_real, axis=-3), SUM_BITS)
    running_imag = monitor.fit("mac", np.cumsum(term_imag, axis=-3), SUM_BITS)
    return running_real[..., -1, :, :], running_imag[..., -1, :, :]


# INVERSE TRANSFORM
def inverse_input(real, imag, scaling=DESIGN, monitor=None):
    monitor = monitor if monitor is not None else Monitor()
    real = monitor.fit("inverse input", rhe(real, scaling.shift), FIELD_BITS)
    imag = monitor.fit("inverse input", rhe(imag, scaling.shift), FIELD_BITS)
    return real, imag


def inverse(real, imag, scaling=DESIGN, monitor=None):
    monitor = monitor if monitor is not None else Monitor()
    for s in range(STAGES, 0, -1):
        real = split_blocks(real, s)
        imag = split_blocks(imag, s)
        twiddle_real, twiddle_imag = INVERSE_TWIDDLE[s]
        shift = TWIDDLE_SHIFT + (1 if s in scaling.halving else 0)
        a_real, b_real = real[..., 0, :], real[..., 1, :]
        a_imag, b_imag = imag[..., 0, :], imag[..., 1, :]
        difference_real = a_real - b_real
        difference_imag = a_imag - b_imag
        name = f"inverse {s}"
        top_real = monitor.fit(name, rhe((a_real + b_real) << TWIDDLE_SHIFT, shift), FIELD_BITS)
        top_imag = monitor.fit(name, rhe((a_imag + b_imag) << TWIDDLE_SHIFT, shift), FIELD_BITS)
        bottom_real = rhe(difference_real * twiddle_real - difference_imag * twiddle_imag, shift)
        bottom_imag = rhe(difference_real * twiddle_imag + difference_imag * twiddle_real, shift)
        bottom_real = monitor.fit(name, bottom_real, FIELD_BITS)
        bottom_imag = monitor.fit(name, bottom_imag, FIELD_BITS)
        real = join_blocks(top_real, bottom_real)
        imag = join_blocks(top_imag, bottom_imag)
    return real, imag


def final_round(real, imag, scaling=DESIGN):
    coefficients = np.concatenate([real, imag], axis=-1)
    exponent = exponent_of(scaling)
    if exponent >= 0:
        torus = coefficients << exponent
    else:
        torus = rhe(coefficients, -exponent)
    return (torus & TORUS_MASK).astype(np.uint32)


# CMUX STEP
def step_product(digits, spectra, scaling=DESIGN, monitor=None):
    monitor = monitor if monitor is not None else Monitor()
    real, imag = forward(*fold(digits), monitor)
    real, imag = mac(real, imag, spectra, monitor)
    real, imag = inverse_input(real, imag, scaling, monitor)
    real, imag = inverse(real, imag, scaling, monitor)
    return final_round(real, imag, scaling)


def step(accumulator, mask, spectra, scaling=DESIGN, monitor=None):
    accumulator, digits = decomposer_pass(accumulator, None, mask)
    return accumulator + step_product(digits, spectra, scaling, monitor)


def bootstrap(accumulator, masks, spectra, scaling=DESIGN, monitor=None):
    # masks: (..., steps); spectra: (steps, 6, 2, 512, 2)
    masks = np.asarray(masks)
    pending = None
    for n in range(masks.shape[-1]):
        accumulator, digits = decomposer_pass(accumulator, pending, masks[..., n])
        pending = step_product(digits, spectra[n], scaling, monitor)
    return closing_pass(accumulator, pending)


# EXACT EXTERNAL PRODUCT
def external_product_int64(digits, keys):
    # digits: (6, 1024) small integers; keys: (6, 2, 1024) torus
    signed = np.asarray(keys, dtype=np.uint32).view(np.int32).astype(np.int64)
    result = np.zeros((2, N), dtype=np.int64)
    for d in range(digits.shape[0]):
        for p in range(2):
            full = np.convolve(digits[d].astype(np.int64), signed[d, p])
            result[p] += full[:N]
            result[p, : N - 1] -= full[N:]
    return (result & TORUS_MASK).astype(np.uint32)


NEGACYCLIC_TWIST = np.exp(1j * np.pi * np.arange(N) / N)


def negacyclic_spectrum(values):
    return np.fft.fft(values * NEGACYCLIC_TWIST, axis=-1)


def external_product(digits, keys):
    # digits: (..., D, 1024) small integers; keys: (D, P, 1024) torus.
    # The key is split into 16-bit limbs so that every float sum stays below
    # 2^35 and rounds back to an exact integer. A residue above 1/8 raises.
    signed = np.asarray(keys, dtype=np.uint32).view(np.int32).astype(np.int64)
    low = (signed & 0xFFFF).astype(np.float64)
    high = (signed >> 16).astype(np.float64)
    digit_spectrum = negacyclic_spectrum(digits.astype(np.float64))[..., :, None, :]
    limbs = []
    for limb in (low, high):
        summed = (digit_spectrum * negacyclic_spectrum(limb)).sum(axis=-3)
        values = (np.fft.ifft(summed, axis=-1) / NEGACYCLIC_TWIST).real
        rounded = np.rint(values)
        residue = float(np.abs(values - rounded).max()) if values.size else 0.0
        if residue > 0.125:
            raise ArithmeticError(f"external product residue {residue:.3f}")
        limbs.append(rounded.astype(np.int64))
    return (((limbs[1] << 16) + limbs[0]) & TORUS_MASK).astype(np.uint32)


def signed_torus(value):
    return np.asarray(value, dtype=np.uint32).view(np.int32).astype(np.int64)


def product_error(fixed, exact):
    error = signed_torus(np.asarray(fixed, dtype=np.uint32) - np.asarray(exact, dtype=np.uint32))
    return int(np.abs(error).max()), float(np.sqrt(np.mean(error.astype(np.float64) ** 2)))


# SELFTEST
def random_torus(rng, shape):
    return rng.integers(0, 1 << 32, size=shape, dtype=np.uint64).astype(np.uint32)


def check_twiddles(report):
    e = np.arange(MASK_RANGE)
    real, imag = twiddle(e)
    angle = np.pi * e / N
    scale = 2.0 ** TWIDDLE_SHIFT
    error = max(np.abs(real - scale * np.cos(angle)).max(), np.abs(imag - scale * np.sin(angle)).max())
    report("twiddle, every exponent", f"max error {error:.3f} LSB", error <= 0.5 + 1e-6)


def check_int64(report):
    field = 1 << (FIELD_BITS - 1)
    twiddle_limit = 1 << TWIDDLE_SHIFT
    bounds = {
        "forward": field * twiddle_limit + 2 * twiddle_limit * field + twiddle_limit,
        "mac": 2 * field * field + (1 << PRODUCT_SHIFT),
        "mac sum": DIGIT_POLYNOMIALS * ((2 * field * field >> PRODUCT_SHIFT) + 1),
        "inverse": 2 * (2 * field) * twiddle_limit + (1 << (TWIDDLE_SHIFT + 1)),
        "final": field << max(exponent_of(DESIGN), 0),
    }
    largest = max(bounds.values())
    name = max(bounds, key=bounds.get)
    report("int64 bound of every intermediate", f"largest 2^{np.log2(largest):.2f} ({name})", largest < (1 << 63))


def check_forward(rng, report):
    digits = rng.integers(-64, 64, size=N)
    real, imag = forward(*fold(digits))
    folded = (digits[:POINTS] + 1j * digits[POINTS:]) * 2.0 ** FOLD_SHIFT
    powers = np.exp(1j * np.pi * np.outer(EVALUATION, np.arange(POINTS)) / N)
    expected = powers @ folded / POINTS
    error = max(np.abs(real - expected.real).max(), np.abs(imag - expected.imag).max())
    report("forward against float evaluation", f"max error {error:.2f} LSB", error < 4.0)


def check_round_trip(rng, report):
    digits = rng.integers(-64, 64, size=(8, N))
    monitor = Monitor()
    flat = Scaling(shift=0, halving=())
    real, imag = inverse(*forward(*fold(digits), monitor), flat, monitor)
    restored = np.concatenate([real, imag], axis=-1)
    error = np.abs(restored - (digits << FOLD_SHIFT))
    exact = np.array_equal(rhe(restored, FOLD_SHIFT), digits)
    overflow = sum(monitor.overflow.values())
    detail = f"max error {int(error.max())} LSB of {1 << FOLD_SHIFT}, digits exact {exact}"
    report("inverse of forward", detail, exact and overflow == 0 and error.max() < 256)


def check_decompose(rng, report):
    values = random_torus(rng, (2, N))
    values[0, :4] = [0, 1 << 31, TORUS_MASK, 1 << 10]
    digits = decompose(values).reshape(2, DIGITS, N)
    weights = np.array([1 << (32 - DIGIT_BITS * i) for i in range(1, DIGITS + 1)], dtype=np.int64)
    rebuilt = (digits * weights[:, None]).sum(axis=1) & TORUS_MASK
    error = signed_torus(((values.astype(np.int64) - rebuilt) & TORUS_MASK).astype(np.uint32))
    in_range = digits.min() >= -64 and digits.max() <= 63
    report("decomposition", f"max error {int(np.abs(error).max())} LSB", in_range and np.abs(error).max() <= 1 << 10)


def check_exact_product(rng, report):
    digits = rng.integers(-64, 64, size=(DIGIT_POLYNOMIALS, N))
    keys = random_torus(rng, (DIGIT_POLYNOMIALS, 2, N))
    same = np.array_equal(external_product(digits, keys), external_product_int64(digits, keys))
    report("exact product, FFT limbs against int64", "identical" if same else "differs", same)


def check_key_spectrum(rng, report):
    key = random_torus(rng, (N,))
    fast = key_spectrum_float(key)
    signed = signed_torus(key).astype(np.longdouble)
    folded_real = signed[:POINTS]
    folded_imag = signed[POINTS:]
    turns = np.outer(EVALUATION, np.arange(POINTS)) % MASK_RANGE
    angle = np.pi * turns.astype(np.longdouble) / N
    cosine = np.cos(angle)
    sine = np.sin(angle)
    real = (folded_real * cosine - folded_imag * sine).sum(axis=1) / POINTS
    imag = (folded_real * sine + folded_imag * cosine).sum(axis=1) / POINTS
    error = max(np.abs(fast.real - real).max(), np.abs(fast.imag - imag).max())
    report("key spectrum, float64 against long double", f"max error {float(error):.1e} LSB", error < 1e-3)


def check_steps(rng, report):
    # bounds sit about half a bit above the figures of the chosen scaling
    largest_limit = 1 << 21
    rms_limit = 2.0 ** 18.5
    for trial in range(3):
        accumulator = random_torus(rng, (2, N))
        mask = int(rng.integers(0, MASK_RANGE))
        keys = random_torus(rng, (DIGIT_POLYNOMIALS, 2, N))
        spectra = key_spectrum(keys)
        monitor = Monitor()
        _, digits = decomposer_pass(accumulator, None, mask)
        fixed = step_product(digits, spectra, DESIGN, monitor)
        exact = external_product_int64(digits, keys)
        largest, rms = product_error(fixed, exact)
        overflow = sum(monitor.overflow.values())
        detail = f"mask {mask:4d}: max {largest} LSB, RMS {rms:.0f} LSB, overflow {overflow}"
        report(f"step error {trial + 1}", detail, largest < largest_limit and rms < rms_limit and overflow == 0)


def check_deferred_add(rng, report):
    steps = 4
    accumulator = random_torus(rng, (2, 2, N))
    masks = rng.integers(0, MASK_RANGE, size=(2, steps))
    keys = random_torus(rng, (steps, DIGIT_POLYNOMIALS, 2, N))
    spectra = key_spectrum(keys)
    deferred = bootstrap(accumulator, masks, spectra)
    immediate = accumulator
    for n in range(steps):
        immediate = step(immediate, masks[:, n], spectra[n])
    same = np.array_equal(deferred, immediate)
    report("add-back in the next pass", "same accumulator" if same else "differs", same)


def selftest():
    rng = np.random.default_rng(20261225)
    failures = []
    start = time.time()

    def report(name, detail, passed):
        print(f"{'PASS' if passed else 'FAIL'}  {name:42s} {detail}")
        if not passed:
            failures.append(name)

    check_int64(report)
    check_twiddles(report)
    check_forward(rng, report)
    check_round_trip(rng, report)
    check_decompose(rng, report)
    check_exact_product(rng, report)
    check_key_spectrum(rng, report)
    check_steps(rng, report)
    check_deferred_add(rng, report)

    elapsed = time.time() - start
    print(f"selftest {'FAIL' if failures else 'PASS'} in {elapsed:.1f} s")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the Trona-BRU blind rotation. "
        "Import it for the step and bootstrap functions, or run --selftest.",
        epilog=f"Inverse scaling: S_I = {DESIGN.shift}, halving at stages "
        f"{', '.join(str(s) for s in DESIGN.halving)}, F = {exponent_of(DESIGN)}.",
    )
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks (under 20 s)")
    parser.add_argument("--table", action="store_true", help="print the 256 twiddle table words in hex")
    arguments = parser.parse_args()
    if arguments.table:
        for word in TABLE:
            print(f"{int(word):016x}")
        return 0
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
