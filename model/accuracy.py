"""DoLP and AoP error of the integer model against floating point, in output codes."""

import math
import random

import cashew_model as cm

SITES = 25000


def float_codes(s0, s1, s2):
    dolp = min(4095.0, 4096.0 * math.hypot(s1, s2) / s0)
    aop = (0.5 * math.atan2(s2, s1) / math.pi * 4096.0) % 4096.0
    return dolp, aop


def intensities_random(rng, low, high):
    return [rng.randint(low, high) for _ in range(4)]


def intensities_polarized(rng):
    total = rng.uniform(100.0, 8190.0)
    degree = rng.random()
    angle = rng.uniform(0.0, math.pi)
    samples = []
    for theta in (0.0, math.pi / 4, math.pi / 2, 3 * math.pi / 4):
        value = 0.5 * total * (1.0 + degree * math.cos(2.0 * theta - 2.0 * angle))
        samples.append(min(4095, max(0, round(value))))
    return samples


def near_nominal(rng):
    return [[c + rng.randint(-4, 4) for c in row] for row in cm.NOMINAL_COEFFICIENTS]


POPULATIONS = [
    ("uniform 0..4095", lambda rng: intensities_random(rng, 0, 4095)),
    ("polarized scene", intensities_polarized),
    ("dim 0..63", lambda rng: intensities_random(rng, 0, 63)),
    ("bright 3500..4095", lambda rng: intensities_random(rng, 3500, 4095)),
]


def collect(rng):
    sites = []
    for _, draw in POPULATIONS:
        for _ in range(SITES):
            s0, s1, s2 = cm.calibrate(near_nominal(rng), draw(rng))
            if s0 == 0:
                continue
            dolp, aop = cm.polar(s0, s1, s2)
            reference_dolp, reference_aop = float_codes(s0, s1, s2)
            aop_error = None
            if s1 or s2:
                aop_error = (aop - reference_aop + 2048.0) % 4096.0 - 2048.0
            sites.append((s0, math.hypot(s1, s2), dolp - reference_dolp, aop_error))
    return sites


ROWS = [
    ("all sites", lambda s0, length: True),
    ("S0 >= 256", lambda s0, length: s0 >= 256),
    ("S0, |S| >= 256", lambda s0, length: s0 >= 256 and length >= 256),
    ("S0 < 64", lambda s0, length: s0 < 64),
    ("|S| < 16", lambda s0, length: length < 16),
]


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values)) if values else float("nan")


def main():
    rng = random.Random(2024)
    sites = collect(rng)
    print(f"{'sites':16s} {'count':>7s} {'DoLP max':>9s} {'DoLP rms':>9s} {'AoP max':>8s} {'AoP rms':>8s}")
    for name, keep in ROWS:
        chosen = [site for site in sites if keep(site[0], site[1])]
        dolp_errors = [site[2] for site in chosen]
        aop_errors = [site[3] for site in chosen if site[3] is not None]
        print(f"{name:16s} {len(chosen):7d} {max(map(abs, dolp_errors)):9.2f} {rms(dolp_errors):9.2f}"
              f" {max(map(abs, aop_errors)):8.2f} {rms(aop_errors):8.2f}")
    print("errors in output codes (DoLP 4096 = 1.0, AoP 4096 = 180 degrees), S0 = 0 excluded,"
          " AoP also without S1 = S2 = 0, |S| = sqrt(S1^2 + S2^2)")


if __name__ == "__main__":
    main()
