#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_arith_vectors.py  Vectors for the sine/cosine and butterfly units
# ----------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
GENERATOR = "tests/cases/unit/gen_arith_vectors.py"

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def rshr(x, k):
    return x if k == 0 else (x + (1 << (k - 1))) >> k


def signed(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def unsigned(x, width):
    return x & ((1 << width) - 1)


def mag(x):
    x = unsigned(x, 24)
    return (~x & 0x7FFFFF) if x >> 23 else (x & 0x7FFFFF)


# ----------------------------------------------------------------------------
# Sine and cosine (CORDIC with fold)
# ----------------------------------------------------------------------------

GAIN = 10188014
ATAN = [8388608, 4952084, 2616545, 1328199, 666677, 333664, 166872, 83441,
        41721, 20861, 10430, 5215, 2608, 1304, 652, 326,
        163, 81, 41, 20, 10, 5, 3, 1]


def sincos(phase):
    neg = ((phase >> 23) ^ (phase >> 22)) & 1
    z = signed((phase & 0x7FFFFF) << 2, 25)
    x, y = GAIN, 0
    for i in range(24):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    cos, sin = rshr(x, 2), rshr(y, 2)
    if neg:
        cos, sin = -cos, -sin
    return signed(cos, 24), signed(sin, 24)


def sincos_all():
    """All 2^24 phases at once, as NumPy arrays (cos, sin)."""
    import numpy as np
    p = np.arange(1 << 24, dtype=np.int64)
    neg = ((p >> 23) ^ (p >> 22)) & 1
    z = (p & 0x7FFFFF) << 2
    z = np.where(z >= (1 << 24), z - (1 << 25), z)
    x = np.full_like(p, GAIN)
    y = np.zeros_like(p)
    for i in range(24):
        d = np.where(z >= 0, 1, -1)
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * ATAN[i]
    cos = (x + 2) >> 2
    sin = (y + 2) >> 2
    cos = np.where(neg == 1, -cos, cos)
    sin = np.where(neg == 1, -sin, sin)
    return p, cos, sin


# ----------------------------------------------------------------------------
# Butterfly with pre-shift, twiddle and window
# ----------------------------------------------------------------------------

def window_weight(cos, force):
    if force & 1:
        return 1 << 22
    if force & 2:
        return 0
    return ((1 << 22) + cos) >> 1


def butterfly(mode, shift, a, b, twiddle_cos, twiddle_sin,
              window_cos_a, window_cos_b, force_a, force_b):
    a_re, a_im = signed(a, 24), signed(a >> 24, 24)
    b_re, b_im = signed(b, 24), signed(b >> 24, 24)
    a_re, a_im = rshr(a_re, shift), rshr(a_im, shift)
    b_re, b_im = rshr(b_re, shift), rshr(b_im, shift)
    c, s = signed(twiddle_cos, 24), signed(twiddle_sin, 24)

    if mode == 1:
        t_re = rshr(b_re * c - b_im * s, 22)
        t_im = rshr(b_re * s + b_im * c, 22)
    elif mode == 2:
        wa = window_weight(signed(window_cos_a, 24), force_a)
        wb = window_weight(signed(window_cos_b, 24), force_b)
        a_re, a_im = rshr(a_re * wa, 22), rshr(a_im * wa, 22)
        t_re, t_im = rshr(b_re * wb, 22), rshr(b_im * wb, 22)
    else:
        t_re, t_im = b_re, b_im

    out0 = [a_re + t_re, a_im + t_im]
    out1 = [a_re - t_re, a_im - t_im]
    peak = 0
    for v in out0 + out1:
        peak |= mag(v)
    word0 = unsigned(out0[0], 24) | unsigned(out0[1], 24) << 24
    word1 = unsigned(out1[0], 24) | unsigned(out1[1], 24) << 24
    return word0, word1, peak


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def sincos_phases(rng, count):
    phases = []
    for quarter in range(4):
        centre = quarter << 22
        for offset in (-2, -1, 0, 1, 2):
            phases.append(unsigned(centre + offset, 24))
        for offset in (-1, 0, 1):
            phases.append(unsigned(centre + (1 << 21) + offset, 24))
    phases += [0x7FFFFF, 0x800000, 0xFFFFFF, 0x000001, 0x555555, 0xAAAAAA]
    step = (1 << 24) // 4096
    phases += [k * step + rng.randrange(step) for k in range(4096)]
    while len(phases) < count:
        phases.append(rng.randrange(1 << 24))
    return phases


MANTISSA_CORNERS = [0, 1, -1, 2, -2, 3, -3, (1 << 23) - 1, -(1 << 23),
                    (1 << 23) - 2, -(1 << 23) + 1, 1 << 22, -(1 << 22),
                    (1 << 22) - 1, -(1 << 22) - 1, 0x155555, -0x2AAAAA]

TRIG_CORNERS = [0, 1 << 22, -(1 << 22), 1, -1, 1 << 21, -(1 << 21),
                (1 << 21) + 1, -(1 << 23), (1 << 23) - 1, 4194307, -4194307,
                2965821, -2965821]


def random_mantissa(rng):
    pick = rng.random()
    if pick < 0.2:
        return rng.choice(MANTISSA_CORNERS)
    if pick < 0.6:
        return rng.randrange(-(1 << 23), 1 << 23)
    return rng.randrange(-(1 << 22), 1 << 22)


def random_trig(rng):
    pick = rng.random()
    if pick < 0.25:
        return rng.choice(TRIG_CORNERS)
    if pick < 0.75:
        return sincos(rng.randrange(1 << 24))[rng.randrange(2)]
    return rng.randrange(-(1 << 23), 1 << 23)


def point(re, im):
    return unsigned(re, 24) | unsigned(im, 24) << 24


def butterfly_inputs(rng, count):
    cases = []
    for mode in range(3):
        for shift in range(3):
            for re in MANTISSA_CORNERS:
                im = MANTISSA_CORNERS[(MANTISSA_CORNERS.index(re) + 5)
                                      % len(MANTISSA_CORNERS)]
                for c, s in ((1 << 22, 0), (-(1 << 23), -(1 << 23)),
                             (1 << 21, -(1 << 21)), (2965821, -2965821)):
                    for force in range(4):
                        cases.append((mode, shift, point(re, im), point(im, re),
                                      c, s, c, s, force, 3 - force))
    while len(cases) < count:
        cases.append((rng.randrange(3), rng.randrange(3),
                      point(random_mantissa(rng), random_mantissa(rng)),
                      point(random_mantissa(rng), random_mantissa(rng)),
                      random_trig(rng), random_trig(rng),
                      random_trig(rng), random_trig(rng),
                      rng.choice((0, 0, 0, 1, 2, 3)),
                      rng.choice((0, 0, 0, 1, 2, 3))))
    return cases


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def header(out, columns):
    out.write(f"# Generated by {GENERATOR}. Do not edit.\n")
    out.write(f"# {columns}\n")


def write_sincos(path, phases):
    with open(path, "w") as out:
        header(out, "phase cos sin (hex)")
        for p in phases:
            c, s = sincos(p)
            out.write(f"{p:06x} {unsigned(c, 24):06x} {unsigned(s, 24):06x}\n")


def write_sincos_sweep(path):
    p, cos, sin = sincos_all()
    mask = (1 << 24) - 1
    with open(path, "w") as out:
        header(out, "phase cos sin (hex), every phase")
        for k in range(0, 1 << 24, 1 << 16):
            rows = zip(p[k:k + (1 << 16)].tolist(),
                       (cos[k:k + (1 << 16)] & mask).tolist(),
                       (sin[k:k + (1 << 16)] & mask).tolist())
            out.write("".join(f"{a:06x} {b:06x} {c:06x}\n" for a, b, c in rows))


def write_butterfly(path, cases):
    with open(path, "w") as out:
        header(out, "mode shift a b twiddle_cos twiddle_sin window_cos_a "
                    "window_cos_b force_a force_b out0 out1 peak (hex)")
        for case in cases:
            mode, shift, a, b, c, s, wca, wcb, fa, fb = case
            out0, out1, peak = butterfly(mode, shift, a, b, c, s,
                                         wca, wcb, fa, fb)
            out.write(f"{mode:x} {shift:x} {a:012x} {b:012x} "
                      f"{unsigned(c, 24):06x} {unsigned(s, 24):06x} "
                      f"{unsigned(wca, 24):06x} {unsigned(wcb, 24):06x} "
                      f"{fa:x} {fb:x} {out0:012x} {out1:012x} {peak:06x}\n")


def accuracy():
    import numpy as np
    p, cos, sin = sincos_all()
    angle = p.astype(np.float64) * (2.0 * math.pi / (1 << 24))
    cos_error = np.abs(cos - np.cos(angle) * (1 << 22))
    sin_error = np.abs(sin - np.sin(angle) * (1 << 22))
    print(f"cos: max error {cos_error.max():.3f} LSB at phase "
          f"{int(cos_error.argmax()):06x}, rms {math.sqrt((cos_error**2).mean()):.3f}")
    print(f"sin: max error {sin_error.max():.3f} LSB at phase "
          f"{int(sin_error.argmax()):06x}, rms {math.sqrt((sin_error**2).mean()):.3f}")
    print(f"cos range {int(cos.min())} .. {int(cos.max())}, "
          f"sin range {int(sin.min())} .. {int(sin.max())}")


def main():
    parser = argparse.ArgumentParser(
        description="Vectors of cdcs_sincos and cdcs_butterfly from the "
                    "exact integer definitions of the specification.")
    parser.add_argument("--seed", type=int, default=20511)
    parser.add_argument("--sincos-count", type=int, default=12288)
    parser.add_argument("--butterfly-count", type=int, default=8192)
    parser.add_argument("--out", type=Path, default=HERE,
                        help="folder of the vector files")
    parser.add_argument("--sincos-sweep", type=Path, metavar="FILE",
                        help="write all 2^24 phases to FILE instead")
    parser.add_argument("--accuracy", action="store_true",
                        help="print the error against double precision")
    args = parser.parse_args()

    if args.accuracy:
        accuracy()
        return 0
    if args.sincos_sweep:
        write_sincos_sweep(args.sincos_sweep)
        return 0

    rng = random.Random(args.seed)
    write_sincos(args.out / "sincos_vectors.txt",
                 sincos_phases(rng, args.sincos_count))
    write_butterfly(args.out / "butterfly_vectors.txt",
                    butterfly_inputs(rng, args.butterfly_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
