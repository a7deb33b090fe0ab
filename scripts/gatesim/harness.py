#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HEADING = re.compile(r"^(\S[^\n]*)\n([-=\"~^])\2+\s*$", re.M)
LITERAL = re.compile(r"``([A-Za-z_]\w*)(?:\[[^\]]*\])?``")
RESET_ROW = re.compile(r"\*\s+-\s+``(\w+)``\s+-\s+(\d+)\s+``(\w+)``\s+cycles")
CONTROL_NAME = re.compile(r"(valid|ready|credit|last)$|^irq$|^ctl_")
RESET_PORT = re.compile(r"^rst_\w*_n$")
CLOCK_PORT = re.compile(r"^clk_\w+$")


class HarnessError(Exception):
    pass


def sections(text):
    """Top-level sections of a reStructuredText note by title, subsections included."""
    marks = HEADING.findall(text)
    if len(marks) < 2:
        raise HarnessError("no section headings found")
    level = marks[1][1]
    found = {}
    matches = [match for match in HEADING.finditer(text)]
    for number, match in enumerate(matches):
        if match.group(2) != level:
            continue
        end = len(text)
        for later in matches[number + 1:]:
            if later.group(2) == level:
                end = later.start()
                break
        found[match.group(1).strip()] = text[match.end():end]
    return found


def is_control(name):
    return bool(CONTROL_NAME.search(name))


def documented_ports(text, ports):
    """Port names of a section, with shorthand like ``wready`` taken after the port before it."""
    named = []
    unresolved = []
    for paragraph in re.split(r"\n\s*\n", text):
        previous = None
        for name in LITERAL.findall(paragraph):
            if name in ports:
                previous = name
                named.append(name)
                continue
            resolved = None
            if previous is not None:
                for cut in range(len(previous)):
                    if previous[cut] == "_" and previous[:cut + 1] + name in ports:
                        resolved = previous[:cut + 1] + name
            if resolved is not None:
                named.append(resolved)
                previous = resolved
            elif is_control(name):
                unresolved.append(name)
    return named, unresolved


def port_width(module, port):
    if port in module.range:
        high, low = module.range[port]
        return abs(high - low) + 1
    return 1


def scan_harness(module, chains, output):
    count = len(chains)
    position = {}
    for number, chain in enumerate(chains):
        position[chain["in"]] = f"chain_in[{number}]"
        position[chain["out"]] = f"chain_out[{number}]"
    lines = ["// Written by scripts/gatesim/harness.py", f"localparam int CHAINS = {count};",
             f"localparam int LONGEST = {max(max(chain['length'] for chain in chains), 1)};",
             "string chain_name [CHAINS];", "int expected_length [CHAINS];", "int expected_parity [CHAINS];",
             "", "initial begin"]
    for number, chain in enumerate(chains):
        lines.append(f"  chain_name[{number}] = \"{chain['in']} to {chain['out']}\";")
        lines.append(f"  expected_length[{number}] = {chain['length']};")
        lines.append(f"  expected_parity[{number}] = {chain['parity']};")
    lines += ["end", "", "logic [CHAINS-1:0] chain_in = '0;", "wire [CHAINS-1:0] chain_out;", "",
              f"{module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        bits = module.port_bits(port)
        if direction == "input":
            if CLOCK_PORT.match(port):
                value = "scan_clock"
            elif RESET_PORT.match(port):
                value = "1'b1"
            elif port in ("scan_en", "test_mode"):
                value = port
            elif any(bit in position for bit in bits):
                value = "{" + ", ".join(position.get(bit, "1'b0") for bit in bits) + "}"
            else:
                value = f"{len(bits)}'d0"
        elif any(bit in position for bit in bits):
            if not all(bit in position for bit in bits):
                raise HarnessError(f"{port} is only partly a chain output")
            value = "{" + ", ".join(position[bit] for bit in bits) + "}"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def reset_harness(module, document, section_names, output):
    found = sections(document)
    missing = [name for name in section_names + ["Clocks and resets"] if name not in found]
    if missing:
        raise HarnessError(f"the interface note has no section {', '.join(missing)}")
    ports = set(module.ports)
    named = []
    unresolved = []
    for name in section_names:
        more, lost = documented_ports(found[name], ports)
        named += more
        unresolved += lost
    if unresolved:
        raise HarnessError(f"control ports named in the note but not in the netlist: {sorted(set(unresolved))}")
    controls = []
    for name in named:
        if is_control(name) and module.direction.get(name) == "output" and name not in controls:
            controls.append(name)
    if not controls:
        raise HarnessError("no control output found")

    resets = {name: (int(cycles), clock) for name, cycles, clock in RESET_ROW.findall(found["Clocks and resets"])}
    reset_ports = [port for port in module.ports if RESET_PORT.match(port) and module.direction[port] == "input"]
    for port in reset_ports:
        if port not in resets:
            raise HarnessError(f"the note gives no minimum length for {port}")
        if resets[port][1] not in ports:
            raise HarnessError(f"{port} is timed by {resets[port][1]}, which is not a port")
    if not reset_ports:
        raise HarnessError("no reset port")

    total = sum(port_width(module, name) for name in controls)
    lines = ["// Written by scripts/gatesim/harness.py", f"localparam int CONTROL_BITS = {total};",
             f"localparam int RESETS = {len(reset_ports)};", "string control_name [CONTROL_BITS];",
             f"wire [CONTROL_BITS-1:0] controls;", ""]
    for name in controls:
        lines.append(f"wire [{port_width(module, name) - 1}:0] control_{name};")
    lines.append("assign controls = {" + ", ".join(f"control_{name}" for name in reversed(controls)) + "};")
    lines += ["", "initial begin"]
    bit = 0
    for name in controls:
        for index in range(port_width(module, name)):
            suffix = f"[{index}]" if name in module.range else ""
            lines.append(f"  control_name[{bit}] = \"{name}{suffix}\";")
            bit += 1
    lines += ["end", ""]
    for port in reset_ports:
        cycles, clock = resets[port]
        lines += [f"logic {port} = 1'b0;", "initial begin",
                  f"  repeat ({cycles}) @(posedge {clock});", f"  @(negedge {clock});", f"  {port} = 1'b1;",
                  f"  $display(\"four-state: {port} held for {cycles} {clock} cycles, released at %0.3f ns\", $realtime);",
                  "  released = released + 1;", "end", ""]
    lines.append(f"{module.name} dut (")
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if direction == "input":
            if CLOCK_PORT.match(port) or port in reset_ports:
                value = port
            else:
                value = f"{port_width(module, port)}'d0"
        elif port in controls:
            value = f"control_{port}"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"harness: {len(controls)} control outputs ({total} bits) from the interface note: {' '.join(controls)}")
    print("harness: resets " + ", ".join(f"{port} {resets[port][0]} {resets[port][1]} cycles" for port in reset_ports))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["scan", "reset"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--interface")
    parser.add_argument("--sections", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        modules = netlist.read([arguments.netlist])
        if arguments.top not in modules:
            raise HarnessError(f"no module {arguments.top} in {arguments.netlist}")
        module = modules[arguments.top]
        if arguments.mode == "scan":
            with open(arguments.chains) as handle:
                chains = json.load(handle)["chains"]
            if not chains:
                raise HarnessError("no chain")
            scan_harness(module, chains, arguments.output)
        else:
            with open(arguments.interface) as handle:
                reset_harness(module, handle.read(), arguments.sections, arguments.output)
    except (HarnessError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL harness: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
