# ------------------------------------------------------------------------------
# test_cdcs_model.py  Tests of the bit-exact synthesis model
# ------------------------------------------------------------------------------

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import accuracy  # noqa: E402
import cdcs_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(REPOSITORY, "tests", "cases")

# ------------------------------------------------------------------------------
# Bounds
# ------------------------------------------------------------------------------

# The stated accuracy in Q1.14 LSBs, per part and as the RMS of one set
# (specification, section 4.10). The reference's own rounding stays far
# below 1e-6 LSB, so a part exactly at the bound is allowed that much.
COEF_MAX_ERROR   = 17.0
COEF_RMS_ERROR   = 0.52
REFERENCE_NOISE  = 1e-6

# Observed exhaustively over all 2^24 phases: 5.07 LSB, RMS 0.88 LSB
CORDIC_MAX_ERROR = 6.0
CORDIC_RMS_ERROR = 1.0

# Observed over every taper point of every T: 2.63 LSB
WINDOW_MAX_ERROR = 3.0

# Mantissa LSBs after 2^-E, full-scale random input. Observed: inverse 43
# (at n = 0, pre-shift bias again) and RMS 2.7, forward 34 and RMS 2.6.
ENGINE_MAX_ERROR = 64.0
ENGINE_RMS_ERROR = 4.0

# Fractions of 1.0 against the unwindowed chirp. Observed: |H| 1.0000 at
# f = +-512, error 0.0049 at f = 998 where the window cuts the band-edge ripple.
DELAY_GAIN_ERROR = 0.01
DELAY_MAX_ERROR  = 0.01

# ------------------------------------------------------------------------------
# Double-precision reference
# ------------------------------------------------------------------------------

reference_window = accuracy.reference_window
reference_coefficients = accuracy.reference_coefficients


def float_transform(values, inverse):
    # section-4 butterfly order in floating point
    x = np.array(values, dtype=complex)
    sign = 1.0 if inverse else -1.0
    for stage in range(model.STAGES):
        h = model.span(stage)
        for g in range(1 << stage):
            e = model.twiddle_exponent(stage, g)
            w = np.exp(sign * 2j * np.pi * e / model.POINTS)
            p = g * 2 * h + np.arange(h)
            a = x[p].copy()
            t = x[p + h] * w
            x[p] = a + t
            x[p + h] = a - t
    return x


# ------------------------------------------------------------------------------
# Sine and cosine
# ------------------------------------------------------------------------------

def test_cordic_constants():
    gain = 1.0
    for i in range(model.CORDIC_ITERATIONS):
        gain /= math.sqrt(1.0 + 2.0 ** (-2 * i))
        assert model.CORDIC_ATAN[i] == round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 26)
    assert model.CORDIC_X0 == round(gain * 2 ** 24)


def test_cordic_against_double():
    rng = np.random.default_rng(7)
    phases = np.concatenate([
        np.arange(0, 1 << 24, 13, dtype=np.int64),
        rng.integers(0, 1 << 24, 1 << 16),
        np.array([q * (1 << 22) + d for q in range(4) for d in (-2, -1, 0, 1, 2)]) % (1 << 24),
    ])
    cos, sin = model.sincos(phases)
    angle = 2 * np.pi * phases / 2.0 ** 24
    error = np.concatenate([cos - np.cos(angle) * model.TRIG_ONE,
                            sin - np.sin(angle) * model.TRIG_ONE])
    worst = np.abs(error).max()
    rms = math.sqrt(np.mean(error ** 2))
    print(f"\ncordic: {phases.size} phases, max {worst:.2f} LSB, rms {rms:.3f} LSB (Q1.22)")
    assert worst <= CORDIC_MAX_ERROR
    assert rms <= CORDIC_RMS_ERROR


def test_cordic_quadrant_symmetry():
    p = np.arange(0, 1 << 22, 97, dtype=np.int64)
    cos0, sin0 = model.sincos(p)
    cos2, sin2 = model.sincos(p + (1 << 23))
    assert np.array_equal(cos2, -cos0)
    assert np.array_equal(sin2, -sin0)


def test_cordic_rejects_wide_phase():
    with pytest.raises(ValueError):
        model.sincos([1 << 24])

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

