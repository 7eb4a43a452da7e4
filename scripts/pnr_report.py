#!/usr/bin/env python3
# ============================================================================
# pnr_report.py
# Judge a routed seed: clocks, hold, timing log
# ============================================================================
import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Hold times are read from the timing database that nextpnr-ecp5 was built
# from, in the installed tree, never from a copy
TRELLIS_CELLS = "ECP5/timing/speed_8/cells.json"

HISTOGRAM_BINS = 20


# ============================================================================
# Clock plan
# ============================================================================

def plan_clocks(path):
    """Clocks of the clock and reset plan, section 1, with their source pins."""
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("1 Clocks")
    except ValueError:
        raise ValueError(f"{path}: section '1 Clocks' not found")
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(borders) < 3:
        raise ValueError(f"{path}: clock table of section 1 not found")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        columns = [line[a:b if k + 1 < len(spans) else None].strip()
                   for k, (a, b) in enumerate(spans)]
        return columns

    header = cells(lines[borders[0] + 1])
    if header[:4] != ["Clock", "Frequency", "Period", "Source"]:
        raise ValueError(f"{path}: clock table header {header[:4]}")

    clocks = []
    for line in lines[borders[1] + 1:borders[2]]:
        name, frequency, _, source = cells(line)[:4]
        match = re.fullmatch(r"([\d.]+) MHz", frequency)
        if not match:
            raise ValueError(f"{path}: clock {name}: frequency {frequency!r}")
        mhz = float(match.group(1))
        pin = None if source.startswith("PLL") else source.split()[0]
        ranged = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", name)
        if ranged:
            for n in range(int(ranged.group(2)), int(ranged.group(3)) + 1):
                clocks.append((f"{ranged.group(1)}[{n}]", mhz, pin.replace("[n]", f"[{n}]")))
        else:
            clocks.append((name, mhz, pin))
    return clocks


def plan_clock_for(net, clocks):
    """The plan clock that a nextpnr clock net carries, or None."""
    bare = net
    if bare.startswith("$glbnet$"):
        bare = bare[len("$glbnet$"):]
    if bare.endswith("$TRELLIS_IO_IN"):
        bare = bare[:-len("$TRELLIS_IO_IN")]
    for name, mhz, pin in clocks:
        if bare == (pin or name):
            return name, mhz
    return None


# ============================================================================
# Timing log
# ============================================================================

NUMBER = r"-?(?:\d+\.\d+|\d+|inf)"

PATTERNS = [
    ("router_time",  re.compile(r"Info: Router[12] time [\d.]+s")),
    ("checksum",     re.compile(r"Info: Checksum: 0x[0-9a-f]+")),
    ("path_clock",   re.compile(r"Info: Critical path report for clock '(.+)' \((posedge|negedge) -> (posedge|negedge)\):")),
    ("path_cross",   re.compile(r"Info: Critical path report for cross-domain path '(.+)' -> '(.+)':")),
    ("path_header",  re.compile(r"Info:       type curr  total name")),
    ("segment_cell", re.compile(rf"Info: +(clk-to-q|source|logic|setup|hold) +({NUMBER}) +({NUMBER}) Source (\S+)")),
    ("segment_net",  re.compile(rf"Info: +(routing|clk-to-clk|clk-skew) +({NUMBER}) +({NUMBER}) Net (.*) \(\d+,\d+\) -> \(\d+,\d+\)")),
    ("sink",         re.compile(r"Info: {26}Sink (\S+)")),
    ("defined",      re.compile(r"Info: {26}Defined in:")),
    ("source_file",  re.compile(r"Info: {31}(\S.*)")),
    ("path_total",   re.compile(rf"Info: ({NUMBER}) ns logic, ({NUMBER}) ns routing")),
    ("hold_count",   re.compile(r"Info: (\d+) Hold/min time violations \(showing 10 worst paths\):")),
    ("hold_clock",   re.compile(r"(?:ERROR|Warning): Hold/min time violation for clock '(.+)':")),
    ("hold_cross",   re.compile(r"(?:ERROR|Warning): Hold/min time violation for path '(.+)' -> '(.+)':")),
    ("fmax",         re.compile(rf"(Info|Warning|ERROR): Max frequency for clock +'(.+)': ({NUMBER}) MHz \((PASS|FAIL) at ({NUMBER}) MHz\)")),
    ("fmax_related", re.compile(rf"(?:Info|Warning|ERROR): Max frequency for +(.+?) -> (.+?): ({NUMBER}) MHz \((PASS|FAIL) at ({NUMBER}) MHz\)")),
    ("no_fmax",      re.compile(r"Info: No Fmax available; no interior timing paths found in design\.")),
    ("clock_delay",  re.compile(rf"Info: Clock to clock delay (.+?) -> (.+?): ({NUMBER}) ns")),
    ("no_paths",     re.compile(r"Info: Clock '(.+)' has no interior paths")),
    ("max_delay",    re.compile(rf"Info: Max delay (.+?) *-> (.+?) *: ({NUMBER}) ns")),
    ("histogram",    re.compile(r"Info: Slack histogram:")),
    ("legend_star",  re.compile(r"Info:  legend: \* represents (\d+) endpoint\(s\)")),
    ("legend_plus",  re.compile(r"Info:          \+ represents \[1,(\d+)\) endpoint\(s\)")),
    ("bin",          re.compile(r"Info: \[ *(-?\d+), *(-?\d+)\) \|(\**)([+ ]?)")),
    ("footer",       re.compile(r"\d+ warnings?, \d+ errors?")),
    ("finished",     re.compile(r"Info: Program finished normally\.")),
    ("blank",        re.compile(r"")),
]


