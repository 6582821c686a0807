#!/usr/bin/env python3
"""Refinement accuracy over isolated bursts of every Gold code of the preferred pair.

Bursts are drawn at random (start, scale, carrier phase, amplitude), detected with the search and
peak detector arithmetic of the specification, and refined with the loop of release 1.4 and, for
comparison, that of release 1.3. The arithmetic is that of the specification, section Signal
processing. Prints the rms and worst errors and the bursts outside the limits.
"""

import argparse
import multiprocessing
import sys

import numpy as np

D = 12
CHIPS = 127
ROWS = 256
RATE_MIN = 64880
RATE_MAX = 66192
ARRIVAL_LIMIT = 0.2
SCALE_LIMIT = 0.0004
LAG_ORDER = (0, -1, 1, -2, 2, -3, 3, -4, 4)
RELEASE_13_STAGES = (16, 32, 64)
FIRST_PASS_STAGES = (16, 48, 96)
RATE_RECIPROCAL = 27018220486662
ARRIVAL_RECIPROCAL = 850967574383


def m_sequence(taps):
    bits = [1, 0, 0, 0, 0, 0, 0]
    while len(bits) < CHIPS:
        n = len(bits) - 7
        bits.append(sum(bits[n + t] for t in taps) & 1)
    return np.array(bits, dtype=np.int64)


def gold_codes():
    # x^7 + x^3 + 1 and x^7 + x^3 + x^2 + x + 1, and their sums at every shift
    first = m_sequence([0, 3])
    second = m_sequence([0, 1, 2, 3])
    return [first, second] + [first ^ np.roll(second, -k) for k in range(CHIPS)]


