#!/usr/bin/env python3
import argparse
import os

import klayout.db as kdb


def replace(path):
    if os.path.lexists(path):
        os.remove(path)
    return path


def main():
    parser = argparse.ArgumentParser(description="a spoiled copy of the hand-off views")
    parser.add_argument("--good", required=True, help="the hand-off folder")
    parser.add_argument("--bad", required=True, help="the copy to spoil, made here of links to the good views")
    parser.add_argument("--withdrawn", required=True, help="a folder for a Liberty view that names the withdrawn shape")
    arguments = parser.parse_args()
    good = os.path.abspath(arguments.good)
    bad = arguments.bad

    # LINKED COPY
    for root, subfolders, names in os.walk(good):
        target = os.path.join(bad, os.path.relpath(root, good))
        os.makedirs(target, exist_ok=True)
        for name in names:
            os.symlink(os.path.join(root, name), os.path.join(target, name))

    # LEF CUT SHORT
    with open(os.path.join(good, "jre_bank", "jre_bank.lef")) as stream:
        lines = stream.read().splitlines(keepends=True)
    with open(replace(os.path.join(bad, "jre_bank", "jre_bank.lef")), "w") as stream:
        stream.writelines(lines[:len(lines) // 2])

    # BANK GDS WITH AN EMPTY CELL
    layout = kdb.Layout()
    layout.dbu = 0.00025
    layout.create_cell("jre_bank")
    layout.write(replace(os.path.join(bad, "jre_bank", "jre_bank.gds")))

    # SDC NAMING A MISSING PORT
    with open(os.path.join(good, "jre_top", "jre_top_func.sdc")) as stream:
        text = stream.read()
    with open(replace(os.path.join(bad, "jre_top", "jre_top_func.sdc")), "w") as stream:
        stream.write(text + "set_input_delay 100 -clock [get_clocks clk_core] [get_ports s_axis_tuser]\n")

    # MISSING SPEF
    replace(os.path.join(bad, "jre_top", "jre_top_fast.spef"))

    # TOP LEF WITHOUT PIN VSS AND WITH M8 OPEN AT THE WEST EDGE
    with open(os.path.join(good, "jre_top", "jre_top.lef")) as stream:
        lines = stream.read().splitlines(keepends=True)
    kept = []
    in_pin = False
    in_obs = False
    layer = None
    removed = opened = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", "VSS"]:
            in_pin = True
        if in_pin:
            if words[:2] == ["END", "VSS"]:
                in_pin = False
                removed += 1
            continue
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == "M8" and words[:1] == ["RECT"]:
            words[1] = f"{float(words[1]) + 5.0:.3f}"
            line = "      " + " ".join(words) + "\n"
            opened += 1
        kept.append(line)
    if removed != 1 or opened != 1:
        raise SystemExit(f"spoil: the top's LEF has {removed} PIN VSS and {opened} M8 obstructions, not one of each")
    with open(replace(os.path.join(bad, "jre_top", "jre_top.lef")), "w") as stream:
        stream.writelines(kept)

    # TOP FAST LIBERTY WRITTEN AT THE SLOW CORNER
    with open(os.path.join(good, "jre_top", "jre_top_slow.lib")) as stream:
        text = stream.read()
    with open(replace(os.path.join(bad, "jre_top", "jre_top_fast.lib")), "w") as stream:
        stream.write(text)

    # LIBERTY NAMING THE WITHDRAWN SHAPE
    os.makedirs(arguments.withdrawn, exist_ok=True)
    with open(os.path.join(good, "jre_bank", "jre_bank_slow.lib")) as stream:
        text = stream.read().rstrip()
    if not text.endswith("}"):
        raise SystemExit("spoil: the slow Liberty view does not end its library group")
    with open(os.path.join(arguments.withdrawn, "jre_bank_slow.lib"), "w") as stream:
        stream.write(text[:-1] + '  cell ("fakeram_256x128") {\n    area : 1411.2;\n  }\n}\n')
    print(f"spoil: {bad} holds a cut bank LEF, an empty bank GDS, a func SDC with a missing port, no fast SPEF of the top, "
          f"a top LEF without VSS and with M8 open, and the top's slow Liberty as its fast one")


if __name__ == "__main__":
    main()
