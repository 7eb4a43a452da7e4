#!/usr/bin/env python3
# ============================================================================
# check_crossings.py
# Routed clock crossing delays against the clock plan
# ============================================================================

import argparse
import collections
import json
import os
import re
import shutil
import sys

# ============================================================================
# Clocks
# ============================================================================

PERIOD_NS = {
    "clk_tx":   8.000,
    "clk_tx90": 8.000,
    "clk_sram": 8.000,
    "clk_eng":  10.667,
    "clk_host": 16.667,
    **{f"rx_clk[{n}]": 8.000 for n in range(6)},
}

# Launches that are not a clock: the reset pin and PLL lock (rows 12 and 15)
# and every other pad, which belongs to the interface budgets
PIN = "pin"
PAD = "pad"
LOCK = "pll_lock"

# ============================================================================
# Crossing table of the clock and reset plan, section 2
# ============================================================================

# Bound rules:
#   ns value    the plan's own figure
#   "period"    one period of the capturing clock
#   "twice"     two periods of the capturing clock (distributed RAM read)
#   None        no bound, because the source has no clock (pin, PLL lock)
#
# Each path: launch, capture (domain regexes), sink and source (cell or
# output net name regexes, None for any), instance key (a format of the named
# groups), whether logic may sit between source and first synchronizer flop,
# and the number of first synchronizer flops per instance (None for any).
# Every instance of an entry must have each of its paths.

RX = r"rx_clk\[\d\]"
SLAVE = r"(rx_clk\[\d\]|clk_eng|clk_sram|clk_tx)"
REG_CDC = r"(?P<inst>feed\[\d\]\.crossing|sram_crossing|tx_crossing|eng_crossing)"
ASYNC_FIFO = r"(?P<inst>sram\.g_request\[\d\]\.fifo|sram\.return_fifo|publish\[\d\]\.port\.core\.fifo)"
STRETCH = r"(?P<inst>clocks\.domain\[\d\]\.stretch)"

Path = collections.namedtuple("Path", "launch capture sink source key logic bits", defaults=(1,))

