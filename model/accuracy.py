#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# accuracy.py  Coefficient error against double precision
# ------------------------------------------------------------------------------

import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cdcs_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(REPOSITORY, "tests", "cases")
OUTPUT     = os.path.join(REPOSITORY, "build", "accuracy")

# ------------------------------------------------------------------------------
# Double-precision reference
# ------------------------------------------------------------------------------

def reference_window(flat, taper):
    n = np.arange(model.POINTS)
    u = np.abs(np.where(n < model.HALF, n, n - model.POINTS)).astype(float)
    ramp = 0.5 * (1.0 + np.cos(np.pi * (u - flat) / max(taper, 1)))
    return np.where(u < flat, 1.0, np.where(u >= flat + taper, 0.0, ramp))


def reference_coefficients(disp, flat, taper):
    phase = np.array([model.chirp_phase(disp, k) for k in range(model.POINTS)],
                     dtype=float) / 2.0 ** 48
    response = np.fft.ifft(np.exp(2j * np.pi * phase)) * model.POINTS
    return np.fft.fft(response * reference_window(flat, taper)) / model.POINTS


def reference_parts(disp, flat, taper):
    # Q1.14 LSBs, real parts of bins 0 to 2,047 and then the imaginary parts
    ideal = reference_coefficients(disp, flat, taper) * model.COEF_ONE
    return np.concatenate([ideal.real, ideal.imag])


def part_errors(result, reference):
    # against the reference saturated to the coefficient range, as the commit is
    committed = np.concatenate([result.re, result.im])
    return committed - np.clip(reference, model.COEF_MIN, model.COEF_MAX)


def set_errors(disp, flat, taper, rounding=model.rshr):
    result = model.synthesize(disp, flat, taper, rounding=rounding)
    return result, part_errors(result, reference_parts(disp, flat, taper))

# ------------------------------------------------------------------------------
# Sweep settings
# ------------------------------------------------------------------------------

SEED             = 20261223
RANDOM_SETTINGS  = 8000
SMALL_DISP       = 4096
SMALL_WINDOWS    = ((2047, 0), (600, 300), (1000, 100))
SEARCH_START     = 24
SEARCH_ROUNDS    = 6
LOW_BINS         = 8

CORNER_DISP = sorted({0, 1, (1 << 48) - 1, (1 << 47) - 1, 1 << 47,
                      0x555555555555, 0xAAAAAAAAAAAA}
                     | {1 << k for k in (8, 16, 20, 24, 28, 30, 32, 33, 34, 35, 36, 38,
                                         40, 44, 46)}
                     | {(1 << 48) - (1 << k) for k in (8, 16, 20, 24, 28, 30, 32, 33, 34,
                                                       35, 36, 38, 40, 44, 46)})
CORNER_FLAT  = (0, 1, 2, 64, 512, 1000, 1023, 1024, 1025, 2047)
CORNER_TAPER = (0, 1, 2, 24, 100, 512, 1023, 1024, 2047)


def corner_settings():
    return [(disp, flat, taper) for disp in CORNER_DISP
            for flat in CORNER_FLAT for taper in CORNER_TAPER]


def small_settings():
    # every A up to SMALL_DISP in magnitude, where the sine parts are only a
    # few LSBs and their rounding is far from random
    return [(disp & model.PHASE_MASK, flat, taper) for flat, taper in SMALL_WINDOWS
            for disp in range(-SMALL_DISP, SMALL_DISP + 1)]


def bench_settings():
    # every case of the bench's lists, the saturating one included
    settings = []
    for name in ("cases.txt", "saturation.txt"):
        with open(os.path.join(CASES, name)) as handle:
            for line in handle:
                if line.startswith("//") or not line.strip():
                    continue
                _, disp, flat, taper = line.split()
                settings.append((int(disp, 16), int(flat), int(taper)))
    if not settings:
        raise RuntimeError(f"no bench cases in {CASES}")
    return settings


def random_dispersion(rng):
    # half uniform over the register, half log-uniform in magnitude
    if rng.random() < 0.5:
        return int(rng.integers(0, 1 << 48))
    bits = rng.uniform(0.0, 47.0)
    magnitude = min(int(2.0 ** bits), (1 << 47) - 1)
    return magnitude if rng.random() < 0.5 else (-magnitude) & model.PHASE_MASK


def random_settings(rng, count):
    # half over both registers' range, half with the window inside the points
    settings = []
    for index in range(count):
        disp = random_dispersion(rng)
        if index % 2 == 0:
            flat = int(rng.integers(0, 2048))
            taper = int(rng.integers(0, 2048))
        else:
            flat = int(rng.integers(0, model.HALF + 1))
            taper = int(rng.integers(0, model.HALF - flat + 1))
        settings.append((disp, flat, taper))
    return settings


