#!/usr/bin/env python3
"""Fail when a netlist, DEF, LEF, GDS or database holds the withdrawn SRAM shape."""

import argparse
import gzip
import os
import re
import shutil
import struct
import subprocess
import sys
import tempfile

WITHDRAWN = re.compile(r"(?<![\w$\\])\\?(fakeram7?_256x128)(?![\w$])")

KINDS = {
    ".v": "netlist",
    ".vg": "netlist",
    ".def": "def",
    ".lef": "lef",
    ".gds": "gds",
    ".gds2": "gds",
    ".odb": "odb",
}

VERILOG_SKIP = re.compile(r"(\\\S+)|(\"(?:\\.|[^\"\\])*\")|(//[^\n]*)|(/\*.*?\*/)", re.S)
VERILOG_INSTANCE = re.compile(
    r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
    re.M | re.S,
)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                    "parameter", "localparam", "always", "initial", "function", "task", "begin", "end",
                    "if", "else", "case", "endcase", "tri", "logic"}

GDS_ENDLIB = 0x04
GDS_STRNAME = 0x06
GDS_SNAME = 0x12


class Unreadable(Exception):
    pass


def kind_of(path):
    name = path[:-3] if path.endswith(".gz") else path
    return KINDS.get(os.path.splitext(name)[1].lower())


def read_bytes(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as stream:
                return stream.read()
        with open(path, "rb") as stream:
            return stream.read()
    except (OSError, EOFError) as error:
        raise Unreadable(str(error)) from error


def read_text(path):
    return read_bytes(path).decode("utf-8", errors="replace")


def hits_in_text(text):
    found = []
    for match in WITHDRAWN.finditer(text):
        line = text.count("\n", 0, match.start()) + 1
        found.append(f"line {line}: {match.group(1)}")
    return found


def strip_verilog(text):
    def keep(match):
        if match.group(1) or match.group(2):
            return match.group(0)
        return re.sub(r"[^\n]", " ", match.group(0))
    return VERILOG_SKIP.sub(keep, text)


def check_netlist(path):
    text = strip_verilog(read_text(path))
    modules = len(re.findall(r"(?m)^\s*module\s", text))
    if modules == 0:
        raise Unreadable("no module in the file")
    instances = sum(1 for match in VERILOG_INSTANCE.finditer(text)
                    if match.group(1) not in VERILOG_KEYWORDS)
    return f"{modules} modules, {instances} instances", hits_in_text(text)


def check_def(path):
    text = read_text(path)
    if not re.search(r"(?m)^\s*DESIGN\s+\S+", text):
        raise Unreadable("no DESIGN statement")
    section = re.search(r"(?ms)^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text)
    components = int(section.group(1)) if section else 0
    return f"{components} components", hits_in_text(text)


def check_lef(path):
    text = read_text(path)
    macros = re.findall(r"(?m)^\s*MACRO\s+(\S+)\s*$", text)
    if not macros and not re.search(r"(?m)^\s*(LAYER|SITE|VERSION)\s", text):
        raise Unreadable("no MACRO, LAYER, SITE or VERSION statement")
    return f"{len(macros)} macros", hits_in_text(text)


def check_gds(path):
    data = read_bytes(path)
    if len(data) < 4 or data[2] != 0x00:
        raise Unreadable("no GDS HEADER record")
    offset = 0
    structures = 0
    references = 0
    found = []
    ended = False
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise Unreadable(f"bad record at byte {offset}")
        if record in (GDS_STRNAME, GDS_SNAME):
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", errors="replace")
            if record == GDS_STRNAME:
                structures += 1
            else:
                references += 1
            if WITHDRAWN.fullmatch(name):
                what = "structure" if record == GDS_STRNAME else "reference"
                found.append(f"{what} at byte {offset}: {name}")
        offset += length
        if record == GDS_ENDLIB:
            ended = True
            break
    if not ended:
        raise Unreadable("no ENDLIB record, the file is cut short")
    return f"{structures} structures, {references} references", found


def check_odb(path):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise Unreadable("openroad is not on PATH")
    with tempfile.TemporaryDirectory(prefix="check_withdrawn.") as scratch:
        def_file = os.path.join(scratch, "design.def")
        masters_file = os.path.join(scratch, "masters.txt")
        script = os.path.join(scratch, "export.tcl")
        with open(script, "w") as stream:
            stream.write(
                "read_db $::env(CHECK_ODB)\n"
                "set out [open $::env(CHECK_MASTERS) w]\n"
                "foreach lib [[ord::get_db] getLibs] {\n"
                "  foreach master [$lib getMasters] { puts $out [$master getName] }\n"
                "}\n"
                "close $out\n"
                "write_def $::env(CHECK_DEF)\n")
        environment = dict(os.environ, CHECK_ODB=os.path.abspath(path), CHECK_DEF=def_file,
                           CHECK_MASTERS=masters_file)
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                env=environment, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(def_file):
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise Unreadable("openroad could not export it: " + " | ".join(tail))
        summary, found = check_def(def_file)
        with open(masters_file) as stream:
            masters = stream.read().split()
        found = [f"written DEF {hit}" for hit in found]
        found += [f"library master {name}" for name in masters if WITHDRAWN.fullmatch(name)]
        return f"{summary} in its DEF, {len(masters)} library masters", found


CHECKS = {"netlist": check_netlist, "def": check_def, "lef": check_lef, "gds": check_gds, "odb": check_odb}


def collect(paths):
    files = []
    problems = []
    for path in paths:
        if os.path.isdir(path):
            inside = []
            for folder, subfolders, names in os.walk(path):
                subfolders.sort()
                for name in sorted(names):
                    full = os.path.join(folder, name)
                    if kind_of(full):
                        inside.append(full)
            if not inside:
                problems.append(f"{path}: no netlist, DEF, LEF, GDS or database inside")
            files += inside
        elif os.path.isfile(path):
            if kind_of(path):
                files.append(path)
            else:
                problems.append(f"{path}: not a netlist, DEF, LEF, GDS or database")
        else:
            problems.append(f"{path}: missing")
    return files, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="files, or folders searched at every depth")
    arguments = parser.parse_args()

    files, problems = collect(arguments.paths)
    withdrawn_files = 0
    for path in files:
        kind = kind_of(path)
        try:
            summary, found = CHECKS[kind](path)
        except (Unreadable, UnicodeError, subprocess.TimeoutExpired) as error:
            problems.append(f"{path}: unreadable {kind}: {error}")
            continue
        if found:
            withdrawn_files += 1
            print(f"WITHDRAWN {path} ({kind}, {summary})")
            for hit in found[:20]:
                print(f"    {hit}")
            if len(found) > 20:
                print(f"    and {len(found) - 20} more")
        else:
            print(f"clean     {path} ({kind}, {summary})")

    for problem in problems:
        print(f"ERROR     {problem}")
    checked = len(files) - sum(1 for problem in problems if "unreadable" in problem)
    print(f"check_withdrawn: {checked} files read, {withdrawn_files} hold the withdrawn shape, "
          f"{len(problems)} errors")
    if withdrawn_files:
        return 1
    if problems:
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
