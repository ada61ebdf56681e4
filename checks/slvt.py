#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)


def fail(message):
    print(f"check-slvt: {message}")
    print("check-slvt: FAIL (could not run)")
    sys.exit(2)


# Count instances by master in one netlist
def count_masters(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, expected one")
    counts = {}
    body = text.split("endmodule")[0]
    body = body[body.index(";") + 1:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return modules[0], counts


# Split counts into SLVT, other standard cells and other masters
def standard_cells(counts):
    slvt = 0
    total = 0
    others = {}
    for master, count in counts.items():
        if PHYSICAL_ONLY.match(master):
            continue
        if STANDARD_CELL.search(master):
            total += count
            if master.endswith("_SL"):
                slvt += count
        else:
            others[master] = count
    return slvt, total, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="path pattern with {level}")
    parser.add_argument("--top", default="bonefish_ipt")
    parser.add_argument("--partitions", nargs="+", default=["ipt_port", "ipt_rtab"])
    parser.add_argument("--srams", nargs="*", default=["fakeregfile_128x64", "fakeram7_256x32", "fakeram_256x128"])
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--dev", action="store_true")
    options = parser.parse_args()

    # Count each level in its own netlist
    levels = {}
    for level in [*options.partitions, options.top]:
        path = Path(options.netlist.format(level=level))
        print(f"check-slvt: reading {path}")
        module, counts = count_masters(path)
        if module != level:
            fail(f"{path} defines {module}, expected {level}")
        slvt, total, others = standard_cells(counts)
        unknown = {master: count for master, count in others.items() if master not in options.srams + options.partitions}
        if unknown:
            fail(f"{path}: instances of unknown masters {sorted(unknown)}")
        if total == 0:
            fail(f"{path}: no standard cells")
        levels[level] = (slvt, total, others)

    # Judge each level and the tile with every partition copy counted
    failures = 0
    rows = []
    for level, (slvt, total, others) in levels.items():
        rows.append((level, slvt, total))
    top_slvt, top_total, top_others = levels[options.top]
    tile_slvt, tile_total = top_slvt, top_total
    for partition in options.partitions:
        copies = top_others.get(partition, 0)
        if copies == 0:
            fail(f"{options.top} instantiates no {partition}")
        print(f"check-slvt: {options.top} holds {copies} x {partition}")
        tile_slvt += copies * levels[partition][0]
        tile_total += copies * levels[partition][1]
    rows.append(("tile", tile_slvt, tile_total))
    worst = 0.0
    for name, slvt, total in rows:
        share = 100.0 * slvt / total
        worst = max(worst, share)
        verdict = "ok  " if share <= options.limit else "fail"
        if share > options.limit:
            failures += 1
        print(f"check-slvt: {verdict} {name:14s} {slvt:7d} SLVT of {total:7d} cells, {share:5.2f}%")

    if failures:
        print(f"check-slvt: FAIL worst {worst:.2f}% SLVT, limit {options.limit:.0f}%")
        sys.exit(1)
    if options.dev:
        print(f"check-slvt: DEV (placed netlists, not a pass) worst {worst:.2f}% SLVT, limit {options.limit:.0f}%")
    else:
        print(f"check-slvt: PASS worst {worst:.2f}% SLVT, limit {options.limit:.0f}%")


if __name__ == "__main__":
    main()
