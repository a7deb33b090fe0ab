#!/usr/bin/env python3
import argparse
import re
import sys


def parse(path, macro):
    size = None
    shapes = {}
    pins = {}
    section = None
    pin_name = None
    layer = None
    inside = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                section, pin_name = "pin", words[1]
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                numbers = [float(value) for value in words[1:5]]
                target = shapes if section == "obs" else pins
                target.setdefault(layer, []).append(tuple(numbers))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin_name:
                section = None
            elif words[0] == "END" and section == "obs" and len(words) == 1:
                section = None
    return size, shapes, pins


def open_cells(size, rectangles):
    width, height = size
    xs = sorted({0.0, width, *[x for r in rectangles for x in (r[0], r[2]) if 0 <= x <= width]})
    ys = sorted({0.0, height, *[y for r in rectangles for y in (r[1], r[3]) if 0 <= y <= height]})
    missing = []
    for left, right in zip(xs, xs[1:]):
        if right - left < 1e-6:
            continue
        for bottom, top in zip(ys, ys[1:]):
            if top - bottom < 1e-6:
                continue
            cx, cy = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rectangles):
                missing.append((left, bottom, right, top))
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--pin-edge", nargs="+", choices=["south", "north", "west", "east"], default=["south"],
                        help="the edges whose pins count as covered")
    args = parser.parse_args()

    try:
        size, shapes, pins = parse(args.lef, args.macro)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL abstract: {args.lef} cannot be read ({error})")
        return 1
    if size is None:
        print(f"FAIL abstract: no MACRO {args.macro} with a SIZE in {args.lef}")
        return 1

    # Pin shapes count as covered only on the pin edges
    width, height = size
    touches = {
        "south": lambda r: r[1] <= 1e-6,
        "north": lambda r: r[3] >= height - 1e-6,
        "west": lambda r: r[0] <= 1e-6,
        "east": lambda r: r[2] >= width - 1e-6,
    }

    def on_edge(rectangle):
        return any(touches[edge](rectangle) for edge in args.pin_edge)

    failed = 0
    for layer in args.layers:
        rectangles = list(shapes.get(layer, []))
        rectangles += [r for r in pins.get(layer, []) if on_edge(r)]
        missing = open_cells(size, rectangles)
        if missing:
            failed += 1
            area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in missing)
            widest = max(missing, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))
            print(f"FAIL abstract/{layer}: {len(missing)} open pieces, {area:.3f} um2 of the "
                  f"{width} x {height} um outline unblocked, the largest "
                  f"({widest[0]:.3f}, {widest[1]:.3f}) to ({widest[2]:.3f}, {widest[3]:.3f})")
        else:
            print(f"PASS abstract/{layer}: blocked over the whole {width} x {height} um outline")
    print(f"check_abstract {args.macro}: {f'FAIL ({failed})' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
