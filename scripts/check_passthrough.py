#!/usr/bin/env python3
"""Hold the pass-through of the top's netlist to exactly two flop stages on clk_pt in each direction."""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# ASAP7 pin names of the sequential cells. A scan input or enable is not a
# functional path, and a set or reset pin is not data.
DATA_PIN = "D"
SCAN_PINS = {"SI", "SE"}
CLOCK_PIN = "CLK"
ASYNC_PINS = {"SETN", "RESETN"}

# Inputs that may reach a pass-through output besides its own input: the
# reset, which clears the valids and credits and gates them at the port, and
# test_mode, which bypasses the reset synchronizer. The synchronizer's own
# flops (the only ones with an asynchronous clear) count as the reset when
# they run on the pass-through clock.
RESET_SOURCES = {"rst_pt_n", "test_mode"}

# Only the kit's standard cells are traced through. A path that reaches a
# macro (a bank) or a cell without Liberty stops there and fails.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

STAGES = 2
failures = 0


def report(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")


def finish():
    if failures:
        print(f"check_passthrough: FAIL ({failures})")
        sys.exit(1)
    print("check_passthrough: PASS")
    sys.exit(0)


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def flops(count):
    return f"{count} flop" + ("" if count == 1 else "s")


def sequential_cells(liberty_files):
    """Names of the Liberty cells that hold state (flops, latches, clock gates)."""
    found = set()
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", chunk):
                found.add(name)
    return found


def read_netlist(netlist, top, liberty_files, blackboxes):
    commands = [f"read_liberty -lib {path}" for path in liberty_files]
    commands += [f"read_verilog -lib {path}" for path in blackboxes]
    with tempfile.TemporaryDirectory(prefix="check_passthrough.") as scratch:
        output = os.path.join(scratch, "netlist.json")
        commands += [f"read_verilog {netlist}", f"write_json {output}"]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(output):
            report(False, "inputs", f"yosys could not read {netlist}: {(result.stderr or result.stdout).strip()[-400:]}")
            finish()
        with open(output) as stream:
            design = json.load(stream)
    if top not in design["modules"]:
        report(False, "inputs", f"{netlist} holds no module {top}")
        finish()
    return design["modules"][top]


class Graph:
    """Drivers and loads of every bit of the flat top."""

    def __init__(self, module, sequential):
        self.sequential = sequential
        self.cells = module["cells"]
        self.port_bit = {}
        self.bit_names = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bit[label] = bit
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.outputs[bit].append(label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            for pin, bits in cell["connections"].items():
                way = directions.get(pin) if directions else None
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if way == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def kind(self, cell):
        entry = self.cells[cell]
        if not entry.get("port_directions") or not STANDARD_CELL.search(entry["type"]):
            return "unknown"
        return "sequential" if entry["type"] in self.sequential else "combinational"

    def scan_only(self, cell):
        """True for a lock-up latch or flop whose outputs feed only scan inputs and scan outputs."""
        for _, bits in self.pins(cell, "output"):
            for bit in bits:
                if any("scan_out" not in port for port in self.outputs.get(bit, [])):
                    return False
                if any(pin not in SCAN_PINS for _, pin in self.loads.get(bit, [])):
                    return False
        return True

    def pins(self, cell, way):
        entry = self.cells[cell]
        return [(pin, bits) for pin, bits in entry["connections"].items() if entry["port_directions"].get(pin) == way]

    def forward(self, start):
        """Every (output port, flops passed) that start reaches, the flops of each stage, and what it must not reach."""
        reached, stages, stray = set(), defaultdict(set), set()
        todo, seen = [(self.port_bit[start], 0)], set()
        while todo:
            bit, depth = todo.pop()
            if (bit, depth) in seen:
                continue
            seen.add((bit, depth))
            for port in self.outputs.get(bit, []):
                reached.add((port, depth))
            for cell, pin in self.loads.get(bit, []):
                kind = self.kind(cell)
                if kind == "unknown":
                    stray.add(f"{cell}/{pin} of {self.cells[cell]['type']}")
                elif kind == "combinational":
                    for _, bits in self.pins(cell, "output"):
                        todo += [(out, depth) for out in bits if not isinstance(out, str)]
                elif pin in SCAN_PINS or (pin == DATA_PIN and self.scan_only(cell)):
                    continue
                elif pin != DATA_PIN:
                    stray.add(f"{cell}/{pin}")
                elif depth == STAGES:
                    stray.add(f"a third flop {cell}")
                else:
                    stages[depth + 1].add(cell)
                    for _, bits in self.pins(cell, "output"):
                        todo += [(out, depth + 1) for out in bits if not isinstance(out, str)]
        return reached, stages, stray

    def backward(self, port):
        """Every (source, flops passed) that feeds the output port through data pins, and the flops passed."""
        sources, passed = set(), set()
        todo, seen = [(self.port_bit[port], 0)], set()
        while todo:
            bit, depth = todo.pop()
            if (bit, depth) in seen:
                continue
            seen.add((bit, depth))
            if isinstance(bit, str):
                continue
            driver = self.driver.get(bit)
            if driver is None:
                sources.add(("an undriven net", depth))
            elif driver[0] == "port":
                sources.add((driver[1], depth))
            else:
                cell = driver[1]
                kind = self.kind(cell)
                if kind == "unknown":
                    sources.add((f"{cell} of {self.cells[cell]['type']}", depth))
                elif kind == "combinational":
                    for _, bits in self.pins(cell, "input"):
                        todo += [(one, depth) for one in bits]
                elif ASYNC_PINS & set(self.cells[cell]["connections"]):
                    sources.add((f"reset synchronizer {cell}", depth))
                elif depth < STAGES + 1:
                    data = self.cells[cell]["connections"].get(DATA_PIN)
                    if data is None:
                        sources.add((f"{cell}, a {self.cells[cell]['type']} without {DATA_PIN}", depth))
                    else:
                        passed.add(cell)
                        todo += [(one, depth + 1) for one in data]
                else:
                    sources.add((f"flops beyond {STAGES} stages", depth))
        return sources, passed

    def clock_sources(self, cell):
        """The input ports that the flop's clock pin traces back to through the tree."""
        found = set()
        todo, seen = list(self.cells[cell]["connections"].get(CLOCK_PIN, [])), set()
        while todo:
            bit = todo.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                found.add("an undriven net")
            elif driver[0] == "port":
                found.add(driver[1])
            elif self.kind(driver[1]) == "combinational":
                for _, bits in self.pins(driver[1], "input"):
                    todo += bits
            elif driver[1] in self.cells and self.cells[driver[1]]["connections"].get(CLOCK_PIN):
                todo += self.cells[driver[1]]["connections"][CLOCK_PIN]
            else:
                found.add(driver[1])
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="jre_top")
    parser.add_argument("--clock", default="clk_pt")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[], help="netlists whose modules are read for their ports only")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.liberty + arguments.blackbox:
        if not os.path.isfile(path):
            report(False, "inputs", f"missing {path}")
    if failures:
        finish()

    sequential = sequential_cells(arguments.liberty)
    if not sequential:
        report(False, "inputs", "the Liberty files name no flop")
        finish()
    module = read_netlist(arguments.netlist, arguments.top, arguments.liberty, arguments.blackbox)
    graph = Graph(module, sequential)

    # PAIRS
    # ptn_X enters and pts_X leaves, except the credit, which enters south
    # (pts_credit) and leaves north (ptn_credit).
    pairs = {}
    for name, port in module["ports"].items():
        if port["direction"] != "input" or not re.match(r"pt[ns]_", name):
            continue
        partner = ("pts_" if name.startswith("ptn_") else "ptn_") + name[4:]
        other = module["ports"].get(partner)
        if other is None or other["direction"] != "output" or len(other["bits"]) != len(port["bits"]):
            report(False, f"ports/{name}", f"no output {partner} of {len(port['bits'])} bits")
            continue
        pairs[name] = partner
    if not pairs:
        report(False, "ports", f"{arguments.top} has no pass-through input")
        finish()
    if not any(name.startswith("pts_") for name in pairs):
        report(False, "ports", "no credit input on the south side")

    for name, partner in sorted(pairs.items()):
        width = len(module["ports"][name]["bits"])
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        targets = [partner] if width == 1 else [f"{partner}[{index}]" for index in range(width)]

        # FORWARD
        # Each input bit reaches its own output bit after exactly two flops,
        # and no other output, pin or flop.
        wrong = []
        for start, target in zip(bits, targets):
            reached, stages, stray = graph.forward(start)
            if reached != {(target, STAGES)}:
                found = ", ".join(f"{port} after {flops(depth)}" for port, depth in sorted(reached)) or "no output"
                wrong.append(f"{start} reaches {found}")
            elif not stages[1] or not stages[2]:
                wrong.append(f"{start} has an empty stage")
            if stray:
                wrong.append(f"{start} also reaches {some(stray, 2)}")
        text = f"{width - len({entry.split()[0] for entry in wrong})} of {width} bits reach {partner} through exactly {flops(STAGES)}"
        report(not wrong, f"stages/{name}", text + (f"; {some(wrong, 3)}" if wrong else ""))

        # BACKWARD
        # Each output bit is fed by its own input bit alone, after two flops,
        # and otherwise only by the reset, test_mode and constants.
        wrong, staged = [], set()
        for start, target in zip(bits, targets):
            sources, passed = graph.backward(target)
            staged |= passed
            for source, depth in sources:
                if source == start and depth == STAGES:
                    continue
                if source in RESET_SOURCES:
                    continue
                if source.startswith("reset synchronizer ") and graph.clock_sources(source.split()[-1]) == {arguments.clock}:
                    continue
                wrong.append(f"{target} from {source} after {flops(depth)}")
        text = f"every bit of {partner} is fed by its own {name} bit alone, besides the reset"
        report(not wrong, f"sources/{partner}", text if not wrong else f"{len(wrong)} other sources: {some(wrong, 3)}")

        # CLOCK
        # Every flop between the input and the output runs on clk_pt.
        wrong = [f"{cell} on {some(graph.clock_sources(cell), 2) or 'nothing'}" for cell in sorted(staged)
                 if graph.clock_sources(cell) != {arguments.clock}]
        text = f"{len(staged)} stage flops, all on {arguments.clock}"
        if wrong:
            text = f"{len(wrong)} of {len(staged)} stage flops not on {arguments.clock}: {some(wrong, 3)}"
        report(bool(staged) and not wrong, f"clock/{name}", text)

    finish()


if __name__ == "__main__":
    main()
