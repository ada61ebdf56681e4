#!/usr/bin/env python3
# Commit stamp of built views

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    return result.stdout.rstrip("\n") if result.returncode == 0 else None


parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True, help="tracked paths whose edits make a view uncommitted")
parser.add_argument("stamp")
parser.add_argument("files", nargs="+", help="PATH or NAME=PATH")
args = parser.parse_args()

# Name the commit and any uncommitted source edits
commit = git("rev-parse", "HEAD") or "unknown"
status = git("status", "--porcelain", "--untracked-files=no", "--", *args.sources.split())
modified = sorted(line[3:] for line in (status or "").splitlines())
if status is None:
    modified = ["(no git work tree)"]

lines = [
    f"commit\t{commit}",
    f"modified\t{' '.join(modified)}",
    f"made\t{datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ')}",
]

# Hash each view as written
for item in args.files:
    name, _, path = item.rpartition("=")
    name = name or os.path.basename(path)
    if not os.path.isfile(path):
        print(f"stamp: {path} is missing", file=sys.stderr)
        sys.exit(1)
    lines.append(f"file\t{name}\t{sha256(path)}\t{path}")

os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
with open(args.stamp + ".new", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(args.stamp + ".new", args.stamp)
print(f"stamp: {args.stamp} at {commit[:7]}" + (f", modified {' '.join(modified)}" if modified else ""))
