#!/usr/bin/env python3
"""Build the testbench on a spoiled copy of the RTL and require the test-mode
run and the control-reset run to fail on it, each with its own messages."""

import argparse
import json
import os
import shutil
import subprocess
import sys

# The pass-through fault shows in every run. Each other fault is inert in the
# run that does not list it: test_mode stays low in reset_alone, and no replay
# runs across a control reset in test_mode.
EDITS = [
    # No reset bypass in test mode
    ("rtl/jre_reset_sync.sv",
     "assign rst_out_n = test_mode ? rst_in_n : stage_second_n;",
     "assign rst_out_n = stage_second_n;"),
    ("rtl/jre_reset_tree.sv",
     "assign rst_out_n[i] = test_mode ? rst_in_n : copy_n;",
     "assign rst_out_n[i] = copy_n;"),

    # Coalescing-buffer entries closed in test mode
    ("rtl/jre_coalesce_buf.sv",
     ".test_enable (test_mode),",
     ".test_enable (1'b0),"),

    # Pass-through valid and credit stages cleared from the synchronizer
    ("rtl/jre_passthrough.sv",
     "    if (!rst_pt_n) begin\n      valid_first <= 1'b0;",
     "    if (!pt_rst_n) begin\n      valid_first <= 1'b0;"),
    ("rtl/jre_passthrough.sv",
     "    if (!rst_pt_n) begin\n      credit_first <= 1'b0;",
     "    if (!pt_rst_n) begin\n      credit_first <= 1'b0;"),

    # Event counters cleared by a control reset
    ("rtl/jre_csr.sv",
     "    if (!core_rst_n || clear) begin\n      cnt_records <= '0;",
     "    if (!core_rst_n || clear || !control_released) begin\n      cnt_records <= '0;"),
]

RUNS = [
    ("+test=test_mode +seed=11", [
        "m_axi_bready 0 just after rst_core_n released with test_mode 1",
        "AXI4-Lite readies 000 just after rst_ctl_n released with test_mode 1",
        "pts_valid 0, expected 1 two cycles after ptn_valid",
        "waited in the buffer through test mode and still reached the DRAM",
    ]),
    ("+test=reset_alone +seed=8", [
        "after a control reset, previous snapshot",
        "pts_valid 0, expected 1 two cycles after ptn_valid",
        "ptn_credit 0, expected 1 two cycles after pts_credit",
    ]),
]


def spoil(root, copy):
    """Copy the RTL and apply every edit, failing on one that matches nothing."""
    if os.path.exists(copy):
        shutil.rmtree(copy)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(copy, "rtl"))
    for path, old, new in EDITS:
        target = os.path.join(copy, path)
        with open(target) as stream:
            text = stream.read()
        if text.count(old) != 1:
            sys.exit(f"bench_spoil: the text to spoil is not found exactly once in {path}")
        with open(target, "w") as stream:
            stream.write(text.replace(old, new))


def build(root, copy, out, design):
    files = [os.path.join(copy, path) if path.startswith("rtl/") else os.path.join(root, path)
             for path in design["files"]]
    files += [os.path.join(root, "sim/fakeram_256x64.sv")]
    files += [os.path.join(root, path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", "4",
               "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(out, "obj"), "-o", "jre_tb", *files]
    with open(os.path.join(out, "build.log"), "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"bench_spoil: the bench did not build on the spoiled copy, see {out}/build.log")
    return os.path.join(out, "obj", "jre_tb")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    root = os.getcwd()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    with open(arguments.design) as stream:
        design = json.load(stream)
    period = design["clocks"][0]["period_ns"]

    spoil(root, os.path.join(out, "copy"))
    binary = build(root, os.path.join(out, "copy"), out, design)

    failures = 0
    for plusargs, expected in RUNS:
        name = plusargs.lstrip("+").replace(" +", ",")
        log_path = os.path.join(out, f"{name}.log")
        with open(log_path, "w") as log:
            subprocess.run([binary, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"],
                           stdout=log, stderr=subprocess.STDOUT, cwd=root, timeout=600)
        with open(log_path) as stream:
            text = stream.read()
        missing = [message for message in expected if message not in text]
        if "BENCH FAIL" not in text or missing:
            failures += 1
            print(f"{name}: did not fail as expected on the spoiled RTL; missing: {missing}")
        else:
            print(f"{name}: failed on the spoiled RTL as expected ({len(expected)} messages seen)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
