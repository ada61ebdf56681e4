#!/usr/bin/env python3
# Tile hand-off views

import argparse
import collections
import hashlib
import os
import shutil
import subprocess
import sys

PARTITIONS = ("ipt_port", "ipt_rtab")
TOP = "bonefish_ipt"
LEVELS = PARTITIONS + (TOP,)
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FLAT_CORNERS = ("SS", "FF")
PARTITION_COUNT = {"ipt_port": 4, "ipt_rtab": 1}
SRAM_ESTIMATE = "estimate: SRAM timing from the kit's typical-only models"

View = collections.namedtuple("View", "dest source kind level stamp key")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def read_stamp(path):
    if not os.path.isfile(path):
        return None
    stamp = {"files": {}, "path": path}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "file" and len(fields) >= 3:
                stamp["files"][fields[1]] = fields[2]
            elif len(fields) >= 2:
                stamp[fields[0]] = fields[1]
    return stamp


parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True)
parser.add_argument("--signoff", action="append", default=[], help="LEVEL=DIR of the level's sign-off run")
parser.add_argument("--checks", required=True)
parser.add_argument("--run", action="append", default=[], help="LEVEL=RUN")
parser.add_argument("--sources", required=True, help="tracked paths that two commits must share")
parser.add_argument("--out", required=True)
args = parser.parse_args()

signoff = dict(item.split("=", 1) for item in args.signoff)
runs = dict(item.split("=", 1) for item in args.run if item.split("=", 1)[1])
problems = []

# Name the run of each level
for level in LEVELS:
    if level not in runs:
        suffix = os.path.basename(os.path.normpath(signoff[level])).rpartition("_")[2]
        if suffix[:1] == "L" and suffix[1:].isdigit():
            runs[level] = f"L-{suffix[1:]}"
        else:
            runs[level] = "-"
            problems.append(f"no run named for {level}: give it in HANDOFF_RUNS (for example {level}=L-27)")

# List the views
flow = args.flow
views = []
for level in PARTITIONS:
    abstract = os.path.join(flow, level, "abstract")
    views.append(View(f"{level}/{level}.lef", f"{abstract}/{level}.lef", "lef", level, f"{abstract}/commit", f"{level}.lef"))
    for corner in CORNERS:
        name = f"{level}_{corner.lower()}.lib"
        views.append(View(f"{level}/{name}", f"{abstract}/{name}", "lib", level, f"{abstract}/commit", name))
for level in LEVELS:
    run = signoff[level]
    views.append(View(f"{level}/{level}.v", f"{run}/layout/final.v", "netlist", level, None, None))
    for corner in CORNERS:
        views.append(View(f"{level}/{level}_{corner}.spef", f"{run}/parasitics/{corner}.spef", "spef", level, None, None))
views.append(View(f"{TOP}/{TOP}.gds", f"{flow}/{TOP}/6_final.gds", "gds", TOP, f"{flow}/{TOP}/6_gds.commit", "6_final.gds"))
views.append(View(f"{TOP}/{TOP}.def", f"{flow}/{TOP}/6_final.def", "def", TOP, f"{flow}/{TOP}/6_final.commit", "6_final.def"))
flat = os.path.join(args.checks, "flat")
for mode in MODES:
    for corner in FLAT_CORNERS:
        name = f"{mode}_{corner}.tsv"
        views.append(View(f"flat/{name}", f"{flat}/{name}", "flat", TOP, f"{flat}/commit", name))
views.append(View("flat/boundary_slack.tcl", f"{flat}/boundary_slack.tcl", "flat", TOP, f"{flat}/commit", "boundary_slack.tcl"))

