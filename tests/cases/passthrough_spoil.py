#!/usr/bin/env python3
"""Write a copy of the top's netlist with four faults in the pass-through."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_passthrough as check  # noqa: E402


def stage_flops(graph, start, target):
    """The first and second flop between start and target; a scan lock-up latch beside them is left out."""
    _, stages, _ = graph.forward(start)
    _, passed = graph.backward(target)
    first, second = stages[1] & passed, stages[2] & passed
    if len(first) != 1 or len(second) != 1:
        sys.exit(f"passthrough_spoil: {start} has no clean two stages to spoil")
    return first.pop(), second.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="jre_top")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(prefix="passthrough_spoil.") as scratch:
        source = os.path.join(scratch, "source.json")
        commands = [f"read_liberty -lib {path}" for path in arguments.liberty]
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands + [f"read_verilog {arguments.netlist}",
                                                                   f"write_json {source}"])], check=True)
        with open(source) as stream:
            design = json.load(stream)
        module = design["modules"][arguments.top]
        graph = check.Graph(module, check.sequential_cells(arguments.liberty))
        cells = module["cells"]
        port = graph.port_bit
        spare = max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int)) + 1

        # STAGE SKIPPED: the second flop of ptn_side[3] takes the port itself
        _, second = stage_flops(graph, "ptn_side[3]", "pts_side[3]")
        cells[second]["connections"]["D"] = [port["ptn_side[3]"]]

        # PATH AROUND THE STAGES: an OR gate joins ptn_data[7] to pts_data[7]
        stage_flops(graph, "ptn_data[7]", "pts_data[7]")
        output = port["pts_data[7]"]
        kind, driver, pin = graph.driver[output]
        cells[driver]["connections"][pin] = [spare]
        cells["spoil_bypass"] = {
            "hide_name": 0, "type": "OR2x2_ASAP7_75t_R", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [spare], "B": [port["ptn_data[7]"]], "Y": [output]},
        }
        module["netnames"]["spoil_bypass_net"] = {"hide_name": 0, "bits": [spare], "attributes": {}}

        # CROSSED BITS: the first flop of ptn_data[9] takes ptn_data[10]
        first, _ = stage_flops(graph, "ptn_data[9]", "pts_data[9]")
        cells[first]["connections"]["D"] = [port["ptn_data[10]"]]

        # WRONG CLOCK: the first credit flop runs on clk_core
        first, _ = stage_flops(graph, "pts_credit", "ptn_credit")
        cells[first]["connections"]["CLK"] = [port["clk_core"]]

        spoiled = os.path.join(scratch, "spoiled.json")
        with open(spoiled, "w") as stream:
            json.dump({"creator": design.get("creator", ""), "modules": {arguments.top: module}}, stream)
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands + [f"read_json {spoiled}",
                                                                   f"write_verilog -noattr {arguments.output}"])], check=True)
    print(f"passthrough_spoil: wrote {arguments.output}")


if __name__ == "__main__":
    main()
