#!/usr/bin/env python3
"""Fail any hand-off file that names a file outside the hand-off folder.

usage: handoff_paths.py HANDOFF LEVEL FILE...
"""
import re
import sys
from pathlib import Path

# an absolute, home or parent-relative path of two parts or more, where a
# token starts; hierarchical names (u_link0/clk) and escaped Verilog names
# never start with a slash
PATH = re.compile(r"(?:^|(?<=[\s\"'{\[=(,]))(?:~|\.\.)?/(?:[\w.+-]+/)+[\w.+-]*")

# SDC commands that would read another file or the environment, and Tcl that
# makes a file more than plain SDC
READS = re.compile(r"^\s*(source|include|read_\w+|exec|open|load|package)\b|\$(::)?env\b|\[\s*(exec|open|file)\b")
SCRIPT = re.compile(r"^\s*(set|proc|foreach|while|for|if|lmap|dict|namespace|rename|eval|uplevel)\b|\{\*\}")


def problems(path):
    paths, reads, scripts = [], [], []
    text = path.read_bytes().decode("latin-1")
    for number, line in enumerate(text.splitlines(), 1):
        for match in PATH.finditer(line):
            paths.append(f"line {number} names {match.group(0)}")
        if path.suffix == ".sdc" and not line.lstrip().startswith("#"):
            if READS.search(line):
                reads.append(f"line {number} reads outside: {line.strip()[:80]}")
            elif SCRIPT.search(line):
                scripts.append(f"line {number} is Tcl, not plain SDC: {line.strip()[:80]}")
    return paths + reads + scripts


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    handoff = Path(sys.argv[1])
    level = sys.argv[2]
    failed = 0
    for name in sys.argv[3:]:
        path = handoff / level / name
        if not path.is_file():
            print(f"handoff: paths {name}: FAIL missing file")
            failed += 1
            continue
        found = problems(path)
        if found:
            more = f" and {len(found) - 1} more" if len(found) > 1 else ""
            print(f"handoff: paths {name}: FAIL {found[0]}{more}")
            failed += 1
        else:
            print(f"handoff: paths {name}: PASS")
    sys.exit(1 if failed else 0)


main()
