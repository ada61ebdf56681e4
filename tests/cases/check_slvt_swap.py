#!/usr/bin/env python3
# SLVT swap case

import re
import sys
from pathlib import Path

# Copy each level's netlist and move every third port cell to SLVT
source, destination = sys.argv[1], sys.argv[2]
for level in ("ipt_port", "ipt_rtab", "bonefish_ipt"):
    text = Path(source.format(level=level)).read_text()
    if level == "ipt_port":
        count = 0

        def swap(match):
            global count
            count += 1
            return match.group(1) + ("_SL" if count % 3 == 0 else match.group(2))

        text = re.sub(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t)(_R|_L)(?=\s)", swap, text, flags=re.M)
        print(f"slvt case: moved {count // 3} of {count} port cells to SLVT")
    target = Path(destination.format(level=level))
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
