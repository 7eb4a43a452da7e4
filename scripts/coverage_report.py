#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# Line coverage per unit, judged against the target
# ============================================================================

import argparse
import collections
import os
import sys

SEPARATOR = "\001"
ASSIGN = "\002"


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Source lines from the lcov file of verilator_coverage --write-info. Verilator
# writes a DA row for every line that a coverage point spans, hit when a
# point on it was hit. Lines that no point spans are not listed.
def read_info(path):
    files = collections.OrderedDict()
    current = None
    known = ("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN:", "FNDA:", "FNF:", "FNH:")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                if current is not None:
                    raise Unparsed(f"{path}:{number}: SF inside a record")
                current = files.setdefault(line[3:], {})
            elif line.startswith("DA:"):
                if current is None:
                    raise Unparsed(f"{path}:{number}: DA outside a record")
                fields = line[3:].split(",")
                if len(fields) not in (2, 3) or not fields[0].isdigit() or not fields[1].isdigit():
                    raise Unparsed(f"{path}:{number}: unparsed line: {line}")
                row = int(fields[0])
                current[row] = max(current.get(row, 0), int(fields[1]))
            elif line == "end_of_record":
                if current is None:
                    raise Unparsed(f"{path}:{number}: end_of_record outside a record")
                current = None
            elif line.startswith(known) or not line:
                continue
            else:
                raise Unparsed(f"{path}:{number}: unparsed line: {line}")
    if current is not None:
        raise Unparsed(f"{path}: the last record has no end_of_record")
    return files


# Line points from a coverage data file. --coverage-line writes blocks on
# page v_line and the arms of if, case and ?: on page v_branch, and both are
# taken. The instances of one module share their points: a point is hit when
# any instance hit it.
def read_points(path):
    points = collections.OrderedDict()
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "# SystemC::Coverage-3":
            raise Unparsed(f"{path}:1: not a coverage data file: {header[:60]}")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            if not (line.startswith("C '") and "' " in line):
                raise Unparsed(f"{path}:{number}: unparsed line: {line[:80]!r}")
            key, _, count = line[3:].rpartition("' ")
            if not count.isdigit():
                raise Unparsed(f"{path}:{number}: unparsed count: {count[:20]!r}")
            fields = {}
            for item in key.split(SEPARATOR):
                if not item:
                    continue
                name, assign, value = item.partition(ASSIGN)
                if not assign:
                    raise Unparsed(f"{path}:{number}: unparsed key item: {item[:40]!r}")
                fields[name] = value
            if "f" not in fields or not fields.get("l", "").isdigit():
                raise Unparsed(f"{path}:{number}: point without file or line")
            if not fields.get("page", "").startswith(("v_line/", "v_branch/")):
                continue
            location = (fields["f"], int(fields["l"]), fields.get("n", ""), fields.get("o", ""),
                        fields.get("S", ""))
            points[location] = points.get(location, 0) + int(count)
    return points


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of(path, root):
    if os.path.isabs(path):
        path = os.path.relpath(path, root)
    parts = path.split(os.sep)
    if parts[0] != "rtl":
        return None
    return parts[1] if len(parts) > 2 else "top"


def units_in_tree(root):
    units = set()
    for directory, _, names in os.walk(os.path.join(root, "rtl")):
        if any(name.endswith(".sv") for name in names):
            unit = unit_of(os.path.join(os.path.relpath(directory, root), "x.sv"), root)
            units.add(unit)
    return units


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