ROWS = [
    (1, "feed record FIFO", 6, 8.0, [
        Path(RX, "clk_eng", r"(?P<inst>feed\[\d\]\.port\.fifo)\.write_gray_bit\[\d\]\.sync\.stages", None, "{inst}", False, 8),
        Path("clk_eng", RX, r"(?P<inst>feed\[\d\]\.port\.fifo)\.read_gray_bit\[\d\]\.sync\.stages", None, "{inst}", False, 8),
    ]),
    (2, "link up, clock alive, in reset", 18, "period", [
        Path(RX, "clk_eng", r"(?P<inst>feed\[\d\]\.port\.monitor\.sync_(link|toggle|reset))\.stages", None, "{inst}", False),
    ]),
    (3, "SRAM request FIFOs", 3, 8.0, [
        Path("clk_eng", "clk_sram", r"(?P<inst>sram\.g_request\[\d\]\.fifo)\.write_gray_stage", None, "{inst}", False, 5),
        Path("clk_sram", "clk_eng", r"(?P<inst>sram\.g_request\[\d\]\.fifo)\.read_gray_stage", None, "{inst}", False, 5),
    ]),
    (3, "SRAM request FIFOs, memory", 3, "twice", [
        Path("clk_eng", "clk_sram", r"(?P<inst>sram\.g_request\[\d\]\.fifo)\.read_data", r"\.fifo\.memory\.", "{inst}", False, None),
    ]),
    (4, "SRAM return FIFO", 1, 8.0, [
        Path("clk_sram", "clk_eng", r"(?P<inst>sram\.return_fifo)\.write_gray_stage", None, "{inst}", False, 10),
        Path("clk_eng", "clk_sram", r"(?P<inst>sram\.return_fifo)\.read_gray_stage", None, "{inst}", False, 10),
    ]),
    (5, "sram_idle", 1, "period", [
        Path("clk_sram", "clk_eng", r"(?P<inst>sram\.sync_idle)\.stages", None, "{inst}", False),
    ]),
    (5, "SRAM in reset", 1, "period", [
        Path("clk_sram", "clk_eng", r"sram\.return_fifo\.sync_write_hold\.stages", None, "sram_in_reset", False),
        Path("clk_sram", "clk_eng", r"sram\.return_fifo\.sync_write_reset\.stages", None, "sram_in_reset", False),
    ]),
    (6, "publish FIFOs", 2, 8.0, [
        Path("clk_eng", "clk_tx", r"(?P<inst>publish\[\d\]\.port\.core\.fifo)\.write_gray_stage", None, "{inst}", False, 10),
        Path("clk_tx", "clk_eng", r"(?P<inst>publish\[\d\]\.port\.core\.fifo)\.read_gray_stage", None, "{inst}", False, 10),
    ]),
    (7, "register bus, request toggle", 9, "period", [
        Path("clk_host", SLAVE, REG_CDC + r"\.request_sync\.stages", None, "{inst}", False),
    ]),
    (7, "register bus, fields", 9, "period", [
        Path("clk_host", SLAVE, None, REG_CDC + r"\.(addr|wdata|write)_held", "{inst}", True, None),
    ]),
    (8, "register response, answer toggle", 9, 16.7, [
        Path(SLAVE, "clk_host", REG_CDC + r"\.answer_sync\.stages", None, "{inst}", False),
    ]),
    (8, "register response, fields", 9, 16.7, [
        Path(SLAVE, "clk_host", REG_CDC + r"\.host_(rdata|status)", None, "{inst}", True, None),
    ]),
    (9, "venue enables", 6, "period", [
        Path("clk_host", "clk_eng", r"(?P<inst>host_registers\.venue\[\d\])\.enable_sync\.stages", None, "{inst}", False),
    ]),
    (10, "host fault command", 6, "period", [
        Path("clk_host", "clk_eng", r"(?P<inst>host_registers\.venue\[\d\])\.fault_sync\.sync\.stages", None, "{inst}", False),
    ]),
    (11, "DOMAIN_RESET", 9, "period", [
        Path("clk_host", ".*", STRETCH + r"\.request_sync\.sync\.stages", None, "{inst}", False),
    ]),
    (12, "RESET_STATUS", 9, "period", [
        Path(".*", "clk_host", r"(?P<inst>clocks\.status\[\d\])\.sync\.stages", None, "{inst}", False),
    ]),
    (12, "PLL lock", 1, None, [
        Path(LOCK, "clk_host", r"(?P<inst>clocks\.lock_sync)\.stages", None, "{inst}", False),
    ]),
    (13, "cda_async_fifo reset", 18, "period", [
        Path(".*", ".*", ASYNC_FIFO + r"\.(?P<side>sync_(read_reset|write_hold|write_reset))\.stages", None, "{inst}.{side}", False),
    ]),
    (14, "feed FIFO reset", 24, "period", [
        Path(".*", ".*", r"(?P<inst>feed\[\d\]\.port\.fifo\.sync_(read_hold|read_reset|write_hold|write_reset))\.stages", None, "{inst}", False),
    ]),
    (15, "reset pin, PLL lock, domains", 8, None, [
        Path(f"({PIN}|{LOCK})", ".*", r"(?P<inst>clocks\.domain\[[0-7]\]\.stretch)\.hard_reset\.(stages|rst_out)", None, "{inst}", True, 3),
    ]),
    # Synthesis merges phy_reset_sync, which has the same inputs, into this one
    (15, "reset pin, PLL lock, clk_tx", 1, None, [
        Path(f"({PIN}|{LOCK})", "clk_tx", r"(clocks\.domain\[8\]\.stretch\.hard_reset\.(stages|rst_out)|phy_reset_sync\.stages)", None,
             "clocks.domain[8].stretch", True, 3),
    ]),
    (15, "reset pin, clk_host", 1, None, [
        Path(PIN, "clk_host", r"(clocks\.host_reset\.stages|bridge\.rst_host)", None, "clocks.host_reset", True, 3),
    ]),
    (16, "accepted-delta count", 2, 8.0, [
        Path("clk_eng", "clk_tx", r"(?P<inst>publish\[\d\]\.port\.core)\.accepted_stage\[0\]", None, "{inst}", False, 8),
    ]),
    (17, "read-delta count", 2, 8.0, [
        Path("clk_tx", "clk_eng", r"(?P<inst>publish\[\d\]\.port\.core)\.read_deltas_stage\[0\]", None, "{inst}", False, 8),
    ]),
    (18, "PHY reset", 1, "period", [
        Path("clk_host", "clk_tx", r"(?P<inst>phy_reset_request_sync)\.stages", None, "{inst}", False),
    ]),
    (19, "host reset, register crossings", 9, "period", [
        Path("clk_host", SLAVE, REG_CDC + r"\.(host_reset_sync\.stages|host_reset_seen)", None, "{inst}", True, None),
    ]),
    # Synthesis merges the six fault command synchronizers of clk_eng into
    # eng_crossing's, which has the same input, clock and reset
    (19, "host reset, toggle pulses", 9, "period", [
        Path("clk_host", SLAVE, r"(?P<inst>(host_registers\.venue\[\d\]\.fault_sync|clocks\.domain\[\d\]\.stretch\.request_sync))\.reset_sync\.stages",
             None, "{inst}", True, None),
    ]),
]

