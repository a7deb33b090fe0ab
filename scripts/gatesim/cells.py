#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BLOCK = re.compile(r"^(module|primitive)\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^end\1\b", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)
TABLE_INSTANCE = re.compile(r"^(\s*)(altos_\w+)\s*\(", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")

# FOUR STATE
# The kit's tables update their output as soon as the clock edge is seen.
# A flop whose clock comes some delta cycles later through a clock gate or a
# tree buffer would take its neighbour's new value, so every storage output
# is delayed by this much.
OUTPUT_DELAY_NS = "0.02"


def model_files(folder):
    """The kit's Liberate models first, so dff.v's plain flops give way to the kit's own."""
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))
    return sorted(paths, key=lambda path: os.path.basename(path) in ("dff.v", "empty.v"))


def read_models(paths):
    models = {}
    primitives = {}
    dropped = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name, body, block = match.group(1), match.group(2), match.group(4), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, block)
                continue
            if name in models:
                dropped.append(f"{name} ({os.path.basename(path)})")
                continue
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for port in re.split(r"\s*,\s*", names.strip()):
                    directions[port] = direction
            models[name] = (block, directions, os.path.basename(path))
    return models, primitives, dropped


def without_timing(block):
    """The model without its timing checks, with the inputs that $setuphold would delay tied through."""
    if "// Timing" not in block:
        return block
    head, _, rest = block.partition("// Timing")
    end = rest.find("endspecify")
    tail = rest[end + len("endspecify"):] if end >= 0 else rest
    declared = head.split("// Function")[0]
    inputs = re.findall(r"\bdelayed_(\w+?)\b(?=\s*[,;])", declared)
    ties = "".join(f"\tassign delayed_{name} = {name};\n" for name in inputs)
    return head + ties + tail


def named_tables(block):
    count = [0]

    def name(match):
        count[0] += 1
        return f"{match.group(1)}{match.group(2)} table_{count[0]} ("

    return TABLE_INSTANCE.sub(name, block)


def wrapper(cell, base, directions, storage):
    ports = list(directions)
    lines = [f"module {cell} ({', '.join(ports)});" if ports else f"module {cell};"]
    for port in ports:
        lines.append(f"  {directions[port]} {port};")
    connections = []
    for port in ports:
        if storage and directions[port] == "output":
            lines.append(f"  wire {port}_model;")
            lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_model;")
            connections.append(f".{port}({port}_model)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_model model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="modules modelled elsewhere")
    parser.add_argument("--states", choices=["four", "two"], required=True)
    parser.add_argument("--tables", help="two-state stand-ins for the table primitives")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    models, primitives, dropped = read_models(model_files(arguments.models))
    if not models:
        print("FAIL cells: no model read")
        return 1

    try:
        design = netlist.read(arguments.netlists)
    except (netlist.NetlistError, IndexError, ValueError) as error:
        print(f"FAIL cells: netlist unreadable: {error}")
        return 1

    used = {}
    for module in design.values():
        for instance in module.instances:
            used[instance.cell] = used.get(instance.cell, 0) + 1

    missing = []
    covered = {}
    for cell in sorted(used):
        if cell in design or cell in arguments.extra:
            continue
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in models:
            missing.append(f"{cell} ({used[cell]})")
            continue
        covered[cell] = base
    if missing:
        print(f"FAIL cells: {len(missing)} cells have no model: {' '.join(missing)}")
        return 1

    text = ["// Written by scripts/gatesim/cells.py", "`timescale 1ns/1ps", ""]
    bases = sorted(set(covered.values()))
    tables = sorted({name for base in bases for name in re.findall(r"\b(altos_\w+)\s*\(", models[base][0])})
    if arguments.states == "four":
        for name in tables:
            text += [primitives[name], ""]
        for base in bases:
            block = models[base][0]
            text += [re.sub(rf"^module\s+{base}\b", f"module {base}_model", block, flags=re.M), ""]
        for cell, base in sorted(covered.items()):
            directions = models[base][1]
            storage = bool(STORAGE.match(cell)) and "GCLK" not in directions
            text += [wrapper(cell, base, directions, storage), ""]
    else:
        with open(arguments.tables) as handle:
            stand_ins = handle.read()
        lacking = [name for name in tables if not re.search(rf"^module\s+{name}\b", stand_ins, re.M)]
        if lacking:
            print(f"FAIL cells: no two-state stand-in for {' '.join(lacking)}")
            return 1
        text += [stand_ins, ""]
        for cell, base in sorted(covered.items()):
            block = named_tables(without_timing(models[base][0]))
            text += [re.sub(rf"^module\s+{base}\b", f"module {cell}", block, flags=re.M), ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))

    instances = sum(used[cell] for cell in covered)
    renamed = sum(1 for cell, base in covered.items() if cell != base)
    print(f"cells: {len(covered)} cell types and {instances} instances in {' '.join(sorted(design))}, every one modelled by the kit; "
          f"{renamed} LVT and SLVT types take their RVT model; {' '.join(tables)} "
          + (f"as the kit's tables, storage outputs {OUTPUT_DELAY_NS} ns after the edge" if arguments.states == "four"
             else "by two-state stand-ins"))
    if dropped:
        print(f"cells: the kit's Liberate models are taken over {', '.join(dropped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
