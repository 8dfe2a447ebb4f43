#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cdcs_model.py  Bit-exact model of the coefficient synthesis
# ------------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------

POINTS         = 2048
HALF           = 1024
STAGES         = 11
PASSES         = 22
PHASE_BITS     = 48
PHASE_MASK     = (1 << PHASE_BITS) - 1
MANTISSA_BITS  = 24
TRIG_ONE       = 1 << 22
COEF_ONE       = 1 << 14
COEF_MIN       = -32768
COEF_MAX       = 32767
FADE_STEPS     = 16
ACCEPTED_LANES = (2, 4, 8)


def rshr(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bin_frequency(k):
    return k if k < HALF else k - POINTS


def time_offset(n):
    return n if n < HALF else n - POINTS


def check_width(values, bits, what):
    values = np.asarray(values)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{what} leaves {bits}-bit signed range "
                            f"({values.min()} .. {values.max()})")


# ------------------------------------------------------------------------------
# Phase lane
# ------------------------------------------------------------------------------

def quadratic_seed(disp, u0, d):
    disp, u0, d = int(disp), int(u0), int(d)
    return ((disp * u0 * u0) & PHASE_MASK,
            (disp * (2 * u0 * d + d * d)) & PHASE_MASK,
            (2 * disp * d * d) & PHASE_MASK)


def linear_seed(slope, u0, d):
    slope, u0, d = int(slope), int(u0), int(d)
    return ((slope * u0) & PHASE_MASK, (slope * d) & PHASE_MASK, 0)


class Lane:
    # A lane at two lanes per unit holds two recursion states and alternates
    # between them on every step.

    def __init__(self, states=1):
        self.states = states
        self.phase = [0] * states
        self.delta = [0] * states
        self.delta2 = [0] * states
        self.active = 0

    def load(self, *seeds):
        if len(seeds) != self.states:
            raise ValueError("one seed per recursion state")
        for index, (phase0, delta0, delta2) in enumerate(seeds):
            self.phase[index] = phase0 & PHASE_MASK
            self.delta[index] = delta0 & PHASE_MASK
            self.delta2[index] = delta2 & PHASE_MASK
        self.active = 0

    def full_phase(self):
        return self.phase[self.active]

    def output(self):
        return self.phase[self.active] >> 24

    def step(self):
        index = self.active
        self.phase[index] = (self.phase[index] + self.delta[index]) & PHASE_MASK
        self.delta[index] = (self.delta[index] + self.delta2[index]) & PHASE_MASK
        self.active = (index + 1) % self.states


def chirp_phase(disp, k):
    f = bin_frequency(int(k))
    disp = int(disp)
    return (disp * f * f) & PHASE_MASK


# ------------------------------------------------------------------------------
# Sine and cosine
# ------------------------------------------------------------------------------

CORDIC_ITERATIONS = 24
CORDIC_X0         = 10188014
CORDIC_ATAN       = (8388608, 4952084, 2616545, 1328199, 666677, 333664,
                     166872, 83441, 41721, 20861, 10430, 5215,
                     2608, 1304, 652, 326, 163, 81,
                     41, 20, 10, 5, 3, 1)


def sincos(phase24):
    p = np.asarray(phase24, dtype=np.int64)
    if p.size and (p.min() < 0 or p.max() >= 1 << 24):
        raise ValueError("sin/cos input is a 24-bit unsigned phase")

    # fold to [-1/4, 1/4) turn
    negate = ((p >> 23) ^ (p >> 22)) & 1
    z = (p & 0x7FFFFF) << 2
    z = np.where(z >= 1 << 24, z - (1 << 25), z)
    x = np.full(p.shape, CORDIC_X0, dtype=np.int64)
    y = np.zeros(p.shape, dtype=np.int64)

    # rotations
    for i in range(CORDIC_ITERATIONS):
        d = np.where(z >= 0, 1, -1)
        x, y = x - d * (y >> i), y + d * (x >> i)
        z = z - d * CORDIC_ATAN[i]
        check_width(x, 26, "cordic x")
        check_width(y, 26, "cordic y")
        check_width(z, 26, "cordic z")

    # scale and unfold
    cos = rshr(x, 2)
    sin = rshr(y, 2)
    cos = np.where(negate == 1, -cos, cos)
    sin = np.where(negate == 1, -sin, sin)
    check_width(cos, 24, "cos")
    check_width(sin, 24, "sin")
    return cos, sin


# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

def window_step(taper):
    if taper == 0:
        return PHASE_MASK
    return (1 << 47) // taper


def window_phase(u, flat, taper):
    return ((u - flat) * window_step(taper)) & PHASE_MASK


def taper_weight(cos):
    return (TRIG_ONE + cos) >> 1


def window_weights(flat, taper, phases):
    # phases[n] is the window lane's 48-bit phase for point n
    u = np.abs([time_offset(n) for n in range(POINTS)])
    cos, _ = sincos(np.asarray(phases, dtype=np.int64) >> 24)
    return np.where(u < flat, TRIG_ONE,
                    np.where(u >= flat + taper, 0, taper_weight(cos))).astype(np.int64)


# ------------------------------------------------------------------------------
# Schedule and memory mapping
# ------------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def work_macro(word):
    return (parity(word & 0x155) << 1) | parity(word & 0x3FF)


def work_address(word):
    return (word >> 2) & 0xFF


def bank_macro(k):
    return (k >> 1) & 7


def bank_address(k):
    return k >> 4


def stage_of(pass_index):
    return pass_index % STAGES


def is_inverse(pass_index):
    return pass_index < STAGES


def span(stage):
    return HALF >> stage


def butterflies_per_cycle(lanes):
    if lanes not in ACCEPTED_LANES:
        raise ValueError(f"LANES = {lanes} is not accepted")
    return lanes // 2


def cycles_per_pass(lanes):
    return HALF // butterflies_per_cycle(lanes)


def twiddle_exponent(stage, g):
    return bit_reverse(g, stage) * span(stage)


def pair_butterflies(stage, q):
    # butterflies (g, j) of pair q with their twiddle exponents
    if stage < STAGES - 1:
        h = span(stage)
        hh = h // 2
        m = q // hh
        j = q % hh
        g = bit_reverse(m, stage)
        return [(g, j, m * h), (g, j + hh, m * h)]
    g = bit_reverse(2 * q, 10)
    return [(g, 0, 2 * q), (g + 512, 0, 2 * q + 1)]


