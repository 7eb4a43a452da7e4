#!/usr/bin/env python3
# ============================================================================
# generate.py
# Cut-down routed designs for the crossing check test
# ============================================================================

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))

CLOCKS = {
    "clk_eng":  ("$glbnet$clk_eng", 2),
    "clk_sram": ("$glbnet$clk_sram", 3),
    "clk_tx":   ("$glbnet$clk_tx", 4),
    "clk_host": ("$glbnet$usb_clkout$TRELLIS_IO_IN", 5),
}

# Flop, clock, input flop or None, arrival at the input in ns
def pointer(source, sink, launch, capture, bits, arrival):
    flops = []
    for bit in range(bits):
        suffix = "" if bit == 0 else f"_{bit}"
        flops.append((f"{source}_TRELLIS_FF_Q{suffix}", launch, None, None))
        flops.append((f"{sink}_TRELLIS_FF_Q{suffix}", capture, f"{source}_TRELLIS_FF_Q{suffix}",
                      round(arrival + 0.01 * bit, 3)))
    return flops


FLOPS = (
    [flop for fifo in range(3) for flop in
     pointer(f"sram.g_request[{fifo}].fifo.write_gray", f"sram.g_request[{fifo}].fifo.write_gray_stage[0]",
             "clk_eng", "clk_sram", 5, 1.300 + 0.1 * fifo)
     + pointer(f"sram.g_request[{fifo}].fifo.read_gray", f"sram.g_request[{fifo}].fifo.read_gray_stage[0]",
               "clk_sram", "clk_eng", 5, 1.100 + 0.1 * fifo)]
    + pointer("sram.return_fifo.write_gray", "sram.return_fifo.write_gray_stage[0]", "clk_sram", "clk_eng", 10, 1.210)
    + pointer("sram.return_fifo.read_gray", "sram.return_fifo.read_gray_stage[0]", "clk_eng", "clk_sram", 10, 1.020)
    + pointer("publish[0].port.core.accepted_gray", "publish[0].port.core.accepted_stage[0]", "clk_eng", "clk_tx", 8, 0.980)
    + pointer("publish[1].port.core.accepted_gray", "publish[1].port.core.accepted_stage[0]", "clk_eng", "clk_tx", 8, 1.120)
    + [
        ("host_registers.phy_reset_request_TRELLIS_FF_Q", "clk_host", None, None),
        ("phy_reset_request_sync.stages_TRELLIS_FF_Q",    "clk_tx",   "host_registers.phy_reset_request_TRELLIS_FF_Q", 1.530),
        ("phy_reset_request_sync.stages_TRELLIS_FF_Q_1",  "clk_tx",   "phy_reset_request_sync.stages_TRELLIS_FF_Q", 0.610),
    ]
)


def build(flops, extra_arrival=None, drop_arrival=None):
    cells, netnames, timings = {}, {}, []
    for name, (net, bit) in CLOCKS.items():
        netnames[net] = {"bits": [bit]}
    output = {}
    for index, (name, clock, _, _) in enumerate(flops):
        output[name] = 100 + index
        netnames[name.replace("_TRELLIS_FF_Q", "_q")] = {"bits": [output[name]]}
    for name, clock, source, arrival in flops:
        connections = {"CLK": [CLOCKS[clock][1]], "Q": [output[name]], "M": [], "LSR": []}
        if source is not None:
            connections["M"] = [output[source]]
        cells[name] = {
            "type": "TRELLIS_FF",
            "parameters": {"REGSET": "RESET", "CLKMUX": "CLK"},
            "port_directions": {"CLK": "input", "M": "input", "LSR": "input", "Q": "output"},
            "connections": connections,
        }
        if source is None or name == drop_arrival:
            continue
        launch = [clk for n, clk, _, _ in flops if n == source][0]
        delay = extra_arrival[1] if extra_arrival and extra_arrival[0] == name else arrival
        timings.append({
            "driver": source, "port": "Q", "net": source.replace("_TRELLIS_FF_Q", "_q"),
            "event": f"posedge {CLOCKS[launch][0]}", "sources": [],
            "endpoints": [{"cell": name, "port": "M", "event": f"posedge {CLOCKS[clock][0]}",
                           "delay": [delay / 2, delay]}],
        })
    routed = {"creator": "tests/cases/crossings/generate.py",
              "modules": {"top": {"cells": cells, "netnames": netnames}}}
    report = {"generator": "tests/cases/crossings/generate.py", "detailed_net_timings": timings}
    return routed, report


