#!/usr/bin/env python3
"""Add the bank's and the top's static IR drop on each rail and hold the sum to the specification's limit."""

import argparse
import json
import re
import sys

# The specification's limit per rail, a share of the supply. The two levels'
# drops add, because the top's grid feeds the bank's supply pins.
SUM_LIMIT_PCT = 2.5

failures = 0


def report(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")


def finish():
    if failures:
        print(f"check_ir_sum: FAIL ({failures})")
        sys.exit(1)
    print("check_ir_sum: PASS")
    sys.exit(0)


def level_drops(path, level):
    """The drop on each rail of one level's sign-off report, in % of the supply, or None."""
    try:
        with open(path) as stream:
            run = json.load(stream)
    except FileNotFoundError:
        report(False, f"{level}/report", f"missing {path}")
        return None
    except (OSError, ValueError) as error:
        report(False, f"{level}/report", f"{path} cannot be read: {error}")
        return None
    if run.get("name") != level:
        report(False, f"{level}/report", f"{path} is the report of {run.get('name')!r}, not {level}")
        return None
    if run.get("early"):
        report(False, f"{level}/report", f"{path} is an early run, which has no IR drop")
        return None
    ir = run.get("checks", {}).get("ir")
    if ir is None:
        report(False, f"{level}/ir", f"{path} has no ir check (not run: {', '.join(run.get('not_run', [])) or 'none'})")
        return None
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            report(False, f"{level}/ir", f"{name} has no figure: {item.get('text', '')!r}")
            return None
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        report(False, f"{level}/ir", f"the ir check of {path} ({ir.get('status')}) gives no drop")
        return None
    figure = run.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(figure - max(drops.values())) > 1e-3:
        report(False, f"{level}/ir", f"the figure ir_drop_pct ({figure}) is not the worst rail ({max(drops.values()):.4g} %)")
        return None
    rails = ", ".join(f"{net} {value:.3g} %" for net, value in sorted(drops.items()))
    report(True, f"{level}/ir", f"{rails} (its own check: {ir.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="the bank's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    arguments = parser.parse_args()

    bank = level_drops(arguments.bank, "jre_bank")
    top = level_drops(arguments.top, "jre_top")
    if bank is None or top is None:
        finish()

    for rail in sorted(bank.keys() | top.keys()):
        if rail not in bank or rail not in top:
            report(False, f"rail/{rail}", f"only the {'bank' if rail in bank else 'top'} gives a drop on {rail}")
            continue
        total = bank[rail] + top[rail]
        report(total <= SUM_LIMIT_PCT, f"rail/{rail}",
               f"{bank[rail]:.3g} % in the bank + {top[rail]:.3g} % at the top = {total:.3g} % (at most {SUM_LIMIT_PCT} %)")
    finish()


if __name__ == "__main__":
    main()
