#!/usr/bin/env python3
"""Copy a SPEF file with every resistance a hundred times larger."""

import re
import sys

source, target = sys.argv[1:3]
section = None
count = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*"):
            section = line.split()[0] if line.split() else None
        elif section == "*RES":
            fields = line.split()
            if len(fields) == 4:
                fields[3] = f"{float(fields[3]) * 100:g}"
                line = " ".join(fields) + "\n"
                count += 1
        writer.write(line)
if not count:
    sys.exit(f"spef_spoil: no resistance in {source}")
print(f"spef_spoil: {count} resistances scaled in {target}")