def add_memories(routed, report, read_arrival):
    # Each request FIFO word bit: distributed RAM written on clk_eng, read
    # address and read data register on clk_sram
    cells = routed["modules"]["top"]["cells"]
    netnames = routed["modules"]["top"]["netnames"]
    for fifo in range(3):
        prefix = f"sram.g_request[{fifo}].fifo"
        address, data = 80 + 2 * fifo, 81 + 2 * fifo
        flop = {
            "type": "TRELLIS_FF",
            "parameters": {"REGSET": "RESET", "CLKMUX": "CLK"},
            "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
        }
        cells[f"{prefix}.read_binary_TRELLIS_FF_Q"] = {**flop, "connections": {"CLK": [CLOCKS["clk_sram"][1]], "DI": [], "Q": [address]}}
        cells[f"{prefix}.memory.0.0$DPRAM_COMB0"] = {
            "type": "TRELLIS_COMB",
            "parameters": {"MODE": "DPRAM"},
            "port_directions": {"WCK": "input", "A": "input", "F": "output"},
            "connections": {"WCK": [CLOCKS["clk_eng"][1]], "A": [address], "F": [data]},
        }
        cells[f"{prefix}.read_data_TRELLIS_FF_Q"] = {**flop, "connections": {"CLK": [CLOCKS["clk_sram"][1]], "DI": [data], "Q": [70 + fifo]}}
        netnames[f"{prefix}.read_binary"] = {"bits": [address]}
        netnames[f"{prefix}.read_data"] = {"bits": [70 + fifo]}
        report["detailed_net_timings"].append({
            "driver": f"{prefix}.memory.0.0$DPRAM_COMB0", "port": "F", "net": f"{prefix}.memory_word",
            "event": f"posedge {CLOCKS['clk_sram'][0]}", "sources": [],
            "endpoints": [{"cell": f"{prefix}.read_data_TRELLIS_FF_Q", "port": "DI",
                           "event": f"posedge {CLOCKS['clk_sram'][0]}", "delay": [read_arrival / 2, read_arrival]}],
        })
    return routed, report


def write(case, routed, report):
    read_arrival = 16.000 if case == "memory_over" else 2.400
    routed, report = add_memories(routed, report, read_arrival)
    folder = os.path.join(HERE, case)
    os.makedirs(folder, exist_ok=True)
    for name, body in (("routed.json", routed), ("report.json", report)):
        with open(os.path.join(folder, name), "w") as handle:
            json.dump(body, handle, sort_keys=True)
            handle.write("\n")


# Good design
write("good", *build(FLOPS))

# A clk_eng flop captured in clk_host with no row for it
stray = FLOPS + [
    ("delta.stray_TRELLIS_FF_Q",          "clk_eng",  None, None),
    ("bridge.stray_capture_TRELLIS_FF_Q", "clk_host", "delta.stray_TRELLIS_FF_Q", 1.400),
]
write("unlisted", *build(stray))

# Return FIFO write pointer routed past its 8.0 ns bound
write("over_bound", *build(FLOPS, extra_arrival=("sram.return_fifo.write_gray_stage[0]_TRELLIS_FF_Q_3", 9.100)))

# PHY reset request synchronizer gone
write("missing", *build([flop for flop in FLOPS if not flop[0].startswith("phy_reset_request_sync")]))

# Report without the arrival of a crossing the netlist holds
write("no_arrival", *build(FLOPS, drop_arrival="publish[1].port.core.accepted_stage[0]_TRELLIS_FF_Q_5"))

# One bit of a publish count pointer lost
write("short_pointer", *build([flop for flop in FLOPS if "accepted_stage[0]_TRELLIS_FF_Q_7" not in flop[0]]))

# Request FIFO memory read past two clk_sram periods
write("memory_over", *build(FLOPS))

# A LUT between the PHY reset request and its first synchronizer flop
routed, report = build(FLOPS)
cells = routed["modules"]["top"]["cells"]
sink = cells["phy_reset_request_sync.stages_TRELLIS_FF_Q"]
cells["phy_reset_request_LUT4_Z"] = {
    "type": "TRELLIS_COMB",
    "parameters": {"MODE": "LOGIC", "INITVAL": "0101010101010101"},
    "port_directions": {"A": "input", "F": "output"},
    "connections": {"A": sink["connections"]["M"], "F": [90]},
}
sink["connections"]["M"] = [90]
write("logic", routed, report)

# A clk_eng flop on the asynchronous reset of a clk_tx flop
routed, report = build(FLOPS + [("delta.reset_source_TRELLIS_FF_Q", "clk_eng", None, None),
                                ("publish[0].port.core.reset_victim_TRELLIS_FF_Q", "clk_tx", None, None)])
cells = routed["modules"]["top"]["cells"]
victim = cells["publish[0].port.core.reset_victim_TRELLIS_FF_Q"]
victim["parameters"]["SRMODE"] = "ASYNC"
victim["connections"]["LSR"] = cells["delta.reset_source_TRELLIS_FF_Q"]["connections"]["Q"]
report["detailed_net_timings"].append({
    "driver": "delta.reset_source_TRELLIS_FF_Q", "port": "Q", "net": "delta.reset_source_q",
    "event": f"posedge {CLOCKS['clk_eng'][0]}", "sources": [],
    "endpoints": [{"cell": "publish[0].port.core.reset_victim_TRELLIS_FF_Q", "port": "LSR",
                   "event": f"posedge {CLOCKS['clk_tx'][0]}", "delay": [0.9, 1.8]}],
})
write("reset_unlisted", routed, report)