def share(hit, found):
    return 100.0 * hit / found if found else 0.0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov file of verilator_coverage --write-info")
    parser.add_argument("points", help="merged coverage data of verilator_coverage --write")
    parser.add_argument("--root", default=".")
    parser.add_argument("--units", help="expected units, comma separated (default: the rtl/ tree)")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--groups", type=int, default=6)
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        files = read_info(args.info)
        points = read_points(args.points)
    except (OSError, Unparsed) as error:
        print(f"coverage_report: FAIL {error}")
        return 1

    expected = set(args.units.split(",")) if args.units else units_in_tree(args.root)
    if not expected:
        print(f"coverage_report: FAIL no unit expected below {args.root}/rtl")
        return 1

    # Gather per unit
    lines = collections.defaultdict(list)
    for path, rows in files.items():
        unit = unit_of(path, args.root)
        if unit is not None:
            lines[unit].append((path, rows))
    point_counts = collections.defaultdict(lambda: [0, 0])
    for (path, *_), count in points.items():
        unit = unit_of(path, args.root)
        if unit is not None:
            point_counts[unit][0] += 1
            point_counts[unit][1] += count > 0

    for unit in sorted(set(lines) | set(point_counts)):
        if unit not in expected:
            failures.append(f"unit {unit} is not in the RTL tree")

    # Table. Both measures are judged. Source lines hide an untaken arm that
    # shares its line with a taken one, and line points count some executed
    # code as missed (case items that return from a function, an initial
    # block that begins with a delay).
    print(f"{'Unit':10s} {'Lines':>7s} {'Hit':>7s} {'Share':>7s}   {'Points':>7s} {'Hit':>7s} {'Share':>7s}")
    totals = [0, 0, 0, 0]
    for unit in sorted(expected | set(lines)):
        found = sum(len(rows) for _, rows in lines[unit])
        hit = sum(1 for _, rows in lines[unit] for count in rows.values() if count > 0)
        point_found, point_hit = point_counts[unit]
        for index, value in enumerate((found, hit, point_found, point_hit)):
            totals[index] += value
        print(f"{unit:10s} {found:7d} {hit:7d} {share(hit, found):6.1f}%   "
              f"{point_found:7d} {point_hit:7d} {share(point_hit, point_found):6.1f}%")
        if found == 0 or point_found == 0:
            failures.append(f"unit {unit} has no coverage data")
            continue
        if share(hit, found) < args.minimum:
            failures.append(f"unit {unit} covers {share(hit, found):.1f}% of its source lines, "
                            f"below {args.minimum:.0f}%")
        if share(point_hit, point_found) < args.minimum:
            failures.append(f"unit {unit} covers {share(point_hit, point_found):.1f}% of its line points, "
                            f"below {args.minimum:.0f}%")
    found, hit, point_found, point_hit = totals
    print(f"{'all':10s} {found:7d} {hit:7d} {share(hit, found):6.1f}%   "
          f"{point_found:7d} {point_hit:7d} {share(point_hit, point_found):6.1f}%")
    if share(hit, found) < args.minimum:
        failures.append(f"the design covers {share(hit, found):.1f}% of its source lines, "
                        f"below {args.minimum:.0f}%")
    if share(point_hit, point_found) < args.minimum:
        failures.append(f"the design covers {share(point_hit, point_found):.1f}% of its line points, "
                        f"below {args.minimum:.0f}%")

    # Uncovered groups
    print()
    print("Largest uncovered groups per unit (file, lines, count)")
    for unit in sorted(lines):
        runs = []
        for path, rows in lines[unit]:
            shown = os.path.relpath(path, args.root) if os.path.isabs(path) else path
            for first, last, size in groups(rows):
                runs.append((size, shown, first, last))
        runs.sort(key=lambda run: (-run[0], run[1], run[2]))
        for size, path, first, last in runs[:args.groups]:
            print(f"  {unit:10s} {path}:{first}-{last}  {size}")

    # Files with continuous assignments and instances only have no point
    if not args.units:
        seen = {os.path.relpath(path, args.root) if os.path.isabs(path) else path for path in files}
        for directory, _, names in sorted(os.walk(os.path.join(args.root, "rtl"))):
            for name in sorted(names):
                path = os.path.relpath(os.path.join(directory, name), args.root)
                if name.endswith(".sv") and path not in seen:
                    notes.append(f"{path} has no coverage point")

    print()
    for note in notes:
        print(f"coverage_report: note, {note}, which is not judged")
    for failure in failures:
        print(f"coverage_report: FAIL {failure}")
    if failures:
        print(f"coverage_report: FAILED, {len(failures)} failures")
        return 1
    print(f"coverage_report: passed, {share(hit, found):.1f}% of source lines and "
          f"{share(point_hit, point_found):.1f}% of line points, every unit at {args.minimum:.0f}% or above in both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