def classify(line):
    for kind, pattern in PATTERNS:
        match = pattern.fullmatch(line)
        if match:
            return kind, match
    return None, None


def parse_log(path):
    """Final post-route timing sections of a nextpnr 0.11 log, parsed strictly."""
    text = Path(path).read_text(errors="replace")
    lines = text.splitlines()
    problems = []
    result = {
        "fmax": {}, "no_paths": set(), "max_delay": {}, "bins": [],
        "hold_count": 0, "hold_blocks": [], "paths": 0, "finished": False,
    }

    errors = [(n + 1, line) for n, line in enumerate(lines) if line.startswith("ERROR:")]

    completes = [n for n, line in enumerate(lines) if line == "Info: Routing complete."]
    if not completes:
        problems.append("no 'Routing complete.' line")
        return result, problems, errors
    if len(completes) > 1:
        problems.append(f"{len(completes)} 'Routing complete.' lines")

    block = None
    in_path = False
    histogram_seen = legend = 0
    for number in range(completes[-1] + 1, len(lines)):
        line = lines[number]
        kind, match = classify(line)
        where = f"line {number + 1}"
        if kind is None:
            problems.append(f"{where}: unparsed line {line!r}")
            continue
        if result["finished"] and kind != "blank":
            problems.append(f"{where}: text after 'Program finished normally.'")

        if kind in ("path_clock", "path_cross", "hold_clock", "hold_cross"):
            if in_path:
                problems.append(f"{where}: path report started before the previous one ended")
            in_path = True
            block = kind
            if kind.startswith("hold"):
                label = match.group(1) if kind == "hold_clock" else f"{match.group(1)} -> {match.group(2)}"
                result["hold_blocks"].append({"clock": label, "segments": 0, "line": number + 1})
            else:
                result["paths"] += 1
        elif kind in ("path_header", "segment_cell", "segment_net", "sink", "defined", "source_file"):
            if not in_path:
                problems.append(f"{where}: path line outside a path report")
            elif kind in ("segment_cell", "segment_net") and block.startswith("hold"):
                result["hold_blocks"][-1]["segments"] += 1
        elif kind == "path_total":
            if not in_path:
                problems.append(f"{where}: path total outside a path report")
            in_path = False
        elif kind == "hold_count":
            result["hold_count"] = int(match.group(1))
        elif kind == "fmax":
            level, clock, achieved, verdict, constraint = match.groups()
            if clock in result["fmax"]:
                problems.append(f"{where}: second Max frequency line for {clock}")
            result["fmax"][clock] = {"achieved": float(achieved), "constraint": float(constraint),
                                     "verdict": verdict, "level": level}
        elif kind == "no_paths":
            result["no_paths"].add(match.group(1))
        elif kind == "max_delay":
            result["max_delay"][(match.group(1).strip(), match.group(2).strip())] = float(match.group(3))
        elif kind == "histogram":
            histogram_seen += 1
            block = "histogram"
        elif kind in ("legend_star", "legend_plus"):
            if block != "histogram":
                problems.append(f"{where}: histogram legend outside the histogram")
            legend += 1
        elif kind == "bin":
            if block != "histogram":
                problems.append(f"{where}: histogram bin outside the histogram")
            result["bins"].append((int(match.group(1)), int(match.group(2))))
        elif kind == "finished":
            result["finished"] = True
        elif kind in ("fmax_related", "clock_delay"):
            problems.append(f"{where}: related clocks reported, which the clock plan has none of: {line!r}")
        elif kind == "no_fmax":
            problems.append(f"{where}: nextpnr found no timing paths")

    # Sections that must be there
    if in_path:
        problems.append("log ends inside a path report")
    if not result["fmax"]:
        problems.append("no post-route Max frequency block")
    if histogram_seen != 1:
        problems.append(f"{histogram_seen} post-route slack histograms, expected 1")
    elif legend != 2 or len(result["bins"]) != HISTOGRAM_BINS:
        problems.append(f"slack histogram has {legend} legend lines and {len(result['bins'])} bins, "
                        f"expected 2 and {HISTOGRAM_BINS}")
    for previous, following in zip(result["bins"], result["bins"][1:]):
        if previous[1] != following[0]:
            problems.append(f"slack histogram bins {previous} and {following} do not join")
    shown = min(10, result["hold_count"])
    if len(result["hold_blocks"]) != shown:
        problems.append(f"{result['hold_count']} hold violations announced, {len(result['hold_blocks'])} "
                        f"reported, expected {shown}")
    for hold in result["hold_blocks"]:
        if hold["segments"] == 0:
            problems.append(f"line {hold['line']}: hold violation report without segments")
    if not result["finished"]:
        problems.append("no 'Program finished normally.' line, the log is truncated")
    return result, problems, errors


