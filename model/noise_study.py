#!/usr/bin/env python3
import argparse
import math
import sys
import time
from collections import namedtuple
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import trona_model as model  # noqa: E402

# TFHE PARAMETERS
LWE_SIZE = 630
LWE_NOISE = 2.0 ** -15
KEY_NOISE = 2.0 ** -25
TEST_VALUE = 1 << 29     # 1/8 of the torus
GATE_MARGIN = 1 / 16
TORUS = 2.0 ** 32
N = model.N

# SCALING SEARCH
CALIBRATION = (15, ())    # S_I and halving, so F = 18 as in the candidates

# The accumulator only ever changes by multiples of 2^F. For F = 11 to 17 this
# biases the third digit (mean -32 at F = 17), and the spectral peak of that
# mean overflows the 40-bit sums at F = 17. F = 18 makes the third digit zero
# and leaves the other two unbiased, so the late pattern is held to it.
LATE_EXPONENT = 18
MARGIN_BITS = 1
SWEEP_BODIES = (0, 777)
SWEEP_CHUNK = 256


# KEYS AND CIPHERTEXTS
def make_keys(rng):
    lwe_key = rng.integers(0, 2, LWE_SIZE)
    rlwe_key = rng.integers(0, 2, N)
    return lwe_key, rlwe_key


def times_key(polynomials, rlwe_key):
    flat = polynomials.reshape(1, -1, N)
    return model.external_product(rlwe_key[None, :], flat).reshape(polynomials.shape)


def make_bootstrap_key(rng, lwe_key, rlwe_key):
    shape = (LWE_SIZE, model.DIGIT_POLYNOMIALS, N)
    masks = model.random_torus(rng, shape)
    noise = np.rint(rng.normal(0.0, KEY_NOISE * TORUS, shape)).astype(np.int64)
    bodies = times_key(masks, rlwe_key) + (noise & model.TORUS_MASK).astype(np.uint32)
    keys = np.stack([masks, bodies], axis=2)

    # gadget rows: digit i of polynomial P adds s * 2^(32 - 7i) to component P
    for d in range(model.DIGIT_POLYNOMIALS):
        component, digit = divmod(d, model.DIGITS)
        weight = np.uint32(1 << (32 - model.DIGIT_BITS * (digit + 1)))
        keys[:, d, component, 0] += lwe_key.astype(np.uint32) * weight
    return keys


def encrypt(rng, lwe_key, bits):
    masks = model.random_torus(rng, (len(bits), LWE_SIZE))
    noise = np.rint(rng.normal(0.0, LWE_NOISE * TORUS, len(bits))).astype(np.int64)
    message = np.where(bits == 1, TEST_VALUE, -TEST_VALUE)
    bodies = (masks.astype(np.int64) @ lwe_key + message + noise) & model.TORUS_MASK
    return masks, bodies


def switch(values):
    return model.rhe(np.asarray(values, dtype=np.int64), 21) & (model.MASK_RANGE - 1)


def test_polynomial(count):
    return np.full((count, N), TEST_VALUE, dtype=np.uint32)


def initial_accumulator(switched_bodies):
    count = len(switched_bodies)
    accumulator = np.zeros((count, 2, N), dtype=np.uint32)
    accumulator[:, 1] = model.rotate(test_polynomial(count), -switched_bodies % model.MASK_RANGE)
    return accumulator


def switching_error(rng, lwe_key, count):
    masks = model.random_torus(rng, (count, LWE_SIZE))
    bodies = model.random_torus(rng, (count,)).astype(np.int64)
    exact = (bodies - masks.astype(np.int64) @ lwe_key) & model.TORUS_MASK
    rounded = (switch(bodies) - switch(masks) @ lwe_key) % model.MASK_RANGE
    error = model.signed_torus(((rounded << 21) - exact) & model.TORUS_MASK)
    return float(np.sqrt(np.mean((error / TORUS) ** 2)))


# BLIND ROTATION
def run_exact(accumulator, masks, keys):
    for n in range(masks.shape[-1]):
        accumulator, digits = model.decomposer_pass(accumulator, None, masks[:, n])
        accumulator = accumulator + model.external_product(digits, keys[n])
    return accumulator


Trials = namedtuple("Trials", "accumulator masks keys spectra")


