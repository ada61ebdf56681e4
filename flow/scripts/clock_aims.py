#!/usr/bin/env python3
# Shifts of the partitions' clock aims from a run's boundary clock check
#
# Reads the clock check's SS.tsv and FF.tsv of a built tile (corner, partition, neighbour, count, mean
# arrival in ps, ...), where a row whose neighbour is the partition itself gives its own boundary mean
# and the others the mean of the registers that face the neighbour. A shift of d ps in a partition's
# aim is modelled as moving its registers by d at SS and by 0.6 d at FF. A seeded random descent finds
# the shifts whose worst offset is least when every shift may miss by up to 4 ps, at a small cost per
# picosecond moved, and prints them with the pairs that then read worst.
import random
import sys

NAMES = ["u_port0", "u_port1", "u_port2", "u_port3", "u_rtab"]
FF_SCALE = 0.6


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


def offset(pair, shifts):
    corner, own, other, value = pair
    scale = 1.0 if corner == "SS" else FF_SCALE
    return value + scale * (shifts.get(other, 0) - shifts.get(own, 0))


def worst(pairs, shifts):
    return max(abs(offset(pair, shifts)) for pair in pairs)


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
