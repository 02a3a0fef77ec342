#!/usr/bin/env python3
import argparse
import cmath
import math
import random

import lpc_model as m

# AMPLIFIERS AND ALIGNMENT
# Each amplifier has a two-tap response with a strong second tap, so its gain
# and phase vary across the band, and its own loop delay.
LOOP_DELAY = [3, 4, 5, 6]
RESPONSE = [(0.85, 20, 0.40, -70), (0.80, -35, 0.45, 60),
            (0.90, 80, 0.35, 150), (0.75, -120, 0.50, -10)]
CENTRE_TAP = 2
COMBINER = 0.25


def fixed(value, fraction_bits):
    return (int(round(value.real * (1 << fraction_bits))),
            int(round(value.imag * (1 << fraction_bits))))


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


def setup(mu_scale, offset):
    common = max(LOOP_DELAY)
    response = [(fixed(polar(a, pa), 14), fixed(polar(b, pb), 14))
                for a, pa, b, pb in RESPONSE]

    # Coupling: each path steps along conj(W h0), scaled to a loop gain near mu_scale.
    couple = [[(0, 0)] * m.PATHS for _ in range(m.PATHS)]
    for p, (a, pa, _, _) in enumerate(RESPONSE):
        path_gain = COMBINER * polar(a, pa)
        couple[p][p] = fixed(mu_scale * path_gain.conjugate() / abs(path_gain), 14)

    settings = m.Settings(delay=[common - offset] * m.PATHS,
                          fine_delay=[common - d for d in LOOP_DELAY],
                          mu=[0] * m.PATHS,
                          dref=common + CENTRE_TAP,
                          step=0,
                          weight=[fixed(COMBINER, 14)] * m.PATHS,
                          couple=couple)
    return settings, response


def run(regressor, offset, blocks, mu_scale, seed):
    settings, response = setup(mu_scale, offset)
    rng = random.Random(seed)
    scale = 0.12 * 32768

    taps = [[(0, 0)] * m.TAPS for _ in range(m.PATHS)]
    for p in range(m.PATHS):
        taps[p][CENTRE_TAP] = (1 << 14, 0)

    x = []
    y = [[] for _ in range(m.PATHS)]
    fb = [[] for _ in range(m.PATHS)]
    err = []
    powers = []
    length = 400 + blocks * m.BLOCK
    for n in range(length):
        sample = (m.sat(int(rng.gauss(0, scale)), 16), m.sat(int(rng.gauss(0, scale)), 16))
        x.append(sample)
        line = [x[n - k] if n - k >= 0 else (0, 0) for k in range(m.TAPS)]

        # Corrected outputs, amplifiers and feedback lines
        afb = []
        for p in range(m.PATHS):
            y[p].append(m.fir_output(taps[p], line))
            late = n - LOOP_DELAY[p]
            newer = y[p][late] if late >= 0 else (0, 0)
            older = y[p][late - 1] if late >= 1 else (0, 0)
            fb[p].append(m.amplifier(response[p], newer, older))
            f_line = [fb[p][n - j] if n - j >= 0 else (0, 0) for j in range(5)]
            afb.append(m.aligned_feedback(f_line, settings.fine_delay[p], settings.mu[p]))

        reference = x[n - settings.dref] if n >= settings.dref else (0, 0)
        err.append(m.error(reference, m.estimate(settings.weight, afb)))

        # Block end: correlate and commit before the next slot
        start = n - m.BLOCK + 1
        if start >= 400 and (start - 400) % m.BLOCK == 0:
            source = x if regressor == "x" else None
            aligned = []
            for q in range(m.PATHS):
                history = source if source is not None else y[q]
                aligned.append([history[j - settings.delay[q]] if j >= settings.delay[q]
                                else (0, 0) for j in range(n + 1)])
            _, _, taps = m.block_update(err, aligned, settings, start, taps)
            block = err[start:n + 1]
            power = sum(e[0] ** 2 + e[1] ** 2 for e in block) / len(block)
            powers.append(10 * math.log10(max(power, 1e-3) / 32768 ** 2))
    return powers


def main():
    parser = argparse.ArgumentParser(description="Regressor convergence study")
    parser.add_argument("--blocks", type=int, default=40)
    parser.add_argument("--mu", type=float, default=0.25)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # The third case moves D back by the centre tap, which is where y lines up
    # with x in the starting set.
    cases = [("x", 0, "x, D = loop delay"),
             ("y", 0, "y, D = loop delay"),
             ("y", CENTRE_TAP, "y, D = loop delay - centre tap")]
    result = [run(name, offset, args.blocks, args.mu, args.seed)
              for name, offset, _ in cases]

    print("error power per block, dBFS")
    print("block" + "".join(f"{title:>34}" for _, _, title in cases))
    for b in range(args.blocks):
        print(f"{b:5d}" + "".join(f"{powers[b]:34.1f}" for powers in result))

    settled = []
    for (_, _, title), powers in zip(cases, result):
        level = sum(powers[-5:]) / 5
        settled.append(level)
        state = "converges" if level < powers[0] - 20 else "does not converge"
        print(f"regressor {title}: first block {powers[0]:.1f} dBFS, "
              f"last five blocks {level:.1f} dBFS, {state}")
    if settled[0] < min(settled[1:]) and settled[0] < result[0][0] - 20:
        print("the FIR input x converges to the lowest error and is the regressor to use")
    else:
        print("the FIR input x does not give the lowest error with this step")


if __name__ == "__main__":
    main()
