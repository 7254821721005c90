#!/usr/bin/env python3
"""Clock insertion and skew of the ECO layout against the base layout."""

import csv
import sys

base_path, eco_path, corner = sys.argv[1:4]
tolerance_ns = float(sys.argv[4]) if len(sys.argv) > 4 else 0.005


def read(path):
    print(f"clock_compare: reading {path}")
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"clock_compare: cannot read {path} ({error.strerror})\nCLOCK COMPARE FAIL")
    table = {}
    for row in rows:
        if row["corner"] == corner and row["branch"] in ("all", "port"):
            table[(row["mode"], row["clock"])] = row
    if not table:
        raise SystemExit(f"clock_compare: {path} has no rows at {corner}\nCLOCK COMPARE FAIL")
    return table


base = read(base_path)
eco = read(eco_path)
failed = 0
print(f"{'mode':6} {'clock':12} {'sinks':>11} {'insertion base':>15} {'eco':>7} {'skew base':>10} {'eco':>7}  result")
for key in sorted(set(base) | set(eco)):
    mode, clock = key
    if key not in base or key not in eco:
        print(f"{mode:6} {clock:12} found in one layout only")
        failed += 1
        continue
    old, new = base[key], eco[key]
    insertion = abs(float(new["max_ns"]) - float(old["max_ns"]))
    skew = abs(float(new["skew_ns"]) - float(old["skew_ns"]))
    same_sinks = old["sinks"] == new["sinks"]
    good = insertion <= tolerance_ns + 1e-9 and skew <= tolerance_ns + 1e-9 and same_sinks
    failed += not good
    print(f"{mode:6} {clock:12} {old['sinks']:>5}/{new['sinks']:<5} {old['max_ns']:>15} {new['max_ns']:>7} "
          f"{old['skew_ns']:>10} {new['skew_ns']:>7}  {'PASS' if good else 'FAIL'}")
print(f"clock_compare: {len(base)} clocks at {corner}, {failed} beyond {tolerance_ns * 1000:.0f} ps or with other sinks")
print("CLOCK COMPARE PASS" if failed == 0 else "CLOCK COMPARE FAIL")
sys.exit(1 if failed else 0)
