#!/usr/bin/env python3
# Small stand-in views for the hand-off case

import os
import sys

import klayout.db as db

root = sys.argv[1]
partitions = {"ipt_port": (186000, 70200, 4), "ipt_rtab": (89154, 90720, 1)}


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def gds(path, name, parts):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(19, 0)
    cells = {}
    for part, (width, height, count) in parts.items():
        cells[part] = layout.create_cell(part)
        cells[part].shapes(layer).insert(db.Box(0, 0, width, height))
    if name not in cells:
        top = layout.create_cell(name)
        y = 0
        for part, (width, height, count) in parts.items():
            for index in range(count):
                top.insert(db.CellInstArray(cells[part].cell_index(), db.Trans(db.Point(6480, y))))
                y += height + 5400
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)


# Write the flow's views of each level
for level in list(partitions) + ["bonefish_ipt"]:
    flow = os.path.join(root, "flow", level)
    for ext in ("odb", "def", "v", "spef"):
        write(f"{flow}/6_final.{ext}", f"{level} 6_final.{ext} stand-in\n")
    if level in partitions:
        gds(f"{flow}/6_final.gds", level, {level: partitions[level]})
        for name in (f"{level}.lef", f"{level}_ss.lib", f"{level}_tt.lib", f"{level}_ff.lib", f"{level}_ss_clock.txt"):
            write(f"{flow}/abstract/{name}", f"{level} {name} stand-in\n")
    else:
        gds(f"{flow}/6_final.gds", level, partitions)

# Write each sign-off run, whose database is a copy of the flow's
for level in list(partitions) + ["bonefish_ipt"]:
    run = os.path.join(root, "signoff", level)
    write(f"{run}/layout/final.v", f"{level} final.v stand-in\n")
    write(f"{run}/layout/final.odb", f"{level} 6_final.odb stand-in\n")
    for corner in ("SS", "TT", "FF"):
        write(f"{run}/parasitics/{corner}.spef", f"{level} {corner}.spef stand-in\n")

# Write the flat timing reports
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        write(f"{root}/checks/flat/{mode}_{corner}.tsv", f"{mode} {corner} stand-in\n")
write(f"{root}/checks/flat/boundary_slack.tcl", "# stand-in\n")
print(f"handoff case: stand-in views in {root}")
