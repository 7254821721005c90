#!/usr/bin/env python3
"""Standard-cell area of a layout by class, for the area ledger."""

import collections
import re
import sys

CLASSES = (
    ("spare clusters", re.compile(r"^spare_")),
    ("revision ties", re.compile(r"^u_cmd\.u_revision\.")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_|load_slew|hold|input|output)\d*")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|cts|core_leaf|leaf)")),
)
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)_")


def fail(message):
    print(f"area_ledger: {message}")
    print("AREA LEDGER FAIL")
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def main():
    arguments = sys.argv[1:]
    growth = goal = None
    while arguments and arguments[0] in ("--growth", "--goal"):
        if len(arguments) < 2:
            fail(f"{arguments[0]} needs a value in um2")
        value = float(arguments[1])
        if arguments[0] == "--growth":
            growth = value
        else:
            goal = value
        arguments = arguments[2:]
    if len(arguments) < 3:
        print("usage: area_ledger.py [--growth UM2 --goal UM2] LAYOUT.def RUN_NAME LEF...")
        sys.exit(2)
    if (growth is None) != (goal is None):
        fail("--growth and --goal go together")
    def_path, run, lefs = arguments[0], arguments[1], arguments[2:]
    sizes = read_sizes(lefs)
    text = open(def_path).read()
    match = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not match:
        fail(f"no COMPONENTS in {def_path}")
    components = re.findall(r"^\s*- (\S+) (\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        fail(f"{def_path}: {len(components)} components read, {match.group(1)} declared")
    area = collections.Counter()
    count = collections.Counter()
    for name, master in components:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        name = name.replace("\\", "")
        if master.startswith("sky130_sram"):
            kind = "macros"
        elif PHYSICAL.search(master):
            kind = "taps, fill and decap"
        else:
            kind = next((label for label, pattern in CLASSES if pattern.match(name)), "other logic")
        area[kind] += sizes[master]
        count[kind] += 1
    cells = sum(value for kind, value in area.items() if kind not in ("macros", "taps, fill and decap"))
    print(f"area_ledger: run {run}, {def_path}")
    for kind in ("other logic", "repair buffers", "clock tree", "spare clusters", "revision ties",
                 "taps, fill and decap", "macros"):
        print(f"  {kind:22s} {count[kind]:6d} cells {area[kind]:12.1f} um2")
    print(f"area_ledger: cell area {cells:.1f} um2")

    # Routed area from this stage's area and the growth that a routed layout showed
    if growth is not None:
        projected = cells + growth
        verdict = "under" if projected < goal else "NOT under"
        print(f"area_ledger: projected routed area {projected:.1f} um2 (+{growth:.0f}), {verdict} the goal of {goal:.0f}")
        if projected >= goal:
            print("AREA LEDGER FAIL")
            sys.exit(1)


if __name__ == "__main__":
    main()
