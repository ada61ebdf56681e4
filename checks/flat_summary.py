#!/usr/bin/env python3
# Flat timing summary and boundary slack

import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"flat-timing: {message}")
    print("flat-timing: FAIL (could not run)")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True, help="one file for each mode and corner")
    parser.add_argument("--slack-out", required=True, help="Tcl lines for the budget file")
    parser.add_argument("--dev", action="store_true")
    options = parser.parse_args()

    # Read every mode and corner
    tile = {}
    boundary = {}
    for name in options.results:
        path = Path(name)
        if not path.is_file():
            fail(f"missing result {path}")
        lines = path.read_text().splitlines()
        if not lines:
            fail(f"empty result {path}")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) != 6 or fields[3] not in ("setup", "hold"):
                fail(f"{path}:{number}: unparsed line: {line}")
            owner, mode, corner, check, item, value = fields
            if value == "-":
                slack = None
            else:
                try:
                    slack = float(value)
                except ValueError:
                    fail(f"{path}:{number}: unparsed value: {value}")
            if owner == "tile":
                tile[(mode, corner, check, item)] = slack
            else:
                boundary.setdefault((owner, item), {})[(mode, corner, check)] = slack
    if not tile or not boundary:
        fail("no tile or boundary figures in the results")

    # Report the tile
    failures = 0
    for (mode, corner, check, item), value in sorted(tile.items()):
        print(f"flat-timing: {mode:5s} {corner} {check:5s} {item.upper()} {value:9.1f} ps")
        if item == "wns" and value < 0:
            failures += 1

    # Worst setup and hold of each interface over modes and corners
    worst = {}
    lines = []
    for (owner, interface), values in sorted(boundary.items()):
        pair = []
        for check in ("setup", "hold"):
            figures = [value for (mode, corner, kind), value in values.items() if kind == check and value is not None]
            pair.append(min(figures) if figures else None)
            if figures and min(figures) < 0:
                failures += 1
            if figures:
                worst[check] = min(worst.get(check, min(figures)), min(figures))
        text = " ".join("{}" if value is None else f"{value:.1f}" for value in pair)
        lines.append(f"set slack({interface},{owner}) {{{text}}}")
        print(f"flat-timing: {owner:8s} {interface:10s} setup {pair[0] if pair[0] is not None else '-':>8} hold {pair[1] if pair[1] is not None else '-':>8}")

    # Write the budget file lines
    out = Path(options.slack_out)
    out.parent.mkdir(parents=True, exist_ok=True)
    header = "# Boundary slack from flat timing, worst over modes and corners, setup then hold in ps"
    if options.dev:
        header += "\n# Development figures from placed netlists, not for the budget file"
    out.write_text(header + "\n" + "\n".join(lines) + "\n")
    print(f"flat-timing: wrote {out}")

    setup_wns = min(value for (mode, corner, check, item), value in tile.items() if check == "setup" and item == "wns")
    hold_wns = min(value for (mode, corner, check, item), value in tile.items() if check == "hold" and item == "wns")
    figure = f"setup WNS {setup_wns:.1f} ps, hold WNS {hold_wns:.1f} ps over {len(options.results)} mode and corner runs"
    if failures:
        print(f"flat-timing: FAIL {figure}, {failures} negative figures")
        sys.exit(1)
    if options.dev:
        print(f"flat-timing: DEV (placed netlists, estimated parasitics, not a pass) {figure}")
    else:
        print(f"flat-timing: PASS {figure}")


if __name__ == "__main__":
    main()
