#!/usr/bin/env python3
"""Give each committed file back the date that it had when its content was
last seen, so that make and the flow rebuild a stage when its inputs'
content changes, not when a fresh checkout renews their dates.

usage: keep_mtimes.py DATABASE

DATABASE (under build/) maps each path to the SHA-256 of its content and
the date that went with it. A file whose content matches gets that date
back; a new or changed file keeps its own date, which is recorded.
"""
import hashlib
import json
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    database = sys.argv[1]
    known = {}
    if os.path.exists(database):
        with open(database) as handle:
            known = json.load(handle)
    paths = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    restored = recorded = 0
    seen = {}
    for path in paths.decode().split("\0"):
        if not path or not os.path.isfile(path) or os.path.islink(path):
            continue
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        entry = known.get(path)
        if entry and entry[0] == digest:
            os.utime(path, ns=(entry[1], entry[1]))
            restored += 1
        else:
            entry = [digest, os.stat(path).st_mtime_ns]
            recorded += 1
        seen[path] = entry
    os.makedirs(os.path.dirname(database) or ".", exist_ok=True)
    with open(database + ".new", "w") as handle:
        json.dump(seen, handle, indent=0, sort_keys=True)
    os.replace(database + ".new", database)
    print(f"keep_mtimes: {restored} dates restored, {recorded} new or changed files recorded")


if __name__ == "__main__":
    main()
