#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells  # noqa: E402
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
LATCH = re.compile(r"^(DLL|DHL)")
ANSI_PORT = re.compile(r"\b(input|output|inout)\b[^,;()]*?(\w+)\s*(?=[,)])")
SCAN_OUT = re.compile(r"(^|_)scan_out$")


class TraceError(Exception):
    def __init__(self, message, flops=()):
        super().__init__(message)
        self.flops = list(flops)


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {name: self.index(module) for name, module in modules.items()}
        self.by_name = {name: {item.name: item for item in module.instances} for name, module in modules.items()}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.directions.get(cell, {}).get(pin)

    def index(self, module):
        drivers = {}

        def add(bit, source):
            if bit in drivers:
                raise TraceError(f"{module.name}: net {bit} has two drivers")
            drivers[bit] = source

        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("alias", right))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                if instance.cell in self.modules:
                    inner = self.modules[instance.cell].port_bits(pin)
                    if len(inner) != len(bits):
                        raise TraceError(f"{module.name}: {instance.name}.{pin} has {len(bits)} of "
                                         f"{len(inner)} bits")
                    for outer, inside in zip(bits, inner):
                        add(outer, ("module", instance, inside))
                elif len(bits) == 1:
                    add(bits[0], ("cell", instance, pin))
                else:
                    for position, bit in enumerate(bits):
                        add(bit, ("cell", instance, f"{pin}[{len(bits) - 1 - position}]"))
        return drivers

    def frames(self, top, path):
        """The instance stack down to the module that holds a hierarchical name."""
        stack = []
        module = self.modules[top]
        for name in path.split("/")[:-1]:
            instance = self.by_name[module.name][name]
            stack.append((module, instance))
            module = self.modules[instance.cell]
        return stack, module

    def trace(self, stack, module, bit, through_flops):
        """Walk back from a net to a port of the top module."""
        stack = list(stack)
        flops = []
        latches = []
        inversions = 0
        seen = set()
        while True:
            key = (tuple(id(frame[1]) for frame in stack), module.name, bit)
            if key in seen:
                raise TraceError(f"loop at {bit}", flops)
            seen.add(key)
            source = self.drivers[module.name].get(bit)
            if source is None:
                raise TraceError(f"net {bit} in {module.name} has no driver", flops)
            prefix = "".join(frame[1].name + "/" for frame in stack)
            if source[0] == "port":
                if not stack:
                    return {"start": bit, "flops": flops, "latches": latches, "parity": inversions % 2}
                module, instance = stack.pop()
                port = bit.partition("[")[0]
                inner = self.modules[instance.cell].port_bits(port)
                outer = instance.pins.get(port)
                if outer is None or len(outer) != len(inner):
                    raise TraceError(f"{prefix}{port} is not connected", flops)
                bit = outer[inner.index(bit)]
                continue
            if source[0] == "alias":
                bit = source[1]
                continue
            instance = source[1]
            if source[0] == "module":
                stack.append((module, instance))
                module = self.modules[instance.cell]
                bit = source[2]
                continue
            cell = instance.cell
            if SCAN_FLOP.match(cell) and through_flops:
                flops.append(prefix + instance.name)
                inversions += 1
                pin = "SI"
            elif LATCH.match(cell) and through_flops:
                latches.append(prefix + instance.name)
                pin = "D"
            elif INVERTER.match(cell):
                inversions += 1
                pin = "A"
            elif BUFFER.match(cell):
                pin = "A"
            else:
                raise TraceError(f"{prefix}{instance.name} ({cell}) drives {bit}", flops)
            bits = instance.pins.get(pin)
            if not bits:
                raise TraceError(f"{prefix}{instance.name}.{pin} is open", flops)
            bit = bits[0]

    def scan_flops(self, name, prefix=""):
        found = []
        for instance in self.modules[name].instances:
            if instance.cell in self.modules:
                found.extend(self.scan_flops(instance.cell, prefix + instance.name + "/"))
            elif SCAN_FLOP.match(instance.cell):
                found.append((prefix + instance.name, instance, name))
        return found


def read_directions(model_folder, extra_paths):
    directions = {}
    models, _, _ = cells.read_models(cells.model_files(model_folder))
    for name, (_, ports, _) in models.items():
        directions[name] = ports
        directions[cells.VT_SUFFIX.sub("_ASAP7_75t_L", name)] = ports
        directions[cells.VT_SUFFIX.sub("_ASAP7_75t_SL", name)] = ports
    for path in extra_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S):
            directions[match.group(1)] = {port: kind for kind, port in ANSI_PORT.findall(match.group(2) + ",")}
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        design = Design(netlist.read(arguments.netlists), read_directions(arguments.models, arguments.extra))
    except (netlist.NetlistError, TraceError, IndexError, ValueError) as error:
        print(f"FAIL trace: netlist unreadable: {error}")
        return 1
    if arguments.top not in design.modules:
        print(f"FAIL trace: no module {arguments.top}")
        return 1
    top = design.modules[arguments.top]

    # CHAINS
    chains = []
    on_chain = {}
    for port in top.ports:
        if not SCAN_OUT.search(port) or top.direction.get(port) != "output":
            continue
        for bit in reversed(top.port_bits(port)):
            start = re.sub(r"scan_out", "scan_in", bit)
            chain = {"name": bit, "in": start, "out": bit, "length": -1, "parity": -1, "latches": 0}
            chains.append(chain)
            # The flops of a broken chain up to the break still count as on it
            try:
                path = design.trace([], top, bit, True)
                visited = path["flops"]
            except TraceError as error:
                failures.append(f"FAIL trace {bit}: {error}")
                path = None
                visited = error.flops
            for flop in visited:
                if flop in on_chain:
                    failures.append(f"FAIL trace {bit}: {flop} is also on {on_chain[flop]}")
                on_chain[flop] = bit
            if path is None:
                continue
            if path["start"] != start:
                failures.append(f"FAIL trace {bit}: starts at {path['start']}, not {start}")
                continue
            chain.update(length=len(path["flops"]), parity=path["parity"], latches=len(path["latches"]))
            print(f"trace {bit}: {len(path['flops'])} scan flops from {start}, "
                  f"{'inverting' if path['parity'] else 'not inverting'}, {len(path['latches'])} lock-up latches")
    if not chains:
        failures.append(f"FAIL trace: {arguments.top} has no scan_out port")

    # EVERY SCAN FLOP ON A CHAIN, EVERY SCAN ENABLE FROM scan_en
    flops = design.scan_flops(arguments.top)
    left = [name for name, _, _ in flops if name not in on_chain]
    if left:
        failures.append(f"FAIL trace: {len(left)} of {len(flops)} scan flops are on no chain, first {left[:3]}")
    enables = 0
    strays = []
    for name, instance, _ in flops:
        try:
            bits = instance.pins.get("SE")
            if not bits:
                raise TraceError("SE is open")
            stack, module = design.frames(arguments.top, name)
            path = design.trace(stack, module, bits[0], False)
            if path["start"] != "scan_en" or path["parity"]:
                raise TraceError(f"SE comes from {'inverted ' if path['parity'] else ''}{path['start']}")
            enables += 1
        except TraceError as error:
            strays.append(f"{name}: {error}")
    print(f"trace: {len(on_chain)} of {len(flops)} scan flops on {len(chains)} chains, "
          f"{enables} scan enables from scan_en")
    if strays:
        failures.append(f"FAIL trace: {len(strays)} scan enables do not come from scan_en, first {strays[0]}")

    with open(arguments.output, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains}, handle, indent=1)
    for line in failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