def run_fixed(trials, scaling, monitor, compare=True, stop=False):
    squares = np.zeros(2)
    largest = np.zeros(2, dtype=np.int64)
    count = 0
    accumulator = trials.accumulator
    pending = None
    for n in range(trials.masks.shape[-1]):
        accumulator, digits = model.decomposer_pass(accumulator, pending, trials.masks[:, n])
        pending = model.step_product(digits, trials.spectra[n], scaling, monitor)
        if stop and sum(monitor.overflow.values()):
            return None, None, None
        if compare:
            exact = model.external_product(digits, trials.keys[n])
            error = model.signed_torus(pending - exact).astype(np.float64)
            squares += (error ** 2).sum(axis=(0, 2))
            largest = np.maximum(largest, np.abs(error).max(axis=(0, 2)).astype(np.int64))
            count += error.shape[0] * error.shape[2]
    accumulator = model.closing_pass(accumulator, pending)
    rms = np.sqrt(squares / max(count, 1))
    return accumulator, rms, largest


def first_step_sweep(trials, scaling, monitor, bodies=SWEEP_BODIES):
    # every mask of step 0 on the structured starting accumulator (0, X^-b v)
    masks = np.arange(model.MASK_RANGE)
    for body in bodies:
        for start in range(0, model.MASK_RANGE, SWEEP_CHUNK):
            chunk = masks[start:start + SWEEP_CHUNK]
            accumulator = initial_accumulator(np.full(len(chunk), body))
            _, digits = model.decomposer_pass(accumulator, None, chunk)
            model.step_product(digits, trials.spectra[0], scaling, monitor)


def phase_error(accumulator, rlwe_key, switched_phase):
    phase = accumulator[:, 1] - times_key(accumulator[:, 0], rlwe_key)
    ideal = model.rotate(test_polynomial(len(switched_phase)), -switched_phase % model.MASK_RANGE)
    return model.signed_torus(phase - ideal) / TORUS


# SCALING CHOICE
INVERSE_NAMES = ["inverse input"] + [f"inverse {s}" for s in range(model.STAGES, 0, -1)]


def halvings_before(scaling, name):
    if name == "inverse input":
        return 0
    stage = int(name.split()[1])
    return sum(1 for h in scaling.halving if h >= stage)


def unscaled_levels(monitor, scaling):
    # log2 of each inverse peak as it would be at S_I = 0 without halving
    return {
        name: math.log2(monitor.peak[name]) + scaling.shift + halvings_before(scaling, name)
        for name in INVERSE_NAMES
        if monitor.peak.get(name, 0) > 0
    }


def fits(levels, scaling, spare):
    ceiling = model.FIELD_BITS - 1 - spare
    return all(level - scaling.shift - halvings_before(scaling, name) < ceiling for name, level in levels.items())


def smallest_shift(levels, halving, spare):
    for shift in range(40):
        scaling = model.Scaling(shift, tuple(halving))
        if fits(levels, scaling, spare):
            return scaling
    raise ValueError("no shift fits")


def late_halving(levels, exponent, spare):
    # smallest S_I for the input, then the halvings that the exponent leaves, as late as the margin allows
    ceiling = model.FIELD_BITS - 1 - spare
    shift = math.floor(levels["inverse input"] - ceiling) + 1
    while True:
        count = exponent - 3 - shift
        if count < 0:
            raise ValueError("no pattern fits")
        halving = []
        for s in range(model.STAGES, 0, -1):
            if levels[f"inverse {s}"] - shift - len(halving) >= ceiling:
                halving.append(s)
        for s in range(1, model.STAGES + 1):
            if len(halving) < count and s not in halving:
                halving.append(s)
        scaling = model.Scaling(shift, tuple(sorted(halving, reverse=True)))
        if len(halving) == count and fits(levels, scaling, spare):
            return scaling
        shift += 1


def probe(trials, scaling):
    monitor = model.Monitor()
    run_fixed(trials, scaling, monitor, compare=False, stop=True)
    if not sum(monitor.overflow.values()):
        first_step_sweep(trials, scaling, monitor, SWEEP_BODIES[:1])
    overflow = sum(monitor.overflow.values())
    headroom = min(monitor.headroom(name, model.FIELD_BITS) for name in INVERSE_NAMES)
    passed = overflow == 0 and headroom >= MARGIN_BITS
    print(f"    probe {describe(scaling)}: overflow {overflow}, inverse headroom {headroom:.2f} bits")
    return passed