# ============================================================================
# Hold analysis
# ============================================================================

def trellis_cells_path():
    candidates = []
    if os.environ.get("TRELLIS_DB"):
        candidates.append(Path(os.environ["TRELLIS_DB"]))
    for tool in ("ecppack", "nextpnr-ecp5"):
        found = shutil.which(tool)
        if found:
            candidates.append(Path(found).resolve().parent.parent / "share/trellis/database")
    candidates += [Path("/usr/local/share/trellis/database"), Path("/usr/share/trellis/database")]
    for database in candidates:
        if (database / TRELLIS_CELLS).is_file():
            return database / TRELLIS_CELLS
    raise FileNotFoundError("Trellis timing database not found (set TRELLIS_DB)")


def hold_table(path):
    """Largest hold time of every (family, clock, pin) in the database, in ns."""
    table = {}
    for variant, entries in json.loads(Path(path).read_text()).items():
        family = variant.split(":")[0]
        for entry in entries:
            if entry.get("type") != "SetupHold":
                continue
            pin = entry["pin"][1] if isinstance(entry["pin"], list) else entry["pin"]
            key = (family, entry["clock"][1], pin)
            table[key] = max(table.get(key, 0.0), max(entry["hold"]) / 1000.0)
    return table


def endpoint_rule(cell_type, port):
    """Database family, database clock and database pins of a register input."""
    if cell_type == "TRELLIS_FF":
        pins = {"DI": ["DI0", "DI1"], "M": ["M0", "M1"]}.get(port, [port])
        return "SLOGICB", "CLK", pins
    if cell_type == "TRELLIS_COMB":
        pins = {"WD": ["WD0", "WD1"]}.get(port, [port])
        return "SDPRAME", "WCK", pins
    if cell_type == "DP16KD":
        # Hold follows the pin's own half, as in nextpnr, while the capturing
        # clock pin can be the other half's in pseudo dual port mode
        side = port.rstrip("0123456789")[-1:]
        return "DP16KD", f"CLK{side}", [port]
    if cell_type in ("IOLOGIC", "SIOLOGIC"):
        return "IOLOGIC", "CLK", [port]
    return None