# Copy each view
if os.path.isdir(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
rows = collections.OrderedDict()
for view in views:
    row = {"status": "ok", "bytes": "-", "sha256": "-", "commit": "-", "run": runs[view.level], "source": view.source,
           "note": "", "view": view}
    if view.kind == "flat":
        row["run"] = f"flat timing on {runs[TOP]}"
    if view.kind in ("lib", "flat"):
        row["note"] = SRAM_ESTIMATE
    rows[view.dest] = row
    if not os.path.isfile(view.source):
        row["status"] = "missing"
        problems.append(f"{view.dest}: {view.source} is missing")
        continue
    if os.path.getsize(view.source) == 0:
        row["status"] = "empty"
        problems.append(f"{view.dest}: {view.source} is empty")
        continue
    dest = os.path.join(args.out, view.dest)
    os.makedirs(os.path.dirname(dest), exist_ok=True)
    shutil.copyfile(view.source, dest)
    row["bytes"] = str(os.path.getsize(dest))
    row["sha256"] = sha256(dest)
    print(f"handoff: copied {view.dest} ({int(row['bytes']) / 1e6:.1f} MB)")


def mark(row, status, note):
    if row["status"] == "ok":
        row["status"] = status
    row["note"] = "; ".join(part for part in (row["note"], note) if part)
    problems.append(f"{row['view'].dest}: {note}")


# Take each view's commit from the stamp written with it
stamps = {}
for dest, row in rows.items():
    view = row["view"]
    if view.stamp is None or row["status"] != "ok":
        continue
    stamp = stamps.setdefault(view.stamp, read_stamp(view.stamp))
    if stamp is None:
        mark(row, "no stamp", f"{view.stamp} is missing, so nothing records the commit that built it")
        continue
    row["commit"] = stamp.get("commit", "unknown")
    if row["commit"] == "unknown":
        mark(row, "no stamp", f"{view.stamp} names no commit")
    if stamp["files"].get(view.key) != row["sha256"]:
        mark(row, "changed", f"differs from the file that {view.stamp} recorded")
    if stamp.get("modified"):
        mark(row, "uncommitted", f"built with uncommitted edits to {stamp['modified']}")

# Tie sign-off views to the stamped final database
final_stamps = {level: read_stamp(f"{flow}/{level}/6_final.commit") for level in LEVELS}
odb_hashes = {}
for level in LEVELS:
    odb = f"{signoff[level]}/layout/final.odb"
    odb_hashes[level] = sha256(odb) if os.path.isfile(odb) else None
for dest, row in rows.items():
    view = row["view"]
    if view.kind not in ("netlist", "spef") or row["status"] != "ok":
        continue
    stamp = final_stamps[view.level]
    if odb_hashes[view.level] is None:
        mark(row, "no stamp", f"{signoff[view.level]}/layout/final.odb is missing, so the run's database is unknown")
    elif stamp is None:
        mark(row, "no stamp", f"{flow}/{view.level}/6_final.commit is missing, so nothing records the commit that built the database")
    elif stamp["files"].get("6_final.odb") != odb_hashes[view.level]:
        mark(row, "other database", f"the sign-off run read a database other than the one {flow}/{view.level}/6_final.commit recorded")
    else:
        row["commit"] = stamp.get("commit", "unknown")
        if row["commit"] == "unknown":
            mark(row, "no stamp", f"{flow}/{view.level}/6_final.commit names no commit")
        if stamp.get("modified"):
            mark(row, "uncommitted", f"built with uncommitted edits to {stamp['modified']}")

# Check that each level was built on the delivered views below it
abstract_stamps = {level: read_stamp(f"{flow}/{level}/abstract/commit") for level in PARTITIONS}
for level in PARTITIONS:
    lef_row = rows[f"{level}/{level}.lef"]
    stamp = abstract_stamps[level]
    final = final_stamps[level]
    if stamp and final and stamp["files"].get("source.odb") != final["files"].get("6_final.odb"):
        mark(lef_row, "other database", f"the abstract was not written from the final database of {level}")
    top = final_stamps[TOP]
    if top:
        for name in (f"{level}.lef", f"{level}_ss.lib", f"{level}_ff.lib"):
            row = rows[f"{level}/{name}"]
            if row["status"] == "ok" and top["files"].get(f"used.{name}") != row["sha256"]:
                mark(row, "other view", f"the tile's final stage used another {name}")
    gds = read_stamp(f"{flow}/{TOP}/6_gds.commit")
    merged = f"{flow}/{level}/6_final.gds"
    if gds and os.path.isfile(merged) and gds["files"].get(f"merged.{level}.gds") != sha256(merged):
        mark(rows[f"{TOP}/{TOP}.gds"], "other view", f"the tile's GDS merged another GDS of {level} than {merged}")

# Check that flat timing read the delivered netlists and parasitics
flat_stamp = read_stamp(f"{flat}/commit")
if flat_stamp:
    for level in LEVELS:
        wanted = {f"netlist.{level}": rows[f"{level}/{level}.v"]["sha256"]}
        for corner in FLAT_CORNERS:
            wanted[f"spef.{level}.{corner}"] = rows[f"{level}/{level}_{corner}.spef"]["sha256"]
        for key, digest in wanted.items():
            if flat_stamp["files"].get(key) != digest:
                mark(rows["flat/func_SS.tsv"], "other view", f"flat timing read another {key.replace('.', ' ')} than the one delivered")

# Find the commit that the views share
commits = collections.Counter(row["commit"] for row in rows.values() if row["commit"] not in ("-", "unknown"))
reference = rows[f"{TOP}/{TOP}.gds"]["commit"]
if reference in ("-", "unknown"):
    reference = commits.most_common(1)[0][0] if commits else None
sources = args.sources.split()
for commit in sorted(commits):
    if commit == reference:
        continue
    if git("cat-file", "-e", f"{commit}^{{commit}}") is None:
        for row in rows.values():
            if row["commit"] == commit:
                mark(row, "other commit", f"commit {commit[:12]} is not in this repository")
        continue
    changed = git("diff", "--name-only", commit, reference, "--", *sources)
    if changed:
        files = changed.split()
        listed = " ".join(files[:4]) + (f" and {len(files) - 4} more" if len(files) > 4 else "")
        for row in rows.values():
            if row["commit"] == commit:
                mark(row, "other commit", f"built at {commit[:12]}, whose sources differ from {reference[:12]} in {listed}")

# Check that the tile's GDS holds the partitions' layout
gds_row = rows[f"{TOP}/{TOP}.gds"]
gds_path = os.path.join(args.out, gds_row["view"].dest)
try:
    import klayout.db as db
except ImportError:
    db = None
if os.path.isfile(gds_path) and db is None:
    mark(gds_row, "unchecked", "KLayout's Python module is missing, so the merged partitions were not checked")
elif os.path.isfile(gds_path):
    print(f"handoff: reading {gds_row['view'].dest} in KLayout")
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(TOP)
    placed = collections.Counter(layout.cell(inst.cell_index).name for inst in top.each_inst()) if top else {}
    found = []
    for level in PARTITIONS:
        cell = layout.cell(level)
        if top is None:
            mark(gds_row, "no partitions", f"the GDS has no cell {TOP}")
            break
        if cell is None or cell.is_ghost_cell() or cell.is_empty():
            mark(gds_row, "no partitions", f"the GDS holds only a reference to {level}, not its layout")
        elif placed[level] != PARTITION_COUNT[level]:
            mark(gds_row, "no partitions", f"the GDS places {placed[level]} of {level}, not {PARTITION_COUNT[level]}")
        else:
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            found.append(f"{level} x{placed[level]} with {shapes} shapes")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        gds_row["note"] = "; ".join(part for part in (gds_row["note"], f"cells without layout: {' '.join(ghosts)}") if part)
    print(f"handoff: GDS holds {', '.join(found) or 'no partition layout'}")

# Write the constraints of the shared commit
if reference:
    print(f"handoff: constraints and budgets from commit {reference[:12]}")
sdc_files = [(f"sdc/{level}.sdc", f"flow/sdc/{level}.sdc") for level in LEVELS] + [("flow/budgets.tcl", "flow/budgets.tcl")]
for dest, source in sdc_files:
    text = git("show", f"{reference}:{source}") if reference else None
    commit = reference
    if text is None:
        commit = "worktree"
        text = open(source).read().rstrip("\n") if os.path.isfile(source) else None
    path = os.path.join(args.out, dest)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    row = {"status": "ok", "bytes": "-", "sha256": "-", "commit": commit or "-", "run": "-",
           "source": f"{source} at {commit[:12] if reference and commit == reference else 'the work tree'}", "note": "",
           "view": View(dest, source, "sdc", TOP, None, None)}
    rows[dest] = row
    if text is None:
        mark(row, "missing", f"{source} is missing")
        continue
    with open(path, "w") as handle:
        handle.write(text + "\n")
    if commit == "worktree":
        mark(row, "other commit", "taken from the work tree, since the views share no commit")
for level in LEVELS:
    for mode in MODES:
        dest = f"sdc/{level}_{mode}.sdc"
        with open(os.path.join(args.out, dest), "w") as handle:
            handle.write(f"# {level} constraints, {mode} mode\n\n"
                         f"set ::mode {mode}\n"
                         f"source [file join [file dirname [file normalize [info script]]] {level}.sdc]\n")
        rows[dest] = {"status": "ok", "bytes": "-", "sha256": "-", "commit": reference or "-", "run": "-",
                      "source": f"written by handoff/handoff.py for sdc/{level}.sdc", "note": "",
                      "view": View(dest, None, "sdc", TOP, None, None)}
for dest, row in rows.items():
    path = os.path.join(args.out, dest)
    if row["view"].kind == "sdc" and os.path.isfile(path):
        row["bytes"] = str(os.path.getsize(path))
        row["sha256"] = sha256(path)

# Write the manifest
manifest = os.path.join(args.out, "MANIFEST.tsv")
with open(manifest, "w") as handle:
    handle.write("file\tstatus\tbytes\tsha256\tcommit\trun\tsource\tnote\n")
    for dest, row in rows.items():
        handle.write("\t".join([dest, row["status"], row["bytes"], row["sha256"], row["commit"], row["run"],
                                row["source"] or "-", row["note"] or "-"]) + "\n")
print(f"handoff: wrote {manifest} with {len(rows)} files")

# Report the verdict
if problems:
    for problem in problems:
        print(f"handoff: FAIL {problem}")
    print(f"handoff: FAIL, {len(problems)} problems, see {manifest}")
    sys.exit(1)
print(f"handoff: PASS, {len(rows)} files from commit {reference[:12]}")