def neighbours(setting, rng):
    disp, flat, taper = setting
    found = []
    for step in (1, 7, 61):
        for flat_step, taper_step in ((step, 0), (-step, 0), (0, step), (0, -step)):
            f, t = flat + flat_step, taper + taper_step
            if 0 <= f <= 2047 and 0 <= t <= 2047:
                found.append((disp, f, t))
    signed = model.to_signed(disp, model.PHASE_BITS)
    for _ in range(6):
        scale = 1.0 + rng.normal(0.0, 0.02)
        found.append((int(signed * scale) & model.PHASE_MASK, flat, taper))
    return found

# ------------------------------------------------------------------------------
# Evaluation
# ------------------------------------------------------------------------------

FIELDS = ("disp", "flat", "taper", "exponent", "exponent_11", "max", "max_bin",
          "max_part", "squares", "set_rms", "bin0", "low", "other", "saturated", "ideal_peak")


def round_half_even(x, k):
    if k == 0:
        return x
    half = 1 << (k - 1)
    quotient = x >> k
    rest = x & ((1 << k) - 1)
    return quotient + ((rest > half) | ((rest == half) & (quotient & 1 == 1)))


ROUNDINGS = {"half-up": model.rshr, "half-even": round_half_even}
rounding = model.rshr


def evaluate(setting):
    disp, flat, taper = setting
    result = model.synthesize(disp, flat, taper, rounding=rounding)
    reference = reference_parts(disp, flat, taper)
    error = part_errors(result, reference)
    size = np.abs(error)
    worst = int(size.argmax())
    bins = np.concatenate([np.arange(model.POINTS)] * 2)
    low = (bins > 0) & (bins < LOW_BINS)
    other = bins >= LOW_BINS
    saturated = int(np.sum((reference < model.COEF_MIN) | (reference > model.COEF_MAX)))
    return {
        "disp": disp, "flat": flat, "taper": taper,
        "exponent": result.exponent,
        "exponent_11": result.passes[model.STAGES].exponent,
        "max": float(size[worst]),
        "max_bin": worst % model.POINTS,
        "max_part": "im" if worst >= model.POINTS else "re",
        "squares": float(np.sum(error ** 2)),
        "set_rms": math.sqrt(float(np.mean(error ** 2))),
        "bin0": float(size[bins == 0].max()),
        "low": float(size[low].max()),
        "other": float(size[other].max()),
        "saturated": saturated,
        "ideal_peak": float(np.abs(reference).max()) / model.COEF_ONE,
    }


def use_rounding(name):
    global rounding
    rounding = ROUNDINGS[name]


def evaluate_all(settings, jobs, rounding_name="half-up"):
    use_rounding(rounding_name)
    if jobs == 1:
        return [evaluate(setting) for setting in settings]
    with Pool(jobs, initializer=use_rounding, initargs=(rounding_name,)) as pool:
        return pool.map(evaluate, settings, chunksize=8)


def leaders(records, count):
    # the worst setting of each of the count worst dispersions
    front = []
    shown = set()
    for record in sorted(records, key=lambda r: (-r["max"], r["disp"], r["flat"], r["taper"])):
        if record["disp"] not in shown:
            shown.add(record["disp"])
            front.append(record)
        if len(front) == count:
            break
    return front


def search(records, rng, jobs, rounding_name, log):
    # greedy climb on max error from the worst dispersions
    seen = {(r["disp"], r["flat"], r["taper"]) for r in records}
    found = []
    front = leaders(records, SEARCH_START)
    for round_index in range(SEARCH_ROUNDS):
        candidates = []
        for record in front:
            for setting in neighbours((record["disp"], record["flat"], record["taper"]), rng):
                if setting not in seen:
                    seen.add(setting)
                    candidates.append(setting)
        results = evaluate_all(candidates, jobs, rounding_name)
        found.extend(results)
        best = max(r["max"] for r in results) if results else 0.0
        log(f"search round {round_index + 1}: {len(candidates)} settings, best {best:.2f} LSB")
        front = leaders(front + results, SEARCH_START)
    return found


# ------------------------------------------------------------------------------
# Regions and report
# ------------------------------------------------------------------------------

DISP_REGIONS = (
    ("A = 0",                    lambda m: m == 0),
    ("0 < abs(A) <= 4,096",      lambda m: 0 < m <= SMALL_DISP),
    ("4,096 < abs(A) < 2^24",    lambda m: SMALL_DISP < m < 1 << 24),
    ("2^24 <= abs(A) < 2^30",    lambda m: 1 << 24 <= m < 1 << 30),
    ("2^30 <= abs(A) < 2^36",    lambda m: 1 << 30 <= m < 1 << 36),
    ("2^36 <= abs(A) < 2^42",    lambda m: 1 << 36 <= m < 1 << 42),
    ("2^42 <= abs(A) <= 2^47",   lambda m: m >= 1 << 42),
)

WINDOW_REGIONS = (
    ("zero (N1 = T = 0)",              lambda f, t: f == 0 and t == 0),
    ("inside (0 < N1 + T <= 1,024)",   lambda f, t: 0 < f + t <= model.HALF),
    ("cut (N1 <= 1,024 < N1 + T)",     lambda f, t: f <= model.HALF < f + t),
    ("all flat (N1 > 1,024)",          lambda f, t: f > model.HALF),
)