def search_shift(trials, halving, guess):
    # smallest S_I whose own run overflows nowhere and keeps the inverse margin
    shift = guess.shift
    if probe(trials, model.Scaling(shift, halving)):
        while shift > 0 and probe(trials, model.Scaling(shift - 1, halving)):
            shift -= 1
    else:
        shift += 1
        while not probe(trials, model.Scaling(shift, halving)):
            shift += 1
    return model.Scaling(shift, halving)


def search_late(trials, levels):
    spare = MARGIN_BITS
    scaling = late_halving(levels, LATE_EXPONENT, spare)
    while not probe(trials, scaling):
        failed = scaling
        while scaling == failed:
            spare += 0.25
            scaling = late_halving(levels, LATE_EXPONENT, spare)
    return scaling


# ERROR BUDGET
def evaluate(folded):
    return np.fft.ifft(folded * model.TWIST, axis=-1)[..., model.KEY_ORDER]


def coefficients(spectrum):
    ordered = np.empty_like(spectrum)
    ordered[..., model.KEY_ORDER] = spectrum
    folded = np.fft.fft(ordered, axis=-1) / model.POINTS / model.TWIST
    return np.concatenate([folded.real, folded.imag], axis=-1)


def back(x_values, k_values):
    # X carries 2^13 and K 2^-9, so X K / 2^4 evaluates the integer product
    return coefficients((x_values[..., :, None, :] * k_values).sum(axis=-3) * 2.0 ** -4)


