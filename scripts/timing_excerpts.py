#!/usr/bin/env python3
"""Write the worst setup and hold path of each mode and corner of a sign-off
run as a short excerpt: start, end, arrival, required and slack.

usage: timing_excerpts.py SIGNOFF_OUT LEVEL OUTPUT
"""
import pathlib
import re
import sys


def worst_path(report):
    text = report.read_text()
    best = None
    for block in text.split("Startpoint:")[1:]:
        found = re.search(r"(-?[\d.]+)\s+slack", block)
        if not found:
            continue
        slack = float(found.group(1))
        if best is None or slack < best[0]:
            best = (slack, "Startpoint:" + block[:block.find("\n", found.end()) + 1])
    if best is None:
        raise SystemExit(f"timing_excerpts: no path in {report}")
    keep = []
    for line in best[1].splitlines():
        if re.match(r"\s*(Startpoint|Endpoint|Path Type)", line) or re.search(
                r"data arrival time|data required time|slack", line):
            keep.append(line.rstrip())
    return keep


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    root = pathlib.Path(sys.argv[1]) / "timing"
    lines = [f"# Worst paths of {sys.argv[2]}, from {sys.argv[1]}/timing by scripts/timing_excerpts.py", ""]
    reports = sorted(root.glob("*/*/setup.rpt")) + sorted(root.glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"timing_excerpts: no reports under {root}")
    for report in reports:
        mode, corner = report.parts[-3], report.parts[-2]
        lines.append(f"## {mode} {corner} {report.stem}")
        lines.extend(worst_path(report))
        lines.append("")
    pathlib.Path(sys.argv[3]).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
