#!/usr/bin/env python3
"""Clock pin window of the tile from the crossing slacks."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True)
    args = parser.parse_args()

    # Read each corner's slacks and mean arrivals
    slack = {}
    means = {}
    for path in args.results:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"clock-window: FAIL cannot read {path}: {error}")
            return 2
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 5:
                print(f"clock-window: FAIL unparsed line in {path}: {line!r}")
                return 2
            corner, first, second, check, value = fields
            if second == "mean_arrival":
                means[(corner, first)] = float(value)
            else:
                slack[(corner, first, second, check)] = float(value)
    for corner in ("SS", "FF"):
        for key in (("clk", "axi_clk"), ("axi_clk", "clk")):
            for check in ("setup", "hold"):
                if (corner, *key, check) not in slack:
                    print(f"clock-window: FAIL no {check} slack from {key[0]} to {key[1]} at {corner}")
                    return 2

    # Setup is judged at SS, hold at SS and FF
    def worst(first, second, check):
        corners = ("SS",) if check == "setup" else ("SS", "FF")
        return min(slack[(corner, first, second, check)] for corner in corners)

    # A late axi_clk adds to the setup of clk to axi_clk paths and takes from their hold, and the
    # reverse for axi_clk to clk paths
    late = min(worst("clk", "axi_clk", "hold"), worst("axi_clk", "clk", "setup"))
    early = min(worst("clk", "axi_clk", "setup"), worst("axi_clk", "clk", "hold"))
    for (corner, clock), value in sorted(means.items()):
        print(f"clock-window: {clock} mean register arrival {value:.1f} ps at {corner}")
    print(f"clock-window: axi_clk may arrive up to {early:.1f} ps before clk and up to {late:.1f} ps after it")
    if early < 0 or late < 0:
        print("clock-window: FAIL a crossing path has negative slack with the pins aligned")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
