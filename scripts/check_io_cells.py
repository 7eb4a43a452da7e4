#!/usr/bin/env python3
# ============================================================================
# check_io_cells.py
# I/O registers and input delays of a routed design
# ============================================================================
import argparse
import json
import re
import sys
from collections import namedtuple
from pathlib import Path

# ============================================================================
# Expected I/O cells, clock and reset plan, section 4
# ============================================================================

# kind:      io (registers in the pad's IOLOGIC), fabric, constant, clock,
#            unused, static
# registers: IDDRX1F, ODDRX1F, IREG (input), OREG (output), TSREG (output enable)
# clock:     pin or PLL clock of the registers, {port} is the RGMII port of a
#            data bit (four bits a port)
# taps:      DELAYG value in front of the input register
#
# sram_dq[35] is the spare bit of the SRAM word, written 0 and ignored on read
# (specification, section 5.1), so synthesis leaves it no input register.
Rule = namedtuple("Rule", "pins count kind registers clock taps section")

RULES = [
    #    pins                                              count  kind        registers                    clock               taps  section
    Rule(r"feed_rxd\[(?P<bit>\d+)\]",                       24,   "io",       {"IDDRX1F"},                 "feed_rxc[{port}]",  46,   "4.2"),
    Rule(r"feed_rx_ctl\[(?P<index>\d+)\]",                   6,   "io",       {"IDDRX1F"},                 "feed_rxc[{index}]", 46,   "4.2"),
    Rule(r"pub_txd\[\d+\]|pub_tx_ctl\[\d+\]",               10,   "io",       {"ODDRX1F"},                 "clk_tx",            0,    "4.3"),
    Rule(r"pub_txc\[\d+\]|feed_txc\[\d+\]",                  8,   "io",       {"ODDRX1F"},                 "clk_tx90",          0,    "4.3"),
    Rule(r"sram_clk|sram_clk_fb_out",                        2,   "io",       {"ODDRX1F"},                 "clk_sram",          0,    "4.4"),
    Rule(r"sram_a\[\d+\]|sram_bw_n\[\d+\]|sram_adv_ld|sram_we_n|sram_cke_n|sram_oe_n|sram_ce1_n|sram_ce2|sram_ce3_n",
                                                            31,   "io",       {"OREG"},                    "clk_sram",          0,    "4.4"),
    Rule(r"sram_dq\[(\d|[12]\d|3[0-4])\]",                  35,   "io",       {"OREG", "TSREG", "IREG"},   "clk_sram",          0,    "4.4"),
    Rule(r"sram_dq\[35\]",                                   1,   "io",       {"OREG", "TSREG"},           "clk_sram",          0,    "4.4"),
    Rule(r"usb_d\[\d+\]",                                    8,   "io",       {"OREG", "TSREG", "IREG"},   "usb_clkout",        100,  "4.5"),
    Rule(r"usb_rxf_n|usb_txe_n",                             2,   "io",       {"IREG"},                    "usb_clkout",        100,  "4.5"),
    Rule(r"usb_rd_n|usb_wr_n|usb_oe_n",                      3,   "io",       {"OREG"},                    "usb_clkout",        0,    "4.5"),
    Rule(r"phy_mdc|phy_mdio",                                2,   "fabric",   set(),                       "usb_clkout",        0,    "4.6"),
    Rule(r"feed_txd\[\d+\]|feed_tx_ctl\[\d+\]|usb_siwu_n",  31,   "constant", set(),                       None,                0,    "4.3"),
    Rule(r"feed_rxc\[\d+\]|usb_clkout|clk_25m|sram_clk_fb_in", 9, "clock",    set(),                       None,                0,    "1"),
    Rule(r"pub_rxc\[\d+\]|pub_rx_ctl\[\d+\]|pub_rxd\[\d+\]", 12,  "unused",   set(),                       None,                0,    "-"),
    Rule(r"reset_n|phy_reset_n|led\[\d+\]",                  6,   "static",   set(),                       None,                0,    "3"),
]

IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
CUT_PARAMETERS = ("MODE", "DIR", "DELAY.DEL_VALUE", "DELAY.OUTDEL", "FF.INREGMODE", "OUTREG.OUTREGMODE",
                  "TSREG.OUTREGMODE")
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


# ============================================================================
# Design
# ============================================================================

def load_design(args):
    """Cells, net names and pad timings of a routed run or of a cut-down file."""
    if args.cut_input:
        data = json.loads(Path(args.cut_input).read_text())
        names = {int(bit): name for bit, name in data["nets"].items()}
        return data["cells"], names, data["pad_timings"]

    run = Path(args.run)
    routed = json.loads((run / "routed.json").read_text())
    module = routed["modules"]["top"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)
    cells = module["cells"]

    # Pad arrivals of the fabric-driven pins, from the detailed net timings
    report = json.loads((run / "report.json").read_text())
    if "detailed_net_timings" not in report:
        raise ValueError("report.json has no detailed_net_timings (needs --detailed-timing-report)")
    pads = {name for name, cell in cells.items() if cell["type"] == "TRELLIS_IO"}
    pad_timings = [net for net in report["detailed_net_timings"]
                   if net["driver"] in pads or any(end["cell"] in pads for end in net["endpoints"])]
    return cells, names, pad_timings


def cut_design(cells, names, pad_timings, source):
    """The pads, their I/O cells and the nets between them, for test inputs."""
    keep = {name: cell for name, cell in cells.items()
            if cell["type"] == "TRELLIS_IO" or cell["type"] in IOLOGIC_TYPES}
    bits = {bit for cell in keep.values() for net in cell["connections"].values() for bit in net
            if isinstance(bit, int)}
    slim = {}
    for name, cell in keep.items():
        slim[name] = {
            "type": cell["type"],
            "attributes": {key: value for key, value in cell["attributes"].items()
                           if key in ("NEXTPNR_BEL", "LOC")},
            "parameters": {key: value for key, value in cell["parameters"].items()
                           if key in CUT_PARAMETERS},
            "connections": {port: bits for port, bits in cell["connections"].items() if bits},
            "port_directions": {port: direction for port, direction in cell.get("port_directions", {}).items()
                                if cell["connections"].get(port) and direction == "output"},
        }
    pad_cells = set(keep)
    return {
        "generator": f"scripts/check_io_cells.py --cut, from {source}",
        "cells": slim,
        "nets": {str(bit): names[bit] for bit in sorted(bits) if bit in names},
        "pad_timings": [net for net in pad_timings
                        if net["driver"] in pad_cells or any(end["cell"] in pad_cells for end in net["endpoints"])],
    }


def bare_clock(net):
    if net is None:
        return None
    if net.startswith("$glbnet$"):
        net = net[len("$glbnet$"):]
    if net.endswith("$TRELLIS_IO_IN"):
        net = net[:-len("$TRELLIS_IO_IN")]
    return net


def taps_of(parameters):
    value = parameters.get("DELAY.DEL_VALUE", "0")
    if isinstance(value, int):
        return value
    value = value.strip()
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise ValueError(f"DELAY.DEL_VALUE unparsed: {value!r}")