def test_window_taper_against_double():
    tapers = []
    offsets = []
    for taper in range(1, 2048):
        tapers.append(np.full(taper, taper, dtype=np.int64))
        offsets.append(np.arange(taper, dtype=np.int64))
    taper = np.concatenate(tapers)
    offset = np.concatenate(offsets)
    phase = (offset * ((1 << 47) // taper)) & model.PHASE_MASK
    cos, _ = model.sincos(phase >> 24)
    weight = (model.TRIG_ONE + cos) >> 1
    ideal = 0.5 * (1.0 + np.cos(np.pi * offset / taper)) * model.TRIG_ONE
    worst = np.abs(weight - ideal).max()
    print(f"\nwindow: {taper.size} taper points, max {worst:.2f} LSB (Q1.22), "
          f"range {weight.min()} .. {weight.max()}")
    assert worst <= WINDOW_MAX_ERROR
    assert weight.min() >= 0 and weight.max() <= model.TRIG_ONE


@pytest.mark.parametrize("flat, taper", [(1024, 0), (600, 300), (0, 1), (200, 824),
                                         (0, 0), (0, 2047), (2047, 2047), (1000, 30),
                                         (1025, 0), (1, 1)])
def test_window_weights(flat, taper):
    weights = model.window_weights(flat, taper, model.window_lane_phases(flat, taper))
    error = np.abs(weights - reference_window(flat, taper) * model.TRIG_ONE)
    assert error.max() <= WINDOW_MAX_ERROR
    u = np.abs([model.time_offset(n) for n in range(model.POINTS)])
    assert np.all(weights[u < flat] == model.TRIG_ONE)
    assert np.all(weights[u >= flat + taper] == 0)


def test_window_step():
    assert model.window_step(0) == (1 << 48) - 1
    assert model.window_step(1) == 1 << 47
    assert model.window_step(3) == (1 << 47) // 3

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Every lane operation is an addition mod 2^48 of seeds that are A times an
# integer, so a lane's phase is A times an integer fixed by the bin. A = 1
# therefore decides exactness for every A, and the other values guard the
# seed products' widths: each bit alone, the extremes and a random sample.
DISPERSIONS = sorted({0x000000000000, 0x000000A3D70A, 0x7FFFFFFFFFFF, 0x800000000000,
                      0xFFFFFFF00000, 0x000640000000, 0xFFFFFFFFFFFF, 0x555555555555,
                      0xAAAAAAAAAAAA}
                     | {1 << bit for bit in range(model.PHASE_BITS)}
                     | {int(value) for value in
                        np.random.default_rng(13).integers(0, 1 << 48, 16, dtype=np.int64)})


def check_chirp_lanes(lanes, seed=model.quadratic_seed):
    checked = 0
    for disp in DISPERSIONS:
        phases = model.chirp_lane_phases(disp, lanes, seed)
        expected = [model.chirp_phase(disp, k) for k in range(model.POINTS)]
        wrong = [k for k in range(model.POINTS) if phases[k] != expected[k]]
        assert wrong == [], f"A {disp:012x}: {len(wrong)} bins wrong, first {wrong[0]}"
        checked += len(phases)
    return checked


def perturbed_seed(disp, u0, d):
    # delta2 one LSB high
    phase0, delta0, delta2 = model.quadratic_seed(disp, u0, d)
    return phase0, delta0, (delta2 + 1) & model.PHASE_MASK


@pytest.mark.parametrize("lanes", model.ACCEPTED_LANES)
def test_chirp_lanes_match_closed_form(lanes):
    assert check_chirp_lanes(lanes) == len(DISPERSIONS) * model.POINTS


@pytest.mark.parametrize("lanes", model.ACCEPTED_LANES)
def test_chirp_check_rejects_perturbed_seed(lanes):
    with pytest.raises(AssertionError, match="bins wrong"):
        check_chirp_lanes(lanes, perturbed_seed)


@pytest.mark.parametrize("lanes", model.ACCEPTED_LANES)
def test_window_lanes_match_closed_form(lanes):
    for flat, taper in [(600, 300), (0, 1), (200, 824), (1024, 0), (2047, 2047)]:
        phases = model.window_lane_phases(flat, taper, lanes)
        expected = [model.window_phase(abs(model.time_offset(n)), flat, taper)
                    for n in range(model.POINTS)]
        assert phases == expected


def test_lane_check_rejects_wrong_seed():
    # delta2 = A d^2 instead of 2 A d^2
    disp = 0x000640000000
    seeds = [(0, disp, disp)]
    phases = model.run_lane(seeds, 64)
    expected = [model.chirp_phase(disp, k) for k in range(64)]
    assert phases != expected


def test_lane_two_states_alternate():
    lane = model.Lane(2)
    lane.load(model.linear_seed(1, 0, 1), model.linear_seed(1, 100, -1))
    outputs = []
    for _ in range(6):
        outputs.append(lane.full_phase())
        lane.step()
    assert outputs == [0, 100, 1, 99, 2, 98]


CONTRACT_TWIDDLE = {
    # lanes: stage -> per butterfly slot (first, step, period)
    4: {**{s: [(0, model.span(s), model.span(s) // 2)] * 2 for s in range(1, 10)},
        10: [(0, 2, 1), (1, 2, 1)]},
    2: {**{s: [(0, model.span(s), model.span(s))] for s in range(1, 10)},
        10: [(0, 1, 1)]},
    8: {**{s: [(0, model.span(s), model.span(s) // 4)] * 4 for s in range(1, 9)},
        9: [(0, 2, 1), (0, 2, 1), (512, 2, 1), (512, 2, 1)],
        10: [(0, 4, 1), (1, 4, 1), (2, 4, 1), (3, 4, 1)]},
}


@pytest.mark.parametrize("lanes", model.ACCEPTED_LANES)
def test_twiddle_lanes_are_progressions(lanes):
    for pass_index in range(model.PASSES):
        stage = model.stage_of(pass_index)
        if stage == 0:
            continue
        table = model.lane_points(lanes, pass_index)
        found = [model.progression(table[2 * slot]) for slot in range(len(table))]
        assert found == CONTRACT_TWIDDLE[lanes][stage], (pass_index, found)

        for slot, (first, step, period) in enumerate(found):
            unit = model.twiddle_phase(pass_index, 1)
            seeds = [model.linear_seed(unit, first, step)]
            phases = model.run_lane(seeds, len(table[2 * slot]), period)
            assert phases == [model.twiddle_phase(pass_index, e) for e in table[2 * slot]]

# ------------------------------------------------------------------------------
# Schedule and mapping
# ------------------------------------------------------------------------------

def test_work_mapping_is_bijective():
    locations = {(model.work_macro(b), model.work_address(b)) for b in range(1024)}
    assert len(locations) == 1024
    assert all(0 <= m < 4 and 0 <= a < 256 for m, a in locations)


@pytest.mark.parametrize("lanes", model.ACCEPTED_LANES)
def test_schedule_and_mapping(lanes):
    schedule = model.build_schedule(lanes)
    assert model.check_schedule(schedule) == []

    b = lanes // 2
    for plan in schedule:
        widths = {len(accesses) for accesses in plan.reads.values()}
        assert widths == ({0} if plan.pass_index == 0 else {b})
        assert max(len(accesses) for accesses in plan.writes.values()) <= max(b, 1)


def test_checker_rejects_plain_macro_bits():
    schedule = model.build_schedule(4, macro_of=lambda b: b & 3)
    errors = model.check_schedule(schedule)
    assert any("share a macro" in error for error in errors)


def test_checker_rejects_non_bijective_mapping():
    schedule = model.build_schedule(4, address_of=lambda b: (b >> 3) & 0xFF)
    errors = model.check_schedule(schedule)
    assert any("not a bijection" in error for error in errors)


@pytest.mark.parametrize("lanes", [4, 8])
def test_checker_rejects_commit_without_holding(lanes):
    schedule = model.build_schedule(lanes, hold_upper=False)
    errors = model.check_schedule(schedule)
    assert any(error.startswith("pass 21") and "share a macro" in error
               for error in errors)

# ------------------------------------------------------------------------------
# Transform and block floating point
# ------------------------------------------------------------------------------

def test_butterfly_order_is_a_dft():
    rng = np.random.default_rng(3)
    x = rng.normal(size=model.POINTS) + 1j * rng.normal(size=model.POINTS)
    order = [model.bit_reverse(p, model.STAGES) for p in range(model.POINTS)]
    forward = np.empty(model.POINTS, dtype=complex)
    forward[order] = float_transform(x, inverse=False)
    inverse = np.empty(model.POINTS, dtype=complex)
    inverse[order] = float_transform(x, inverse=True)
    assert np.allclose(forward, np.fft.fft(x))
    assert np.allclose(inverse, np.fft.ifft(x) * model.POINTS)


@pytest.mark.parametrize("inverse", [True, False])
def test_engine_against_double(inverse):
    # an even chirp and window cannot tell the two twiddle signs apart
    rng = np.random.default_rng(2)
    amplitude = 1 << 21
    x = (rng.integers(-amplitude, amplitude, model.POINTS)
         + 1j * rng.integers(-amplitude, amplitude, model.POINTS))
    re = x.real.astype(np.int64)
    im = x.imag.astype(np.int64)
    weights = np.full(model.POINTS, model.TRIG_ONE, dtype=np.int64)
    passes = range(0, model.STAGES) if inverse else range(model.STAGES, model.PASSES)
    shift = 1 if inverse else 2
    exponent = 0
    for pass_index in passes:
        exponent += shift
        re, im, peak = model.run_pass(pass_index, re, im, shift, weights)
        shift = model.next_shift(peak)

    order = [model.bit_reverse(k, model.STAGES) for k in range(model.POINTS)]
    result = re[order] + 1j * im[order]
    ideal = np.fft.ifft(x) * model.POINTS if inverse else np.fft.fft(x)
    error = result - ideal / 2.0 ** exponent
    error = np.concatenate([error.real, error.imag])
    worst = np.abs(error).max()
    rms = math.sqrt(np.mean(error ** 2))
    print(f"\n{'inverse' if inverse else 'forward'} passes: E {exponent}, "
          f"max {worst:.2f} LSB, rms {rms:.3f} LSB (mantissa)")
    assert worst <= ENGINE_MAX_ERROR
    assert rms <= ENGINE_RMS_ERROR


def test_engine_headroom_on_random_data():
    # full-scale random points, every pass, random window
    rng = np.random.default_rng(11)
    weights = rng.integers(0, model.TRIG_ONE + 1, model.POINTS)
    for _ in range(4):
        re = rng.integers(-(1 << 23), 1 << 23, model.POINTS)
        im = rng.integers(-(1 << 23), 1 << 23, model.POINTS)
        shift = 2
        for pass_index in range(model.PASSES):
            re, im, peak = model.run_pass(pass_index, re, im, shift, weights)
            shift = model.next_shift(peak)


def test_commit_rounding():
    z = np.array([0, 1, 32, 33, -32, -33, 1 << 22, -(1 << 22), 5])
    assert list(model.commit(z, 13)) == [0, 0, 1, 1, 0, -1, 32767, -32768, 0]
    assert list(model.commit(np.array([3, -3, 40000]), 19)) == [3, -3, 32767]
    assert list(model.commit(np.array([3, -3, 20000]), 21)) == [12, -12, 32767]


def test_exponent_of_flat_set():
    result = model.synthesize(0, 1024, 0)
    assert [record.shift for record in result.passes] == [1, 2] + [1] * 10 + [0] * 10
    assert result.exponent == 13
    assert np.all(result.re == model.COEF_ONE) and np.all(result.im == 0)
    assert model.coefficient_words(result) == [0x00004000] * model.POINTS


# ------------------------------------------------------------------------------
# Accuracy
# ------------------------------------------------------------------------------

# From accuracy sweep 01: the two worst dispersions, the worst set RMS, two
# more sets at 13 LSB, A = -1 and the bench cases with the saturating one
ACCURACY_CASES = [
    (0x000000000070, 1014,   18),
    (0x000000000020, 1014,   18),
    (0xFFFFFFFDC563, 1834, 2002),
    (0xFFFFFFFEF85F, 1000,    1),
    (0x00000001559F,  839,  595),
    (0xFFFFFFFFFFFF, 2047,    0),
    (0x000000A3D70A,  600,  300),
    (0x7FFFFFFFFFFF,    0,    1),
    (0x800000000000,  200,  824),
    (0xFFFFFFF00000, 1024,    0),
    (0x000640000000,  448,  256),
    (0xFFFD80000000,  320,  384),
    (0x000400000000,  300,  100),
    (0xE440F90D7E6C,  802,    0),
    (0x000000000000, 1024,    0),
]


def truncate(x, k):
    return x >> k


def accuracy_misses(cases, rounding=model.rshr):
    misses = []
    for disp, flat, taper in cases:
        result, error = accuracy.set_errors(disp, flat, taper, rounding)
        worst = np.abs(error).max()
        rms = math.sqrt(np.mean(error ** 2))
        print(f"A {disp:012x} N1 {flat:4d} T {taper:4d}  E {result.exponent:2d}  "
              f"max {worst:6.2f} LSB  rms {rms:.3f} LSB")
        if worst > COEF_MAX_ERROR + REFERENCE_NOISE or rms > COEF_RMS_ERROR:
            misses.append((disp, flat, taper))
    return misses


def test_accuracy_within_stated_bounds():
    print()
    assert accuracy_misses(ACCURACY_CASES) == []


def test_accuracy_check_rejects_truncation():
    # floor instead of half up at the pre-shift and the commit
    print()
    misses = accuracy_misses(ACCURACY_CASES, truncate)
    assert misses == [case for case in ACCURACY_CASES if case[0] != 0]


# ------------------------------------------------------------------------------
# Delay and commit format
# ------------------------------------------------------------------------------

# A = 2^34 puts bin +512 near n = 1920 (t = -128) and bin -512 near n = 128.
# The whole response (abs(t) up to 256) lies in the flat part.
DELAY_CASE = (0x000400000000, 300, 100)
DELAY_BAND = 1000

FREQUENCY = np.array([model.bin_frequency(k) for k in range(model.POINTS)])

# One exponent each, from 7 to 13. N1 64, T 1 truncates sharply and its
# ripple lifts parts to 1.17.
FORMAT_CASES = [
    (0x000400000000,  300,  100),
    (0x000640000000,   64,    1),
    (0x000400000000,    8,    1),
    (0x000640000000,    8,    1),
    (0xFFFD80000000,    2,    1),
    (0x001000000000,    2,    1),
    (0x001000000000,    0,    1),
]


def ideal_chirp(disp):
    # exp(j 2 pi a f^2) from the register value alone, with no window
    a = model.to_signed(disp, model.PHASE_BITS) / 2.0 ** model.PHASE_BITS
    return np.exp(2j * np.pi * a * FREQUENCY.astype(float) ** 2)


def delay_errors(coefficients, disp):
    # coefficients as fractions of 1.0
    errors = []
    for k in (512, 1536):
        gain = abs(coefficients[k])
        if abs(gain - 1.0) > DELAY_GAIN_ERROR:
            errors.append(f"bin {FREQUENCY[k]:+d}: |H| {gain:.4f}")

    band = np.abs(FREQUENCY) < DELAY_BAND
    error = np.abs(coefficients - ideal_chirp(disp))[band]
    if error.max() > DELAY_MAX_ERROR:
        errors.append(f"band: error {error.max():.4f} "
                      f"at f = {FREQUENCY[band][error.argmax()]}")
    return errors


def one_sided_set(disp, flat, taper):
    # the window on the point index n, as if time_offset were dropped
    n = np.arange(model.POINTS).astype(float)
    ramp = 0.5 * (1.0 + np.cos(np.pi * (n - flat) / max(taper, 1)))
    window = np.where(n < flat, 1.0, np.where(n >= flat + taper, 0.0, ramp))
    response = np.fft.ifft(ideal_chirp(disp))
    return np.fft.fft(response * window)


def test_window_keeps_negative_time():
    result = model.synthesize(*DELAY_CASE)
    coefficients = (result.re + 1j * result.im) / model.COEF_ONE
    errors = delay_errors(coefficients, DELAY_CASE[0])
    print(f"\ndelay: |H| {abs(coefficients[512]):.4f} at +512, "
          f"{abs(coefficients[1536]):.4f} at -512, errors {errors}")
    assert errors == []


def test_delay_check_rejects_one_sided_window():
    errors = delay_errors(one_sided_set(*DELAY_CASE), DELAY_CASE[0])
    assert any(error.startswith("bin +512") for error in errors)
    assert not any(error.startswith("bin -512") for error in errors)
    assert any(error.startswith("band") for error in errors)


def within_bounds(error):
    return (np.abs(error).max() <= COEF_MAX_ERROR
            and math.sqrt(np.mean(error ** 2)) <= COEF_RMS_ERROR)


def set_error(result, re, im):
    ideal = reference_coefficients(result.disp, result.flat, result.taper) * model.COEF_ONE
    return np.concatenate([re - ideal.real, im - ideal.imag])


def test_commit_format_is_independent_of_exponent():
    exponents = []
    peak = 0
    print()
    for disp, flat, taper in FORMAT_CASES:
        result = model.synthesize(disp, flat, taper)
        error = set_error(result, result.re, result.im)
        part = max(np.abs(result.re).max(), np.abs(result.im).max())
        print(f"A {disp:012x} N1 {flat:4d} T {taper:4d}  E {result.exponent:2d}  "
              f"peak {part:5d}  max {np.abs(error).max():5.2f} LSB")
        assert within_bounds(error), (disp, flat, taper)
        exponents.append(result.exponent)
        peak = max(peak, part)

    assert len(set(exponents)) == len(FORMAT_CASES)
    assert model.COEF_ONE < peak < model.COEF_MAX


def test_format_check_rejects_fixed_commit_shift():
    # every set committed with the exponent of the next one
    results = [model.synthesize(*case) for case in FORMAT_CASES]
    for result, other in zip(results, results[1:] + results[:1]):
        re = model.commit(result.z_re, other.exponent)
        im = model.commit(result.z_im, other.exponent)
        assert not within_bounds(set_error(result, re, im)), (result.exponent, other.exponent)

# ------------------------------------------------------------------------------
# Cross-fade
# ------------------------------------------------------------------------------

def test_fade_stays_between_old_and_new():
    difference = np.arange(-65535, 65536, dtype=np.int64)
    for step in range(1, model.FADE_STEPS):
        assert np.abs(difference * step + 8).max() < 1 << 20
        increment = model.fade_increment(difference, step)
        assert np.all(increment >= np.minimum(difference, 0))
        assert np.all(increment <= np.maximum(difference, 0))


def test_fade_extremes():
    old = np.array([-32768, 32767, 0, -1, 12345])
    new = np.array([32767, -32768, -1, 0, -23456])
    for step in range(1, model.FADE_STEPS + 1):
        value = model.fade_step(old, new, step)
        assert value.min() >= -32768 and value.max() <= 32767
    assert np.array_equal(model.fade_step(old, new, 16), new)
    assert list(model.fade_step([0], [16], 1)) == [1]
    assert list(model.fade_step([0], [-16], 15)) == [-15]


def test_fade_last_step_is_new_for_any_old():
    rng = np.random.default_rng(5)
    old = rng.integers(-32768, 32768, 4096)
    new = rng.integers(-32768, 32768, 4096)
    assert np.array_equal(model.fade_step(old, new, 16), new)

# ------------------------------------------------------------------------------
# Bench cases
# ------------------------------------------------------------------------------

def read_set(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if not line.startswith("//")]
    return [int(line, 16) for line in lines]


def test_bench_cases_are_current():
    listing = os.path.join(CASES, "cases.txt")
    assert os.path.exists(listing), "tests/cases is empty, run model/gen_cases.py"
    cases = []
    with open(listing) as handle:
        for line in handle:
            if line.startswith("//") or not line.strip():
                continue
            name, disp, flat, taper = line.split()
            cases.append((name, int(disp, 16), int(flat), int(taper)))
    assert len(cases) >= 7
    for name, disp, flat, taper in cases:
        words = read_set(os.path.join(CASES, f"set_{name}.hex"))
        assert len(words) == model.POINTS
        assert words == model.coefficient_words(model.synthesize(disp, flat, taper)), name


def test_command_line(tmp_path):
    target = tmp_path / "set.hex"
    assert model.main(["--disp", "000000A3D70A", "--flat", "600", "--taper", "300",
                       "--out", str(target)]) == 0
    lines = target.read_text().splitlines()
    assert lines[0].startswith("// generated by model/cdcs_model.py")
    assert len(lines) == model.POINTS + 1
    assert read_set(target) == model.coefficient_words(model.synthesize(0xA3D70A, 600, 300))