def pairs_of_cycle(lanes, stage, c):
    b = butterflies_per_cycle(lanes)
    if b == 1:
        return [c // 2]
    if b == 2:
        return [c]
    if stage <= 8:
        hh = span(stage) // 2
        qq = hh // 2
        q = (c // qq) * hh + c % qq
        return [q, q + qq]
    if stage == 9:
        return [c, c + 256]
    return [2 * c, 2 * c + 1]


def cycle_butterflies(lanes, stage, c):
    # butterfly slots of cycle c, slot i fed by lanes 2i and 2i+1
    slots = []
    for q in pairs_of_cycle(lanes, stage, c):
        slots.extend(pair_butterflies(stage, q))
    if butterflies_per_cycle(lanes) == 1:
        slots = [slots[c % 2]]
    return slots


def input_label(pass_index, p):
    if pass_index == STAGES:
        return ("time", p)
    return ("point", pass_index - 1, p)


def output_label(pass_index, p):
    if pass_index == STAGES - 1:
        return ("time", bit_reverse(p, STAGES))
    if pass_index == PASSES - 1:
        return ("coef", bit_reverse(p, STAGES))
    return ("point", pass_index, p)


@dataclass
class Access:
    word: int
    macro: int
    address: int
    contents: tuple


@dataclass
class PassSchedule:
    pass_index: int
    cycles: int
    butterflies: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    writes: dict = field(default_factory=dict)


def build_schedule(lanes, macro_of=work_macro, address_of=work_address,
                   hold_upper=True):
    # Writes are placed at the cycle of their butterflies, so the fixed
    # butterfly latency is left out. A held word lands one cycle later.
    b = butterflies_per_cycle(lanes)
    schedule = []
    for pass_index in range(PASSES):
        stage = stage_of(pass_index)
        h = span(stage)
        plan = PassSchedule(pass_index, cycles_per_pass(lanes))

        for c in range(plan.cycles):
            slots = cycle_butterflies(lanes, stage, c)
            plan.butterflies.append(slots)
            reads = []
            if pass_index not in (0, STAGES):
                for g, j, _ in slots:
                    word = g * h + j
                    p = g * 2 * h + j
                    reads.append(Access(word, macro_of(word), address_of(word),
                                        (input_label(pass_index, p),
                                         input_label(pass_index, p + h))))
            elif pass_index == STAGES:
                for g, j, _ in slots:
                    reads.append(Access(j, macro_of(j), address_of(j),
                                        (("time", j), ("time", j + HALF))))
            plan.reads[c] = reads

        for c in range(plan.cycles):
            if b == 1 and c % 2 == 0:
                continue
            for q in pairs_of_cycle(lanes, stage, c):
                first, second = pair_writes(pass_index, q, macro_of, address_of)
                if b == 1:
                    plan.writes.setdefault(c, []).append(first)
                    plan.writes.setdefault(c + 1, []).append(second)
                elif pass_index == PASSES - 1 and hold_upper:
                    plan.writes.setdefault(c, []).append(first)
                    plan.writes.setdefault(c + 1, []).append(second)
                else:
                    plan.writes.setdefault(c, []).extend([first, second])
        schedule.append(plan)
    return schedule


def pair_writes(pass_index, q, macro_of, address_of):
    stage = stage_of(pass_index)
    h = span(stage)
    (g0, j0, _), (g1, j1, _) = pair_butterflies(stage, q)
    p0 = g0 * 2 * h + j0
    p1 = g1 * 2 * h + j1
    out0 = (output_label(pass_index, p0), output_label(pass_index, p1))
    out1 = (output_label(pass_index, p0 + h), output_label(pass_index, p1 + h))

    if stage < STAGES - 1:
        word = g0 * h + j0
        second = word + h // 2
        return (Access(word, macro_of(word), address_of(word), out0),
                Access(second, macro_of(second), address_of(second), out1))

    if pass_index == STAGES - 1:
        word = 2 * q
        return (Access(word, macro_of(word), address_of(word),
                       (output_label(pass_index, p0), output_label(pass_index, p0 + h))),
                Access(word + 1, macro_of(word + 1), address_of(word + 1),
                       (output_label(pass_index, p1), output_label(pass_index, p1 + h))))

    k = 2 * q
    return (Access(k, bank_macro(k), bank_address(k), out0),
            Access(k + HALF, bank_macro(k), bank_address(k) + 64, out1))


def expected_contents(pass_index, word):
    # what pass_index + 1 expects in word, in its own numbering
    if pass_index == STAGES - 1:
        return (("time", word), ("time", word + HALF))
    h = span(stage_of(pass_index + 1))
    g, j = divmod(word, h)
    p = g * 2 * h + j
    return (("point", pass_index, p), ("point", pass_index, p + h))


def check_schedule(schedule):
    errors = []

    # butterfly coverage
    for plan in schedule:
        stage = stage_of(plan.pass_index)
        h = span(stage)
        seen = {}
        for c, slots in enumerate(plan.butterflies):
            for g, j, e in slots:
                seen[(g, j)] = seen.get((g, j), 0) + 1
                if e != twiddle_exponent(stage, g):
                    errors.append(f"pass {plan.pass_index} cycle {c}: butterfly "
                                  f"({g}, {j}) twiddle {e}")
        full = {(g, j) for g in range(1 << stage) for j in range(h)}
        if set(seen) != full or any(count != 1 for count in seen.values()):
            errors.append(f"pass {plan.pass_index}: butterflies not visited "
                          f"exactly once")

    # macro conflicts per cycle
    for plan in schedule:
        for kind, table in (("read", plan.reads), ("write", plan.writes)):
            for c, accesses in table.items():
                macros = [a.macro for a in accesses]
                if len(set(macros)) != len(macros):
                    errors.append(f"pass {plan.pass_index} cycle {c}: {kind}s "
                                  f"share a macro {sorted(macros)}")

    return errors + check_locations(schedule)


def check_locations(schedule):
    errors = []

    # work-buffer mapping is a bijection
    probe = schedule[1].reads
    owners = {}
    for accesses in probe.values():
        for access in accesses:
            owners.setdefault((access.macro, access.address), set()).add(access.word)
    if len(owners) != HALF or any(len(words) != 1 for words in owners.values()):
        errors.append("work-buffer mapping is not a bijection")
    for accesses in probe.values():
        for access in accesses:
            if not (0 <= access.macro < 4 and 0 <= access.address < 256):
                errors.append(f"word {access.word} maps outside the buffer")

    # written words are read once by the next pass
    for plan, following in zip(schedule[:-1], schedule[1:]):
        written = {}
        for accesses in plan.writes.values():
            for access in accesses:
                key = (access.macro, access.address)
                if key in written:
                    errors.append(f"pass {plan.pass_index}: location {key} "
                                  f"written twice")
                written[key] = access
                if access.contents != expected_contents(plan.pass_index, access.word):
                    errors.append(f"pass {plan.pass_index}: word {access.word} "
                                  f"holds {access.contents}")
        read = {}
        for accesses in following.reads.values():
            for access in accesses:
                key = (access.macro, access.address)
                read[key] = read.get(key, 0) + 1
                if key in written and written[key].contents != access.contents:
                    errors.append(f"pass {following.pass_index}: reads "
                                  f"{access.contents} at {key}, pass "
                                  f"{plan.pass_index} left {written[key].contents}")
        if set(read) != set(written) or any(count != 1 for count in read.values()):
            errors.append(f"pass {plan.pass_index}: writes and the next pass's "
                          f"reads differ")

    # bank commit
    final = schedule[-1]
    bank = {}
    for c, accesses in final.writes.items():
        for access in accesses:
            key = (access.macro, access.address)
            bank[key] = bank.get(key, 0) + 1
            w = access.address
            m = access.macro
            expected = (("coef", 16 * w + 2 * m), ("coef", 16 * w + 2 * m + 1))
            if access.contents != expected:
                errors.append(f"bank macro {m} address {w} gets {access.contents}")
    if len(bank) != 8 * 128 or any(count != 1 for count in bank.values()):
        errors.append("bank words are not written exactly once")
    return errors


# ------------------------------------------------------------------------------
# Lane programs
# ------------------------------------------------------------------------------

def lane_points(lanes, pass_index):
    # per lane, the point each cycle must present: bin frequency (pass 0),
    # window distance u (pass 11) or twiddle exponent (other passes)
    stage = stage_of(pass_index)
    table = {}
    for c in range(cycles_per_pass(lanes)):
        for slot, (g, j, e) in enumerate(cycle_butterflies(lanes, stage, c)):
            if pass_index == 0:
                table.setdefault(2 * slot, []).append(bin_frequency(j))
                table.setdefault(2 * slot + 1, []).append(bin_frequency(j + HALF))
            elif pass_index == STAGES:
                table.setdefault(2 * slot, []).append(abs(time_offset(j)))
                table.setdefault(2 * slot + 1, []).append(abs(time_offset(j + HALF)))
            else:
                table.setdefault(2 * slot, []).append(e)
    return table


def stride_program(sequence, states):
    # split into interleaved states, each an arithmetic run with stride +-1
    seeds = []
    for index in range(states):
        run = sequence[index::states]
        d = run[1] - run[0] if len(run) > 1 else 1
        if d not in (1, -1) or any(b - a != d for a, b in zip(run, run[1:])):
            return None
        seeds.append((run[0], d))
    return seeds


def progression(sequence):
    # (first, step, period) with value(c) = first + step * (c // period)
    first = sequence[0]
    changes = [c for c in range(1, len(sequence)) if sequence[c] != sequence[c - 1]]
    if not changes:
        return (first, 0, len(sequence))
    period = changes[0]
    step = sequence[period] - first
    for c, value in enumerate(sequence):
        if value != first + step * (c // period):
            return None
    return (first, step, period)


def run_lane(seeds, cycles, step_every=1):
    lane = Lane(len(seeds))
    lane.load(*seeds)
    phases = []
    for c in range(cycles):
        phases.append(lane.full_phase())
        if (c + 1) % step_every == 0:
            lane.step()
    return phases


def chirp_lane_phases(disp, lanes=4, seed=quadratic_seed):
    # 48-bit phase of every bin as the pass 0 lanes produce it
    states = 2 if lanes == 2 else 1
    phases = [None] * POINTS
    for lane_index, sequence in lane_points(lanes, 0).items():
        program = stride_program(sequence, states)
        if program is None:
            raise ValueError(f"lane {lane_index} of pass 0 has no stride program")
        seeds = [seed(disp, u0, d) for u0, d in program]
        for f, phase in zip(sequence, run_lane(seeds, len(sequence))):
            phases[f % POINTS] = phase
    return phases


def window_lane_phases(flat, taper, lanes=4):
    # 48-bit window phase of every point n as the pass 11 lanes produce it
    states = 2 if lanes == 2 else 1
    stepw = window_step(taper)
    phases = [None] * POINTS
    table = lane_points(lanes, STAGES)
    for lane_index, sequence in table.items():
        program = stride_program(sequence, states)
        if program is None:
            raise ValueError(f"lane {lane_index} of pass 11 has no stride program")
        seeds = [linear_seed(stepw, u0 - flat, d) for u0, d in program]
        points = lane_time_points(lanes, lane_index)
        for n, phase in zip(points, run_lane(seeds, len(sequence))):
            phases[n] = phase
    return phases


def lane_time_points(lanes, lane_index):
    points = []
    slot, upper = divmod(lane_index, 2)
    for c in range(cycles_per_pass(lanes)):
        _, j, _ = cycle_butterflies(lanes, 0, c)[slot]
        points.append(j + HALF * upper)
    return points


def twiddle_phase(pass_index, e):
    phase = e << 37
    return phase & PHASE_MASK if is_inverse(pass_index) else (-phase) & PHASE_MASK


# ------------------------------------------------------------------------------
# Butterfly engine
# ------------------------------------------------------------------------------

@dataclass
class PassResult:
    pass_index: int
    shift: int
    exponent: int
    peak: int
    re: np.ndarray
    im: np.ndarray


def magnitude(x):
    return np.where(x < 0, ~x, x) & ((1 << 23) - 1)


def next_shift(peak):
    if peak >> 22 & 1:
        return 2
    if peak >> 21 & 1:
        return 1
    return 0


def butterfly(a_re, a_im, b_re, b_im, shift, twiddle=None, weights=None, rounding=rshr):
    # twiddle = (cos, sin) or None for twiddle 1, weights = (wa, wb) in pass 11

    # pre-shift
    a_re = rounding(a_re, shift)
    a_im = rounding(a_im, shift)
    b_re = rounding(b_re, shift)
    b_im = rounding(b_im, shift)

    # twiddle
    if twiddle is None:
        t_re, t_im = b_re, b_im
    else:
        c, s = twiddle
        t_re = rshr(b_re * c - b_im * s, 22)
        t_im = rshr(b_re * s + b_im * c, 22)

    # window
    if weights is not None:
        wa, wb = weights
        a_re = rshr(a_re * wa, 22)
        a_im = rshr(a_im * wa, 22)
        t_re = rshr(t_re * wb, 22)
        t_im = rshr(t_im * wb, 22)

    return a_re + t_re, a_im + t_im, a_re - t_re, a_im - t_im


def run_pass(pass_index, re, im, shift, weights=None, rounding=rshr):
    stage = stage_of(pass_index)
    h = span(stage)
    groups = 1 << stage
    g = np.repeat(np.arange(groups, dtype=np.int64), h)
    j = np.tile(np.arange(h, dtype=np.int64), groups)
    p = g * 2 * h + j

    # twiddles of the pass
    twiddle = None
    if pass_index not in (0, STAGES):
        e = [twiddle_exponent(stage, group) for group in range(groups)]
        phases = np.array([twiddle_phase(pass_index, x) >> 24 for x in e], dtype=np.int64)
        cos, sin = sincos(phases)
        twiddle = (np.repeat(cos, h), np.repeat(sin, h))
    pair_weights = (weights[p], weights[p + h]) if pass_index == STAGES else None

    # butterflies
    out0_re, out0_im, out1_re, out1_im = butterfly(re[p], im[p], re[p + h], im[p + h],
                                                   shift, twiddle, pair_weights, rounding)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[p] = out0_re
    out_im[p] = out0_im
    out_re[p + h] = out1_re
    out_im[p + h] = out1_im
    check_width(out_re, MANTISSA_BITS, f"pass {pass_index} output")
    check_width(out_im, MANTISSA_BITS, f"pass {pass_index} output")

    # peak
    peak = int(np.bitwise_or.reduce(magnitude(out_re)) |
               np.bitwise_or.reduce(magnitude(out_im)))
    return out_re, out_im, peak


def commit_shift(exponent):
    return 19 - exponent


def commit(z, exponent, rounding=rshr):
    k = commit_shift(exponent)
    c = rounding(z, k) if k > 0 else z << (-k)
    return np.clip(c, COEF_MIN, COEF_MAX)


@dataclass
class Synthesis:
    disp: int
    flat: int
    taper: int
    exponent: int
    re: np.ndarray
    im: np.ndarray
    passes: list
    weights: np.ndarray
    z_re: np.ndarray
    z_im: np.ndarray

    @property
    def shift(self):
        return commit_shift(self.exponent)


def synthesize(disp, flat, taper, lanes=4, rounding=rshr):
    # rounding stands in for rshr at the pre-shift and the commit, for tests
    # that must see the accuracy bounds fail
    disp = int(disp) & PHASE_MASK
    flat = int(flat)
    taper = int(taper)

    # pass 0 input from the chirp lanes
    chirp = np.array(chirp_lane_phases(disp, lanes), dtype=np.int64)
    re, im = sincos(chirp >> 24)
    weights = window_weights(flat, taper, window_lane_phases(flat, taper, lanes))

    # passes
    shift = 1
    exponent = 0
    passes = []
    for pass_index in range(PASSES):
        # forward input in time order
        if pass_index == STAGES:
            order = np.array([bit_reverse(n, STAGES) for n in range(POINTS)])
            re, im = re[order], im[order]
        exponent += shift
        re, im, peak = run_pass(pass_index, re, im, shift, weights, rounding)
        passes.append(PassResult(pass_index, shift, exponent, peak, re, im))
        shift = next_shift(peak)

    # commit in coefficient order
    order = np.array([bit_reverse(k, STAGES) for k in range(POINTS)])
    z_re, z_im = re[order], im[order]
    return Synthesis(disp, flat, taper, exponent,
                     commit(z_re, exponent, rounding), commit(z_im, exponent, rounding),
                     passes, weights, z_re, z_im)


# ------------------------------------------------------------------------------
# Cross-fade
# ------------------------------------------------------------------------------

def fade_increment(difference, step):
    return (difference * step + 8) >> 4


def fade_step(old, new, step):
    old = np.asarray(old, dtype=np.int64)
    new = np.asarray(new, dtype=np.int64)
    if step == FADE_STEPS:
        return new.copy()
    return old + fade_increment(new - old, step)


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def coefficient_words(result):
    return [((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)
            for re, im in zip(result.re, result.im)]


def write_set(path, result, banner):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"// {banner}\n")
        for word in coefficient_words(result):
            handle.write(f"{word:08x}\n")


def point_hex(re, im):
    return f"{((int(im) & 0xFFFFFF) << 24) | (int(re) & 0xFFFFFF):012x}"


def storage_of(pass_index, p):
    # (word, half, macro, address) of point p once pass_index has written it
    if pass_index == PASSES - 1:
        k = bit_reverse(p, STAGES)
        return k, k & 1, bank_macro(k), bank_address(k)
    if pass_index == STAGES - 1:
        n = bit_reverse(p, STAGES)
        word, half = n % HALF, n // HALF
    else:
        h = span(stage_of(pass_index + 1))
        g, rest = divmod(p, 2 * h)
        half, j = divmod(rest, h)
        word = g * h + j
    return word, half, work_macro(word), work_address(word)


def write_pass_dumps(directory, name, result):
    # One file per pass. Lines follow the storage word order of the next
    # pass, point 0 then point 1. Pass 21 lists coefficients k with the
    # value before the commit rounding.
    os.makedirs(directory, exist_ok=True)
    for record in result.passes:
        rows = []
        for p in range(POINTS):
            word, half, macro, address = storage_of(record.pass_index, p)
            rows.append((word, half, macro, address, p))
        rows.sort()
        path = os.path.join(directory, f"{name}_pass{record.pass_index:02d}.txt")
        with open(path, "w", newline="\n") as handle:
            handle.write(f"# generated by model/cdcs_model.py  case {name}  "
                         f"A {result.disp:012x}  N1 {result.flat}  T {result.taper}\n")
            handle.write(f"# pass {record.pass_index}  sh {record.shift}  "
                         f"exponent {record.exponent}  peak {record.peak:06x}  "
                         f"next sh {next_shift(record.peak)}\n")
            label = "coef" if record.pass_index == PASSES - 1 else "word"
            handle.write(f"# {{im,re}} 24+24  {label}  half  macro  address  index\n")
            for word, half, macro, address, p in rows:
                handle.write(f"{point_hex(record.re[p], record.im[p])}  {word:4d}  "
                             f"{half}  {macro}  {address:3d}  {p:4d}\n")


def parse_hex(text):
    value = int(text, 16)
    if not 0 <= value <= PHASE_MASK:
        raise argparse.ArgumentTypeError("dispersion is 48 bits (12 hex digits)")
    return value


def parse_field(text):
    value = int(text, 0)
    if not 0 <= value <= 2047:
        raise argparse.ArgumentTypeError("window fields are 11 bits (0..2047)")
    return value


def main(argv=None):
    parser = argparse.ArgumentParser(description="Synthesize one coefficient set")
    parser.add_argument("--disp", type=parse_hex, required=True,
                        help="dispersion A, 48-bit two's complement in hex")
    parser.add_argument("--flat", type=parse_field, required=True, help="WIN_FLAT (N1)")
    parser.add_argument("--taper", type=parse_field, required=True, help="WIN_TAPER (T)")
    parser.add_argument("--out", required=True, help="set file to write")
    parser.add_argument("--dump", help="directory for per-pass dumps")
    args = parser.parse_args(argv)

    result = synthesize(args.disp, args.flat, args.taper)
    write_set(args.out, result,
              f"generated by model/cdcs_model.py --disp {args.disp:012x} "
              f"--flat {args.flat} --taper {args.taper}")
    if args.dump:
        write_pass_dumps(args.dump, "set", result)
    print(f"A {args.disp:012x}  N1 {args.flat}  T {args.taper}  "
          f"E {result.exponent}  commit shift {result.shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