def hold_analysis(report, pins, holds):
    """Worst same-clock hold slack per clock, and what could not be judged."""
    cells = pins["cells"]
    worst = {}
    problems = []
    skipped = 0
    for net in report.get("detailed_net_timings", []):
        launch = net["event"]
        for endpoint in net["endpoints"]:
            capture = endpoint["event"]
            if launch == "<async>" or capture == "<async>":
                continue

            # nextpnr does not time a path between the two edges of one clock
            # for hold either, so such a path cannot be judged here
            if capture != launch:
                if launch.split(" ", 1)[1] == capture.split(" ", 1)[1]:
                    problems.append(f"{endpoint['cell']}.{endpoint['port']}: {launch} to {capture} not hold-checked")
                continue
            cell, port = endpoint["cell"], endpoint["port"]
            entry = cells.get(cell)
            if entry is None:
                problems.append(f"no clock pin record for {cell}")
                continue

            # The IOLOGIC input loop INDD to DI is the pad path, judged by the
            # interface budgets of the clock plan, not a fabric path
            if entry["type"] in ("IOLOGIC", "SIOLOGIC") and port == "DI" and net["driver"] == cell:
                skipped += 1
                continue

            rule = endpoint_rule(entry["type"], port)
            if rule is None:
                problems.append(f"{cell}.{port}: no hold rule for cell type {entry['type']}")
                continue
            family, database_clock, database_pins = rule
            times = [holds[(family, database_clock, pin)] for pin in database_pins
                     if (family, database_clock, pin) in holds]
            if not times:
                problems.append(f"{cell}.{port}: no hold time in the timing database ({family} {database_clock})")
                continue

            # Capturing clock pin: the one on the capture clock, the latest if several
            clock_net = capture.split(" ", 1)[1]
            delays = [delay for net_name, delay in entry["clocks"].values() if net_name == clock_net]
            if not delays or None in delays:
                problems.append(f"{cell}.{port}: no routed delay from {clock_net} to a clock pin")
                continue
            clock_delay = max(delays)

            # nextpnr's minimum arrival already holds the launch clock delay
            required = clock_delay / 1000.0 + max(times)
            slack = endpoint["delay"][0] - required
            clock = capture.split(" ", 1)[1]
            best = worst.setdefault(clock, {"slack": None, "count": 0})
            best["count"] += 1
            if best["slack"] is None or slack < best["slack"]:
                best.update(slack=slack, endpoint=f"{cell}.{port}", net=net["net"],
                            arrival=endpoint["delay"][0], required=required)
    return worst, problems, skipped


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="routed seed folder")
    parser.add_argument("--log", help="nextpnr log (RUN/pnr.log)")
    parser.add_argument("--report", help="nextpnr JSON report (RUN/report.json)")
    parser.add_argument("--clock-pins", help="clock pin delays (RUN/clock_pins.json)")
    parser.add_argument("--plan", default=str(ROOT / "doc/clocking.rst"))
    parser.add_argument("--trellis-cells", help="Trellis cells.json of speed grade 8")
    args = parser.parse_args()

    run = Path(args.run)
    log_path = Path(args.log or run / "pnr.log")
    report_path = Path(args.report or run / "report.json")
    pins_path = Path(args.clock_pins or run / "clock_pins.json")
    failures = []

    print(f"pnr_report: {run}")
    seed = re.search(r"seed(\d+)", str(run.resolve()))
    if seed:
        print(f"seed {seed.group(1)}")

    # Inputs
    try:
        clocks = plan_clocks(args.plan)
        holds = hold_table(args.trellis_cells or trellis_cells_path())
    except (OSError, ValueError) as error:
        print(f"pnr_report: FAILED, {error}")
        return 1
    missing = [str(path) for path in (log_path, report_path, pins_path) if not path.is_file()]
    if missing:
        print(f"pnr_report: FAILED, missing {', '.join(missing)}")
        return 1
    routed_path = run / "routed.json"
    if routed_path.exists() and pins_path.stat().st_mtime < routed_path.stat().st_mtime:
        failures.append(f"{pins_path} is older than {routed_path}")
    try:
        report = json.loads(report_path.read_text())
        pins = json.loads(pins_path.read_text())
    except ValueError as error:
        print(f"pnr_report: FAILED, unreadable input: {error}")
        return 1
    for key in ("fmax", "utilization", "critical_paths", "detailed_net_timings"):
        if key not in report:
            failures.append(f"report has no '{key}' section (needs --detailed-timing-report)")
    log, log_problems, errors = parse_log(log_path)
    failures += [f"log: {problem}" for problem in log_problems]
    failures += [f"log line {number}: {line}" for number, line in errors]

    # Utilization
    print("\nUtilization")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "IOLOGIC",
                 "SIOLOGIC", "EHXPLLL", "DCCA", "MULT18X18D"):
        entry = report.get("utilization", {}).get(kind)
        if entry:
            print(f"  {kind:<14} {entry['used']:>7} / {entry['available']:<7}")

    # Hold
    worst, hold_problems, skipped = hold_analysis(report, pins, holds)
    failures += [f"hold: {problem}" for problem in hold_problems[:20]]
    if len(hold_problems) > 20:
        failures.append(f"hold: {len(hold_problems) - 20} more endpoints not judged")
    if pins.get("unresolved"):
        failures.append(f"hold: {pins['unresolved']} clock pins without a routed delay")

    # Clocks against the plan
    print("\nClocks (targets from the clock and reset plan, section 1; MHz, hold in ns)")
    print(f"  {'clock':<14} {'nextpnr net':<36} {'target':>7} {'constr':>7} {'achieved':>8}  "
          f"{'setup':<6} {'hold':>7}  {'ends':>6}")
    log_clocks = dict(log["fmax"])
    json_fmax = report.get("fmax", {})
    for net in sorted(set(log_clocks) | set(json_fmax) | log["no_paths"]):
        if plan_clock_for(net, clocks) is None:
            failures.append(f"clock {net} is not in the clock plan")
    for name, mhz, pin in clocks:
        nets = [net for net in set(log_clocks) | log["no_paths"] if plan_clock_for(net, clocks) == (name, mhz)]
        if not nets:
            failures.append(f"clock {name}: not in the post-route Max frequency block")
            print(f"  {name:<14} {'-':<36} {mhz:7.2f} {'-':>7} {'-':>8}  MISSING")
            continue
        net = nets[0]
        if net in log["no_paths"] and net not in log_clocks:
            print(f"  {name:<14} {net:<36} {mhz:7.2f} {'-':>7} {'-':>8}  no interior paths")
            continue
        entry = log_clocks[net]
        verdict = "met"
        if entry["achieved"] < mhz or entry["verdict"] != "PASS":
            verdict = "MISSED"
            failures.append(f"clock {name}: {entry['achieved']:.2f} MHz against {mhz:g} MHz")
        if entry["constraint"] < mhz - 0.01:
            verdict = "LOOSE"
            failures.append(f"clock {name}: timed at {entry['constraint']:.2f} MHz, plan {mhz:g} MHz")
        if entry["level"] == "Warning":
            failures.append(f"clock {name}: failure reported as a warning (allow-fail in use)")
        reported = json_fmax.get(net)
        if reported is None:
            failures.append(f"clock {name}: missing from the report's fmax")
        elif abs(reported["achieved"] - entry["achieved"]) > 0.01:
            failures.append(f"clock {name}: report {reported['achieved']:.2f} MHz, log {entry['achieved']:.2f} MHz")
        hold = worst.get(net)
        hold_text = f"{hold['slack']:7.3f}" if hold else "      -"
        count = hold["count"] if hold else 0
        if hold is None:
            failures.append(f"clock {name}: no same-clock hold endpoint found")
        elif hold["slack"] <= 0:
            failures.append(f"clock {name}: hold slack {hold['slack']:.3f} ns at {hold['endpoint']}")
            hold_text += " VIOLATED"
        print(f"  {name:<14} {net:<36} {mhz:7.2f} {entry['constraint']:7.2f} {entry['achieved']:8.2f}  "
              f"{verdict:<6} {hold_text}  {count:6d}")

    # Worst hold endpoints
    print("\nWorst hold endpoint per clock (ns: min arrival, clock pin delay plus hold time)")
    for net, hold in sorted(worst.items(), key=lambda item: item[1]["slack"]):
        print(f"  {net:<36} {hold['slack']:7.3f}  {hold['arrival']:6.3f} - {hold['required']:6.3f}  "
              f"{hold['endpoint']}")
    print(f"  {skipped} IOLOGIC pad inputs (INDD to DI) left to the interface budgets")

    # Log sections
    print("\nTiming log, post-route sections")
    print(f"  Max frequency block    {len(log['fmax'])} clocks, {len(log['no_paths'])} without paths")
    print(f"  path reports           {log['paths']}")
    print(f"  hold/min violations    {log['hold_count']} announced, {len(log['hold_blocks'])} reported")
    if log["bins"]:
        print(f"  slack histogram        {len(log['bins'])} bins from {log['bins'][0][0]} ps")
        if log["bins"][0][0] < 0:
            failures.append(f"slack histogram starts at {log['bins'][0][0]} ps, a setup violation")
    for hold in log["hold_blocks"]:
        failures.append(f"log line {hold['line']}: nextpnr hold/min time violation for {hold['clock']}")
    if log["hold_count"]:
        failures.append(f"log: {log['hold_count']} hold/min time violations")

    # Worst paths
    print("\nWorst setup paths")
    for path in report.get("critical_paths", [])[:8]:
        steps = path.get("path", [])
        if not steps:
            continue
        total = sum(step["delay"] for step in steps)
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        print(f"  {path['from']} -> {path['to']}: {total:6.2f} ns ({logic:5.2f} logic), {len(steps)} steps")
        print(f"    from {steps[0]['from']['cell']}")
        print(f"    to   {steps[-1]['to']['cell']}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"pnr_report: FAILED, {len(failures)} failures")
        return 1
    print("pnr_report: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