def code_from_words(words):
    return np.array([(words[n // 32] >> (n % 32)) & 1 for n in range(CHIPS)], dtype=np.int64)


def dilation_scale(d):
    return 1.0 + (d - (D - 1) / 2.0) * 0.012 / (D - 1)


def initial_rate(d):
    numerator = (2 * d - (D - 1)) * 393216
    denominator = 1000 * (D - 1)
    step = (abs(numerator) + denominator // 2) // denominator
    return 65536 + (step if numerator >= 0 else -step)


def replicas(code):
    table = np.zeros((ROWS, D), dtype=np.int64)
    for d in range(D):
        a = dilation_scale(d)
        for k in range(ROWS):
            chip = int(np.floor(k / (2.0 * a)))
            table[k, d] = -1 if chip < CHIPS and code[chip] else 1
    return table


def burst(code, start, scale, amplitude, phase, sigma, length, rng):
    # each sample is the mean of the signal over the sample period centred on it
    sub = 16
    t = np.arange(length, dtype=np.float64)[:, None] + (np.arange(sub) + 0.5) / sub - 0.5
    chip = np.floor((t - start) / (4.0 * scale)).astype(np.int64)
    inside = (chip >= 0) & (chip < CHIPS)
    level = np.where(inside, 1 - 2 * code[np.clip(chip, 0, CHIPS - 1)], 0).mean(axis=1) * amplitude
    re = level * np.cos(phase)
    im = level * np.sin(phase)
    if sigma > 0:
        re = re + rng.normal(0.0, sigma, length)
        im = im + rng.normal(0.0, sigma, length)
    return (np.clip(np.round(re), -128, 127).astype(np.int64), np.clip(np.round(im), -128, 127).astype(np.int64))


def bench_burst(code, start, scale, amplitude, phase, length):
    # the testbench's scene: exact sample-period means, 16-bit samples, and the 8-bit sample at shift 0,
    # one burst a row
    start, scale, amplitude, phase = (np.atleast_1d(np.asarray(v, dtype=np.float64))[:, None]
                                      for v in (start, scale, amplitude, phase))
    signs = np.concatenate([[0.0], 1.0 - 2.0 * code, [0.0]])
    sign_of = lambda c: signs[np.clip(c + 1, 0, CHIPS + 1)]
    t = np.arange(length, dtype=np.float64)[None, :] - start
    chip = np.floor((t + 0.5) / (4.0 * scale)).astype(np.int64)
    boundary = chip * 4.0 * scale
    level = np.where(boundary > t - 0.5,
                     (boundary - t + 0.5) * sign_of(chip - 1) + (t + 0.5 - boundary) * sign_of(chip),
                     sign_of(chip))
    level = np.where((t + 0.5 > 0.0) & (t - 0.5 < 4.0 * CHIPS * scale), level, 0.0)
    re = np.floor(level * amplitude * 256.0 * np.cos(phase) + 0.5).astype(np.int64)
    im = np.floor(level * amplitude * 256.0 * np.sin(phase) + 0.5).astype(np.int64)
    return np.clip(re >> 8, -128, 127), np.clip(im >> 8, -128, 127)


def magnitude(re, im):
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def detect(xi, xq, table, near, span=48):
    # the first strict maximum in start order, the lowest dilation winning a tie, one burst a row
    near = np.asarray(near).astype(np.int64)
    first = np.maximum(0, near - span) & ~1
    starts = np.arange(first.min(), near.max() + span + 1, 2)
    lanes = np.stack([magnitude(xi[:, rows] @ table, xq[:, rows] @ table)
                      for rows in starts[:, None] + 2 * np.arange(ROWS)], axis=1)
    inside = (starts[None, :] >= first[:, None]) & (starts[None, :] <= near[:, None] + span)
    lanes = np.where(inside[:, :, None], lanes, -1).reshape(len(near), -1)
    best = np.argmax(lanes, axis=1)
    return lanes[np.arange(len(near)), best], best % D, starts[best // D]


def bit_length(values):
    # exact for values below 2^53
    return np.frexp(values.astype(np.float64))[1].astype(np.int64)


def farrow(xi, xq, s, q):
    i = q >> 16
    u = (q >> 8) & 255
    rows = np.arange(xi.shape[0])
    out = []
    for x in (xi, xq):
        base = s + i
        x_prev, x0, x1, x2 = (x[rows, base + j] for j in (-1, 0, 1, 2))
        a3 = 3 * (x0 - x1) + x2 - x_prev
        a2 = 2 * x_prev - 5 * x0 + 4 * x1 - x2
        a1 = x1 - x_prev
        t3 = (a3 * u) >> 8
        t2 = ((t3 + a2) * u) >> 8
        t1 = ((t2 + a1) * u) >> 8
        out.append(t1 + 2 * x0)
    return out


def points(xi, xq, s, o, r):
    return [farrow(xi, xq, s, o + m * r + (r >> 1)) for m in range(4)]


def loop_13(xi, xq, s, codes, o, rate, kp=2, ki=6, stages=RELEASE_13_STAGES):
    # the loop of release 1.3 over the 127 chips from position o and rate R, stages 1 to 3 from the
    # chips in stages
    count = xi.shape[0]
    r = rate >> 8
    early = np.zeros((2, count), dtype=np.int64)
    late = np.zeros((2, count), dtype=np.int64)
    prompt = np.zeros((2, count), dtype=np.int64)
    gain = np.zeros(count, dtype=np.int64)
    for n in range(CHIPS):
        y = points(xi, xq, s, o, r)
        b = 1 - 2 * codes[:, n]
        for k in range(2):
            early[k] += b * y[0][k] - (early[k] >> 1)
            late[k] += b * y[3][k] - (late[k] >> 1)
            prompt[k] += b * (y[0][k] + y[1][k] + y[2][k] + y[3][k]) - (prompt[k] >> 1)
        g = bit_length(gain)
        stage = sum(n >= first for first in stages)
        limit = 512 if stage == 0 else 128
        difference = magnitude(early[0], early[1]) - magnitude(late[0], late[1])
        v = np.where(g == 0, 0, np.clip((difference << 10) >> g, -limit, limit - 1))
        o = o + 4 * r - ((v << 8) >> (kp + min(stage, 2)))
        if stage > 0:
            rate = np.clip(rate - ((v << 12) >> (ki + stage - 1)), RATE_MIN << 8, RATE_MAX << 8)
        r = rate >> 8
        gain = magnitude(prompt[0], prompt[1])
    return o, rate


def refine_13(xi, xq, s, d, codes, kp=2, ki=6):
    rate = np.array([initial_rate(int(x)) for x in d], dtype=np.int64) << 8
    o, rate = loop_13(xi, xq, s, codes, np.zeros(xi.shape[0], dtype=np.int64), rate, kp, ki)
    return o - 508 * (rate >> 8), rate >> 8


def track(xi, xq, s, codes, o, rate, kp, ki, first, second):
    count = xi.shape[0]
    r = rate >> 8
    early = np.zeros((2, count), dtype=np.int64)
    late = np.zeros((2, count), dtype=np.int64)
    prompt = np.zeros((2, count), dtype=np.int64)
    last = np.zeros((2, count), dtype=np.int64)
    gain = np.zeros(count, dtype=np.int64)
    edges = np.zeros(count, dtype=np.int64)
    line_t = np.zeros(count, dtype=np.int64)
    line_u = np.zeros(count, dtype=np.int64)
    for n in range(first, CHIPS):
        y = points(xi, xq, s, o, r)
        b = 1 - 2 * codes[:, n]
        edge = codes[:, n] != codes[:, n - 1] if n > 0 else np.zeros(count, dtype=bool)
        edges = np.minimum(edges + edge, 63)
        for k in range(2):
            p = b * (y[0][k] + y[1][k] + y[2][k] + y[3][k])
            if second:
                t = np.where(edge, b * (y[0][k] + last[k]), 0)
                early[k] += p + t - (early[k] >> 1)
                late[k] += p - t - (late[k] >> 1)
            else:
                early[k] += b * y[0][k] - (early[k] >> 1)
                late[k] += b * y[3][k] - (late[k] >> 1)
            prompt[k] += p - (prompt[k] >> 1)
            last[k] = y[3][k]
        g = bit_length(gain)
        sp = np.full(count, 3)
        si = np.where(edges < 32, 2, 3)
        limit = np.full(count, 256)
        difference = magnitude(early[0], early[1]) - magnitude(late[0], late[1])
        v = np.where(g == 0, 0, np.clip((difference << 10) >> g, -limit, limit - 1))
        if second:
            line_t = line_t + o - (v << 7)
            line_u = line_u + line_t
        o = o + 4 * r - ((v << 8) >> (kp + sp))
        rate = np.where(si >= 0, np.clip(rate - ((v << 12) >> (ki + np.maximum(si, 0))), RATE_MIN << 8, RATE_MAX << 8), rate)
        r = rate >> 8
        gain = magnitude(prompt[0], prompt[1])
    return o, rate, line_t, line_u


def acquire(xi, xq, s, codes, rate, detected):
    count = xi.shape[0]
    chip = lambda n: 1 - 2 * codes[:, n] if 0 <= n < CHIPS else np.zeros(count, dtype=np.int64)
    r = rate >> 8
    o = np.zeros(count, dtype=np.int64)

    lag_sums = {j: [np.zeros(count, dtype=np.int64), np.zeros(count, dtype=np.int64)] for j in LAG_ORDER}
    for n in range(16):
        y = points(xi, xq, s, o, r)
        for j in LAG_ORDER:
            for k in range(2):
                for m in range(4):
                    lag_sums[j][k] = lag_sums[j][k] + chip(n + (2 * m + 1 - 2 * j) // 8) * y[m][k]
        o = o + 4 * r

    # largest lag in the judging order
    chosen = np.zeros(count, dtype=np.int64)
    zero = magnitude(*lag_sums[0])
    top = zero.copy()
    for j in LAG_ORDER[1:]:
        value = magnitude(*lag_sums[j])
        chosen = np.where(value > top, j, chosen)
        top = np.maximum(value, top)

    # a lag is taken only when it is over 9/8 of lag 0 and at least 3/8 of the detection's magnitude,
    # about 3/4 of what 16 chips give at the burst's own lag, so another code's burst rarely wins
    chosen = np.where((8 * top > 9 * zero) & (8 * top >= 3 * detected), chosen, 0)
    lags = np.array([magnitude(*lag_sums[j]) for j in range(-4, 5)])
    return chosen, lags


def refine_14(xi, xq, s, d, detected, codes, kp=2, ki=6):
    rate = np.array([initial_rate(int(x)) for x in d], dtype=np.int64) << 8
    chosen, _ = acquire(xi, xq, s, codes, rate, detected)

    # the first pass from chip 0 at the lag, the second from its arrival, and the line
    o, rate = loop_13(xi, xq, s, codes, chosen << 16, rate, kp, ki, FIRST_PASS_STAGES)
    o = np.clip(o - 508 * (rate >> 8), -8 << 16, 8 << 16)
    o, rate, line_t, line_u = track(xi, xq, s, codes, o, rate, kp, ki, 0, True)
    slope = [64 * int(t) - int(u) for t, u in zip(line_t, line_u)]
    offset = [8001 * int(u) - 341376 * int(t) for t, u in zip(line_t, line_u)]
    r_fit = np.array([min(max((q * RATE_RECIPROCAL + (1 << 63)) >> 64, RATE_MIN), RATE_MAX) for q in slope], dtype=np.int64)
    arrival = np.array([(a * ARRIVAL_RECIPROCAL + (1 << 63)) >> 64 for a in offset], dtype=np.int64)
    return arrival, r_fit


def make_bursts(job):
    index, seed, per_code, snr_db, low, high = job
    rng = np.random.default_rng([seed, index])
    code = CODES[index]
    made = []
    for _ in range(per_code):
        start = 100.0 + rng.uniform(0.0, 8.0)
        scale = rng.uniform(0.994, 1.006)
        phase = rng.uniform(0.0, 2.0 * np.pi)
        amplitude = rng.uniform(low, high)
        sigma = amplitude / np.sqrt(2.0 * 10.0 ** (snr_db / 10.0)) if snr_db is not None else 0.0
        xi, xq = burst(code, start, scale, amplitude, phase, sigma, 1400, rng)
        made.append((xi, xq, start, scale))
    xi, xq, start, scale = (np.array([item[k] for item in made]) for k in range(4))
    detected, d, s = detect(xi, xq, replicas(code), start)
    return xi, xq, s, d, detected, np.repeat(code[None], per_code, axis=0), start, scale


def refine_both(xi, xq, s, d, detected, codes, start, scale):
    old = refine_13(xi, xq, s, d, codes)
    new = refine_14(xi, xq, s, d, detected, codes)
    return s, d, start, scale, old, new


def survey_code(job):
    return refine_both(*make_bursts(job))


def scan_grid():
    # chip 0 over two samples and the scale over 0.15% around the second burst of the bench run refine_isolated
    positions = (10400 + np.arange(201)) / 100.0
    scales = (19870 + np.arange(31)) / 20000.0
    amplitudes = (30.0, 50.0, 68.0, 90.0)
    phases = (0.5, 2.124, 3.5, 5.0)
    return np.array([(position, scale, amplitude, phase)
                     for amplitude in amplitudes for phase in phases for scale in scales for position in positions])


def scan_chunk(grid):
    code = code_from_words(LONG_RUNS_WORDS)
    xi, xq = bench_burst(code, grid[:, 0], grid[:, 1], grid[:, 2], grid[:, 3], 1400)
    detected, d, s = detect(xi, xq, replicas(code), grid[:, 0])
    return refine_both(xi, xq, s, d, detected, np.repeat(code[None], len(grid), axis=0), grid[:, 0], grid[:, 1])


def single_case(words, start, scale, amplitude, phase):
    code = code_from_words(words)
    xi, xq = bench_burst(code, start, scale, amplitude, phase, 1400)
    detected, d, s = detect(xi, xq, replicas(code), [start])
    print(f"detection: start {s[0]}, dilation {d[0]}, magnitude {detected[0]}")
    rate = np.array([initial_rate(int(d[0]))], dtype=np.int64) << 8
    chosen, lags = acquire(xi, xq, s, code[None], rate, detected)
    print(f"release 1.4 lags -4 to 4: {' '.join(str(int(v)) for v in lags[:, 0])}, lag {int(chosen[0])} taken")
    reports = (("release 1.3", refine_13(xi, xq, s, d, code[None])), ("release 1.4", refine_14(xi, xq, s, d, detected, code[None])))
    for name, (arrival, rate) in reports:
        whole = s[0] + (int(arrival[0]) >> 16)
        print(f"{name}: arrival {whole}+{int(arrival[0]) & 65535}/65536 scale {int(rate[0])}, "
              f"errors {whole + (int(arrival[0]) & 65535) / 65536.0 - start:+.3f} samples, {100 * (rate[0] / 65536.0 / scale - 1):+.4f}%")
    return 0


def summary(name, arrival_error, scale_error):
    misses = int(np.sum((np.abs(arrival_error) > ARRIVAL_LIMIT) | (np.abs(scale_error) > SCALE_LIMIT)))
    print(f"{name:<12} {np.sqrt(np.mean(arrival_error ** 2)):8.3f} {np.max(np.abs(arrival_error)):8.3f} "
          f"{100 * np.sqrt(np.mean(scale_error ** 2)):9.4f} {100 * np.max(np.abs(scale_error)):9.4f} "
          f"{int(np.sum(np.abs(arrival_error) > ARRIVAL_LIMIT)):7d} {int(np.sum(np.abs(scale_error) > SCALE_LIMIT)):7d} {misses:7d}")


def results_table(results, show_misses, describe):
    s, d, start, scale = (np.concatenate([part[k] for part in results]) for k in range(4))
    handoff_start = s - start
    handoff_scale = np.array([dilation_scale(int(x)) for x in d]) / scale - 1.0
    print(f"hand-off: start error up to {np.max(np.abs(handoff_start)):.2f} samples, scale error up to {100 * np.max(np.abs(handoff_scale)):.3f}%")
    print(f"{'loop':<12} {'arr rms':>8} {'arr max':>8} {'scale rms':>9} {'scale max':>9} {'arr out':>7} {'sc out':>7} {'misses':>7}")
    errors = {}
    for name, which in (("release 1.3", 4), ("release 1.4", 5)):
        arrival = np.concatenate([part[which][0] for part in results])
        rate = np.concatenate([part[which][1] for part in results])
        errors[name] = (s + arrival / 65536.0 - start, rate / 65536.0 / scale - 1.0)
        summary(name, *errors[name])

    arrival_error, scale_error = errors["release 1.4"]
    line = lambda i: f"burst {i}, {describe(i)}, detection {s[i]} at dilation {d[i]}, errors {arrival_error[i]:+.3f} samples, {100 * scale_error[i]:+.4f}%"
    print(f"worst arrival: {line(np.argmax(np.abs(arrival_error)))}")
    print(f"worst scale: {line(np.argmax(np.abs(scale_error)))}")
    if show_misses:
        for i in np.nonzero((np.abs(arrival_error) > ARRIVAL_LIMIT) | (np.abs(scale_error) > SCALE_LIMIT))[0]:
            print(f"miss: {line(i)}")


CODES = gold_codes()
REFINE_ISOLATED_WORDS = (0x08BB0055, 0xC6BECE4A, 0x64048DCB, 0x0C92CDE8)
LONG_RUNS_WORDS = (0x7D7960FE, 0xBAFE03C4, 0x1B727992, 0x28355C40)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--per-code", type=int, default=32, help="bursts of each of the 129 codes")
    parser.add_argument("--snr-db", type=float, default=None, help="A^2 / 2 sigma^2 at the 8-bit sample; no noise if left out")
    parser.add_argument("--amplitude", type=float, nargs=2, default=(20.0, 100.0), help="amplitude range, 8-bit units")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench-case", action="store_true", help="the testbench's refine_isolated burst only")
    parser.add_argument("--long-runs-case", action="store_true", help="the second burst of the testbench's refine_isolated run only")
    parser.add_argument("--scan", action="store_true",
                        help="a grid of bench bursts around the second burst of the bench run refine_isolated instead of random bursts")
    parser.add_argument("--show-misses", action="store_true", help="list the bursts outside the limits")
    args = parser.parse_args()

    if args.bench_case:
        return single_case(REFINE_ISOLATED_WORDS, 101.0, 0.994, 60.0, 3.902)
    if args.long_runs_case:
        return single_case(LONG_RUNS_WORDS, 105.05, 0.994, 68.0, 2.124)

    if args.scan:
        grid = scan_grid()
        with multiprocessing.Pool(args.jobs) as pool:
            results = pool.map(scan_chunk, [grid[i:i + 256] for i in range(0, len(grid), 256)])
        print(f"{len(grid)} bench bursts of the long-run code, no noise, chip 0 at 104 to 106, scale 0.9935 to 0.995, "
              f"amplitude 30 50 68 90, phase 0.5 2.124 3.5 5")
        describe = lambda i: f"start {grid[i, 0]:.2f}, scale {grid[i, 1]:.5f}, amplitude {grid[i, 2]:g}, phase {grid[i, 3]:g}"
        results_table(results, args.show_misses, describe)
        return 0

    jobs = [(i, args.seed, args.per_code, args.snr_db, args.amplitude[0], args.amplitude[1]) for i in range(len(CODES))]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(survey_code, jobs)
    start, scale = (np.concatenate([part[k] for part in results]) for k in (2, 3))
    noise = "no noise" if args.snr_db is None else f"{args.snr_db:g} dB"
    print(f"{len(start)} bursts, {len(CODES)} codes, {noise}, amplitude {args.amplitude[0]:g} to {args.amplitude[1]:g}, seed {args.seed}")
    describe = lambda i: f"code {i // args.per_code}, start {start[i]:.3f}, scale {scale[i]:.5f}"
    results_table(results, args.show_misses, describe)
    return 0


if __name__ == "__main__":
    sys.exit(main())
