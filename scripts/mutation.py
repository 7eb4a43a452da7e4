#!/usr/bin/env python3
# ============================================================================
# mutation.py
# Planted faults: draw rows, apply them to copies, expect failures
# ============================================================================
import argparse
import concurrent.futures
import hashlib
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Fault operators: name, pattern, replacement, files they apply to
OPERATORS = {
    "equal-to-unequal":   (r"==", "!=", "sv"),
    "unequal-to-equal":   (r"!=", "==", "sv"),
    "less-to-less-equal": (r"(?<![<=])<(?![<=])", "<=", "sv"),
    "and-to-or":          (r"&&", "||", "sv"),
    "plus-to-minus":      (r"(?<![+])\+(?![+:=])", "-", "sv"),
    "bit-one-to-zero":    (r"1'b1", "1'b0", "sv"),
    "bit-zero-to-one":    (r"1'b0", "1'b1", "sv"),
    "io-type-swap":       (r"LVCMOS25", "LVCMOS33", "lpf"),
    "site-swap":          (r'SITE "([A-Z]+)(\d+)"', None, "lpf"),
    "frequency-halve":    (r"FREQUENCY PORT (\S+) (\d+(?:\.\d+)?) MHz", None, "lpf"),
    "divider-plus-one":   (r"(\.\w+_DIV\s*\()(\d+)(\))", None, "pll"),
}

# Files of the flow settings and the kind of operator they take
SETTINGS = {"cda_pll.sv": "pll"}


def file_kind(path):
    if path.suffix == ".lpf":
        return "lpf"
    return SETTINGS.get(path.name, "sv")

HEADER = "id\tfile\toperator\toccurrence\tline_sha\tcheck\tnote\n"


def read_table(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines()):
        if number == 0:
            if line + "\n" != HEADER:
                raise SystemExit(f"mutation: bad header in {path}")
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise SystemExit(f"mutation: unparsed row {number + 1}: {line!r}")
        rows.append(dict(zip(HEADER.strip().split("\t"), fields)))
    return rows


def line_sha(text):
    return hashlib.sha256(text.strip().encode()).hexdigest()[:12]


def mutate_line(operator, text, occurrence):
    pattern, replacement, _ = OPERATORS[operator]
    matches = list(re.finditer(pattern, text))
    if occurrence >= len(matches):
        return None
    match = matches[occurrence]
    if operator == "site-swap":
        new = f'SITE "{match.group(1)}{int(match.group(2)) + 1}"'
    elif operator == "frequency-halve":
        new = f"FREQUENCY PORT {match.group(1)} {float(match.group(2)) / 2:g} MHz"
    elif operator == "divider-plus-one":
        new = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}"
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]


def find_line(lines, sha):
    found = [i for i, text in enumerate(lines) if line_sha(text) == sha]
    return found[0] if len(found) == 1 else None


def draw(args):
    table = Path(args.table)
    rows = read_table(table) if table.exists() else []
    rng = random.Random(args.seed)
    candidates = [Path(name) for name in args.files]
    added = 0
    attempts = 0
    while added < args.draw and attempts < 10000:
        attempts += 1
        path = rng.choice(candidates)
        kind = file_kind(path)
        operators = [name for name, (_, _, applies) in OPERATORS.items() if applies == kind]
        operator = rng.choice(operators)
        lines = path.read_text().splitlines()
        eligible = [i for i, text in enumerate(lines)
                    if not text.strip().startswith(("//", "#"))
                    and re.search(OPERATORS[operator][0], text)
                    and find_line(lines, line_sha(text)) is not None]
        if not eligible:
            continue
        index = rng.choice(eligible)
        occurrence = rng.randrange(len(re.findall(OPERATORS[operator][0], lines[index])))
        check = {"lpf": args.check_lpf, "pll": args.check_pll}.get(kind, args.check_rtl)
        rows.append({"id": str(len(rows) + 1), "file": str(path), "operator": operator,
                     "occurrence": str(occurrence), "line_sha": line_sha(lines[index]),
                     "check": check, "note": ""})
        added += 1
    with table.open("w") as out:
        out.write(HEADER)
        for row in rows:
            out.write("\t".join(row[key] for key in HEADER.strip().split("\t")) + "\n")
    print(f"mutation: {added} rows drawn, {len(rows)} in the table")