def magnitude_of(disp):
    return abs(model.to_signed(disp, model.PHASE_BITS))


def summary(records):
    count = len(records)
    squares = sum(r["squares"] for r in records)
    return {
        "settings": count,
        "max": max(r["max"] for r in records),
        "rms": math.sqrt(squares / (count * 2 * model.POINTS)),
        "set_rms": max(r["set_rms"] for r in records),
        "bin0": max(r["bin0"] for r in records),
        "low": max(r["low"] for r in records),
        "other": max(r["other"] for r in records),
        "saturating": sum(1 for r in records if r["saturated"]),
    }


def table(title, rows):
    header = ("Region", "Settings", "Max", "RMS", "Worst set RMS", "Bin 0",
              "Bins 1-7", "Other bins", "Saturating")
    lines = [title]
    cells = [header]
    for name, s in rows:
        cells.append((name, str(s["settings"]), f"{s['max']:.2f}", f"{s['rms']:.3f}",
                      f"{s['set_rms']:.3f}", f"{s['bin0']:.2f}", f"{s['low']:.2f}",
                      f"{s['other']:.2f}", str(s["saturating"])))
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    for row in cells:
        lines.append("  ".join(value.rjust(width) if i else value.ljust(width)
                               for i, (value, width) in enumerate(zip(row, widths))))
    return lines


def region_rows(records, regions, key):
    rows = []
    for name, test in regions:
        members = [r for r in records if test(*key(r))]
        if members:
            rows.append((name, summary(members)))
    return rows


def worst_lines(records, count):
    lines = ["worst settings by max error, one per A"]
    for r in leaders(records, count):
        lines.append(f"A {r['disp']:012x}  N1 {r['flat']:4d}  T {r['taper']:4d}  "
                     f"E {r['exponent']:2d}  E11 {r['exponent_11']:2d}  "
                     f"max {r['max']:6.2f} LSB at bin {r['max_bin']:4d} {r['max_part']}  "
                     f"set rms {r['set_rms']:.3f}  other bins {r['other']:.2f}")
    return lines


def write_records(path, records):
    with open(path, "w", newline="\n") as handle:
        handle.write("# generated by model/accuracy.py, one setting a line\n")
        handle.write(",".join(FIELDS) + "\n")
        for r in records:
            values = [f"{r['disp']:012x}"] + [
                f"{r[name]:.6g}" if isinstance(r[name], float) else str(r[name])
                for name in FIELDS[1:]]
            handle.write(",".join(values) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sweep the coefficient error "
                                                 "against double precision")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5),
                        help="worker processes, at most 4")
    parser.add_argument("--random", type=int, default=RANDOM_SETTINGS,
                        help="random settings after the corners")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--rounding", choices=sorted(ROUNDINGS), default="half-up",
                        help="pre-shift and commit rounding; half-even is a what-if, "
                             "not the design")
    parser.add_argument("--out", default=OUTPUT, help="folder for the per-setting list")
    args = parser.parse_args(argv)

    start = time.time()
    rng = np.random.default_rng(args.seed)
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    bench = bench_settings()
    corners = corner_settings()
    small = small_settings()
    sample = random_settings(rng, args.random)
    settings = list(dict.fromkeys(bench + corners + small + sample))
    log(f"sweep: {len(bench)} bench cases, {len(corners)} corners, {len(small)} small "
        f"dispersions, {len(sample)} random settings ({len(settings)} distinct), "
        f"seed {args.seed}, rounding {args.rounding}, {args.jobs} processes")
    records = evaluate_all(settings, args.jobs, args.rounding)
    records += search(records, rng, args.jobs, args.rounding, log)

    log("")
    for line in table("by dispersion", region_rows(
            records, DISP_REGIONS, lambda r: (magnitude_of(r["disp"]),))):
        log(line)
    log("")
    for line in table("by window", region_rows(
            records, WINDOW_REGIONS, lambda r: (r["flat"], r["taper"]))):
        log(line)
    log("")
    small_records = [r for r in records if magnitude_of(r["disp"]) <= SMALL_DISP]
    large_records = [r for r in records if magnitude_of(r["disp"]) > SMALL_DISP]
    for line in table("all", [("all settings", summary(records)),
                              ("abs(A) <= 4,096", summary(small_records)),
                              ("abs(A) > 4,096", summary(large_records))]):
        log(line)
    log("")
    exponents = sorted({r["exponent"] for r in records})
    log("exponent E: " + ", ".join(
        f"{e} ({sum(1 for r in records if r['exponent'] == e)})" for e in exponents))
    log("")
    for line in worst_lines(records, 12):
        log(line)

    os.makedirs(args.out, exist_ok=True)
    write_records(os.path.join(args.out, "sweep.csv"), records)
    with open(os.path.join(args.out, "sweep.log"), "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"\n{len(records)} settings in {time.time() - start:.0f} s, "
        f"list in {os.path.relpath(args.out, REPOSITORY)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
