#!/usr/bin/env python3
import argparse
import gzip
import re
import statistics
import sys

CORNERS = ("slow", "typical", "fast")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def operating_point(text):
    voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.eE+]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*([-\d.eE+]+)", text)
    if not voltage or not temperature:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


# The first entry of each clock-to-output table, the delay at the smallest load.
def clock_to_output(text):
    delays = []
    for arc in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([-\d.eE+]+)", arc.group(1), re.S):
            delays.append(float(table.group(1)))
    return delays


def main():
    parser = argparse.ArgumentParser(description="operating point and clock-to-output order of a level's Liberty views")
    parser.add_argument("--level", required=True, help="jre_bank or jre_top, for the report lines")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"the level's {corner} view")
        parser.add_argument(f"--kit-{corner}", required=True, help=f"a kit Liberty file of the {corner} corner")
    arguments = parser.parse_args()

    level = arguments.level
    failures = 0
    means = {}
    for corner in CORNERS:
        view = getattr(arguments, corner)
        kit = getattr(arguments, f"kit_{corner}")
        try:
            text = read_text(view)
            kit_point = operating_point(read_text(kit))
        except (OSError, EOFError) as error:
            print(f"FAIL liberty/{level}/{corner}: unreadable: {error}")
            failures += 1
            continue
        point = operating_point(text)
        if point is None or kit_point is None or point != kit_point:
            print(f"FAIL liberty/{level}/{corner}/operating_point: {view} at {point}, "
                  f"the kit's {corner} corner at {kit_point}")
            failures += 1
        else:
            print(f"PASS liberty/{level}/{corner}/operating_point: {point[0]} V, {point[1]} C as the kit's {corner} corner")
        delays = clock_to_output(text)
        if not delays:
            print(f"FAIL liberty/{level}/{corner}/arcs: no clock-to-output arc in {view}")
            failures += 1
            continue
        means[corner] = statistics.mean(delays)
        print(f"PASS liberty/{level}/{corner}/arcs: {len(delays)} clock-to-output tables, "
              f"mean {means[corner]:.1f} ps at the smallest load")

    # A view written with another corner's Liberty loaded gives itself away
    # by clock-to-output times out of order.
    if len(means) == len(CORNERS):
        ordered = means["fast"] < means["typical"] < means["slow"]
        verdict = "PASS" if ordered else "FAIL"
        failures += 0 if ordered else 1
        print(f"{verdict} liberty/{level}/order: clock-to-output fast {means['fast']:.1f}, typical {means['typical']:.1f}, "
              f"slow {means['slow']:.1f} ps")

    print(f"liberty_corners {level}: {'FAIL (' + str(failures) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