def pads_of(cells, names):
    """Every pad with what drives it and what its I/O cell holds."""
    users = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") == "output":
                continue
            for bit in bits:
                users.setdefault(bit, []).append((name, port))

    logic_at = {}
    for name, cell in cells.items():
        if cell["type"] in IOLOGIC_TYPES:
            x, y, bel = cell["attributes"]["NEXTPNR_BEL"].split("/")
            logic_at[(x, y, bel[-1])] = name

    pads = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        connection = {port: bits[0] for port, bits in cell["connections"].items() if bits}
        if "B" not in connection or connection["B"] not in names:
            raise ValueError(f"pad {name} has no top-level port")
        port = names[connection["B"]]
        x, y, bel = cell["attributes"]["NEXTPNR_BEL"].split("/")
        logic_name = logic_at.get((x, y, bel[-1]))
        found = {"cell": name, "pin": cell["attributes"].get("LOC"), "registers": set(), "fabric": [],
                 "clock": None, "taps": 0, "logic": logic_name, "constant": None}

        # What reaches the pad from the fabric
        for pad_port, role in (("I", "output"), ("T", "output enable")):
            if pad_port in connection:
                net = names.get(connection[pad_port], "?")
                if net in CONSTANT_NETS:
                    found["constant"] = net
                else:
                    found["fabric"].append(f"{role} from fabric net {net}")
        if "O" in connection:
            loads = [user for user in users.get(connection["O"], []) if user[0] != logic_name]
            if loads:
                found["fabric"].append(f"input to {len(loads)} fabric loads, first {loads[0][0]}.{loads[0][1]}")

        # Registers held by the I/O cell beside the pad
        if logic_name:
            logic = cells[logic_name]
            parameters = logic["parameters"]
            wired = {p for p, bits in logic["connections"].items() if bits}
            mode = parameters.get("MODE", "").strip()
            found["clock"] = names.get(logic["connections"]["CLK"][0]) if "CLK" in wired else None
            found["taps"] = taps_of(parameters)
            if parameters.get("DELAY.OUTDEL", "DISABLED") != "DISABLED":
                found["registers"].add("output delay")

            def drives(pin):
                return pin in wired and pin in connection and logic["connections"][pin][0] == connection[pin]

            if mode == "IDDRX1_ODDRX1":
                if {"RXDATA0", "RXDATA1", "PADDI"} <= wired:
                    found["registers"].add("IDDRX1F")
                if {"TXDATA0", "TXDATA1"} <= wired and drives("IOLDO"):
                    found["registers"].add("ODDRX1F")
            elif mode == "IREG_OREG":
                if "INFF" in wired and "PADDI" in wired and parameters.get("FF.INREGMODE") == "FF":
                    found["registers"].add("IREG")
                if "TXDATA0" in wired and parameters.get("OUTREG.OUTREGMODE") == "FF" and drives("IOLDO"):
                    found["registers"].add("OREG")
                if "TSDATA0" in wired and parameters.get("TSREG.OUTREGMODE") == "FF" and drives("IOLTO"):
                    found["registers"].add("TSREG")
            else:
                found["registers"].add(f"mode {mode or 'none'}")
            if "PADDI" in wired and logic["connections"]["PADDI"][0] != connection.get("O"):
                found["registers"].add("input not from its own pad")
        if port in pads:
            raise ValueError(f"port {port} on two pads")
        pads[port] = found
    return pads


# ============================================================================
# Check
# ============================================================================

def judge(rule, port, match, pad):
    """Faults of one pad against its rule."""
    faults = []
    if rule.kind == "io":
        if pad["registers"] != rule.registers:
            missing = sorted(rule.registers - pad["registers"])
            extra = sorted(pad["registers"] - rule.registers)
            text = []
            if missing:
                text.append(f"{', '.join(missing)} not in the I/O cell")
            if extra:
                text.append(f"unexpected {', '.join(extra)}")
            faults.append("; ".join(text))
        faults += pad["fabric"]
        fields = match.groupdict()
        values = {}
        if "bit" in fields:
            values["port"] = int(fields["bit"]) // 4
        if "index" in fields:
            values["index"] = int(fields["index"])
        expected_clock = rule.clock.format(**values)
        if pad["registers"] and bare_clock(pad["clock"]) != expected_clock:
            faults.append(f"clocked by {pad['clock']}, plan {expected_clock}")
        if pad["taps"] != rule.taps:
            faults.append(f"DEL_VALUE {pad['taps']}, plan {rule.taps}")
    else:
        if pad["logic"]:
            faults.append(f"I/O cell {pad['logic']} in use, plan has none")
        if rule.kind == "constant" and pad["constant"] is None:
            faults.append("not driven by a constant")
        if rule.kind == "constant":
            faults += pad["fabric"]
    return faults


