#!/usr/bin/env python3
"""Count cells, flops, area and Vt shares of a synthesized netlist, and check the mapping rules."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

SLVT_LIMIT = 0.28
CLOCK_GATE = "ICGx2_ASAP7_75t_R"
RESET_FLOP = re.compile(r"DFFASRHQNx1_ASAP7_75t_(L|R|SL)$")
NO_SCAN_TWIN = re.compile(r"DFFHQx4_ASAP7_75t_")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def stat_netlist(netlist, top, liberty):
    """Return yosys stat of the whole design, and the standard-cell area alone."""
    cell_liberty = [path for path in liberty if "asap7sc7p5t" in os.path.basename(path)]
    with tempfile.TemporaryDirectory(prefix="synth_report.") as scratch:
        whole = os.path.join(scratch, "whole.json")
        standard = os.path.join(scratch, "standard.json")
        commands = [f"read_liberty -lib {path}" for path in liberty]
        commands += [f"read_verilog -sv {netlist}", f"hierarchy -top {top}",
                     f"tee -q -o {whole} stat -json " + " ".join(f"-liberty {path}" for path in liberty),
                     f"tee -q -o {standard} stat -json " + " ".join(f"-liberty {path}" for path in cell_liberty)]
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(standard):
            sys.exit(f"synth_report: yosys could not read {netlist}:\n{result.stdout}{result.stderr}")
        stats = []
        for path in (whole, standard):
            with open(path) as stream:
                text = stream.read()
            stats.append(json.loads(text[text.index("{"):])["design"])
    return stats[0], stats[1]["area"]


def count_wrappers(canonical):
    with open(canonical) as stream:
        text = stream.read()
    # Each jre_reset_tree instance holds one reset flop per bit of rst_out_n
    reset_copies = 0
    for module, body in re.findall(r"(?ms)^module \\(jre_reset_tree\S*)\n(.*?)^end", text):
        width = re.search(r"(?m)^\s*wire (?:width (\d+) )?output \d+ \\rst_out_n$", body)
        if not width:
            sys.exit(f"synth_report: no rst_out_n in {module}")
        instances = len(re.findall(rf"(?m)^\s*cell \\{re.escape(module)}\s", text))
        reset_copies += instances * int(width.group(1) or 1)
    return {
        "reset_copies": reset_copies,
        "reset_sync": len(re.findall(r"(?m)^\s*cell \\jre_reset_sync(?:\$\S*)?\s", text)),
        "clock_gate_left": len(re.findall(r"(?m)^\s*cell \\jre_clock_gate(?:\$\S*)?\s", text)),
        "clock_gate_mapped": len(re.findall(rf"(?m)^\s*cell \\{CLOCK_GATE}\s", text)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--canonical", required=True, help="the flow's 1_1_yosys_canonicalize.rtlil")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[], help="hardened blocks, counted as macros")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.canonical] + arguments.liberty:
        if not os.path.isfile(path):
            sys.exit(f"synth_report: {path} is missing")

    design, standard_area = stat_netlist(arguments.netlist, arguments.top, arguments.liberty)
    by_type = design["num_cells_by_type"]
    wrappers = count_wrappers(arguments.canonical)

    macros = {}
    cells = {}
    for name, count in by_type.items():
        if VT.search(name):
            cells[name] = count
        else:
            macros[name] = count

    def total(pattern):
        return sum(count for name, count in cells.items() if re.match(pattern, name))

    standard = sum(cells.values())
    buffers = total(r"(BUF|HB)")
    ties = total(r"TIE")
    flops = total(r"(DFF|SDF|ASYNC_DFF)")
    latches = total(r"(DHL|DLL)")
    gates = total(r"ICG")
    reset_flops = sum(count for name, count in cells.items() if RESET_FLOP.match(name))
    no_twin = sum(count for name, count in cells.items() if NO_SCAN_TWIN.match(name))
    by_vt = {vt: sum(count for name, count in cells.items() if VT.search(name).group(1) == vt)
             for vt in VT_NAMES}
    slvt_share = by_vt["SL"] / standard if standard else 1.0

    lines = [
        f"level {arguments.top}",
        f"netlist {arguments.netlist}",
        "",
        f"{'figure':34} {'value':>12}",
        f"{'standard cells':34} {standard:>12}",
        f"{'cells without buffers and ties':34} {standard - buffers - ties:>12}",
        f"{'buffers':34} {buffers:>12}",
        f"{'flops':34} {flops:>12}",
        f"{'clock gates':34} {gates:>12}",
        f"{'latches':34} {latches:>12}",
    ]
    for name in sorted(macros):
        lines.append(f"{'instances of ' + name:34} {macros[name]:>12}")
    lines.append(f"{'standard-cell area um2':34} {standard_area:>12.1f}")
    lines.append(f"{'area with macros um2':34} {design['area']:>12.1f}")
    for vt, label in VT_NAMES.items():
        share = by_vt[vt] / standard if standard else 0.0
        lines.append(f"{label + ' cells':34} {by_vt[vt]:>8} {100 * share:>5.1f} %")

    failures = []
    if slvt_share > SLVT_LIMIT:
        failures.append(f"SLVT is {100 * slvt_share:.1f} % of the cells, above {100 * SLVT_LIMIT:.0f} %")
    if no_twin:
        failures.append(f"{no_twin} DFFHQx4 flops, which have no scan twin")
    if latches:
        failures.append(f"{latches} latches")
    if wrappers["clock_gate_left"]:
        failures.append(f"{wrappers['clock_gate_left']} jre_clock_gate instances were not mapped")
    if gates != wrappers["clock_gate_mapped"] or cells.get(CLOCK_GATE, 0) != gates:
        failures.append(f"{gates} clock gate cells for {wrappers['clock_gate_mapped']} mapped jre_clock_gate instances")
    if reset_flops != 2 * wrappers["reset_sync"] + wrappers["reset_copies"]:
        failures.append(f"{reset_flops} DFFASRHQNx1 for {wrappers['reset_sync']} jre_reset_sync instances"
                        f" and {wrappers['reset_copies']} reset copies")
    with open(arguments.netlist) as stream:
        parameterized = len(re.findall(r"(?m)^\s*\S+\s+#\(", stream.read()))
    if parameterized:
        failures.append(f"{parameterized} instances with a parameter list, which OpenSTA cannot read")
    unknown = [name for name in macros if name not in ("fakeram_256x64", *arguments.blackbox)]
    if unknown:
        failures.append("cells outside the kit: " + ", ".join(sorted(unknown)))

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures] or ["PASS mapping rules and SLVT share"]
    report = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as stream:
        stream.write(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