def run_row(row, work, tracked, timeout):
    """Apply one row to a copy and run its check; returns (verdict, message)."""
    source = Path(row["file"])
    lines = source.read_text().splitlines() if source.exists() else []
    index = find_line(lines, row["line_sha"])
    if index is None:
        return "gone", f"row {row['id']}: line gone in {row['file']}, listed, not run"
    mutated = mutate_line(row["operator"], lines[index], int(row["occurrence"]))
    if mutated is None:
        return "gone", f"row {row['id']}: operator no longer applies, listed, not run"
    copy = work / f"row{row['id']}"
    if copy.exists():
        shutil.rmtree(copy)
    for name in tracked:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if Path(name).is_file():
            shutil.copy2(name, target)
    lines[index] = mutated
    (copy / row["file"]).write_text("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["bash", "-c", row["check"]], cwd=copy,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "missed", f"row {row['id']}: check timed out after {timeout} s"
    (work / f"row{row['id']}.log").write_text(result.stdout + result.stderr)
    if re.search(r"build failed|%Error", result.stdout + result.stderr):
        return "missed", f"row {row['id']}: does not build, to be removed from the table"
    verdict = "caught" if result.returncode != 0 else "missed"
    return verdict, (f"row {row['id']}: {row['operator']} at {row['file']}:{index + 1} "
                     f"under '{row['check']}': {'caught' if verdict == 'caught' else 'MISSED'}")


def run_baseline(check, number, work, tracked, timeout):
    """Run a check on an unchanged copy; returns a message when it fails."""
    copy = work / f"baseline{number}"
    if copy.exists():
        shutil.rmtree(copy)
    for name in tracked:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if Path(name).is_file():
            shutil.copy2(name, target)
    try:
        result = subprocess.run(["bash", "-c", check], cwd=copy, capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"baseline {number}: '{check}' timed out after {timeout} s"
    (work / f"baseline{number}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return f"baseline {number}: '{check}' fails without a fault (log baseline{number}.log)"
    return None


def run(args):
    rows = read_table(Path(args.table))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True,
                             check=True).stdout.split()
    live_rows = []
    equivalent = 0
    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"row {row['id']}: listed as {row['note']}, not run")
            equivalent += 1
        else:
            live_rows.append(row)

    # Each check must pass on the design without a fault, or a failure under a
    # fault would prove nothing. The baselines run beside the rows.
    checks = sorted({row["check"] for row in live_rows})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = [pool.submit(run_baseline, check, number, work, tracked, args.timeout)
                     for number, check in enumerate(checks)]
        results = list(pool.map(lambda row: run_row(row, work, tracked, args.timeout), live_rows))
        baseline_failures = [message for future in baselines for message in [future.result()] if message]
    for message in baseline_failures:
        print(message)
    counts = {"caught": 0, "missed": 0, "gone": 0}
    for verdict, message in results:
        print(message)
        counts[verdict] += 1
    caught, missed, gone = counts["caught"], counts["missed"], counts["gone"]

    print(f"mutation: {caught} passed, {missed} failed")
    if baseline_failures:
        print(f"mutation: {len(baseline_failures)} checks fail without a fault, so no row is judged")
        return 1
    if gone:
        print(f"mutation: {gone} rows not run (line gone)")
    if equivalent:
        print(f"mutation: {equivalent} rows listed as equivalent")
    live = caught + missed
    constraint_rows = [row for row in rows if file_kind(Path(row["file"])) != "sv"
                       and not row["note"].startswith("equivalent")]
    if not constraint_rows:
        print("mutation: no row in the constraints or flow settings")
        return 1
    if live < 3:
        print("mutation: fewer than three rows could run")
        return 1
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", default="build/mutation")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--draw", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-rtl", default="make unit")
    parser.add_argument("--check-lpf", default="make lpf-check")
    parser.add_argument("--check-pll", default="bash scripts/test_check_pll.sh")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()
    if args.draw:
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