def fabric_timing(port, pad_cell, pad_timings):
    """Routed arrival at a fabric-driven pad or from a fabric-read pad, in ns."""
    lines = []
    for net in pad_timings:
        for end in net["endpoints"]:
            if end["cell"] == pad_cell:
                lines.append(f"{port}.{end['port']} from {net['driver']}.{net['port']} ({net['event']}): "
                             f"{end['delay'][0]:.3f} to {end['delay'][1]:.3f}")
        if net["driver"] == pad_cell:
            for end in net["endpoints"]:
                lines.append(f"{port} to {end['cell']}.{end['port']} ({end['event']}): "
                             f"{end['delay'][0]:.3f} to {end['delay'][1]:.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", help="routed seed folder (routed.json, report.json)")
    parser.add_argument("--cut-input", help="read a cut-down design written by --cut instead")
    parser.add_argument("--cut", help="write the pads and I/O cells of the run to this file")
    parser.add_argument("--cut-source", default="a routed seed", help="origin named in the cut file")
    args = parser.parse_args()
    if not args.run and not args.cut_input:
        parser.error("a run folder or --cut-input is needed")

    try:
        cells, names, pad_timings = load_design(args)
        if args.cut:
            cut = cut_design(cells, names, pad_timings, args.cut_source)
            text = json.dumps({key: value for key, value in cut.items() if key != "cells"}, indent=1)
            lines = ",\n".join(f"  {json.dumps(name)}: {json.dumps(cell)}" for name, cell in sorted(cut["cells"].items()))
            Path(args.cut).write_text(text[:-2] + ',\n "cells": {\n' + lines + "\n }\n}\n")
            print(f"check_io_cells: wrote {args.cut}")
            return 0
        pads = pads_of(cells, names)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_io_cells: FAILED, cannot read the design: {error!r}")
        return 1

    failures = 0
    claimed = set()
    print(f"check_io_cells: {args.run or args.cut_input}, {len(pads)} pads")
    print(f"\n  {'pins':<44} {'count':>5}  {'kind':<8} {'registers':<20} {'clock':<18} {'taps':>4}  section  result")
    for rule in RULES:
        matched = [(port, re.fullmatch(rule.pins, port)) for port in sorted(pads)]
        matched = [(port, match) for port, match in matched if match]
        claimed |= {port for port, _ in matched}
        faults = {port: judge(rule, port, match, pads[port]) for port, match in matched}
        bad = {port: text for port, text in faults.items() if text}
        result = "ok"
        if len(matched) != rule.count:
            result = f"FAIL, {len(matched)} pins, plan {rule.count}"
            failures += 1
        if bad:
            result = f"FAIL, {len(bad)} pins"
            failures += len(bad)
        registers = "+".join(sorted(rule.registers)) or "-"
        groups = []
        for port, _ in matched:
            group = re.sub(r"\[\d+\]", "[]", port)
            if group not in groups:
                groups.append(group)
        pattern = ", ".join(groups) or rule.pins
        pattern = pattern if len(pattern) <= 44 else pattern[:41] + "..."
        print(f"  {pattern:<44} {len(matched):5d}  {rule.kind:<8} {registers:<20} {rule.clock or '-':<18} "
              f"{rule.taps:4d}  {rule.section:<7}  {result}")
        for port, text in sorted(bad.items()):
            print(f"    {port} ({pads[port]['pin']}): {'; '.join(text)}")
            if pads[port]["fabric"]:
                for line in fabric_timing(port, pads[port]["cell"], pad_timings):
                    print(f"      {line} ns")
        if rule.kind == "fabric":
            for port, _ in matched:
                timings = fabric_timing(port, pads[port]["cell"], pad_timings)
                if not timings:
                    print(f"    {port}: no routed pad timing found")
                    failures += 1
                for line in timings:
                    print(f"    {line} ns")

    for port in sorted(set(pads) - claimed):
        print(f"  {port}: not in the expected list")
        failures += 1

    print()
    if failures:
        print(f"check_io_cells: FAILED, {failures} failures")
        return 1
    print("check_io_cells: every pad as the clock and reset plan expects")
    return 0


if __name__ == "__main__":
    sys.exit(main())