# The only pad that launches a listed crossing
RESET_PAD = r"^reset_n"

# ============================================================================
# Trellis timing database, speed grade 8
# ============================================================================


def fail(message):
    print(f"check_crossings: {message}")
    print("check_crossings: FAILED")
    sys.exit(1)


def trellis_cells():
    candidates = [os.environ.get("TRELLIS_DB", "")]
    ecppack = shutil.which("ecppack")
    if ecppack:
        candidates.append(os.path.normpath(os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis", "database")))
    candidates += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for root in candidates:
        path = os.path.join(root, "ECP5", "timing", "speed_8", "cells.json")
        if root and os.path.exists(path):
            with open(path) as handle:
                return path, json.load(handle)
    fail("Trellis timing database (ECP5/timing/speed_8/cells.json) not found")


def arc_max_ns(cells, cell_type, from_pin, to_pin):
    for entry in cells.get(cell_type, []):
        if entry.get("type") == "IOPath" and entry.get("from_pin") == from_pin and entry.get("to_pin") == to_pin:
            return max(entry["rising"][2], entry["falling"][2]) / 1000.0
    fail(f"timing database has no {cell_type} {from_pin} -> {to_pin} arc")


# ============================================================================
# Routed netlist
# ============================================================================


def clock_domain(net_name):
    name = net_name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    match = re.fullmatch(r"feed_rxc\[(\d)\]", name)
    if match:
        return f"rx_clk[{match.group(1)}]"
    return {"usb_clkout": "clk_host"}.get(name, name)


def event_domain(event):
    if event == "<async>":
        return "<async>"
    return clock_domain(event.split(" ", 1)[1])


class Design:
    def __init__(self, routed):
        try:
            top = next(iter(routed["modules"].values()))
            self.cells = top["cells"]
            netnames = top["netnames"]
        except (KeyError, StopIteration, AttributeError) as error:
            fail(f"routed netlist has no top module with cells and nets ({error})")

        self.alias = collections.defaultdict(list)
        for name, net in netnames.items():
            bits = net.get("bits", [])
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.alias[bit].append(name if len(bits) == 1 else f"{name}[{index}]")

        self.starts = {}
        self.ends = []
        self.forward = collections.defaultdict(set)
        self.backward = collections.defaultdict(set)
        self.lutram = {}
        self.read_address = {}
        for cell_name, cell in self.cells.items():
            self.classify(cell_name, cell)

        self.output_of = {name: bit for table in (self.starts, self.lutram) for bit, (_, name) in table.items()}
        self.memories = {name for _, name in self.lutram.values()}
        self.timed = self.propagate(memory=False)
        self.reach = self.propagate(memory=True)

    def bit(self, cell, port):
        bits = cell.get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def domain_of(self, cell, port):
        bit = self.bit(cell, port)
        if bit is None:
            return None
        names = [name for name in self.alias[bit] if name.startswith("$glbnet$")] or self.alias[bit]
        return clock_domain(names[0]) if names else None

    def comb(self, inputs, outputs):
        for source in inputs:
            for target in outputs:
                self.forward[source].add(target)
                self.backward[target].add(source)

    def classify(self, cell_name, cell):
        kind = cell.get("type")
        parameters = cell.get("parameters", {})
        directions = cell.get("port_directions", {})
        connected = [port for port in directions if self.bit(cell, port) is not None]

        if kind == "TRELLIS_FF":
            domain = self.domain_of(cell, "CLK")
            if "Q" in connected:
                self.starts[self.bit(cell, "Q")] = (domain, cell_name)
            for port in ("DI", "M", "CE", "LSR"):
                if port in connected:
                    self.ends.append((cell_name, port, self.bit(cell, port), domain))

        elif kind == "TRELLIS_COMB" and parameters.get("MODE") == "DPRAM":
            domain = self.domain_of(cell, "WCK")
            for port in connected:
                if re.fullmatch(r"WD|WAD\d|WRE", port):
                    self.ends.append((cell_name, port, self.bit(cell, port), domain))
            if "F" in connected:
                self.lutram[self.bit(cell, "F")] = (domain, cell_name)
                self.read_address[cell_name] = [self.bit(cell, port) for port in "ABCD" if port in connected]
                self.comb(self.read_address[cell_name], [self.bit(cell, "F")])

        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            inputs = [self.bit(cell, port) for port in connected if directions[port] == "input" and port != "WCK"]
            outputs = [self.bit(cell, port) for port in connected if directions[port] == "output"]
            self.comb(inputs, outputs)

        elif kind == "DP16KD":
            # Port clocks as nextpnr assigns them, with the PDP rule for 36-bit writes
            width = parameters.get("DATA_WIDTH_A", "0")
            pdp = int(width, 2) == 36 if set(str(width)) <= {"0", "1"} else str(width).strip() == "36"
            for port in connected:
                if port.startswith("CLK"):
                    continue
                side = re.sub(r"\d+$", "", port)[-1]
                if pdp:
                    read = directions[port] == "output" or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
                    side = "B" if read else "A"
                domain = self.domain_of(cell, "CLK" + side)
                if directions[port] == "output":
                    self.starts[self.bit(cell, port)] = (domain, cell_name)
                else:
                    self.ends.append((cell_name, port, self.bit(cell, port), domain))

        elif kind in ("IOLOGIC", "SIOLOGIC"):
            domain = self.domain_of(cell, "CLK")
            for port in connected:
                if directions[port] == "output" and re.match(r"RXDATA|INFF", port):
                    self.starts[self.bit(cell, port)] = (domain, cell_name)
                if directions[port] == "input" and re.match(r"TXDATA|TSDATA|CE$|LSR$", port):
                    self.ends.append((cell_name, port, self.bit(cell, port), domain))

        elif kind == "TRELLIS_IO":
            if "O" in connected:
                self.starts[self.bit(cell, "O")] = (PIN if re.match(RESET_PAD, cell_name) else PAD, cell_name)

        elif kind == "EHXPLLL":
            if "LOCK" in connected:
                self.starts[self.bit(cell, "LOCK")] = (LOCK, cell_name)

    def propagate(self, memory):
        reach = collections.defaultdict(set)
        work = []
        seeds = dict(self.starts)
        if memory:
            seeds.update(self.lutram)
        for bit, (domain, _) in seeds.items():
            reach[bit].add(domain)
            work.append(bit)
        while work:
            bit = work.pop()
            for target in self.forward.get(bit, ()):
                new = reach[bit] - reach[target]
                if new:
                    reach[target] |= new
                    work.append(target)
        return reach

    def sources(self, bit, domain):
        # Launching cells of one domain behind a net, and whether logic lies between
        found, logic, seen, work = set(), False, set(), [bit]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for table in (self.starts, self.lutram):
                if net in table and table[net][0] == domain:
                    found.add(table[net][1])
            for source in self.backward.get(net, ()):
                if domain in self.reach.get(source, ()):
                    logic = True
                    work.append(source)
        return sorted(found), logic

    def names(self, cell_name, bit):
        return [cell_name] + self.alias.get(bit, [])


# ============================================================================
# Check
# ============================================================================


def label(spec):
    text = re.sub(r"\(\?P<\w+>", "", spec.sink or spec.source)
    return text.replace(r"\d", "n").replace("\\", "").replace("(", "").replace(")", "")


def bound_ns(rule, capture):
    if rule is None or isinstance(rule, float):
        return rule
    period = PERIOD_NS.get(capture)
    if period is None:
        return None
    return period if rule == "period" else 2 * period


def nextpnr_domain(domain):
    return "<async>" if domain in (PIN, PAD) else domain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place-and-route folder with routed.json and report.json")
    parser.add_argument("--rows", help="check only these plan rows for presence (cut-down test designs)")
    args = parser.parse_args()

    for name in ("routed.json", "report.json"):
        if not os.path.exists(os.path.join(args.run, name)):
            fail(f"{args.run}/{name} missing")
    try:
        with open(os.path.join(args.run, "routed.json")) as handle:
            design = Design(json.load(handle))
        with open(os.path.join(args.run, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.run}: {error}")
    if "detailed_net_timings" not in report:
        fail("report.json has no detailed_net_timings (nextpnr needs --detailed-timing-report)")

    database, cells_db = trellis_cells()
    clock_to_out = arc_max_ns(cells_db, "SLOGICB", "CLK", "Q0")
    lut_delay = arc_max_ns(cells_db, "SLOGICB", "A0", "F0")
    lutram_write_to_out = max(arc_max_ns(cells_db, "SDPRAME", "WCK", "F0"), arc_max_ns(cells_db, "SDPRAME", "WCK", "F1"))

    # Arrivals at every timed endpoint, by capture clock
    arrivals = collections.defaultdict(list)
    try:
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                key = (endpoint["cell"], endpoint["port"], event_domain(endpoint["event"]))
                arrivals[key].append(float(endpoint["delay"][1]))
    except (KeyError, IndexError, TypeError, ValueError) as error:
        fail(f"detailed_net_timings unparsed ({error})")

    # Worst path of each pair of clocks, setup included. No endpoint of the
    # pair has a larger arrival, which tells apart the arrivals at an endpoint
    # that several clocks reach.
    pair_worst = {}
    try:
        for path in report.get("critical_paths", []):
            pair = (event_domain(path["from"]), event_domain(path["to"]))
            if pair[0] != pair[1]:
                pair_worst[pair] = sum(float(segment["delay"]) for segment in path["path"])
    except (KeyError, IndexError, TypeError, ValueError) as error:
        fail(f"critical_paths unparsed ({error})")

    # Every path whose launch and capture clocks differ
    crossings = []
    interface = collections.Counter()
    problems = []
    for cell_name, port, bit, capture in design.ends:
        launches = design.reach.get(bit, set())
        if capture is None:
            if launches:
                problems.append(f"{cell_name}.{port}: register input with no clock")
            continue
        foreign = [domain for domain in launches if domain != capture]
        if not foreign:
            continue

        # nextpnr starts no path at PLL lock
        timed = {nextpnr_domain(domain) for domain in design.timed.get(bit, set()) if domain != LOCK}
        entries = arrivals.get((cell_name, port, capture), [])
        if len(entries) != len(timed):
            problems.append(f"{cell_name}.{port}: {len(entries)} arrivals in report.json, "
                            f"{len(timed)} launch clocks in routed.json")
            continue

        for launch in foreign:
            if launch == PAD:
                interface[(cell_name, port)] += 1
                continue
            sources, logic = design.sources(bit, launch)
            memory = any(source in design.memories for source in sources)
            if memory:
                # nextpnr does not time WCK -> F. The read address path through
                # the same LUT bounds the route from F to this flop, so the write
                # path is at most the read-side arrival plus the difference of
                # the two arcs into F.
                memories = [source for source in sources if source in design.memories]
                addressed = all(design.read_address[memory]
                                and all(capture in design.timed.get(address, ()) for address in design.read_address[memory])
                                for memory in memories)
                if len(sources) != len(memories) or timed != {capture} or not addressed:
                    problems.append(f"{cell_name}.{port}: distributed RAM read without a read address path of its own clock alone")
                    continue
                launchers = {source for memory in memories for address in design.read_address[memory]
                             for source in design.sources(address, capture)[0]}
                flops_only = all(design.cells[source]["type"] == "TRELLIS_FF" for source in launchers)
                delay = max(entries) - (clock_to_out if flops_only else 0.0) - lut_delay + lutram_write_to_out
                basis = "bound"
            elif launch == LOCK:
                delay = None
                basis = "untimed"
            elif len(entries) == 1:
                delay = entries[0]
                basis = "routed"
            else:
                # Several launch clocks meet here and report.json does not say
                # which arrival is whose. The largest one within the worst path
                # of this pair of clocks is taken.
                cap = pair_worst.get((nextpnr_domain(launch), capture))
                if cap is None:
                    problems.append(f"{cell_name}.{port}: no worst path for {launch} -> {capture} in report.json")
                    continue
                candidates = [entry for entry in entries if entry <= cap + 0.0005]
                if not candidates:
                    problems.append(f"{cell_name}.{port}: every arrival exceeds the worst {launch} -> {capture} path")
                    continue
                delay = max(candidates)
                basis = "shared"
            crossings.append({
                "launch": launch, "capture": capture, "sink": cell_name, "port": port,
                "sink_names": design.names(cell_name, design.output_of.get(cell_name)),
                "sources": sources, "logic": logic, "delay": delay, "basis": basis,
            })

    # Rows
    selected = None if args.rows is None else {int(row) for row in args.rows.split(",")}
    listed = [False] * len(crossings)
    failures = list(problems)
    lines = []
    for number, title, count, rule, paths in ROWS:
        instances = collections.defaultdict(lambda: collections.defaultdict(set))
        worst = None
        row_failures = []
        for index, crossing in enumerate(crossings):
            for spec_index, spec in enumerate(paths):
                if not re.fullmatch(spec.launch, crossing["launch"]) or not re.fullmatch(spec.capture, crossing["capture"]):
                    continue
                groups = None
                if spec.sink is not None:
                    groups = next((m.groupdict() for m in (re.match(spec.sink, n) for n in crossing["sink_names"]) if m), None)
                    if groups is None:
                        continue
                if spec.source is not None:
                    source_groups = None
                    for source in crossing["sources"]:
                        for name in design.names(source, design.output_of.get(source)):
                            match = re.search(spec.source, name)
                            if match:
                                source_groups = match.groupdict()
                                break
                        if source_groups is not None:
                            break
                    if source_groups is None:
                        continue
                    groups = {**source_groups, **(groups or {})}
                listed[index] = True
                key = spec.key.format(**{k: v for k, v in groups.items() if v is not None})
                instances[key][spec_index].add(crossing["sink"])
                bound = bound_ns(rule, crossing["capture"])
                where = f"{', '.join(crossing['sources'][:2])} -> {crossing['sink']}.{crossing['port']}"
                if bound is None and rule is not None:
                    row_failures.append(f"no period for {crossing['capture']} ({where})")
                elif crossing["delay"] is None and rule is not None:
                    row_failures.append(f"no routed delay: {where}")
                elif bound is not None and crossing["delay"] > bound:
                    row_failures.append(f"{crossing['delay']:.3f} ns over {bound:.3f} ns: {where}")
                if crossing["logic"] and not spec.logic:
                    row_failures.append(f"logic before the first synchronizer flop: {where}")
                margin = None if crossing["delay"] is None else crossing["delay"] - (bound or 0)
                if worst is None or (margin is not None and (worst[4] is None or margin > worst[4])):
                    worst = (crossing["delay"], bound, where, crossing["basis"], margin)
        required = selected is None or number in selected
        if required:
            if len(instances) != count:
                row_failures.append(f"{len(instances)} instances routed, the plan lists {count}")
            for key, found in sorted(instances.items()):
                for spec_index, spec in enumerate(paths):
                    sinks = len(found.get(spec_index, ()))
                    if sinks == 0:
                        row_failures.append(f"{key}: no routed path for {label(spec)}")
                    elif spec.bits is not None and sinks != spec.bits:
                        row_failures.append(f"{key}: {sinks} synchronizer flops for {label(spec)}, {spec.bits} expected")
        if worst is None:
            figure = "-"
        else:
            delay = "     -" if worst[0] is None else f"{worst[0]:6.3f}"
            bound = "   none" if worst[1] is None else f"{worst[1]:7.3f}"
            figure = f"{delay} {bound}  {worst[3]:7s} {worst[2]}"
        if row_failures and required:
            result = "FAIL"
        elif worst is None:
            result = "absent"
        else:
            result = "met" if rule is not None else "found"
        lines.append(f"{number:3d}  {title:34s} {len(instances):3d}/{count:<3d} {result:6s} {figure}")
        failures += [f"row {number} {title}: {message}" for message in row_failures if required]

    unlisted = collections.defaultdict(list)
    for index, crossing in enumerate(crossings):
        if not listed[index]:
            source = re.sub(r"\[\d+\]", "[*]", crossing["sources"][0] if crossing["sources"] else "?")
            sink = re.sub(r"\[\d+\]", "[*]", crossing["sink"])
            unlisted[(crossing["launch"], crossing["capture"], source, sink, crossing["port"])].append(crossing["delay"])
    for (launch, capture, source, sink, port), delays in sorted(unlisted.items()):
        timed = [delay for delay in delays if delay is not None]
        worst = f", worst {max(timed):.3f} ns" if timed else ", not timed"
        failures.append(f"unlisted crossing {launch} -> {capture}, {len(delays)} path(s){worst}: {source} -> {sink}.{port}")

    # Report
    print(f"run        {args.run}")
    print(f"database   {database}")
    print(f"paths      {len(crossings)} between clocks, {sum(interface.values())} from other pads (interface budgets)")
    print()
    print("row  crossing                           inst    result  worst  bound   basis   path")
    for line in lines:
        print(line)
    print()
    for message in failures:
        print(f"FAIL {message}")
    for (cell_name, port), _ in sorted(interface.items()):
        print(f"note pad input to {cell_name}.{port}, timed by its interface budget, not here")
    print()
    print(f"check_crossings: {len(crossings)} paths, {len(failures)} failures")
    print(f"check_crossings: {'passed' if not failures else 'FAILED'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
