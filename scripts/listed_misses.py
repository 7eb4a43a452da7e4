#!/usr/bin/env python3
# ============================================================================
# listed_misses.py
# Judge a run's failures against its listed misses
# ============================================================================
"""Judge one run's failed checks against the rows of known_misses.tsv.

A row is name, check, band and reason, separated by tabs. The check is a
regular expression that must match a whole failure message of the run. Its
group "figure", where it has one, must lie in the band LOW..HIGH, and a row
without a figure has the band "-". A listed run passes the gate only when
every failure matches one of its rows and every row matches a failure.

Exit status of judge: 0 for a clean pass, 3 for a run that fails only on its
listed checks, 2 for a bad table and 1 for anything else, a run that did not
finish included.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "known_misses.tsv"

CLEAN, FAILED, BAD, LISTED = 0, 1, 2, 3


class TableError(Exception):
    pass


class LogError(Exception):
    pass


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def number(text):
    return float(text.replace(",", ""))


def read_table(path):
    rows = []
    seen = set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    for index, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path} line {index}"
        fields = line.split("\t")
        if len(fields) != 4:
            raise TableError(f"{where}: {len(fields)} fields, expected name, check, band and reason")
        name, check, band, reason = (field.strip() for field in fields)
        if not re.fullmatch(r"[A-Za-z0-9_]+", name):
            raise TableError(f"{where}: bad name '{name}'")
        try:
            pattern = re.compile(check)
        except re.error as error:
            raise TableError(f"{where}: check does not compile ({error})")
        figured = "figure" in pattern.groupindex
        if band == "-":
            low = high = None
            if figured:
                raise TableError(f"{where}: check has a figure and no band")
        else:
            value = r"(-?[0-9]{1,3}(?:,?[0-9]{3})*(?:\.[0-9]+)?)"
            match = re.fullmatch(value + r"\.\." + value, band)
            if not match:
                raise TableError(f"{where}: bad band '{band}', expected LOW..HIGH or -")
            low, high = number(match.group(1)), number(match.group(2))
            if low > high:
                raise TableError(f"{where}: band {band} is empty")
            if not figured:
                raise TableError(f"{where}: band {band} and no figure group in the check")
        if not reason:
            raise TableError(f"{where}: no reason")
        if (name, check) in seen:
            raise TableError(f"{where}: row repeats an earlier one")
        seen.add((name, check))
        rows.append({"name": name, "check": check, "pattern": pattern, "band": band,
                     "low": low, "high": high, "reason": reason})
    return rows


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

# Messages of a run that stopped early, which no row may excuse
UNFINISHED = ("wall-clock limit of ", "simulation stopped before the scenario ended",
              "simulation ran out of events")


def top_failures(text, name):
    """Failures of a top-level scenario, which must have finished."""
    results = re.findall(r"^RESULT (\S+) (PASS|FAIL), ([0-9]+) failed checks", text, re.M)
    if len(results) != 1:
        raise LogError(f"{name}: {len(results)} RESULT lines, the run did not finish")
    scenario, verdict, count = results[0]
    if scenario.rsplit("/", 1)[-1].removesuffix(".txt") != name:
        raise LogError(f"{name}: RESULT line names {scenario}")
    # A kind printed eight times is cut off, and what was cut is never judged
    messages = [message for message in re.findall(r"^FAIL [0-9.]+ us (.*)$", text, re.M)
                if not message.startswith("further failures like ")]
    if (verdict == "PASS") != (int(count) == 0):
        raise LogError(f"{name}: RESULT {verdict} with {count} failed checks")
    for message in messages:
        if message.startswith(UNFINISHED):
            raise LogError(f"{name}: the run did not finish: {message}")
    return messages, int(count)


def bench_failures(text, name):
    """Failures of a unit bench that prints "FAIL: " lines and ends with
    "BENCH: PASS" or "BENCH: N failures"."""
    messages = re.findall(r"^FAIL: (.*)$", text, re.M)
    if re.search(rf"^{re.escape(name)}: PASS$", text, re.M):
        return messages, 0
    ends = re.findall(rf"{re.escape(name)}: ([0-9]+) failures", text)
    if len(ends) != 1:
        raise LogError(f"{name}: no final count, the bench did not finish")
    return messages, int(ends[0])


def delta_failures(text, name):
    """Failed checks of a delta unit scenario, from its result line."""
    results = re.findall(rf"^((PASS|FAIL) {re.escape(name)} seed [0-9]+: .*)$", text, re.M)
    if len(results) != 1:
        raise LogError(f"{name}: {len(results)} result lines, the run did not finish")
    line, verdict = results[0]
    checks = re.search(r", failed checks (\S+)$", line)
    messages = checks.group(1).split(",") if checks else []
    if (verdict == "PASS") != (not messages):
        raise LogError(f"{name}: result {verdict} with failed checks '{','.join(messages)}'")
    return messages, len(messages)


def engine_failures(text, name):
    """Listed checks that the engine bench reported as missed."""
    messages = re.findall(rf"^MISS {re.escape(name)} side [0-9]+: (.*)$", text, re.M)
    return messages, len(messages)


FORMATS = {"top": top_failures, "bench": bench_failures, "delta": delta_failures,
           "engine": engine_failures}


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(rows, name, messages, count):
    """Return the exit status and the lines to print."""
    own = [row for row in rows if row["name"] == name]
    lines = []
    if len(messages) != count:
        lines.append(f"{name}: {count} failed checks but {len(messages)} failure messages, "
                     f"so some were not judged")
        return FAILED, lines
    if not own:
        if messages:
            lines += [f"{name}: unlisted failure: {message}" for message in messages]
            return FAILED, lines
        return CLEAN, lines
    if not messages:
        lines.append(f"listed miss {name} passes: remove its rows from known_misses.tsv")
        return FAILED, lines

    status = LISTED
    figures = {id(row): [] for row in own}
    for message in messages:
        matching = [row for row in own if row["pattern"].fullmatch(message)]
        if not matching:
            lines.append(f"{name}: failure outside its listed checks: {message}")
            status = FAILED
            continue
        if len(matching) > 1:
            lines.append(f"{name}: failure matches {len(matching)} rows: {message}")
            status = FAILED
            continue
        row = matching[0]
        if row["band"] == "-":
            figures[id(row)].append(None)
            continue
        text = row["pattern"].fullmatch(message).group("figure")
        try:
            figure = number(text)
        except (AttributeError, ValueError):
            lines.append(f"{name}: no figure in '{message}'")
            status = FAILED
            continue
        figures[id(row)].append(figure)
        if not row["low"] <= figure <= row["high"]:
            lines.append(f"{name}: {text} outside the listed band {row['band']}: {message}")
            status = FAILED
    for row in own:
        if not figures[id(row)]:
            lines.append(f"{name}: listed check '{row['check']}' no longer fails: "
                         f"remove its row from known_misses.tsv")
            status = FAILED
    if status == LISTED:
        for row in own:
            shown = [f"{figure:g}" for figure in sorted({figure for figure in figures[id(row)]
                                                          if figure is not None})]
            at = f" at {', '.join(shown)} (band {row['band']})" if shown else ""
            lines.append(f"listed miss {name}{at}: {row['reason']}")
    return status, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default=str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="check the table and exit")
    names = commands.add_parser("names", help="print the listed names")
    names.add_argument("--prefix", default="")
    verdict = commands.add_parser("judge", help="judge one run's log")
    verdict.add_argument("--format", choices=sorted(FORMATS), required=True)
    verdict.add_argument("--run", help="name the log gives its run, where it is not the row name")
    verdict.add_argument("name")
    verdict.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
    except TableError as error:
        print(f"listed_misses: {error}")
        return BAD

    if arguments.command == "check":
        print(f"listed_misses: {len(rows)} rows")
        return CLEAN
    if arguments.command == "names":
        for name in sorted({row["name"] for row in rows if row["name"].startswith(arguments.prefix)}):
            print(name)
        return CLEAN

    messages, count = [], 0
    try:
        for log in arguments.logs:
            try:
                text = Path(log).read_text(errors="replace")
            except OSError as error:
                raise LogError(f"{log}: {error.strerror}")
            found, counted = FORMATS[arguments.format](text, arguments.run or arguments.name)
            messages += found
            count += counted
    except LogError as error:
        print(f"listed_misses: {error}")
        return FAILED
    status, lines = judge(rows, arguments.name, messages, count)
    for line in lines:
        print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
