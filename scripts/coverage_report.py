#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Line coverage per unit from an lcov file, with uncovered groups
# ============================================================================

import argparse
import collections
import os
import sys


def read_info(path):
    files = collections.OrderedDict()
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(line[3:], {})
            elif line.startswith("DA:"):
                if current is None:
                    raise SystemExit(f"coverage_report: DA before SF at line {number}")
                fields = line[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].lstrip("-").isdigit():
                    raise SystemExit(f"coverage_report: unparsed line {number}: {line}")
                row = int(fields[0])
                current[row] = max(current.get(row, 0), int(fields[1]))
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(("TN:", "FN", "BR", "LF:", "LH:", "BRF:", "BRH:")):
                raise SystemExit(f"coverage_report: unparsed line {number}: {line}")
    return files


def unit_of(path):
    parts = path.split(os.sep)
    if "rtl" not in parts:
        return None
    below = parts[parts.index("rtl") + 1:]
    return below[0] if len(below) > 1 else "top"


def groups(lines):
    missed = sorted(row for row, count in lines.items() if count == 0)
    runs = []
    for row in missed:
        if runs and row - runs[-1][1] <= 2:
            runs[-1][1] = row
            runs[-1][2] += 1
        else:
            runs.append([row, row, 1])
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--root", default=".")
    parser.add_argument("--groups", type=int, default=5)
    args = parser.parse_args()

    files = read_info(args.info)
    units = collections.OrderedDict()
    for path, lines in files.items():
        unit = unit_of(os.path.relpath(path, args.root) if os.path.isabs(path) else path)
        if unit is None:
            continue
        units.setdefault(unit, []).append((path, lines))
    if not units:
        raise SystemExit("coverage_report: no RTL file in the coverage data")

    total_found = total_hit = 0
    print(f"{'Unit':10s} {'Lines':>7s} {'Hit':>7s} {'Share':>7s}")
    for unit, members in sorted(units.items()):
        found = sum(len(lines) for _, lines in members)
        hit = sum(1 for _, lines in members for count in lines.values() if count > 0)
        total_found += found
        total_hit += hit
        print(f"{unit:10s} {found:7d} {hit:7d} {100.0 * hit / max(found, 1):6.1f}%")
    print(f"{'all':10s} {total_found:7d} {total_hit:7d} {100.0 * total_hit / max(total_found, 1):6.1f}%")

    print()
    print("Largest uncovered groups per unit (file, lines, count)")
    for unit, members in sorted(units.items()):
        runs = []
        for path, lines in members:
            for first, last, size in groups(lines):
                runs.append((size, os.path.relpath(path, args.root), first, last))
        runs.sort(reverse=True)
        for size, path, first, last in runs[:args.groups]:
            print(f"  {unit:10s} {path}:{first}-{last}  {size}")


if __name__ == "__main__":
    sys.exit(main())
