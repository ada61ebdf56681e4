#!/usr/bin/env python3
# Static IR drop summed over the levels

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check-ir-sum: {message}")
    print("check-ir-sum: FAIL (could not run)")
    sys.exit(2)


# Drop of each rail in percent from one level's report
# Per-rail figures are used where the report has them. Otherwise the level's worst drop stands for
# every rail, which can only overstate the sum.
def rail_drops(path, level, rails):
    if not path.is_file():
        fail(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if report.get("top") != level and report.get("name") != level:
        fail(f"{path} reports {report.get('name')}, expected {level}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        fail(f"{path} has no ir section, so the drop analysis did not run")
    if check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check ended as {check.get('status')}")
    figures = {}
    for name, value in {**report.get("figures", {}), **check.get("figures", {})}.items():
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, (int, float)):
            figures[name] = float(value)

    drops = {}
    for rail in rails:
        for key in (f"ir_drop_{rail}_pct", f"ir_drop_pct_{rail}", f"{rail}_ir_drop_pct"):
            if key in figures:
                drops[rail] = (figures[key], key)
                break
        else:
            for item in check.get("items", []):
                name = str(item.get("name", ""))
                if name == rail or name.endswith("/" + rail) or name.startswith(rail + "/"):
                    match = re.search(r"(-?[0-9]+(?:\.[0-9]+)?)\s*%", str(item.get("text", "")))
                    if match:
                        drops[rail] = (float(match.group(1)), f"item {name}")
                        break
    missing = [rail for rail in rails if rail not in drops]
    if missing:
        if "ir_drop_pct" not in figures:
            fail(f"{path}: no drop figure for {', '.join(missing)} and no ir_drop_pct")
        print(f"check-ir-sum: note {level}: no figure for {', '.join(missing)}, its worst rail stands in")
        for rail in missing:
            drops[rail] = (figures["ir_drop_pct"], "ir_drop_pct")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="path pattern with {level}")
    parser.add_argument("--top", default="bonefish_ipt")
    parser.add_argument("--partitions", nargs="+", default=["ipt_port", "ipt_rtab"])
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    options = parser.parse_args()

    # Read every level
    drops = {}
    for level in [options.top, *options.partitions]:
        path = Path(options.report.format(level=level))
        print(f"check-ir-sum: reading {path}")
        drops[level] = rail_drops(path, level, options.rails)
        for rail, (value, source) in drops[level].items():
            print(f"check-ir-sum: {level:14s} {rail:4s} {value:6.3f}% ({source})")

    # Add the top to the worst partition on each rail
    failures = 0
    worst = 0.0
    for rail in options.rails:
        partition = max(options.partitions, key=lambda level: drops[level][rail][0])
        total = drops[options.top][rail][0] + drops[partition][rail][0]
        worst = max(worst, total)
        verdict = "ok  " if total <= options.limit else "fail"
        if total > options.limit:
            failures += 1
        print(f"check-ir-sum: {verdict} {rail}: top {drops[options.top][rail][0]:.3f}% + {partition} "
              f"{drops[partition][rail][0]:.3f}% = {total:.3f}%, limit {options.limit}%")

    if failures:
        print(f"check-ir-sum: FAIL worst rail {worst:.3f}%, limit {options.limit}%")
        sys.exit(1)
    print(f"check-ir-sum: PASS worst rail {worst:.3f}%, limit {options.limit}%")


if __name__ == "__main__":
    main()