def forward_twin(digits, rounded_stages, table_twiddles):
    values = (digits[..., :model.POINTS] + 1j * digits[..., model.POINTS:]) * 2.0 ** model.FOLD_SHIFT
    for s in range(1, model.STAGES + 1):
        blocks = model.split_blocks(values, s)
        if table_twiddles:
            real, imag = model.FORWARD_TWIDDLE[s]
            factor = (real + 1j * imag) / 2.0 ** model.TWIDDLE_SHIFT
        else:
            factor = np.exp(1j * np.pi * (model.EXPONENTS[s] // 2)[:, None] / N)
        top = (blocks[..., 0, :] + factor * blocks[..., 1, :]) / 2
        bottom = (blocks[..., 0, :] - factor * blocks[..., 1, :]) / 2
        if s in rounded_stages:
            top = np.rint(top.real) + 1j * np.rint(top.imag)
            bottom = np.rint(bottom.real) + 1j * np.rint(bottom.imag)
        values = model.join_blocks(top, bottom)
    return values


def rms(values):
    return float(np.sqrt(np.mean(np.asarray(values, dtype=np.float64) ** 2)))


def error_budget(rng, keys, spectra, scaling, samples):
    steps = rng.choice(LWE_SIZE, size=samples, replace=False)
    # in operation the accumulator keeps the low F bits of the test polynomial, which are zero
    quantum = (1 << max(model.exponent_of(scaling), 0)) - 1
    accumulator = model.random_torus(rng, (samples, 2, N)) & np.uint32(model.TORUS_MASK ^ quantum)
    masks = rng.integers(0, model.MASK_RANGE, size=samples)
    _, digits = model.decomposer_pass(accumulator, None, masks)
    step_keys = keys[steps]
    fixed_spectra = spectra[steps][..., 0] + 1j * spectra[steps][..., 1]
    exact_spectra = model.key_spectrum_float(step_keys)

    x_exact = evaluate((digits[..., :model.POINTS] + 1j * digits[..., model.POINTS:]) * 2.0 ** model.FOLD_SHIFT)
    real, imag = model.forward(*model.fold(digits))
    x_fixed = real + 1j * imag
    reference = back(x_exact, exact_spectra)

    budget = {}
    budget["forward, all stages"] = rms(back(x_fixed, exact_spectra) - reference)
    budget["forward, twiddle rounding only"] = rms(back(forward_twin(digits, (), True), exact_spectra) - reference)
    for s in range(1, model.STAGES + 1):
        twin = forward_twin(digits, (s,), False)
        budget[f"forward, stage {s} rounding only"] = rms(back(twin, exact_spectra) - reference)
    budget["key spectrum rounding"] = rms(back(x_exact, fixed_spectra) - reference)

    product = model.step_product(digits, spectra[steps], scaling)
    floating = (np.rint(back(x_fixed, fixed_spectra)).astype(np.int64) & model.TORUS_MASK).astype(np.uint32)
    budget["multiply-accumulate and inverse"] = rms(model.signed_torus(product - floating))

    exact = np.stack([model.external_product(digits[i], step_keys[i]) for i in range(samples)])
    budget["total, bit-exact against integer"] = rms(model.signed_torus(product - exact))
    return budget


# REPORT
def gate_probability(sigma_bootstrap, sigma_switch):
    sigma = math.sqrt(2 * sigma_bootstrap ** 2 + sigma_switch ** 2)
    return sigma, math.erfc(GATE_MARGIN / (sigma * math.sqrt(2)))


def headroom_line(trials, sweep):
    parts = []
    for name in ["mac"] + INVERSE_NAMES:
        bits = model.SUM_BITS if name == "mac" else model.FIELD_BITS
        label = name.replace("inverse ", "").replace("input", "in")
        parts.append(f"{label} {trials.headroom(name, bits):.2f}/{sweep.headroom(name, bits):.2f}")
    return ", ".join(parts)


def describe(scaling):
    halving = ",".join(str(s) for s in scaling.halving) or "none"
    return f"S_I={scaling.shift:2d} H={halving:<11s} F={model.exponent_of(scaling)}"


def main():
    parser = argparse.ArgumentParser(description="Gate-bootstrapping noise study of the Trona-BRU fixed-point datapath.")
    parser.add_argument("--trials", type=int, default=16, help="bootstrapped ciphertexts per configuration")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--budget-samples", type=int, default=24, help="random steps in the error budget")
    parser.add_argument("--configs", default="abc", help="any of a, b, c")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    count = arguments.trials

    # SETUP
    start = time.time()
    lwe_key, rlwe_key = make_keys(rng)
    keys = make_bootstrap_key(rng, lwe_key, rlwe_key)
    key_monitor = model.Monitor()
    spectra = model.key_spectrum(keys, key_monitor)
    bits = rng.integers(0, 2, count)
    lwe_masks, lwe_bodies = encrypt(rng, lwe_key, bits)
    masks = switch(lwe_masks)
    bodies = switch(lwe_bodies)
    switched_phase = (bodies - masks @ lwe_key) % model.MASK_RANGE
    accumulator = initial_accumulator(bodies)
    sigma_switch = switching_error(rng, lwe_key, 8192)
    print(f"setup {time.time() - start:.1f} s: {count} trials of {LWE_SIZE} steps, seed {arguments.seed}")
    print(f"key spectrum saturations {key_monitor.overflow['key spectrum']} of {key_monitor.checked['key spectrum']}, "
          f"headroom {key_monitor.headroom('key spectrum', model.FIELD_BITS):.2f} bits")
    print(f"modulus switching error RMS {sigma_switch:.2e}")

    # EXACT REFERENCE
    start = time.time()
    exact_accumulator = run_exact(accumulator, masks, keys)
    exact_error = phase_error(exact_accumulator, rlwe_key, switched_phase)
    sigma_exact = rms(exact_error)
    _, probability = gate_probability(sigma_exact, sigma_switch)
    print(f"exact integer run {time.time() - start:.1f} s: phase error RMS {sigma_exact:.2e}, "
          f"max {np.abs(exact_error).max():.2e}, NAND error probability {probability:.1e}")

    # CALIBRATION
    start = time.time()
    trials = Trials(accumulator, masks, keys, spectra)
    calibration = model.Monitor()
    calibration_sweep = model.Monitor()
    flat = model.Scaling(*CALIBRATION)
    run_fixed(trials, flat, calibration, compare=False)
    first_step_sweep(trials, flat, calibration_sweep)
    calibration.merge(calibration_sweep)
    if sum(calibration.overflow.values()):
        print("calibration run overflowed")
        return 1
    levels = unscaled_levels(calibration, flat)
    print(f"calibration run {time.time() - start:.1f} s at {describe(flat)}")

    # CONFIGURATIONS
    results = {}
    for label in arguments.configs:
        start = time.time()
        print(f"\nconfiguration {label}")
        if label == "a":
            scaling = search_shift(trials, (), smallest_shift(levels, (), MARGIN_BITS))
        elif label == "b":
            scaling = search_shift(trials, (8, 6, 4, 2), smallest_shift(levels, (8, 6, 4, 2), MARGIN_BITS))
        else:
            scaling = search_late(trials, levels)

        trial_monitor = model.Monitor()
        final, step_rms, step_max = run_fixed(trials, scaling, trial_monitor)
        trial_overflow = sum(trial_monitor.overflow.values())
        sweep = model.Monitor()
        first_step_sweep(trials, scaling, sweep)
        sweep_overflow = sum(sweep.overflow.values())
        monitor = model.Monitor()
        monitor.merge(trial_monitor)
        monitor.merge(sweep)
        error = phase_error(final, rlwe_key, switched_phase)
        sigma = rms(error)
        _, probability = gate_probability(sigma, sigma_switch)
        pairs = error + np.roll(error, 1, axis=0)
        switching = rng.normal(0.0, sigma_switch, pairs.shape)
        observed = float(np.mean(np.abs(pairs + switching) > GATE_MARGIN))
        headroom = min(monitor.headroom(name, model.FIELD_BITS) for name in INVERSE_NAMES)
        passed = trial_overflow + sweep_overflow == 0 and headroom >= MARGIN_BITS
        results[label] = (scaling, sigma, passed, trial_overflow + sweep_overflow, float(step_rms.mean()), probability)
        print(f"  {describe(scaling)}, {time.time() - start:.1f} s with the search")
        print(f"  overflow: trials {trial_overflow}, first-step sweep {sweep_overflow}")
        for name in monitor.overflow:
            if monitor.overflow[name]:
                print(f"    {name}: {monitor.overflow[name]} of {monitor.checked[name]}")
        near = ", ".join(f"{name} {hits}" for name, hits in monitor.near.items() if hits and not name.startswith("forward"))
        print(f"  values within one bit of their limit: {near or 'none'}")
        print("  headroom in bits, trials / sweep:")
        print("    " + headroom_line(trial_monitor, sweep))
        print(f"  step error RMS A {step_rms[0]:.0f} B {step_rms[1]:.0f} LSB, max A {step_max[0]} B {step_max[1]} LSB")
        print(f"  phase error RMS {sigma:.2e}, max {np.abs(error).max():.2e}, "
              f"coefficient 0 RMS {rms(error[:, 0]):.2e}")
        print(f"  phase difference from the exact run RMS {rms(error - exact_error):.2e}")
        print(f"  NAND error probability {probability:.1e} (Gaussian), {observed:.1e} observed "
              f"in {pairs.size} pairs")

    # SUMMARY
    print(f"\n{'':3s}{'scaling':32s}{'overflow':>9s}{'step RMS':>10s}{'phase RMS':>11s}{'NAND':>9s}")
    for label, (scaling, sigma, passed, overflow, step_rms, probability) in results.items():
        print(f"{label:3s}{describe(scaling):32s}{overflow:9d}{step_rms:10.0f}{sigma:11.2e}{probability:9.1e}")

    # CHOICE
    clean = {label: result for label, result in results.items() if result[2]}
    if not clean:
        print("\nno configuration was free of overflow with the inverse margin")
        return 1
    label = min(clean, key=lambda key: clean[key][1])
    scaling = clean[label][0]
    print(f"\nchosen: configuration {label}, {describe(scaling)}")

    # BUDGET
    start = time.time()
    budget = error_budget(rng, keys, spectra, scaling, arguments.budget_samples)
    total = budget["total, bit-exact against integer"]
    print(f"error budget over {arguments.budget_samples} random steps, {time.time() - start:.1f} s "
          f"(RMS per coefficient, torus LSB, share of the total variance)")
    for name, value in budget.items():
        print(f"  {name:38s} {value:10.0f}  {value ** 2 / total ** 2:6.1%}")

    # the fixed-point share of the phase variance scales with the per-step variance
    front = (budget["forward, all stages"] ** 2 + budget["key spectrum rounding"] ** 2) / total ** 2
    sigma = clean[label][1]
    sigma_front = math.sqrt(sigma_exact ** 2 + front * (sigma ** 2 - sigma_exact ** 2))
    _, probability = gate_probability(sigma_front, sigma_switch)
    print(f"with an error-free inverse: phase error RMS about {sigma_front:.2e}, NAND error probability {probability:.1e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
