#!/usr/bin/env python3
# Clock aim shifts from a boundary clock check
import random
import sys

NAMES = ["u_port0", "u_port1", "u_port2", "u_port3", "u_rtab"]
FF_SCALE = 0.6


# Read the mean arrivals of each partition's boundary registers, own and facing each neighbour
def load(folder):
    rows = []
    for corner in ("SS", "FF"):
        with open(f"{folder}/{corner}.tsv") as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 5:
                    sys.exit(f"clock_aims: short line in {corner}.tsv: {line!r}")
                rows.append((fields[0], fields[1], fields[2], float(fields[4])))
    base = {(c, p): m for c, p, n, m in rows if p == n}
    pairs = [(c, p, n, m - base[(c, p)]) for c, p, n, m in rows if p != n]
    if not pairs:
        sys.exit("clock_aims: no neighbour rows")
    return pairs


# Move a partition by its shift at SS and by 0.6 of it at FF
def offset(pair, shifts):
    corner, own, other, value = pair
    scale = 1.0 if corner == "SS" else FF_SCALE
    return value + scale * (shifts.get(other, 0) - shifts.get(own, 0))


def worst(pairs, shifts):
    return max(abs(offset(pair, shifts)) for pair in pairs)


# Worst offset that nine draws in ten stay under, with every shift missing by up to 4 ps
def robust(pairs, shifts, rng, error=4.0, draws=400):
    values = []
    for _ in range(draws):
        moved = {k: v + rng.uniform(-error, error) for k, v in shifts.items()}
        values.append(worst(pairs, moved))
    values.sort()
    return values[int(draws * 0.9)]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_aims.py CLOCK_CHECK_FOLDER")
    pairs = load(sys.argv[1])
    # Descend at random from no shift, at a small cost per picosecond moved
    rng = random.Random(3)
    shifts = {k: 0.0 for k in NAMES}
    cost = robust(pairs, shifts, rng)
    for _ in range(4000):
        name = rng.choice(NAMES)
        step = rng.choice([-4, -2, -1, 1, 2, 4])
        trial = dict(shifts)
        trial[name] += step
        trial_cost = robust(pairs, trial, rng) + 0.02 * sum(abs(v) for v in trial.values())
        if trial_cost < cost:
            cost, shifts = trial_cost, trial
    print("shifts", " ".join(f"{k} {v:+.0f}" for k, v in shifts.items()))
    print(f"worst before {worst(pairs, {}):.1f} ps, after {worst(pairs, shifts):.1f} ps")
    for pair in sorted(pairs, key=lambda x: -abs(offset(x, shifts)))[:8]:
        print(f"  {pair[0]} {pair[1]} {pair[2]} {pair[3]:.1f} -> {offset(pair, shifts):.1f}")


if __name__ == "__main__":
    main()
